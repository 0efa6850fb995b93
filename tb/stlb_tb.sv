// STLB top-level testbench
`timescale 1ns/1ps

module stlb_tb;
  import stlb_model_pkg::*;

  // traffic modes
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_HITS = 2;
  localparam int TRAFFIC_MIXED = 3;
  localparam int TRAFFIC_HOLD = 4;
  localparam int TRAFFIC_FRESH = 5;

  // contexts
  localparam logic [7:0] VMID_MAIN = 8'h03;
  localparam logic [15:0] ASID_MAIN = 16'h0042;
  localparam logic [7:0] VMID_ALT = 8'h05;
  localparam logic [15:0] ASID_ALT = 16'h0077;
  localparam logic [15:0] ASID_OTHER = 16'h0078;

  // Differs from VMID_MAIN in bit 6 alone and walks under ASID_MAIN
  localparam logic [7:0] VMID_TWIN = 8'h43;

  // CTRL with prefetch off and the other fields at reset
  localparam logic [31:0] CTRL_PREFETCH_OFF = CTRL_RESET & ~CTRL_PF_EN;

  localparam int APB_WATCHDOG = 400;
  localparam int QUIET_WATCHDOG = 40000;
  localparam longint RESULT_WATCHDOG = 20000;
  localparam int RATE_QUIET_LEAD = 40;

  typedef struct {
    lookup_t request;
    longint present_at;
    int id;
    int tag;
    bit traffic_miss;
  } queued_t;

  typedef struct {
    bit valid;
    lookup_t request;
    longint accept_cycle;
    int id;
    bit retry_ok;
    bit traffic_miss;
    longint deadline;
    bit overdue;
    bit flush_retry;
  } pending_t;

  typedef struct {
    walk_request_t request;
    walk_response_t response;
    longint accept_cycle;
    longint due;
    bit stale_ok;
    bit superseded;
  } walk_t;

  typedef struct {
    walk_request_t request;
    walk_response_t response;
    longint answer_cycle;
    bit superseded;
  } answered_walk_t;

  typedef struct {
    int tag;
    logic [36:0] vpn;
    string status;
    longint accept_cycle;
    longint leave_cycle;
    longint answer_cycle;
  } over_bound_t;

  // clocks and resets
  real period_ns = 1.25;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;

  // design ports
  logic l1i_req_valid;
  logic l1i_req_ready;
  logic [71:0] l1i_req_data;
  logic l1i_rsp_valid;
  logic [63:0] l1i_rsp_data;
  logic l1d_req_valid;
  logic l1d_req_ready;
  logic [71:0] l1d_req_data;
  logic l1d_rsp_valid;
  logic [63:0] l1d_rsp_data;
  logic ptw_req_valid;
  logic ptw_req_ready = 0;
  logic [55:0] ptw_req_data;
  logic ptw_rsp_valid = 0;
  logic ptw_rsp_ready;
  logic [127:0] ptw_rsp_data = '0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  stlb dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .l1i_req_valid(l1i_req_valid),
    .l1i_req_ready(l1i_req_ready),
    .l1i_req_data(l1i_req_data),
    .l1i_rsp_valid(l1i_rsp_valid),
    .l1i_rsp_data(l1i_rsp_data),
    .l1d_req_valid(l1d_req_valid),
    .l1d_req_ready(l1d_req_ready),
    .l1d_req_data(l1d_req_data),
    .l1d_rsp_valid(l1d_rsp_valid),
    .l1d_rsp_data(l1d_rsp_data),
    .ptw_req_valid(ptw_req_valid),
    .ptw_req_ready(ptw_req_ready),
    .ptw_req_data(ptw_req_data),
    .ptw_rsp_valid(ptw_rsp_valid),
    .ptw_rsp_ready(ptw_rsp_ready),
    .ptw_rsp_data(ptw_rsp_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // L1 ports as arrays (0 is L1I, 1 is L1D)
  logic port_req_valid [2];
  logic [71:0] port_req_data [2];
  logic port_req_ready [2];
  logic port_rsp_valid [2];
  logic [63:0] port_rsp_data [2];

  assign l1i_req_valid = port_req_valid[0];
  assign l1i_req_data = port_req_data[0];
  assign l1d_req_valid = port_req_valid[1];
  assign l1d_req_data = port_req_data[1];
  assign port_req_ready[0] = l1i_req_ready;
  assign port_req_ready[1] = l1d_req_ready;
  assign port_rsp_valid[0] = l1i_rsp_valid;
  assign port_rsp_valid[1] = l1d_rsp_valid;
  assign port_rsp_data[0] = l1i_rsp_data;
  assign port_rsp_data[1] = l1d_rsp_data;

  // bench state
  random_source random;
  page_table pages;
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  int error_count = 0;
  bit checking = 0;
  bit trace = 0;
  bit keep_going = 0;
  int promote_en = 1;
  longint apb_start_cycle = 0;
  real reset_fall_time = 0.0;

  // port drivers
  queued_t port_queue [2][$];
  bit tag_busy [2][128];
  int presented_id [2];
  bit presented_traffic_miss [2];
  int traffic_mode [2];
  int next_id = 1;

  // scoreboard
  pending_t pending [2][128];
  int pending_total = 0;
  int outstanding_by_page [page_key_t];
  int outstanding_by_access [bit [48:0]];
  bit flushed_access [bit [48:0]];
  bit retry_pages [bit [44:0]];
  bit flush_window = 0;
  bit deadline_check = 0;
  lookup_response_t result_by_id [int];
  longint result_cycle [int];
  longint accept_cycle_by_id [int];
  int expect_status [int];
  int expect_latency [int];
  longint accepted_total = 0;
  longint response_total = 0;

  // answer wait limit and in-line answer order
  longint answer_limit = 0;
  longint longest_wait = 0;
  longint latest_hit_accept [2] = '{0, 0};
  int latest_hit_tag [2] = '{0, 0};

  // miss response bound
  localparam int BOUND_BASE = 9;
  localparam int BOUND_STEP = 7;
  localparam int WALK_ANSWER_LEAD = 8;
  answered_walk_t walk_answers [bit [44:0]][$];
  longint demand_requests_by_key [bit [44:0]][$];
  longint demand_requests_by_id [8][$];
  longint miss_leave_cycles [2][$];
  longint latest_inline_accept [2] = '{0, 0};
  longint inline_accept_cycles [2][$];
  longint inline_leave_cycles [2][$];
  longint bound_worst [int];
  int bound_count [int];
  int bound_untimed = 0;
  over_bound_t over_bound [2][$];
  longint response_accept_cycles [2][$];
  longint response_leave_cycles [2][$];
  int bound_undecided = 0;
  int bound_maybe_inline = 0;

  // issue cycles of in-line answers, collected to time an APB write
  bit collect_issue = 0;
  longint issue_cycles [$];

  // expected counter values
  longint count_lookups = 0;
  longint count_faults = 0;
  longint count_retries = 0;
  longint count_walks_demand = 0;
  longint count_walks_prefetch = 0;

  // walker model
  walk_t walks [$];
  bit walk_presenting = 0;
  walk_t walk_presented;
  bit walker_req_ready = 0;
  int walk_latency_min = 6;
  int walk_latency_max = 20;
  int walk_stall_per_mille = 0;
  bit unique_context = 1;
  bit hold_all = 0;
  bit hold_page [bit [44:0]];
  longint release_at [bit [44:0]];
  logic [15:0] asid_switch [bit [44:0]];
  logic [15:0] walker_asid [256];
  int demand_walks_by_page [bit [44:0]];
  int prefetch_walks_by_page [bit [44:0]];
  logic [3:0] last_walk_access [bit [44:0]];
  longint retired_at [bit [44:0]];
  int walk_slots_limit = 16;
  int pf_queue_depth = PF_QUEUE_DEPTH;
  int pf_share_limit = 8;
  int demand_outstanding = 0;
  int prefetch_outstanding = 0;
  bit walk_request_waiting = 0;
  logic [55:0] walk_request_last = '0;

  // register shadows
  logic [31:0] shadow_ctrl = CTRL_RESET;
  logic [31:0] shadow_walk_slots = WALK_SLOTS_RESET;
  logic [31:0] shadow_pf_share = PF_SHARE_RESET;
  logic [31:0] shadow_pf_threshold = PF_THRESHOLD_RESET;
  bit apb_lock = 0;

  // traffic sources
  lookup_t warm_pages [2][$];
  lookup_t mixed_pool [$];
  logic [36:0] stream_vpn [2];
  int stream_stride [2];
  int traffic_miss_outstanding = 0;
  int hold_miss_target = 7;
  bit rate_quiet = 0;
  logic [36:0] fresh_vpn = 37'h0_0010_0000;

  // failure reporting

  // With +keep_going a run reports every failure and ends with BENCH FAIL
  function automatic void fail(string reason);
    error_count++;
    $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $realtime);
    if (keep_going && error_count < 50)
      return;
    $error("%s", reason);
    $finish;
  endfunction

  // clocks

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0)
        period_ns = 1.25;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Start pclk at an odd offset so its edges never line up with clk
  initial begin
    #3.37;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  // monitor and drivers

  function automatic int free_tag(int port);
    int start = random.below(128);
    for (int offset = 0; offset < 128; offset++) begin
      int tag = (start + offset) % 128;
      if (!tag_busy[port][tag])
        return tag;
    end
    return -1;
  endfunction

  function automatic bit [48:0] access_key(lookup_t request);
    return {request.access, request.vmid, request.vpn};
  endfunction

  function automatic void forget_pending(int port, int tag);
    pending_t entry = pending[port][tag];
    page_key_t key = page_key(entry.request.vpn, entry.request.vmid, entry.request.asid);
    if (outstanding_by_page.exists(key)) begin
      outstanding_by_page[key]--;
      if (outstanding_by_page[key] <= 0)
        outstanding_by_page.delete(key);
    end
    if (flush_window)
      flushed_access[access_key(entry.request)] = 1;
    if (outstanding_by_access.exists(access_key(entry.request))) begin
      outstanding_by_access[access_key(entry.request)]--;
      if (outstanding_by_access[access_key(entry.request)] <= 0)
        outstanding_by_access.delete(access_key(entry.request));
    end
    if (entry.traffic_miss)
      traffic_miss_outstanding--;
    pending[port][tag].valid = 0;
    pending_total--;
  endfunction

  function automatic void accept_lookup(int port);
    lookup_t request = port_req_data[port];
    page_key_t key = page_key(request.vpn, request.vmid, request.asid);
    pending_t entry;
    if (pending[port][request.tag].valid)
      fail($sformatf("port %0d accepted tag %0d while it was outstanding", port, request.tag));
    entry.valid = 1;
    entry.request = request;
    entry.accept_cycle = cycle;
    entry.id = presented_id[port];
    entry.traffic_miss = 0;
    entry.deadline = 0;
    entry.overdue = 0;
    entry.flush_retry = flush_window;
    entry.retry_ok = flush_window || retry_pages.exists(walk_key(request.vpn, request.vmid));

    // A fifth lookup to a page can find four waiters on its entry, so RETRY is allowed.
    if (outstanding_by_page.exists(key) && outstanding_by_page[key] >= 4)
      entry.retry_ok = 1;
    outstanding_by_page[key] = outstanding_by_page.exists(key) ? outstanding_by_page[key] + 1 : 1;
    outstanding_by_access[access_key(request)] =
        outstanding_by_access.exists(access_key(request)) ? outstanding_by_access[access_key(request)] + 1 : 1;
    pending[port][request.tag] = entry;
    pending_total++;
    accept_cycle_by_id[entry.id] = cycle;
    accepted_total++;
    if (trace)
      $display("[%0d] accept port %0d tag %0d vpn %h vmid %h asid %h access %b", cycle, port, request.tag,
               request.vpn, request.vmid, request.asid, request.access);
    count_lookups++;
  endfunction

  function automatic void check_response(int port);
    lookup_response_t response = port_rsp_data[port];
    pending_t entry = pending[port][response.tag];
    bit zero_fields = response.size == 0 && response.attr == 0 && response.perm == 0 && response.ppn == 0;
    string where;
    if (trace)
      $display("[%0d] response port %0d tag %0d %s ppn %h", cycle, port, response.tag, status_name(response.status),
               response.ppn);
    if (!entry.valid) begin
      fail($sformatf("port %0d response %s for tag %0d that has no lookup outstanding", port,
                     status_name(response.status), response.tag));
      return;
    end
    where = $sformatf("port %0d tag %0d vpn %h vmid %h asid %h access %b accepted in cycle %0d", port,
                      response.tag, entry.request.vpn, entry.request.vmid, entry.request.asid,
                      entry.request.access, entry.accept_cycle);

    // status rules
    if (response.status == STATUS_RETRY) begin
      if (!entry.retry_ok)
        fail({"RETRY where neither a context change, a waiter overflow nor a flush allows it: ", where});
      if (!zero_fields)
        fail({"RETRY with nonzero translation fields: ", where});
      count_retries++;
    end else begin
      if (response.status == STATUS_FAULT) begin
        if (!zero_fields)
          fail({"FAULT with nonzero translation fields: ", where});
        count_faults++;
      end
      if (!pages.response_matches(entry.request, response)) begin
        translation_t expected = pages.entry(entry.request.vpn, entry.request.vmid, entry.request.asid);
        fail($sformatf("%s is wrong: got size %0d attr %h perm %b ppn %h, page table has mapped %0d bad %0d size %0d attr %h perm %b ppn %h: %s",
                       status_name(response.status), response.size, response.attr, response.perm, response.ppn,
                       expected.mapped, expected.bad, expected.size, expected.attr, expected.perm,
                       fragment_ppn(expected.ppn, expected.size, entry.request.vpn), where));
      end
    end

    // HIT is always an in-line answer, so HITs on a port must follow the accept order
    if (response.status == STATUS_HIT) begin
      if (entry.accept_cycle < latest_hit_accept[port])
        fail($sformatf("HIT left after the in-line answer to tag %0d, which was accepted later in cycle %0d: %s",
                       latest_hit_tag[port], latest_hit_accept[port], where));
      latest_hit_accept[port] = entry.accept_cycle;
      latest_hit_tag[port] = response.tag;
    end

    // directed expectations
    if (expect_status.exists(entry.id) && int'(response.status) != expect_status[entry.id])
      fail($sformatf("expected %s, got %s: %s", status_name(2'(expect_status[entry.id])),
                     status_name(response.status), where));
    if (expect_latency.exists(entry.id) && cycle - entry.accept_cycle != expect_latency[entry.id])
      fail($sformatf("response in cycle %0d after the handshake, expected cycle %0d: %s",
                     cycle - entry.accept_cycle, expect_latency[entry.id], where));

    check_miss_bound(port, entry, response);

    result_by_id[entry.id] = response;
    result_cycle[entry.id] = cycle;
    if (cycle - entry.accept_cycle > longest_wait)
      longest_wait = cycle - entry.accept_cycle;
    if (collect_issue)
      issue_cycles.push_back(cycle - 3);
    response_total++;
    tag_busy[port][response.tag] = 0;
    forget_pending(port, response.tag);
  endfunction

  // miss response bound

  // Say whether the miss-queue entry behind a walk answer is known to have
  // answered every waiter that the answer serves before this cycle. A demand
  // walk's ID is its entry, which sends its next walk only after that: after a
  // FAULT it walks again once the waiters with the faulted access bits have
  // been answered, and it frees only with no waiter left. With one walk per
  // page, a later walk for the page also means that the entry has freed, or
  // that this walk was overtaken.
  function automatic bit entry_left(answered_walk_t answer, bit [44:0] key);
    if (!answer.request.prefetch)
      for (int index = 0; index < demand_requests_by_id[answer.request.walk_id[2:0]].size(); index++)
        if (demand_requests_by_id[answer.request.walk_id[2:0]][index] > answer.answer_cycle)
          return 1;
    if (!unique_context)
      return 0;
    if (answer.superseded)
      return 1;
    if (demand_requests_by_key.exists(key))
      for (int index = 0; index < demand_requests_by_key[key].size(); index++)
        if (demand_requests_by_key[key][index] > answer.answer_cycle)
          return 1;
    return 0;
  endfunction

  // Pick the walk answer that a miss response can be waiting for, and say
  // whether that answer makes the response certainly a miss response.
  // The earliest fitting answer is taken, so the reference is never later than
  // the true one. Answers up to WALK_ANSWER_LEAD cycles before the handshake
  // are kept, because a result can still be held when the lookup joins, and
  // any of them gives the S3 reference anyway.
  function automatic bit find_walk_answer(pending_t entry, lookup_response_t response, output longint answer_cycle,
                                          output bit certain);
    bit [44:0] key = walk_key(entry.request.vpn, entry.request.vmid);
    answer_cycle = 0;
    certain = 0;
    if (!walk_answers.exists(key))
      return 0;
    for (int index = 0; index < walk_answers[key].size(); index++) begin
      answered_walk_t answer = walk_answers[key][index];
      bit ok = answer.response.status == WALK_OK && answer.response.size != 2'd3;
      bit same_context = answer.response.vmid == entry.request.vmid &&
                         (answer.response.global_page || answer.response.asid == entry.request.asid);
      bit own_fault = !ok && !answer.request.prefetch && answer.request.access == entry.request.access;
      bit fits = 0;
      if (answer.answer_cycle < entry.accept_cycle - WALK_ANSWER_LEAD || answer.answer_cycle >= cycle)
        continue;
      if (entry_left(answer, key))
        continue;

      case (response.status)
        STATUS_FILLED: fits = ok && same_context;
        STATUS_FAULT: fits = own_fault || (ok && same_context && !permission_ok(entry.request.access,
                                                                                 answer.response.perm));
        STATUS_RETRY: fits = (ok && !same_context) ||
                             (entry.flush_retry && (ok || own_fault));
        default: fits = 0;
      endcase
      if (!fits)
        continue;
      answer_cycle = answer.answer_cycle;
      certain = response.status != STATUS_FAULT || own_fault;
      return 1;
    end
    return 0;
  endfunction

  function automatic void note_inline(int port, pending_t entry);
    latest_inline_accept[port] = entry.accept_cycle;
    inline_accept_cycles[port].push_back(entry.accept_cycle);
    inline_leave_cycles[port].push_back(cycle);
    if (inline_accept_cycles[port].size() > 4096) begin
      void'(inline_accept_cycles[port].pop_front());
      void'(inline_leave_cycles[port].pop_front());
    end
  endfunction

  // Judge a response that is over the bound from its lookup's earliest S3
  // cycle, once a lookup of its port accepted after it has answered. That
  // lookup's S3 came later and at most one cycle before its answer, so its
  // answer gives the latest S3 cycle that the ports allow. The response fails
  // if it is over the bound from there too; otherwise a hold or a stall may
  // have issued its lookup late, and it is counted as undecided.
  function automatic void judge_over_bound(int port, over_bound_t late, longint latest_s3);
    longint reference = late.answer_cycle > latest_s3 ? late.answer_cycle : latest_s3;
    longint latency = late.leave_cycle - reference;
    int ahead = 0;
    int bound;
    foreach (miss_leave_cycles[port][index])
      if (miss_leave_cycles[port][index] > reference && miss_leave_cycles[port][index] < late.leave_cycle)
        ahead++;
    bound = BOUND_BASE + BOUND_STEP * ahead;
    if (latency > bound)
      fail($sformatf("port %0d tag %0d vpn %h %s left in cycle %0d, %0d cycles after cycle %0d (walk answer %0d, latest S3 %0d, handshake %0d), above %0d for %0d miss responses ahead",
                     port, late.tag, late.vpn, late.status, late.leave_cycle, latency, reference, late.answer_cycle,
                     latest_s3, late.accept_cycle, bound, ahead));
    else
      bound_undecided++;
  endfunction

  // A response of the port gives the latest S3 cycle of every waiting lookup
  // that was accepted before it.
  function automatic void note_response(int port, pending_t entry);
    for (int index = over_bound[port].size() - 1; index >= 0; index--)
      if (over_bound[port][index].accept_cycle < entry.accept_cycle) begin
        judge_over_bound(port, over_bound[port][index], cycle - 2);
        over_bound[port].delete(index);
      end
    response_accept_cycles[port].push_back(entry.accept_cycle);
    response_leave_cycles[port].push_back(cycle);
    if (response_accept_cycles[port].size() > 4096) begin
      void'(response_accept_cycles[port].pop_front());
      void'(response_leave_cycles[port].pop_front());
    end
  endfunction

  function automatic void check_miss_bound(int port, pending_t entry, lookup_response_t response);
    longint answer_cycle;
    longint reference;
    longint earliest_s3;
    longint latency;
    bit certain;
    bit found;
    int ahead = 0;
    int bound;
    over_bound_t late;

    note_response(port, entry);

    // classify the answer
    if (response.status == STATUS_HIT) begin
      note_inline(port, entry);
      return;
    end
    found = find_walk_answer(entry, response, answer_cycle, certain);
    if (!found) begin
      if (response.status == STATUS_FILLED) begin
        fail($sformatf("port %0d tag %0d vpn %h FILLED in cycle %0d with no walk answer for its page to time it",
                       port, response.tag, entry.request.vpn, cycle));
      end else if (response.status == STATUS_RETRY && entry.flush_retry) begin
        // A flush RETRY that leaves before its walk answers is inside the bound.
        miss_leave_cycles[port].push_back(cycle);
        bound_untimed++;
      end else begin
        note_inline(port, entry);
      end
      return;
    end

    // Take the S3 cycle at its earliest. It is at least three cycles after
    // the handshake, and after the S3 cycle of every lookup of the port
    // accepted before it, also across a hold and replay. An in-line answer
    // leaves the cycle after its S3. A lookup that waited longer has a later
    // S3, so the check can only be stricter than the bound.
    earliest_s3 = entry.accept_cycle + 3;
    for (int index = inline_accept_cycles[port].size() - 1; index >= 0; index--) begin
      if (inline_accept_cycles[port][index] < entry.accept_cycle) begin
        if (inline_leave_cycles[port][index] > earliest_s3)
          earliest_s3 = inline_leave_cycles[port][index];
        break;
      end
    end

    // reference and k
    reference = answer_cycle > earliest_s3 ? answer_cycle : earliest_s3;
    for (int index = miss_leave_cycles[port].size() - 1; index >= 0; index--) begin
      if (miss_leave_cycles[port][index] <= reference)
        break;
      ahead++;
    end
    latency = cycle - reference;
    bound = BOUND_BASE + BOUND_STEP * ahead;
    if (latency <= bound) begin
      if (!bound_worst.exists(ahead) || latency > bound_worst[ahead])
        bound_worst[ahead] = latency;
      bound_count[ahead] = bound_count.exists(ahead) ? bound_count[ahead] + 1 : 1;
    end

    // Over the bound from the earliest S3: a permission FAULT after a walk
    // may be the in-line answer of a lookup issued after the walk, unless a
    // lookup of the port accepted later had its HIT first. Any other response
    // is judged from the latest S3 that the ports allow, now if a later
    // lookup of the port has answered, else when one does.
    if (latency > bound) begin
      if (!certain && latest_hit_accept[port] <= entry.accept_cycle) begin
        bound_maybe_inline++;
      end else begin
        late.tag = response.tag;
        late.vpn = entry.request.vpn;
        late.status = status_name(response.status);
        late.accept_cycle = entry.accept_cycle;
        late.leave_cycle = cycle;
        late.answer_cycle = answer_cycle;
        found = 0;
        for (int index = 0; index < response_accept_cycles[port].size() && !found; index++)
          if (response_accept_cycles[port][index] > entry.accept_cycle) begin
            judge_over_bound(port, late, response_leave_cycles[port][index] - 2);
            found = 1;
          end
        if (!found)
          over_bound[port].push_back(late);
      end
    end

    // A permission FAULT after a walk counts in k for later responses only
    // when a later lookup of the port had its in-line answer first.
    if (!certain && latest_inline_accept[port] > entry.accept_cycle)
      certain = 1;
    if (certain)
      miss_leave_cycles[port].push_back(cycle);
    if (miss_leave_cycles[port].size() > 4096)
      void'(miss_leave_cycles[port].pop_front());
  endfunction

  function automatic void report_miss_bound();
    string line = "";
    foreach (bound_worst[ahead])
      line = {line, $sformatf(", k %0d: %0d of %0d (%0d)", ahead, bound_worst[ahead], BOUND_BASE + BOUND_STEP * ahead,
                              bound_count[ahead])};
    if (line == "")
      line = ", none timed";
    bound_undecided += over_bound[0].size() + over_bound[1].size();
    line = {line, $sformatf(", %0d flush RETRYs before their walk", bound_untimed)};
    line = {line, $sformatf(", %0d over it from the earliest S3 but not from the latest", bound_undecided)};
    line = {line, $sformatf(", %0d permission FAULTs over it that may be in-line answers", bound_maybe_inline)};
    $display("[%0t] miss response bound, longest of limit per k%s", $realtime, line);
  endfunction

  function automatic bit walk_held(walk_t walk);
    bit [44:0] key = walk_key(walk.request.vpn, walk.request.vmid);
    if (hold_all || rate_quiet)
      return 1;
    if (hold_page.exists(key))
      return !(release_at.exists(key) && release_at[key] <= cycle);
    return 0;
  endfunction

  function automatic walk_response_t build_walk_response(walk_request_t request, logic [15:0] asid);
    walk_response_t response;
    translation_t entry = pages.entry(request.vpn, request.vmid, asid);
    longint unsigned noise = random.next();
    response = {noise, random.next()};
    response.walk_id = request.walk_id;
    response.reserved = noise[39:0];
    if (!entry.mapped) begin
      response.status = 2'(1 + random.below(3));
    end else if (entry.bad) begin
      if (random.below(2) == 0) begin
        response.status = WALK_OK;
        response.global_page = entry.global_page;
        response.asid = asid;
        response.vmid = request.vmid;
        response.size = 2'd3;
      end else begin
        response.status = 2'(2 + random.below(2));
      end
    end else if (!request.prefetch && !permission_ok(request.access, entry.perm)) begin
      response.status = WALK_FAULT;
    end else begin
      response.status = WALK_OK;
      response.global_page = entry.global_page;
      response.asid = asid;
      response.vmid = request.vmid;
      response.size = entry.size;
      response.attr = entry.attr;
      response.perm = entry.perm;
      response.ppn = entry.ppn;
    end
    return response;
  endfunction

  function automatic void accept_walk();
    walk_request_t request = ptw_req_data;
    bit [44:0] key = walk_key(request.vpn, request.vmid);
    walk_t walk;
    int outstanding = walks.size() + (walk_presenting ? 1 : 0);
    int prefetch_limit = (walk_slots_limit * pf_share_limit) / 16;
    string where = $sformatf("walk id %0d vpn %h vmid %h access %b prefetch %0d", request.walk_id,
                             request.vpn, request.vmid, request.access, request.prefetch);
    if (trace)
      $display("[%0d] walk request %s", cycle, where);

    // identity and limits
    if (walk_presenting && walk_presented.request.walk_id == request.walk_id)
      fail({"walk ID reused while outstanding: ", where});
    foreach (walks[index])
      if (walks[index].request.walk_id == request.walk_id)
        fail({"walk ID reused while outstanding: ", where});
    if (outstanding + 1 > walk_slots_limit)
      fail($sformatf("%0d walks outstanding with WALK_SLOTS %0d: %s", outstanding + 1, walk_slots_limit, where));
    if (request.prefetch) begin
      if (request.access != 4'b0000)
        fail({"prefetch walk with access bits set: ", where});
      if (request.walk_id < 8 || request.walk_id >= 8 + pf_queue_depth)
        fail({"prefetch walk outside the prefetch ID range: ", where});
      if (prefetch_outstanding + 1 > prefetch_limit)
        fail($sformatf("%0d prefetch walks outstanding, limit %0d: %s", prefetch_outstanding + 1,
                       prefetch_limit, where));
    end else begin
      if (request.walk_id >= 8)
        fail({"demand walk outside IDs 0..7: ", where});
      // A walk loaded in the cycle of a flush is presented after its lookup was answered RETRY.
      if (!outstanding_by_access.exists({request.access, request.vmid, request.vpn}) &&
          !flushed_access.exists({request.access, request.vmid, request.vpn}))
        fail({"demand walk whose access bits belong to no waiting lookup: ", where});
    end

    // one walk per page
    if (unique_context) begin
      if (walk_presenting && !walk_presented.stale_ok &&
          walk_key(walk_presented.request.vpn, walk_presented.request.vmid) == key)
        fail({"second walk for a page with one outstanding: ", where});
      foreach (walks[index])
        if (!walks[index].stale_ok && walk_key(walks[index].request.vpn, walks[index].request.vmid) == key)
          fail({"second walk for a page with one outstanding: ", where});
    end

    // mark the walks that this one overtakes
    if (unique_context && !request.prefetch) begin
      if (walk_presenting && walk_key(walk_presented.request.vpn, walk_presented.request.vmid) == key)
        walk_presented.superseded = 1;
      foreach (walks[index])
        if (walk_key(walks[index].request.vpn, walks[index].request.vmid) == key)
          walks[index].superseded = 1;
    end
    if (!request.prefetch && request.walk_id < 8) begin
      demand_requests_by_key[key].push_back(cycle);
      demand_requests_by_id[request.walk_id[2:0]].push_back(cycle);
      if (demand_requests_by_key[key].size() > 64)
        void'(demand_requests_by_key[key].pop_front());
      if (demand_requests_by_id[request.walk_id[2:0]].size() > 64)
        void'(demand_requests_by_id[request.walk_id[2:0]].pop_front());
    end

    // schedule the answer
    walk.request = request;
    walk.superseded = 0;
    walk.response = build_walk_response(request, walker_asid[request.vmid]);
    walk.accept_cycle = cycle;
    walk.due = cycle + random.range(walk_latency_min, walk_latency_max);
    walk.stale_ok = flush_window;
    walks.push_back(walk);
    if (request.prefetch) begin
      prefetch_outstanding++;
      count_walks_prefetch++;
      prefetch_walks_by_page[key] = prefetch_walks_by_page.exists(key) ? prefetch_walks_by_page[key] + 1 : 1;
    end else begin
      demand_outstanding++;
      count_walks_demand++;
      demand_walks_by_page[key] = demand_walks_by_page.exists(key) ? demand_walks_by_page[key] + 1 : 1;
    end
    last_walk_access[key] = request.access;
  endfunction

  function automatic void retire_walk();
    bit [44:0] key = walk_key(walk_presented.request.vpn, walk_presented.request.vmid);
    answered_walk_t answer;
    if (trace)
      $display("[%0d] walk response id %0d vpn %h status %0d", cycle, walk_presented.request.walk_id,
               walk_presented.request.vpn, walk_presented.response.status);
    if (walk_presented.request.prefetch)
      prefetch_outstanding--;
    else
      demand_outstanding--;
    walk_presenting = 0;
    retired_at[key] = cycle;
    answer.request = walk_presented.request;
    answer.response = walk_presented.response;
    answer.answer_cycle = cycle;
    answer.superseded = walk_presented.superseded;
    walk_answers[key].push_back(answer);
    if (walk_answers[key].size() > 64)
      void'(walk_answers[key].pop_front());

    // set miss response deadlines
    if (deadline_check)
      for (int port = 0; port < 2; port++)
        for (int tag = 0; tag < 128; tag++)
          if (pending[port][tag].valid && pending[port][tag].deadline == 0 &&
              walk_key(pending[port][tag].request.vpn, pending[port][tag].request.vmid) == key)
            pending[port][tag].deadline = cycle + 16;
  endfunction

  function automatic void present_walk();
    int choice = -1;
    bit [44:0] key;
    foreach (walks[index])
      if (walks[index].due <= cycle && !walk_held(walks[index]))
        if (choice < 0 || walks[index].due < walks[choice].due)
          choice = index;
    if (choice < 0)
      return;
    walk_presented = walks[choice];
    walks.delete(choice);
    key = walk_key(walk_presented.request.vpn, walk_presented.request.vmid);
    if (asid_switch.exists(key))
      walk_presented.response = build_walk_response(walk_presented.request, asid_switch[key]);
    walk_presenting = 1;
    ptw_rsp_valid <= 1;
    ptw_rsp_data <= walk_presented.response;
  endfunction

  function automatic void drop_on_core_reset();
    for (int port = 0; port < 2; port++) begin
      for (int tag = 0; tag < 128; tag++) begin
        if (pending[port][tag].valid) begin
          forget_pending(port, tag);
          tag_busy[port][tag] = 0;
        end
      end
      port_queue[port].delete();
    end
    walks.delete();
    walk_presenting = 0;
    walk_answers.delete();
    demand_requests_by_key.delete();
    for (int index = 0; index < 8; index++)
      demand_requests_by_id[index].delete();
    miss_leave_cycles[0].delete();
    miss_leave_cycles[1].delete();
    latest_inline_accept = '{0, 0};
    for (int port = 0; port < 2; port++) begin
      inline_accept_cycles[port].delete();
      inline_leave_cycles[port].delete();
      bound_undecided += over_bound[port].size();
      over_bound[port].delete();
      response_accept_cycles[port].delete();
      response_leave_cycles[port].delete();
    end
    demand_outstanding = 0;
    prefetch_outstanding = 0;
    walk_request_waiting = 0;
    walk_slots_limit = 16;
    pf_share_limit = 8;
    shadow_ctrl = CTRL_RESET;
    shadow_walk_slots = WALK_SLOTS_RESET;
    shadow_pf_share = PF_SHARE_RESET;
    shadow_pf_threshold = PF_THRESHOLD_RESET;
    count_lookups = 0;
    count_faults = 0;
    count_retries = 0;
    count_walks_demand = 0;
    count_walks_prefetch = 0;
    traffic_miss_outstanding = 0;
  endfunction

  function automatic void check_reset_outputs(string when);
    if (l1i_req_ready !== 1'b0 || l1d_req_ready !== 1'b0)
      fail({"L1 ready high while rst_n is low ", when});
    if (ptw_req_valid !== 1'b0 || ptw_rsp_ready !== 1'b0)
      fail({"walker handshake signal high while rst_n is low ", when});
    if (l1i_rsp_valid !== 1'b0 || l1d_rsp_valid !== 1'b0)
      fail({"lookup response while rst_n is low ", when});
  endfunction

  function automatic void drive_port(int port);
    queued_t next;
    lookup_t request;
    int tag;

    // keep an offered lookup until it is taken
    if (presented_id[port] != 0)
      return;

    // refill from the traffic source
    if (port_queue[port].size() == 0 && traffic_mode[port] != TRAFFIC_OFF && rst_n)
      generate_traffic(port);
    if (port_queue[port].size() == 0 || port_queue[port][0].present_at > cycle) begin
      port_req_valid[port] <= 0;
      return;
    end
    tag = port_queue[port][0].tag;
    if (tag < 0 || tag_busy[port][tag])
      tag = free_tag(port);
    if (tag < 0) begin
      port_req_valid[port] <= 0;
      return;
    end
    next = port_queue[port].pop_front();
    request = next.request;
    request.tag = 7'(tag);
    tag_busy[port][tag] = 1;
    presented_id[port] = next.id;
    if (next.traffic_miss)
      presented_traffic_miss[port] = 1;
    port_req_valid[port] <= 1;
    port_req_data[port] <= request;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (checking) begin
      if (rst_n !== 1'b1) begin
        if ($realtime - reset_fall_time > 0.005)
          check_reset_outputs("at a clock edge");
        drop_on_core_reset();
        ptw_rsp_valid <= 0;
      end else begin
        // lookup responses
        for (int port = 0; port < 2; port++) begin
          if (port_rsp_valid[port] === 1'b1)
            check_response(port);
          else if (port_rsp_valid[port] !== 1'b0)
            fail($sformatf("port %0d rsp_valid is unknown", port));
          if (port_req_ready[port] !== 1'b0 && port_req_ready[port] !== 1'b1)
            fail($sformatf("port %0d req_ready is unknown", port));
        end

        // lookup handshakes
        for (int port = 0; port < 2; port++) begin
          if (port_req_valid[port] && port_req_ready[port] === 1'b1) begin
            accept_lookup(port);
            if (presented_traffic_miss[port]) begin
              pending[port][port_req_data[port][71:65]].traffic_miss = 1;
              presented_traffic_miss[port] = 0;
            end
            presented_id[port] = 0;
          end
        end

        // walker response handshake
        if (walk_presenting && ptw_rsp_ready === 1'b1) begin
          retire_walk();
          ptw_rsp_valid <= 0;
        end else if (ptw_rsp_ready !== 1'b0 && ptw_rsp_ready !== 1'b1) begin
          fail("ptw_rsp_ready is unknown");
        end

        // check walk request held
        if (walk_request_waiting && (ptw_req_valid !== 1'b1 || ptw_req_data !== walk_request_last))
          fail("walk request dropped or changed before ptw_req_ready");
        if (ptw_req_valid === 1'b1 && walker_req_ready)
          accept_walk();
        else if (ptw_req_valid !== 1'b0 && ptw_req_valid !== 1'b1)
          fail("ptw_req_valid is unknown");
        walk_request_waiting = ptw_req_valid === 1'b1 && !walker_req_ready;
        walk_request_last = ptw_req_data;

        // miss response deadlines
        if (deadline_check) begin
          for (int port = 0; port < 2; port++) begin
            for (int tag = 0; tag < 128; tag++) begin
              if (pending[port][tag].valid && pending[port][tag].deadline != 0 &&
                  cycle > pending[port][tag].deadline) begin
                fail($sformatf("port %0d tag %0d vpn %h not answered within 16 cycles of its walk response",
                               port, tag, pending[port][tag].request.vpn));
                pending[port][tag].deadline = 0;
              end
            end
          end
        end

        // answer wait limit
        if (answer_limit != 0) begin
          for (int port = 0; port < 2; port++) begin
            for (int tag = 0; tag < 128; tag++) begin
              if (pending[port][tag].valid && !pending[port][tag].overdue &&
                  cycle - pending[port][tag].accept_cycle > answer_limit) begin
                fail($sformatf("port %0d tag %0d vpn %h accepted in cycle %0d not answered within %0d cycles",
                               port, tag, pending[port][tag].request.vpn, pending[port][tag].accept_cycle,
                               answer_limit));
                pending[port][tag].overdue = 1;
              end
            end
          end
        end
      end

      // drive the next cycle
      for (int port = 0; port < 2; port++)
        drive_port(port);
      if (rst_n === 1'b1 && !walk_presenting) begin
        ptw_rsp_valid <= 0;
        present_walk();
      end
      walker_req_ready = rst_n === 1'b1 && !random.chance(walk_stall_per_mille);
      ptw_req_ready <= walker_req_ready;
    end
  end

  // check outputs just after reset assertion
  always @(negedge rst_n) begin
    #0.01;
    if (checking && rst_n === 1'b0)
      check_reset_outputs("just after rst_n fell");
  end

  always @(negedge presetn) begin
    #0.01;
    if (checking && presetn === 1'b0 && apb_pready !== 1'b0)
      fail("apb_pready high while presetn is low");
  end

  always @(posedge pclk) begin
    if (checking && presetn === 1'b0 && apb_pready !== 1'b0)
      fail("apb_pready high while presetn is low");
  end

  // port protocol properties
  property walk_request_held;
    @(posedge clk) disable iff (!rst_n) ptw_req_valid && !ptw_req_ready |=> ptw_req_valid && $stable(ptw_req_data);
  endproperty
  assert property (walk_request_held) else fail("ptw_req_valid dropped before ptw_req_ready");

  property l1i_request_held;
    @(posedge clk) disable iff (!rst_n) l1i_req_valid && !l1i_req_ready |=> l1i_req_valid && $stable(l1i_req_data);
  endproperty
  assert property (l1i_request_held) else fail("bench dropped an L1I request before ready");

  property l1d_request_held;
    @(posedge clk) disable iff (!rst_n) l1d_req_valid && !l1d_req_ready |=> l1d_req_valid && $stable(l1d_req_data);
  endproperty
  assert property (l1d_request_held) else fail("bench dropped an L1D request before ready");

  property no_lookup_handshake_in_reset;
    @(posedge clk) disable iff (!checking) !rst_n |-> !l1i_req_ready && !l1d_req_ready && !ptw_rsp_ready && !ptw_req_valid;
  endproperty
  assert property (no_lookup_handshake_in_reset) else fail("handshake signal high during core reset");

  // traffic generation

  function automatic void push_request(int port, lookup_t request, longint present_at, bit traffic_miss,
                                       output int id);
    queued_t entry;
    entry.request = request;
    entry.present_at = present_at;
    entry.id = next_id;
    entry.tag = -1;
    entry.traffic_miss = traffic_miss;
    id = next_id;
    next_id++;
    port_queue[port].push_back(entry);
    if (traffic_miss)
      traffic_miss_outstanding++;
  endfunction

  function automatic lookup_t make_lookup(logic [36:0] vpn, logic [7:0] vmid, logic [15:0] asid,
                                          logic [3:0] access);
    lookup_t request;
    request.tag = 0;
    request.vpn = vpn;
    request.vmid = vmid;
    request.asid = asid;
    request.access = access;
    return request;
  endfunction

  function automatic logic [3:0] legal_access(logic [36:0] vpn, logic [7:0] vmid, logic [15:0] asid);
    return pick_access(pages.entry(vpn, vmid, asid), random, 1);
  endfunction

  function automatic lookup_t warm_lookup(int port, bit legal);
    lookup_t request = warm_pages[port][random.below(warm_pages[port].size())];
    request.access = pick_access(pages.entry(request.vpn, request.vmid, request.asid), random, legal);
    return request;
  endfunction

  function automatic void generate_traffic(int port);
    lookup_t request;
    int id;
    int draw = random.below(1000);
    bit miss = 0;
    if (rate_quiet) begin
      push_request(port, warm_lookup(port, 1), 0, 0, id);
      return;
    end
    case (traffic_mode[port])
      TRAFFIC_WORKLOAD: begin
        if (port == 0 && draw < 40 || port == 1 && draw < 20) begin
          request = make_lookup(stream_vpn[port], VMID_MAIN, ASID_MAIN, 4'b0);
          request.access = legal_access(request.vpn, request.vmid, request.asid);
          stream_vpn[port] = stream_vpn[port] + 37'(stream_stride[port]);
        end else if (port == 1 && draw < 40) begin
          request = make_lookup(37'h0_0300_0000 + 37'(random.below(1 << 20)), VMID_MAIN, ASID_MAIN, 4'b0);
          if (random.chance(150))
            request.vpn[36:33] = 4'hF;
          request.access = legal_access(request.vpn, request.vmid, request.asid);
        end else begin
          request = warm_lookup(port, !(draw < 46));
        end
      end
      TRAFFIC_HITS: begin
        request = warm_lookup(port, 1);
      end
      TRAFFIC_MIXED: begin
        request = mixed_pool[random.below(mixed_pool.size())];
        request.access = pick_access(pages.entry(request.vpn, request.vmid, request.asid), random,
                                     !random.chance(80));
      end
      TRAFFIC_HOLD: begin
        if (port == 1 && traffic_miss_outstanding < hold_miss_target) begin
          request = make_lookup(37'h0_0600_0000 + 37'(random.below(1 << 22)), VMID_MAIN, ASID_MAIN, 4'b0);
          request.access = legal_access(request.vpn, request.vmid, request.asid);
          miss = 1;
        end else begin
          request = warm_lookup(port, 1);
        end
      end
      TRAFFIC_FRESH: begin
        pages.set_entry(fresh_vpn, VMID_MAIN, ASID_MAIN, plain_page(fresh_vpn, VMID_MAIN, ASID_MAIN, 5'b11111));
        request = make_lookup(fresh_vpn, VMID_MAIN, ASID_MAIN, ACCESS_READ | ACCESS_PRIVILEGED);
        fresh_vpn = fresh_vpn + 1;
      end
      default: return;
    endcase
    push_request(port, request, 0, miss, id);
  endfunction

  // test tasks

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic queue_lookup(int port, logic [36:0] vpn, logic [7:0] vmid, logic [15:0] asid,
                              logic [3:0] access, longint present_at, output int id);
    push_request(port, make_lookup(vpn, vmid, asid, access), present_at, 0, id);
  endtask

  // Queue a lookup that is offered with the given tag
  task automatic queue_tagged_lookup(int port, logic [36:0] vpn, logic [7:0] vmid, logic [15:0] asid,
                                     logic [3:0] access, int tag, longint present_at, output int id);
    push_request(port, make_lookup(vpn, vmid, asid, access), present_at, 0, id);
    port_queue[port][$].tag = tag;
  endtask

  task automatic wait_result(int id, output lookup_response_t response);
    longint start = cycle;
    while (!result_by_id.exists(id)) begin
      @(negedge clk);
      if (cycle - start > RESULT_WATCHDOG) begin
        fail($sformatf("lookup %0d never answered", id));
        response = '0;
        return;
      end
    end
    response = result_by_id[id];
  endtask

  task automatic lookup_and_wait(int port, logic [36:0] vpn, logic [7:0] vmid, logic [15:0] asid,
                                 logic [3:0] access, output lookup_response_t response);
    int id;
    queue_lookup(port, vpn, vmid, asid, access, 0, id);
    wait_result(id, response);
  endtask

  function automatic bit bench_idle();
    return pending_total == 0 && walks.size() == 0 && !walk_presenting && port_queue[0].size() == 0 &&
           port_queue[1].size() == 0 && presented_id[0] == 0 && presented_id[1] == 0 &&
           ptw_req_valid !== 1'b1;
  endfunction

  task automatic wait_quiet(int settle);
    int quiet = 0;
    longint start = cycle;
    while (quiet < settle) begin
      @(negedge clk);
      quiet = bench_idle() ? quiet + 1 : 0;
      if (cycle - start > QUIET_WATCHDOG) begin
        fail($sformatf("traffic never drained: %0d lookups and %0d walks outstanding", pending_total,
                       walks.size() + (walk_presenting ? 1 : 0)));
        break;
      end
    end
  endtask

  task automatic wait_walk_seen(logic [36:0] vpn, logic [7:0] vmid, bit prefetch, int limit);
    bit [44:0] key = walk_key(vpn, vmid);
    longint start = cycle;
    forever begin
      if (prefetch && prefetch_walks_by_page.exists(key))
        break;
      if (!prefetch && demand_walks_by_page.exists(key))
        break;
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no %s walk for vpn %h within %0d cycles", prefetch ? "prefetch" : "demand", vpn, limit));
        break;
      end
    end
  endtask

  function automatic int walks_for(logic [36:0] vpn, logic [7:0] vmid, bit prefetch);
    bit [44:0] key = walk_key(vpn, vmid);
    if (prefetch)
      return prefetch_walks_by_page.exists(key) ? prefetch_walks_by_page[key] : 0;
    return demand_walks_by_page.exists(key) ? demand_walks_by_page[key] : 0;
  endfunction

  function automatic void expect_walks(logic [36:0] vpn, logic [7:0] vmid, int demand, int prefetch, string what);
    if (walks_for(vpn, vmid, 0) != demand || walks_for(vpn, vmid, 1) != prefetch)
      fail($sformatf("%s: vpn %h had %0d demand and %0d prefetch walks, expected %0d and %0d", what, vpn,
                     walks_for(vpn, vmid, 0), walks_for(vpn, vmid, 1), demand, prefetch));
  endfunction

  function automatic translation_t plain_page(logic [36:0] vpn, logic [7:0] vmid, logic [15:0] asid,
                                              logic [4:0] perm);
    translation_t entry = pages.generated(vpn, vmid, asid);
    entry.mapped = 1;
    entry.bad = 0;
    entry.global_page = 0;
    entry.perm = perm;
    return entry;
  endfunction

  // APB master

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output bit completed);
    int waited = 0;
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1;
    completed = 0;
    error = 0;
    read_data = 0;
    @(posedge pclk);
    if (presetn === 1'b1) begin
      apb_start_cycle = cycle;
      apb_psel <= 1;
      apb_penable <= 0;
      apb_pwrite <= write;
      apb_paddr <= address;
      apb_pwdata <= write_data;
      @(posedge pclk);
      if (presetn === 1'b1) begin
        apb_penable <= 1;
        forever begin
          @(posedge pclk);
          if (presetn !== 1'b1)
            break;
          if (apb_pready === 1'b1) begin
            completed = 1;
            read_data = apb_prdata;
            error = apb_pslverr;
            break;
          end
          waited++;
          if (waited > APB_WATCHDOG)
            fail($sformatf("APB %s of %h never completed", write ? "write" : "read", address));
        end
      end
      apb_psel <= 0;
      apb_penable <= 0;
    end
    apb_lock = 0;
  endtask

  // Present an access in the setup phase and change its direction, address and
  // write data in the access phase, against the protocol. The block must
  // perform the access as presented in the setup phase.
  task automatic apb_transfer_moved(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                    input bit moved_write, input logic [11:0] moved_address,
                                    input logic [31:0] moved_data, output logic [31:0] read_data,
                                    output bit error);
    int waited = 0;
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1;
    error = 0;
    read_data = 0;
    @(posedge pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge pclk);
    apb_penable <= 1;

    // Move them half a cycle later, away from the edge that samples the setup phase
    @(negedge pclk);
    apb_pwrite <= moved_write;
    apb_paddr <= moved_address;
    apb_pwdata <= moved_data;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > APB_WATCHDOG) begin
        fail($sformatf("moved APB access of %h never completed", address));
        break;
      end
    end
    apb_psel <= 0;
    apb_penable <= 0;
    apb_lock = 0;
  endtask

  function automatic void note_register_write(logic [11:0] address, logic [31:0] data);
    case (address)
      REG_CTRL: begin
        shadow_ctrl = ctrl_written(data);
        if (data[8])
          flush_window = 1;
      end
      REG_WALK_SLOTS: begin
        shadow_walk_slots = data;
        walk_slots_limit = int'(data);
      end
      REG_PF_SHARE: begin
        shadow_pf_share = data;
        pf_share_limit = int'(data);
      end
      REG_PF_THRESHOLD: shadow_pf_threshold = {30'd0, data[1:0]};
      default: ;
    endcase
  endfunction

  function automatic bit register_mapped(logic [11:0] address);
    if (address[1:0] != 2'b00)
      return 0;
    return address <= REG_PARAMS || (address >= REG_LOOKUPS && address <= REG_INSTALLS);
  endfunction

  function automatic bit write_is_legal(logic [11:0] address, logic [31:0] data);
    case (address)
      REG_CTRL, REG_PF_THRESHOLD: return 1;
      REG_WALK_SLOTS: return data >= 1 && data <= 48;
      REG_PF_SHARE: return data <= 16;
      default: return address >= REG_LOOKUPS && address <= REG_INSTALLS && address[1:0] == 2'b00;
    endcase
  endfunction

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit completed;
    bit legal = write_is_legal(address, data);

    // Widen the walker limits first, because the core can apply the new value before the write completes.
    if (legal && address == REG_WALK_SLOTS && int'(data) > walk_slots_limit)
      walk_slots_limit = int'(data);
    if (legal && address == REG_PF_SHARE && int'(data) > pf_share_limit)
      pf_share_limit = int'(data);
    if (legal && address == REG_CTRL && data[8])
      begin_flush();
    apb_transfer(1, address, data, read_data, error, completed);
    if (!completed)
      fail($sformatf("APB write of %h cut short", address));
    if (error != !legal)
      fail($sformatf("APB write of %h to %h: PSLVERR %0d, expected %0d", data, address, error, !legal));
    if (legal)
      note_register_write(address, data);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit completed;
    apb_transfer(0, address, 0, data, error, completed);
    if (!completed)
      fail($sformatf("APB read of %h cut short", address));
    if (error)
      fail($sformatf("APB read of %h gave PSLVERR", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic apb_expect_error(bit write, logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit completed;
    apb_transfer(write, address, data, read_data, error, completed);
    if (!completed || !error)
      fail($sformatf("APB %s of %h did not give PSLVERR", write ? "write" : "read", address));
    if (!write && read_data !== 0)
      fail($sformatf("errored APB read of %h returned %h, expected 0", address, read_data));
  endtask

  task automatic begin_flush();
    flush_window = 1;
    for (int port = 0; port < 2; port++)
      for (int tag = 0; tag < 128; tag++)
        if (pending[port][tag].valid) begin
          pending[port][tag].retry_ok = 1;
          pending[port][tag].flush_retry = 1;
        end
    foreach (walks[index])
      walks[index].stale_ok = 1;
    if (walk_presenting)
      walk_presented.stale_ok = 1;
  endtask

  task automatic flush_and_wait();
    flush_with(shadow_ctrl);
  endtask

  // Flush with the other CTRL fields written as given
  task automatic flush_with(logic [31:0] ctrl);
    logic [31:0] status;
    int polls = 0;
    apb_write(REG_CTRL, ctrl | CTRL_FLUSH);
    apb_expect(REG_CTRL, shadow_ctrl, "CTRL.FLUSH reads 0");
    forever begin
      apb_read(REG_STATUS, status);
      if (!status[0])
        break;
      polls++;
      if (polls > 200)
        fail("FLUSH_BUSY never cleared");
    end
    flush_window = 0;
    flushed_access.delete();
    pages.forget_retired();
    $display("[%0t] flush finished after %0d polls", $realtime, polls);
  endtask

  // clear counters and expected counts
  task automatic clear_counters();
    for (logic [11:0] address = REG_LOOKUPS; address <= REG_INSTALLS; address += 4)
      apb_write(address, 32'hFFFF_FFFF);
    count_lookups = 0;
    count_faults = 0;
    count_retries = 0;
    count_walks_demand = 0;
    count_walks_prefetch = 0;
  endtask

  task automatic check_counters(string what);
    logic [31:0] status;
    apb_expect(REG_LOOKUPS, 32'(count_lookups), {what, " LOOKUPS"});
    apb_expect(REG_FAULTS, 32'(count_faults), {what, " FAULTS"});
    apb_expect(REG_RETRIES, 32'(count_retries), {what, " RETRIES"});
    apb_expect(REG_WALKS_DEMAND, 32'(count_walks_demand), {what, " WALKS_DEMAND"});
    apb_expect(REG_WALKS_PREFETCH, 32'(count_walks_prefetch), {what, " WALKS_PREFETCH"});
    apb_read(REG_STATUS, status);
    if (status != 0)
      fail($sformatf("%s: STATUS %h with no traffic, expected 0", what, status));
    apb_expect(REG_CTRL, shadow_ctrl, {what, " CTRL"});
    apb_expect(REG_WALK_SLOTS, shadow_walk_slots, {what, " WALK_SLOTS"});
    apb_expect(REG_PF_SHARE, shadow_pf_share, {what, " PF_SHARE"});
    apb_expect(REG_PF_THRESHOLD, shadow_pf_threshold, {what, " PF_THRESHOLD"});
    $display("[%0t] %s: counters match (%0d lookups, %0d faults, %0d retries, %0d demand and %0d prefetch walks)",
             $realtime, what, count_lookups, count_faults, count_retries, count_walks_demand, count_walks_prefetch);
  endtask

  task automatic read_counter(logic [11:0] address, output longint value);
    logic [31:0] data;
    apb_read(address, data);
    value = longint'(data);
  endtask

  // resets

  task automatic core_reset(int cycles);
    @(negedge clk);
    #(period_ns * 0.13);
    reset_fall_time = $realtime;
    rst_n = 0;
    #(period_ns * cycles);
    rst_n = 1;
  endtask

  task automatic start_bench();
    logic [31:0] params;
    random = new(longint'(seed));
    pages = new();
    for (int vmid = 0; vmid < 256; vmid++)
      walker_asid[vmid] = 16'h0000;
    walker_asid[VMID_MAIN] = ASID_MAIN;
    walker_asid[VMID_ALT] = ASID_ALT;
    walker_asid[VMID_TWIN] = ASID_MAIN;
    for (int port = 0; port < 2; port++) begin
      port_req_valid[port] = 0;
      port_req_data[port] = '0;
      presented_id[port] = 0;
      presented_traffic_miss[port] = 0;
      traffic_mode[port] = TRAFFIC_OFF;
      for (int tag = 0; tag < 128; tag++) begin
        tag_busy[port][tag] = 0;
        pending[port][tag].valid = 0;
      end
    end
    // Assert both resets just after time 0, so every reset flop sees an edge
    #0.1;
    reset_fall_time = $realtime;
    rst_n = 0;
    presetn = 0;
    #0.01;
    checking = 1;
    repeat (12) @(negedge clk);
    #(period_ns * 0.21);
    rst_n = 1;
    #13.1;
    presetn = 1;
    wait_cycles(20);

    // The prefetch queue depth is a sizing parameter, so take it from PARAMS.
    apb_read(REG_PARAMS, params);
    pf_queue_depth = int'(params[5:0]);
    if (pf_queue_depth < 16 || pf_queue_depth > 40 || params[11:8] != 4'(MISS_ENTRIES))
      fail($sformatf("PARAMS reads %h, outside the legal sizes", params));
    $display("[%0t] reset released, test %s, seed %0d, clock %0.3f ns, prefetch queue depth %0d", $realtime,
             test_name, seed, period_ns, pf_queue_depth);
  endtask

  task automatic warm_up(int count_i, int count_d);
    int id;
    warm_pages[0].delete();
    warm_pages[1].delete();
    for (int index = 0; index < count_i || index < count_d; index++) begin
      if (index < count_i) begin
        warm_pages[0].push_back(make_lookup(37'h0_0010_0000 + 37'(index), VMID_MAIN, ASID_MAIN, 4'b0));
        queue_lookup(0, 37'h0_0010_0000 + 37'(index), VMID_MAIN, ASID_MAIN,
                     legal_access(37'h0_0010_0000 + 37'(index), VMID_MAIN, ASID_MAIN), 0, id);
      end
      if (index < count_d) begin
        warm_pages[1].push_back(make_lookup(37'h0_0040_0000 + 37'(index), VMID_MAIN, ASID_MAIN, 4'b0));
        queue_lookup(1, 37'h0_0040_0000 + 37'(index), VMID_MAIN, ASID_MAIN,
                     legal_access(37'h0_0040_0000 + 37'(index), VMID_MAIN, ASID_MAIN), 0, id);
      end
    end
    wait_quiet(64);
    $display("[%0t] warmed %0d + %0d pages", $realtime, count_i, count_d);
  endtask

  // Read the rate counters at one end of the window. For the reads the end is
  // made quiet: only main-array hits are offered and walker answers are held,
  // so that no array write falls between the counter reads. INSTALLS,
  // PROMOTIONS and FILLS are read again after LOOKUPS to prove it.
  task automatic read_rate_counters(string name, output longint lookups, output longint installs,
                                    output longint promotions, output longint fills, output longint sample_cycle);
    longint again [3];
    rate_quiet = 1;
    wait_cycles(RATE_QUIET_LEAD);
    read_counter(REG_INSTALLS, installs);
    read_counter(REG_PROMOTIONS, promotions);
    read_counter(REG_FILLS, fills);
    read_counter(REG_LOOKUPS, lookups);
    sample_cycle = apb_start_cycle;
    read_counter(REG_INSTALLS, again[0]);
    read_counter(REG_PROMOTIONS, again[1]);
    read_counter(REG_FILLS, again[2]);
    rate_quiet = 0;
    if (again[0] != installs || again[1] != promotions || again[2] != fills)
      fail($sformatf({"array writes between the counter reads at the %s of the rate window: ",
                      "INSTALLS %0d to %0d, PROMOTIONS %0d to %0d, FILLS %0d to %0d"},
                     name, installs, again[0], promotions, again[1], fills, again[2]));
  endtask

  // measure lookup rate
  task automatic measure_rate(int window, output real rate, output longint cycles, output real start_ns,
                              output real end_ns);
    longint lookups [2];
    longint installs [2];
    longint promotions [2];
    longint fills [2];
    longint sample_cycle [2];
    longint writes;

    // The window runs between the two LOOKUPS reads. Both ends see the
    // same array writes, so all four counts cover one span of cycles.
    read_rate_counters("start", lookups[0], installs[0], promotions[0], fills[0], sample_cycle[0]);
    start_ns = $realtime;
    wait_cycles(window);
    end_ns = $realtime;
    read_rate_counters("end", lookups[1], installs[1], promotions[1], fills[1], sample_cycle[1]);
    cycles = sample_cycle[1] - sample_cycle[0];
    writes = (installs[1] - installs[0]) + (promotions[1] - promotions[0]) + 2 * (fills[1] - fills[0]);
    rate = lookup_rate_pct(lookups[1] - lookups[0], cycles, installs[1] - installs[0],
                           promotions[1] - promotions[0], fills[1] - fills[0]);
    $display("[%0t] window of %0d cycles: %0d lookups, %0d installs, %0d promotions, %0d fills", $realtime,
             cycles, lookups[1] - lookups[0], installs[1] - installs[0], promotions[1] - promotions[0],
             fills[1] - fills[0]);

    // Each S1 slot carries one lookup or one array write, so more than one per
    // cycle means a counter counted an event that took no slot. One cycle is
    // allowed for the crossing of the two LOOKUPS reads.
    if (lookups[1] - lookups[0] + writes > cycles + 1)
      fail($sformatf("%0d lookups and %0d array write slots in %0d cycles", lookups[1] - lookups[0], writes, cycles));
  endtask

  // tests

  task automatic test_workload();
    real rate;
    longint cycles;
    real start_ns;
    real end_ns;

    // clear PROMOTE_EN with +promote_en=0
    if (promote_en == 0) begin
      apb_write(REG_CTRL, shadow_ctrl & ~CTRL_PROMOTE_EN);
      $display("[%0t] PROMOTE_EN cleared, CTRL %h", $realtime, shadow_ctrl);
    end

    // warm the working set
    warm_up(256, 384);
    clear_counters();
    walk_latency_min = 8;
    walk_latency_max = 24;
    stream_vpn[0] = 37'h0_0100_0000;
    stream_vpn[1] = 37'h0_0200_0000;
    stream_stride[0] = 1;
    stream_stride[1] = 3;

    // full offer on both ports
    traffic_mode[0] = TRAFFIC_WORKLOAD;
    traffic_mode[1] = TRAFFIC_WORKLOAD;
    wait_cycles(200);
    measure_rate(3000, rate, cycles, start_ns, end_ns);
    $display("FIGURE workload_start_ns %0.3f", start_ns);
    $display("FIGURE workload_end_ns %0.3f", end_ns);
    $display("FIGURE lookup_rate_pct %0.2f", rate);
    $display("FIGURE cycles %0d", cycles);

    // drain and compare counters
    traffic_mode[0] = TRAFFIC_OFF;
    traffic_mode[1] = TRAFFIC_OFF;
    wait_quiet(64);
    check_counters("after the workload");
  endtask

  task automatic test_idle();
    lookup_response_t response;
    int id;
    real start_ns;
    warm_up(32, 32);
    start_ns = $realtime;
    $display("FIGURE idle_start_ns %0.3f", start_ns);
    for (int step = 0; step < 5; step++) begin
      wait_cycles(1000);
      if (pending_total != 0 || walks.size() != 0)
        fail("activity during the idle stretch");
      $display("[%0t] idle for %0d cycles", $realtime, (step + 1) * 1000);
    end
    $display("FIGURE idle_end_ns %0.3f", $realtime);

    // Hold scan_mode for a while with no traffic. The reset bypass passes
    // rst_n, which is high, so nothing may change. scan_en stays low, because
    // in the block with its chains stitched it selects the shift path.
    scan_mode = 1;
    wait_cycles(40);
    scan_mode = 0;
    wait_cycles(10);
    if (pending_total != 0 || walks.size() != 0 || ptw_req_valid !== 1'b0)
      fail("activity while the test pins were held");

    // wake for one hit
    queue_lookup(0, warm_pages[0][3].vpn, VMID_MAIN, ASID_MAIN,
                 legal_access(warm_pages[0][3].vpn, VMID_MAIN, ASID_MAIN), 0, id);
    expect_latency[id] = 4;
    wait_result(id, response);
    wait_quiet(16);
    check_counters("after idle");
  endtask

  // Look up a stream on one port until the page after it is prefetched, and wait for its fill
  task automatic prefetch_page(int port, logic [36:0] base, int stride, output logic [36:0] page);
    lookup_response_t response;
    page = base;
    for (int step = 0; walks_for(page, VMID_MAIN, 1) == 0; step++) begin
      if (step > 10) begin
        fail($sformatf("stride %0d from page %h prefetched nothing", stride, base));
        break;
      end
      lookup_and_wait(port, page, VMID_MAIN, ASID_MAIN, legal_access(page, VMID_MAIN, ASID_MAIN), response);
      wait_quiet(32);
      page = page + 37'(stride);
    end
    wait_quiet(32);
  endtask

  // Hit a prefetched page twice. The first hit moves it into the main array
  // when CTRL allows promotions, else both hit the buffer.
  task automatic check_buffer_page(int port, logic [36:0] page, string what);
    bit promotes = ctrl_promotes(shadow_ctrl);
    longint count_before [4];
    longint count_after [4];
    logic [11:0] address [4] = '{REG_HITS_MAIN, REG_HITS_BUFFER, REG_PROMOTIONS, REG_INSTALLS};
    string name [4] = '{"HITS_MAIN", "HITS_BUFFER", "PROMOTIONS", "INSTALLS"};
    longint expected [4];
    lookup_response_t response;
    int id;
    expected = '{promotes ? 1 : 0, promotes ? 1 : 2, promotes ? 1 : 0, 0};
    foreach (address[index])
      read_counter(address[index], count_before[index]);
    for (int step = 0; step < 2; step++) begin
      queue_lookup(port, page, VMID_MAIN, ASID_MAIN, legal_access(page, VMID_MAIN, ASID_MAIN), 0, id);
      expect_status[id] = STATUS_HIT;
      wait_result(id, response);
      wait_quiet(32);
    end
    foreach (address[index]) begin
      read_counter(address[index], count_after[index]);
      if (count_after[index] - count_before[index] != expected[index])
        fail($sformatf("%s: %s moved by %0d over two hits, expected %0d", what, name[index],
                       count_after[index] - count_before[index], expected[index]));
    end
    $display("[%0t] %s: page %h %s", $realtime, what, page,
             promotes ? "was promoted by its first hit" : "hit the buffer twice");
  endtask

  // Core reset in traffic with PROMOTE_EN at 0
  task automatic check_promote_core_reset();
    logic [36:0] page;
    lookup_response_t response;
    int id;

    // clear the bit and keep a page in the buffer
    apb_write(REG_CTRL, CTRL_PF_EN);
    prefetch_page(1, 37'h0_0779_0000, 5, page);
    check_buffer_page(1, page, "PROMOTE_EN at 0 before a core reset");

    // reset with walks out
    walk_latency_min = 40;
    walk_latency_max = 90;
    traffic_mode[0] = TRAFFIC_MIXED;
    traffic_mode[1] = TRAFFIC_MIXED;
    wait_cycles(120);
    $display("[%0t] core reset with PROMOTE_EN at 0, %0d lookups and %0d walks outstanding", $realtime,
             pending_total, walks.size());
    if (walks.size() == 0)
      fail("no walk outstanding at the reset");
    @(negedge clk);
    #(period_ns * 0.47);
    reset_fall_time = $realtime;
    rst_n = 0;
    traffic_mode[0] = TRAFFIC_OFF;
    traffic_mode[1] = TRAFFIC_OFF;
    #(period_ns * 9);
    rst_n = 1;

    // offer a lookup of the buffered page in the first cycle after release
    queue_lookup(0, page, VMID_MAIN, ASID_MAIN, legal_access(page, VMID_MAIN, ASID_MAIN), 0, id);
    expect_status[id] = STATUS_FILLED;
    wait_result(id, response);
    walk_latency_min = 6;
    walk_latency_max = 20;
    wait_quiet(64);
    apb_expect(REG_CTRL, CTRL_RESET, "CTRL after a core reset with PROMOTE_EN at 0");

    // promotions are back
    prefetch_page(1, 37'h0_077A_0000, 5, page);
    check_buffer_page(1, page, "after the core reset");
  endtask

  task automatic test_reset_core();
    lookup_response_t response;
    logic [36:0] installed = 37'h0_0777_0005;
    logic [36:0] idle_page = 37'h0_0777_0105;
    logic [36:0] buffered_page = 37'h0_0778_0000;
    int id_d;
    int id_i;
    bit reset_started = 0;

    // install a page and change registers away from reset
    lookup_and_wait(1, installed, VMID_MAIN, ASID_MAIN, legal_access(installed, VMID_MAIN, ASID_MAIN), response);
    lookup_and_wait(1, installed, VMID_MAIN, ASID_MAIN, legal_access(installed, VMID_MAIN, ASID_MAIN), response);
    if (response.status != STATUS_HIT)
      fail("installed page did not hit before the reset");
    apb_write(REG_WALK_SLOTS, 12);
    apb_write(REG_PF_SHARE, 5);
    apb_write(REG_PF_THRESHOLD, 1);

    // traffic with walks outstanding and APB busy
    for (int index = 0; index < 96; index++)
      mixed_pool.push_back(make_lookup(37'h0_0500_0000 + 37'(index * 37), VMID_MAIN, ASID_MAIN, 4'b0));
    walk_latency_min = 40;
    walk_latency_max = 90;
    traffic_mode[0] = TRAFFIC_MIXED;
    traffic_mode[1] = TRAFFIC_MIXED;
    fork
      begin
        logic [31:0] data;
        bit error;
        bit completed;
        pf_share_limit = int'(PF_SHARE_RESET);
        while (!reset_started) begin
          apb_transfer(1, REG_PF_SHARE, PF_SHARE_RESET, data, error, completed);
          apb_transfer(0, REG_ID, 0, data, error, completed);
          if (completed && !error && data !== ID_VALUE)
            fail($sformatf("ID reads %h in traffic", data));
        end
      end
      begin
        wait_cycles(150);
        traffic_mode[1] = TRAFFIC_OFF;
        wait_cycles(3);
        $display("[%0t] core reset with %0d lookups and %0d walks outstanding", $realtime, pending_total,
                 walks.size());
        if (walks.size() == 0)
          fail("no walk outstanding at the reset");
        @(negedge clk);
        #(period_ns * 0.31);
        reset_fall_time = $realtime;
        rst_n = 0;
        reset_started = 1;
        traffic_mode[0] = TRAFFIC_OFF;
        #(period_ns * 17);
        rst_n = 1;

        // offer a lookup in the first cycle after release
        queue_lookup(1, installed, VMID_MAIN, ASID_MAIN, legal_access(installed, VMID_MAIN, ASID_MAIN), 0, id_d);
        expect_status[id_d] = STATUS_FILLED;
        id_i = presented_id[0];
      end
    join
    wait_result(id_d, response);
    if (id_i != 0) begin
      wait_result(id_i, response);
      if (response.status == STATUS_HIT)
        fail("lookup after the core reset hit a translation from before it");
    end
    expect_walks(installed, VMID_MAIN, 2, 0, "page installed before the core reset");
    wait_quiet(64);

    // registers and counters back at reset values
    apb_expect(REG_CTRL, CTRL_RESET, "CTRL after core reset");
    apb_expect(REG_WALK_SLOTS, WALK_SLOTS_RESET, "WALK_SLOTS after core reset");
    apb_expect(REG_PF_SHARE, PF_SHARE_RESET, "PF_SHARE after core reset");
    apb_expect(REG_PF_THRESHOLD, PF_THRESHOLD_RESET, "PF_THRESHOLD after core reset");
    apb_expect(REG_HITS_MAIN, 0, "HITS_MAIN after core reset");
    apb_expect(REG_HITS_BUFFER, 0, "HITS_BUFFER after core reset");
    apb_expect(REG_FILLS, 0, "FILLS after core reset");
    apb_expect(REG_PROMOTIONS, 0, "PROMOTIONS after core reset");
    apb_expect(REG_TRAIN_DROPPED, 0, "TRAIN_DROPPED after core reset");
    apb_expect(REG_PARITY_ERRORS, 0, "PARITY_ERRORS after core reset");
    check_counters("after the core reset in traffic");

    // reset while idle with the gate closed
    lookup_and_wait(0, idle_page, VMID_MAIN, ASID_MAIN, legal_access(idle_page, VMID_MAIN, ASID_MAIN), response);

    // leave one prefetched page in the buffer
    for (int step = 0; step < 6; step++) begin
      lookup_and_wait(1, buffered_page, VMID_MAIN, ASID_MAIN, legal_access(buffered_page, VMID_MAIN, ASID_MAIN),
                      response);
      wait_quiet(32);
      buffered_page = buffered_page + 5;
    end
    wait_walk_seen(buffered_page, VMID_MAIN, 1, 100);
    wait_quiet(200);
    apb_expect(REG_FILLS, 1, "FILLS before the idle core reset");
    core_reset(20);
    wait_cycles(20);
    queue_lookup(0, idle_page, VMID_MAIN, ASID_MAIN, legal_access(idle_page, VMID_MAIN, ASID_MAIN), 0, id_i);
    expect_status[id_i] = STATUS_FILLED;
    wait_result(id_i, response);
    expect_walks(idle_page, VMID_MAIN, 2, 0, "page installed before the idle core reset");
    queue_lookup(1, buffered_page, VMID_MAIN, ASID_MAIN, legal_access(buffered_page, VMID_MAIN, ASID_MAIN), 0, id_i);
    expect_status[id_i] = STATUS_FILLED;
    wait_result(id_i, response);
    expect_walks(buffered_page, VMID_MAIN, 1, 1, "page in the prefetch buffer at the idle core reset");
    apb_expect(REG_HITS_BUFFER, 0, "HITS_BUFFER after idle core reset");
    wait_quiet(32);
    apb_expect(REG_HITS_MAIN, 0, "HITS_MAIN after idle core reset");
    check_counters("after the idle core reset");
    check_promote_core_reset();
    check_counters("after the core reset with PROMOTE_EN at 0");
  endtask

  task automatic test_reset_apb();
    logic [31:0] value = PF_THRESHOLD_RESET;
    logic [31:0] data;
    bit error;
    bit completed;

    // core traffic runs throughout
    warm_up(64, 64);
    clear_counters();
    for (int index = 0; index < 160; index++)
      mixed_pool.push_back(make_lookup(37'h0_0500_0000 + 37'(index * 13), index % 3 == 0 ? VMID_ALT : VMID_MAIN,
                                       index % 3 == 0 ? ASID_ALT : ASID_MAIN, 4'b0));
    walk_latency_min = 4;
    walk_latency_max = 50;
    walk_stall_per_mille = 150;
    traffic_mode[0] = TRAFFIC_MIXED;
    traffic_mode[1] = TRAFFIC_HITS;
    for (int step = 0; step < 12; step++) begin
      logic [31:0] issued = 32'((step + 1) % 4);
      logic [31:0] previous = value;

      // cut a write or a read with an APB reset
      fork
        apb_transfer(step % 3 != 2, REG_PF_THRESHOLD, issued, data, error, completed);
        begin
          #(1.7 + 3.1 * step);
          presetn = 0;
          #(10.0 * (1 + step % 4) + 0.37 * step);
          presetn = 1;
        end
      join
      if (completed && !error && step % 3 != 2)
        value = issued;
      if (completed && error)
        fail("APB access near an APB reset gave PSLVERR");

      // access in first pclk cycle
      apb_transfer(0, REG_PF_THRESHOLD, 0, data, error, completed);
      if (!completed || error)
        fail("first APB access after the APB reset failed");
      if (data !== value && !(step % 3 != 2 && data === issued))
        fail($sformatf("PF_THRESHOLD reads %h after a cut access, expected %h or %h", data, previous, issued));
      value = data;
      shadow_pf_threshold = data;
      apb_expect(REG_ID, ID_VALUE, "ID after APB reset");
      $display("[%0t] APB reset %0d done, PF_THRESHOLD %0d, %0d lookups answered", $realtime, step, data,
               response_total);
    end

    // APB reset alone in traffic with PROMOTE_EN at 0
    apb_write(REG_CTRL, CTRL_PF_EN);
    wait_cycles(100);
    #1.3;
    presetn = 0;
    #25.0;
    presetn = 1;

    // access in the first pclk cycle
    apb_transfer(0, REG_CTRL, 0, data, error, completed);
    if (!completed || error)
      fail("first APB access after the APB reset with PROMOTE_EN at 0 failed");
    if (data !== ctrl_written(CTRL_PF_EN))
      fail($sformatf("CTRL reads %h after an APB reset, expected %h", data, ctrl_written(CTRL_PF_EN)));
    $display("[%0t] APB reset in traffic kept CTRL at %h, %0d lookups answered", $realtime, data, response_total);
    traffic_mode[0] = TRAFFIC_OFF;
    traffic_mode[1] = TRAFFIC_OFF;
    wait_quiet(64);
    check_counters("after APB resets");
    begin
      logic [36:0] page;
      prefetch_page(1, 37'h0_0780_0000, 5, page);
      check_buffer_page(1, page, "after an APB reset with PROMOTE_EN at 0");
    end
    apb_write(REG_CTRL, CTRL_RESET);
    check_counters("after the APB reset with PROMOTE_EN at 0");
  endtask

  // main-array sets

  // Main-array sets take their index from vpn[7:0]
  function automatic logic [36:0] set_page(int set, int number);
    return {29'(number), 8'(set)};
  endfunction

  task automatic check_set_lookup(string what, int set, int number, logic [1:0] status);
    logic [36:0] page = set_page(set, number);
    lookup_response_t response;
    int id;
    pages.set_entry(page, VMID_MAIN, ASID_MAIN, plain_page(page, VMID_MAIN, ASID_MAIN, 5'b11111));
    queue_lookup(0, page, VMID_MAIN, ASID_MAIN, ACCESS_READ | ACCESS_PRIVILEGED, 0, id);
    wait_result(id, response);
    if (response.status != status)
      fail($sformatf("set %0d, %s: %s, expected %s", set, what, status_name(response.status), status_name(status)));
  endtask

  // A set that reads the valid bits of another set misses here, or answers from a way it never wrote.
  task automatic check_set_valid_bits();
    longint walks_before = count_walks_demand;
    longint hits_before;
    longint hits_after;
    read_counter(REG_HITS_MAIN, hits_before);
    for (int set = 0; set < 256; set++)
      check_set_lookup("install", set, 1, STATUS_FILLED);
    $display("[%0t] one page installed in each of 256 sets", $realtime);
    for (int set = 0; set < 256; set++) begin
      check_set_lookup("hit", set, 1, STATUS_HIT);
      if (set % 64 == 63)
        $display("[%0t] sets %0d to %0d hit", $realtime, set - 63, set);
    end
    if (count_walks_demand - walks_before != 256)
      fail($sformatf("%0d demand walks for 256 pages", count_walks_demand - walks_before));
    read_counter(REG_HITS_MAIN, hits_after);
    if (hits_after - hits_before != 256)
      fail($sformatf("HITS_MAIN moved by %0d for 256 hits", hits_after - hits_before));
  endtask

  // Each set is done alone, because a hit in one set of a group must not stand in for the touch of another.
  task automatic check_set_replacement();
    longint walks_before = count_walks_demand;
    longint hits_before;
    longint hits_after;
    read_counter(REG_HITS_MAIN, hits_before);
    for (int set = 0; set < 256; set++) begin
      // fill four ways, which leaves the first page's way next to go
      for (int number = 1; number <= 4; number++)
        check_set_lookup($sformatf("install %0d", number), set, number, STATUS_FILLED);

      // hit the first page, which moves the victim to the third page's way
      check_set_lookup("hit on the first page", set, 1, STATUS_HIT);
      check_set_lookup("install after the hit", set, 5, STATUS_FILLED);
      check_set_lookup("first page after the install", set, 1, STATUS_HIT);
      check_set_lookup("third page after the install", set, 3, STATUS_FILLED);
      if (set % 64 == 63)
        $display("[%0t] sets %0d to %0d replaced the third page after a hit on the first", $realtime, set - 63, set);
    end
    if (count_walks_demand - walks_before != 6 * 256)
      fail($sformatf("%0d demand walks for the replacements, expected %0d", count_walks_demand - walks_before,
                     6 * 256));
    read_counter(REG_HITS_MAIN, hits_after);
    if (hits_after - hits_before != 2 * 256)
      fail($sformatf("HITS_MAIN moved by %0d for %0d hits", hits_after - hits_before, 2 * 256));
  endtask

  // Prefetch is off, so that no promotion takes a way.
  task automatic test_main_sets();
    apb_write(REG_CTRL, CTRL_PREFETCH_OFF);
    walk_latency_min = 2;
    walk_latency_max = 4;
    check_set_valid_bits();
    flush_and_wait();
    check_set_replacement();
    walk_latency_min = 6;
    walk_latency_max = 20;
    apb_write(REG_CTRL, CTRL_RESET);
    wait_quiet(32);
    check_counters("after the main-array sets");
  endtask

  task automatic test_gate();
    lookup_response_t response;
    int id;
    logic [36:0] page [2];
    page[0] = 37'h0_0123_0040;
    page[1] = 37'h0_0456_0080;
    for (int port = 0; port < 2; port++)
      lookup_and_wait(port, page[port], VMID_MAIN, ASID_MAIN, legal_access(page[port], VMID_MAIN, ASID_MAIN),
                      response);
    wait_quiet(40);
    for (int gap = 1; gap <= 20; gap++) begin
      for (int port = 0; port < 2; port++) begin
        wait_cycles(gap);
        queue_lookup(port, page[port], VMID_MAIN, ASID_MAIN, legal_access(page[port], VMID_MAIN, ASID_MAIN), 0, id);
        expect_latency[id] = 4;
        expect_status[id] = STATUS_HIT;
        wait_result(id, response);

        // check one-cycle response pulse
        if (port_rsp_valid[port] !== 1'b0)
          fail($sformatf("port %0d rsp_valid high for more than one cycle after gap %0d", port, gap));
      end
    end
    $display("[%0t] hits after gaps of 1 to 20 cycles answered in cycle 4", $realtime);
    check_counters("after the gate test");
  endtask

  task automatic test_same_page();
    lookup_response_t response;
    int ids [$];
    int id;
    longint now;
    logic [36:0] page;
    logic [36:0] stream;
    logic [36:0] target;
    longint promotions_before;
    longint promotions_after;
    logic [36:0] other;
    int id_twin;

    // misses to one page in consecutive cycles
    for (int variant = 0; variant < 3; variant++) begin
      page = 37'h0_0A00_0011 + 37'(variant * 301);
      @(negedge clk);
      now = cycle;
      case (variant)
        0: begin
          queue_lookup(0, page, VMID_MAIN, ASID_MAIN, legal_access(page, VMID_MAIN, ASID_MAIN), now + 1, id);
          ids.push_back(id);
          queue_lookup(1, page, VMID_MAIN, ASID_MAIN, legal_access(page, VMID_MAIN, ASID_MAIN), now + 2, id);
          ids.push_back(id);
        end
        1: begin
          queue_lookup(0, page, VMID_MAIN, ASID_MAIN, legal_access(page, VMID_MAIN, ASID_MAIN), now + 1, id);
          ids.push_back(id);
          queue_lookup(0, page, VMID_MAIN, ASID_MAIN, legal_access(page, VMID_MAIN, ASID_MAIN), now + 2, id);
          ids.push_back(id);
        end
        default: begin
          queue_lookup(0, page, VMID_MAIN, ASID_MAIN, legal_access(page, VMID_MAIN, ASID_MAIN), now + 1, id);
          ids.push_back(id);
          queue_lookup(1, page, VMID_MAIN, ASID_MAIN, legal_access(page, VMID_MAIN, ASID_MAIN), now + 1, id);
          ids.push_back(id);
          queue_lookup(1, page, VMID_MAIN, ASID_MAIN, legal_access(page, VMID_MAIN, ASID_MAIN), now + 2, id);
          ids.push_back(id);
        end
      endcase
      wait_quiet(32);
      expect_walks(page, VMID_MAIN, 1, 0, "same page missed in consecutive cycles");
    end
    $display("[%0t] consecutive misses to one page shared one walk", $realtime);

    // lookups around an install
    walk_latency_min = 10;
    walk_latency_max = 10;
    for (int offset = -4; offset <= 6; offset++) begin
      page = 37'h0_0B00_0000 + 37'((offset + 4) * 40961);
      hold_page[walk_key(page, VMID_MAIN)] = 1;
      queue_lookup(0, page, VMID_MAIN, ASID_MAIN, legal_access(page, VMID_MAIN, ASID_MAIN), 0, id);
      wait_walk_seen(page, VMID_MAIN, 0, 200);
      wait_cycles(4);
      now = cycle;
      release_at[walk_key(page, VMID_MAIN)] = now + 6;
      queue_lookup(1, page, VMID_MAIN, ASID_MAIN, legal_access(page, VMID_MAIN, ASID_MAIN), now + 6 + offset, id);
      wait_quiet(32);
      hold_page.delete(walk_key(page, VMID_MAIN));
      expect_walks(page, VMID_MAIN, 1, 0, $sformatf("lookup %0d cycles from a walk response", offset));
    end
    $display("[%0t] lookups from 4 cycles before to 6 after an install shared its walk", $realtime);

    // overflow the waiters of one walk
    begin
      longint retries_before = count_retries;
      page = 37'h0_0B80_0123;
      hold_page[walk_key(page, VMID_MAIN)] = 1;
      for (int index = 0; index < 6; index++)
        queue_lookup(index % 2, page, VMID_MAIN, ASID_MAIN, legal_access(page, VMID_MAIN, ASID_MAIN), 0, id);
      wait_walk_seen(page, VMID_MAIN, 0, 100);
      wait_cycles(20);
      if (count_retries - retries_before != 2)
        fail($sformatf("%0d RETRY answers for six lookups on one walk, expected 2 beyond four waiters",
                       count_retries - retries_before));
      hold_page.delete();
      wait_quiet(32);
      expect_walks(page, VMID_MAIN, 1, 0, "six lookups to one page");
    end
    $display("[%0t] lookups beyond four waiters answered RETRY", $realtime);

    // train stride 5 on L1D
    stream = 37'h0_0C00_0100;
    for (int step = 0; step < 6; step++) begin
      if (step == 5)
        hold_page[walk_key(stream + 5, VMID_MAIN)] = 1;
      lookup_and_wait(1, stream, VMID_MAIN, ASID_MAIN, legal_access(stream, VMID_MAIN, ASID_MAIN), response);
      if (step < 5)
        wait_quiet(32);
      stream = stream + 5;
    end
    wait_walk_seen(stream, VMID_MAIN, 1, 100);
    hold_page.delete(walk_key(stream, VMID_MAIN));
    wait_quiet(32);

    // three back-to-back buffer hits
    read_counter(REG_PROMOTIONS, promotions_before);
    hold_page[walk_key(stream + 5, VMID_MAIN)] = 1;
    @(negedge clk);
    now = cycle;
    for (int step = 0; step < 3; step++) begin
      queue_lookup(1, stream, VMID_MAIN, ASID_MAIN, legal_access(stream, VMID_MAIN, ASID_MAIN), now + 1 + step, id);
      expect_status[id] = STATUS_HIT;
    end
    wait_walk_seen(stream + 5, VMID_MAIN, 1, 100);
    wait_cycles(20);
    read_counter(REG_PROMOTIONS, promotions_after);
    if (promotions_after - promotions_before != 1)
      fail($sformatf("three buffer hits to one page gave %0d promotions", promotions_after - promotions_before));
    $display("[%0t] three back-to-back buffer hits gave one promotion", $realtime);
    stream = stream + 5;

    // lookups around a prefetch result and its fill
    for (int offset = -4; offset <= 6; offset++) begin
      bit [44:0] key = walk_key(stream, VMID_MAIN);
      wait_walk_seen(stream, VMID_MAIN, 1, 100);
      hold_page[walk_key(stream + 5, VMID_MAIN)] = 1;
      @(negedge clk);
      now = cycle;
      release_at[key] = now + 6;
      queue_lookup(1, stream, VMID_MAIN, ASID_MAIN, legal_access(stream, VMID_MAIN, ASID_MAIN), now + 6 + offset, id);

      // The same page under a VMID one bit away must not match the held result.
      queue_lookup(0, stream, VMID_TWIN, ASID_MAIN, legal_access(stream, VMID_TWIN, ASID_MAIN), now + 7 + offset,
                   id_twin);
      wait_result(id, response);
      wait_result(id_twin, response);
      wait_cycles(40);
      hold_page.delete(key);
      expect_walks(stream, VMID_MAIN, 0, 1, $sformatf("lookup %0d cycles from a prefetch result", offset));
      stream = stream + 5;

      // restart the stream if this lookup trained nothing
      for (int attempt = 0; walks_for(stream, VMID_MAIN, 1) == 0; attempt++) begin
        if (attempt > 6)
          fail("predictor did not resume the stride stream");
        hold_page.delete(walk_key(stream, VMID_MAIN));
        hold_page[walk_key(stream + 5, VMID_MAIN)] = 1;
        lookup_and_wait(1, stream, VMID_MAIN, ASID_MAIN, legal_access(stream, VMID_MAIN, ASID_MAIN), response);
        wait_cycles(40);
        stream = stream + 5;
      end
    end
    hold_page.delete(walk_key(stream, VMID_MAIN));
    wait_quiet(48);
    $display("[%0t] lookups around prefetch results and fills used the prefetch walk", $realtime);

    // prefetch a second page from a stride of 7 on L1I
    other = 37'h0_0D80_0000;
    for (int step = 0; step < 6; step++) begin
      lookup_and_wait(0, other, VMID_MAIN, ASID_MAIN, legal_access(other, VMID_MAIN, ASID_MAIN), response);
      wait_quiet(32);
      other = other + 7;
    end
    wait_walk_seen(other, VMID_MAIN, 1, 100);
    wait_quiet(32);

    // buffer hits on both ports in one cycle
    read_counter(REG_PROMOTIONS, promotions_before);
    @(negedge clk);
    now = cycle;
    queue_lookup(0, other, VMID_MAIN, ASID_MAIN, legal_access(other, VMID_MAIN, ASID_MAIN), now + 1, id);
    expect_status[id] = STATUS_HIT;
    queue_lookup(1, stream, VMID_MAIN, ASID_MAIN, legal_access(stream, VMID_MAIN, ASID_MAIN), now + 1, id);
    expect_status[id] = STATUS_HIT;
    wait_quiet(32);
    read_counter(REG_PROMOTIONS, promotions_after);
    if (promotions_after - promotions_before != 2)
      fail($sformatf("buffer hits to two pages in one cycle gave %0d promotions", promotions_after - promotions_before));
    $display("[%0t] buffer hits to two pages in one cycle gave two promotions", $realtime);

    // Write promotions with bad parity and look the page up again just
    // after the write, where only the pending promotion can answer it.
    for (int offset = 2; offset <= 6; offset++) begin
      stream = stream + 5;
      wait_walk_seen(stream, VMID_MAIN, 1, 100);
      wait_quiet(32);
      apb_write(REG_CTRL, CTRL_RESET | CTRL_PARITY_INJECT);
      @(negedge clk);
      now = cycle;
      queue_lookup(1, stream, VMID_MAIN, ASID_MAIN, legal_access(stream, VMID_MAIN, ASID_MAIN), now + 1, id);
      expect_status[id] = STATUS_HIT;
      queue_lookup(0, stream, VMID_MAIN, ASID_MAIN, legal_access(stream, VMID_MAIN, ASID_MAIN), now + 1 + offset, id);
      wait_quiet(32);
      apb_expect(REG_CTRL, CTRL_RESET, "PARITY_INJECT clears after a promotion");
      apb_write(REG_CTRL, CTRL_RESET);
    end
    $display("[%0t] lookups just after a promotion with bad parity got its translation", $realtime);
    check_counters("after the same-page cases");
  endtask

  task automatic test_hold();
    lookup_response_t response;
    logic [31:0] status;
    logic [36:0] busy_page [8];
    logic [36:0] page_x = 37'h0_0D00_0333;
    logic [36:0] page_y = 37'h0_0D00_0777;
    longint installs_before;
    longint installs_after;
    int ids [$];
    int id;
    longint now;
    real rate;
    longint cycles;
    real start_ns;
    real end_ns;
    int outstanding_samples;
    longint outstanding_sum;
    int outstanding_min;

    warm_up(128, 128);
    for (int round = 0; round < 2; round++) begin
      ids.delete();
      read_counter(REG_INSTALLS, installs_before);

      // fill all eight miss-queue entries
      hold_all = 1;
      for (int index = 0; index < 8; index++) begin
        busy_page[index] = 37'h0_0E00_0000 + 37'(round * 1000000 + index * 40961);
        queue_lookup(index % 2, busy_page[index], VMID_MAIN, ASID_MAIN,
                     legal_access(busy_page[index], VMID_MAIN, ASID_MAIN), 0, id);
      end
      wait_cycles(40);
      apb_read(REG_STATUS, status);
      if (status[11:8] != 8)
        fail($sformatf("STATUS shows %0d miss-queue entries in use, expected 8", status[11:8]));

      // X, Y, X in consecutive cycles, then hits behind them
      page_x = page_x + 37'(round * 11);
      page_y = page_y + 37'(round * 11);
      @(negedge clk);
      now = cycle;
      queue_lookup(round, page_x, VMID_MAIN, ASID_MAIN, legal_access(page_x, VMID_MAIN, ASID_MAIN), now + 1, id);
      ids.push_back(id);
      queue_lookup(round, page_y, VMID_MAIN, ASID_MAIN, legal_access(page_y, VMID_MAIN, ASID_MAIN), now + 2, id);
      ids.push_back(id);
      queue_lookup(round, page_x, VMID_MAIN, ASID_MAIN, legal_access(page_x, VMID_MAIN, ASID_MAIN), now + 3, id);
      ids.push_back(id);
      for (int index = 0; index < 4; index++) begin
        queue_lookup(1 - round, warm_pages[0][index].vpn, VMID_MAIN, ASID_MAIN,
                     legal_access(warm_pages[0][index].vpn, VMID_MAIN, ASID_MAIN), now + 4, id);
      end
      wait_cycles(60);
      if (walks.size() != 8 || ptw_req_valid === 1'b1)
        fail("a ninth demand walk went out with the miss queue full");
      if (result_by_id.exists(ids[0]) || result_by_id.exists(ids[1]))
        fail("held lookup answered before any entry was free");

      // release the walks one at a time
      foreach (busy_page[index])
        hold_page[walk_key(busy_page[index], VMID_MAIN)] = 1;
      hold_all = 0;
      foreach (busy_page[index]) begin
        release_at[walk_key(busy_page[index], VMID_MAIN)] = cycle;
        wait_cycles(6);
      end
      hold_page.delete();
      release_at.delete();
      hold_all = 0;
      wait_quiet(48);
      expect_walks(page_x, VMID_MAIN, 1, 0, "X looked up twice behind a full miss queue");
      expect_walks(page_y, VMID_MAIN, 1, 0, "Y behind a full miss queue");
      read_counter(REG_INSTALLS, installs_after);
      if (installs_after - installs_before != 10)
        fail($sformatf("%0d installs for eight pages, X and Y, expected 10", installs_after - installs_before));

      // look up X again
      for (int index = 0; index < 3; index++) begin
        queue_lookup(index % 2, page_x, VMID_MAIN, ASID_MAIN, legal_access(page_x, VMID_MAIN, ASID_MAIN), 0, id);
        expect_status[id] = STATUS_HIT;
      end
      wait_quiet(16);
      $display("[%0t] round %0d: X, Y, X behind a full miss queue walked X once", $realtime, round);
    end

    // throughput with 6 to 8 walks out
    walk_latency_min = 180;
    walk_latency_max = 240;
    hold_miss_target = 7;
    traffic_mode[0] = TRAFFIC_HOLD;
    traffic_mode[1] = TRAFFIC_HOLD;
    wait_cycles(400);
    fork
      measure_rate(2000, rate, cycles, start_ns, end_ns);
      begin
        outstanding_samples = 0;
        outstanding_sum = 0;
        outstanding_min = 99;
        while (outstanding_samples < 2000) begin
          @(negedge clk);
          outstanding_samples++;
          outstanding_sum += demand_outstanding;
          if (demand_outstanding < outstanding_min)
            outstanding_min = demand_outstanding;
        end
      end
    join
    $display("[%0t] rate %0.2f%% with %0.2f demand walks outstanding on average, %0d at least", $realtime, rate,
             real'(outstanding_sum) / real'(outstanding_samples), outstanding_min);
    if (real'(outstanding_sum) / real'(outstanding_samples) < 6.0)
      fail("fewer than six demand walks outstanding on average in the throughput window");
    if (rate < 99.5)
      fail($sformatf("lookup rate %0.2f%% with 6 to 8 demand walks outstanding, goal 99.5%%", rate));
    traffic_mode[0] = TRAFFIC_OFF;
    traffic_mode[1] = TRAFFIC_OFF;
    wait_quiet(64);
  endtask

  // in-line answer order after a held lookup

  // Look up page_a while a prefetch walk for it is out and every miss-queue
  // entry is in use, then two main hits on the same port. The walker answers
  // the prefetch walk prefetch_answer cycles after A is accepted, and the walk
  // of the first busy page entry_answer cycles after.
  task automatic held_order_case(logic [36:0] stride_base, logic [36:0] busy_base, int prefetch_answer,
                                 int entry_answer, output lookup_response_t answer_a);
    lookup_response_t response;
    logic [31:0] status;
    logic [36:0] main_page = 37'h0_0000_5500;
    logic [36:0] page_a = stride_base + 37'(4 * 7);
    logic [3:0] access = ACCESS_READ | ACCESS_PRIVILEGED;
    longint now;
    longint accepted_a;
    int id;
    int id_a;
    int id_b;
    int id_c;

    // start from reset with the threshold at 0
    core_reset(8);
    wait_cycles(20);
    apb_write(REG_PF_THRESHOLD, 0);
    pages.set_entry(main_page, VMID_MAIN, ASID_MAIN, plain_page(main_page, VMID_MAIN, ASID_MAIN, 5'b11111));
    lookup_and_wait(0, main_page, VMID_MAIN, ASID_MAIN, access, response);
    wait_quiet(32);

    // train a stride of 7 on L1D and hold the prefetch walk of page A
    pages.set_entry(page_a, VMID_MAIN, ASID_MAIN, plain_page(page_a, VMID_MAIN, ASID_MAIN, 5'b11111));
    hold_page[walk_key(page_a, VMID_MAIN)] = 1;
    for (int step = 0; step < 4; step++) begin
      lookup_and_wait(1, stride_base + 37'(step * 7), VMID_MAIN, ASID_MAIN,
                      legal_access(stride_base + 37'(step * 7), VMID_MAIN, ASID_MAIN), response);
      if (step < 3)
        wait_quiet(32);
    end
    wait_walk_seen(page_a, VMID_MAIN, 1, 100);

    // Fill every miss-queue entry with a held walk. The page after the last
    // one is held as well, in case the predictor picks up the stride.
    for (int index = 0; index <= 8; index++)
      hold_page[walk_key(busy_base + 37'(index * 32'h100), VMID_MAIN)] = 1;
    for (int index = 0; index < 8; index++)
      queue_lookup(1, busy_base + 37'(index * 32'h100), VMID_MAIN, ASID_MAIN,
                   legal_access(busy_base + 37'(index * 32'h100), VMID_MAIN, ASID_MAIN), 0, id);
    wait_cycles(40);
    apb_read(REG_STATUS, status);
    if (status[11:8] != 8)
      fail($sformatf("STATUS shows %0d miss-queue entries in use, expected 8", status[11:8]));

    // offer A, then two main hits in the next two cycles
    @(negedge clk);
    now = cycle;
    accepted_a = now + 2;
    queue_tagged_lookup(0, page_a, VMID_MAIN, ASID_MAIN, access, 96, now + 1, id_a);
    queue_tagged_lookup(0, main_page, VMID_MAIN, ASID_MAIN, access, 39, now + 2, id_b);
    queue_tagged_lookup(0, main_page, VMID_MAIN, ASID_MAIN, access, 27, now + 3, id_c);
    expect_status[id_b] = STATUS_HIT;
    expect_status[id_c] = STATUS_HIT;

    // A response presented in cycle N is taken at the edge that ends it
    release_at[walk_key(page_a, VMID_MAIN)] = accepted_a + prefetch_answer - 1;
    release_at[walk_key(busy_base, VMID_MAIN)] = accepted_a + entry_answer - 1;
    wait_result(id_a, answer_a);
    wait_result(id_b, response);
    wait_result(id_c, response);
    if (accept_cycle_by_id[id_a] != accepted_a || accept_cycle_by_id[id_b] != accepted_a + 1 ||
        accept_cycle_by_id[id_c] != accepted_a + 2)
      fail($sformatf("A, B and C accepted in cycles %0d, %0d and %0d, expected %0d to %0d", accept_cycle_by_id[id_a],
                     accept_cycle_by_id[id_b], accept_cycle_by_id[id_c], accepted_a, accepted_a + 2));
    if (answer_a.status == STATUS_HIT && result_cycle[id_a] > result_cycle[id_b])
      fail($sformatf("A answered HIT in cycle %0d from its acceptance, after B and C in cycles %0d and %0d",
                     result_cycle[id_a] - accepted_a, result_cycle[id_b] - accepted_a,
                     result_cycle[id_c] - accepted_a));
    $display("[%0t] walks answered in cycles %0d and %0d from A: A %s in cycle %0d, B and C HIT in %0d and %0d",
             $realtime, prefetch_answer, entry_answer, status_name(answer_a.status), result_cycle[id_a] - accepted_a,
             result_cycle[id_b] - accepted_a, result_cycle[id_c] - accepted_a);

    // release the other walks
    hold_page.delete();
    release_at.delete();
    wait_quiet(48);
    expect_walks(page_a, VMID_MAIN, 0, 1, "page A looked up while its prefetch walk was out");
  endtask

  task automatic test_inline_order();
    lookup_response_t answer;

    // The prefetch result is in the buffer when A is replayed, so A hits it.
    walk_latency_min = 10;
    walk_latency_max = 10;
    held_order_case(37'h0_0330_0000, 37'h0_0770_0000, 39, 79, answer);
    if (answer.status != STATUS_HIT)
      fail($sformatf("A answered %s after the fill of its page, expected HIT", status_name(answer.status)));

    // Answer the walk of the first busy page from four cycles before A is
    // accepted to three after. Its entry then frees around A's S3 cycle, from
    // a cycle in which A takes it at once to several cycles after A is held,
    // and A attaches to the prefetch walk.
    for (int round = 1; round <= 8; round++) begin
      held_order_case(37'h0_0330_0000 + 37'(round * 32'h1_0000), 37'h0_0770_0000 + 37'(round * 32'h1_0000), 39,
                      round - 5, answer);
      if (answer.status != STATUS_FILLED)
        fail($sformatf("A answered %s after attaching to its prefetch walk, expected FILLED",
                       status_name(answer.status)));
    end

    // restore the threshold and the walker
    apb_write(REG_PF_THRESHOLD, PF_THRESHOLD_RESET);
    walk_latency_min = 6;
    walk_latency_max = 20;
    check_counters("after the held lookups");
  endtask

  // spaced stride lookup
  predictor_model stride_model;
  buffer_model stride_buffer;
  longint stride_buffer_hits = 0;
  longint stride_fills = 0;
  longint stride_misses = 0;
  longint stride_main_hits = 0;
  longint stride_promotions = 0;
  longint stride_prefetch_walks = 0;

  // Pages that installs and promotions put into the main array since the last
  // core reset or flush. A page stays listed when a later install replaces its
  // way, so only pages installed or promoted shortly before are looked up again.
  bit stride_main [bit [36:0]];

  function automatic void reset_stride_model();
    stride_model.reset();
    stride_buffer.reset();
    stride_main.delete();
    stride_fills = 0;
    stride_prefetch_walks = 0;
  endfunction

  function automatic void flush_stride_model();
    stride_buffer.flush();
    stride_main.delete();
  endfunction

  // count a buffer hit and the promotion that CTRL allows
  function automatic void note_buffer_hit(logic [36:0] vpn);
    stride_buffer_hits++;
    if (ctrl_promotes(shadow_ctrl)) begin
      stride_buffer.promote(vpn);
      stride_main[vpn] = 1;
      stride_promotions++;
    end
  endfunction

  // A predicted page is walked even when the buffer holds it, and its fill is then dropped.
  function automatic void note_event(int port, logic [36:0] vpn, bit prefetch_enable, bit [1:0] threshold);
    bit [36:0] target;
    if (stride_model.process(port, vpn, prefetch_enable, threshold, target)) begin
      stride_prefetch_walks++;
      if (!stride_buffer.holds(target)) begin
        void'(stride_buffer.fill(target));
        stride_fills++;
      end
    end
  endfunction

  // Without settle the task returns at the answer, before the walks that the
  // lookup starts have ended.
  task automatic stride_lookup(int port, logic [36:0] vpn, bit prefetch_enable, bit [1:0] threshold,
                               bit settle = 1);
    bit main_hit = stride_main.exists(vpn);
    bit hit = !main_hit && stride_buffer.holds(vpn);
    lookup_response_t response;
    int id;
    if (main_hit) begin
      stride_main_hits++;
    end else if (hit) begin
      note_buffer_hit(vpn);
    end else begin
      stride_misses++;
      stride_main[vpn] = 1;
    end
    if (!main_hit)
      note_event(port, vpn, prefetch_enable, threshold);
    queue_lookup(port, vpn, VMID_MAIN, ASID_MAIN, legal_access(vpn, VMID_MAIN, ASID_MAIN), 0, id);
    expect_status[id] = main_hit || hit ? STATUS_HIT : STATUS_FILLED;
    wait_result(id, response);
    if (settle)
      wait_quiet(32);
  endtask

  // Look up the pair of pages that predicts target from a trained distance of 64
  task automatic predict_page(logic [36:0] target, bit settle = 1);
    stride_lookup(0, target - 128, 1, 0);
    stride_lookup(0, target - 64, 1, 0, settle);
    if (!stride_buffer.holds(target))
      fail($sformatf("pair did not predict page %h", target));
  endtask

  task automatic test_stride();
    longint expected_buffer_hits = 0;
    longint expected_fills = 0;
    longint expected_misses = 0;
    logic [36:0] base [2];
    int stride [2];
    int steps;
    bit prefetch_enable;
    bit [1:0] threshold;
    longint value;
    bit [1:0] set0_pointer;

    walk_latency_min = 12;
    walk_latency_max = 12;
    stride_model = new();
    stride_buffer = new();
    clear_counters();
    base[0] = 37'h0_1000_0000;
    base[1] = 37'h0_1800_0000;
    for (int phase = 0; phase < 6; phase++) begin
      case (phase)
        0: begin
          stride[0] = 3;
          stride[1] = 3;
          steps = 20;
          threshold = 2;
          prefetch_enable = 1;
        end
        1: begin
          stride[0] = -7;
          stride[1] = 300;
          base[0] = 37'h0_1400_0000;
          base[1] = 37'h0_1C00_0000;
          steps = 14;
          threshold = 3;
          prefetch_enable = 1;
          apb_write(REG_PF_THRESHOLD, 3);
        end
        2: begin
          steps = 6;
          prefetch_enable = 0;
          apb_write(REG_CTRL, CTRL_PREFETCH_OFF);
        end
        3: begin
          steps = 5;
          prefetch_enable = 1;
          apb_write(REG_CTRL, CTRL_RESET);
        end
        4: begin
          stride[0] = 11;
          stride[1] = -300;
          base[0] = 37'h0_2400_0000;
          base[1] = 37'h0_2C00_0000;
          steps = 10;
          threshold = 1;
          apb_write(REG_PF_THRESHOLD, 1);
        end
        default: begin
          stride[0] = 2;
          stride[1] = 17;
          base[0] = 37'h0_3400_0000;
          base[1] = 37'h0_3C00_0000;
          steps = 8;
          threshold = 0;
          apb_write(REG_PF_THRESHOLD, 0);
        end
      endcase
      for (int step = 0; step < steps; step++) begin
        for (int port = 0; port < 2; port++) begin
          stride_lookup(port, base[port], prefetch_enable, threshold);
          base[port] = base[port] + 37'(stride[port]);
        end
      end
      $display("[%0t] stride phase %0d: model expects %0d buffer hits, %0d fills", $realtime, phase,
               stride_buffer_hits, stride_fills);
    end

    // Leave unused prefetches in one buffer set until its ways are full.
    // Each jump breaks the history, and the step of 64 after it predicts
    // a page with VPN[5:0] = 0 that is never looked up.
    apb_write(REG_PF_THRESHOLD, 2);
    for (int step = 0; step < 6; step++)
      stride_lookup(0, 37'h0_4800_0020 + 37'(step * 64), 1, 2);
    for (int step = 0; step < 6; step++) begin
      stride_lookup(0, 37'h0_4000_0000 + 37'(step * 32'h10000), 1, 2);
      stride_lookup(0, 37'h0_4000_0040 + 37'(step * 32'h10000), 1, 2);
    end
    $display("[%0t] one buffer set filled past its four ways", $realtime);
    expected_buffer_hits = stride_buffer_hits;
    expected_fills = stride_fills;
    expected_misses = stride_misses;

    // compare with the model
    read_counter(REG_HITS_BUFFER, value);
    if (value != expected_buffer_hits)
      fail($sformatf("HITS_BUFFER %0d, model %0d", value, expected_buffer_hits));
    read_counter(REG_FILLS, value);
    if (value != expected_fills)
      fail($sformatf("FILLS %0d, model %0d", value, expected_fills));
    read_counter(REG_PROMOTIONS, value);
    if (value != stride_promotions)
      fail($sformatf("PROMOTIONS %0d, model %0d", value, stride_promotions));
    read_counter(REG_MISSES, value);
    if (value != expected_misses)
      fail($sformatf("MISSES %0d, model %0d", value, expected_misses));
    read_counter(REG_INSTALLS, value);
    if (value != expected_misses)
      fail($sformatf("INSTALLS %0d, model %0d", value, expected_misses));
    apb_expect(REG_HITS_MAIN, 0, "HITS_MAIN in a stream");
    apb_expect(REG_TRAIN_DROPPED, 0, "TRAIN_DROPPED with spaced lookups");
    if (count_walks_prefetch != stride_prefetch_walks)
      fail($sformatf("%0d prefetch walks, model %0d", count_walks_prefetch, stride_prefetch_walks));
    $display("[%0t] HITS_BUFFER %0d matches the predictor model", $realtime, expected_buffer_hits);
    check_counters("after the stride streams");

    // Train every table index with a threshold of 0. Distance 256 covers
    // index 0, and the fourth lookup of a stream predicts the fifth page.
    apb_write(REG_PF_THRESHOLD, 0);
    for (int distance = 1; distance <= 256; distance++) begin
      logic [36:0] start = 37'h0_5000_0000 + 37'(distance * 32'h1_0000);
      logic [36:0] target = start + 37'(4 * distance);
      for (int step = 0; step < 4; step++)
        stride_lookup(distance % 2, start + 37'(step * distance), 1, 0);
      if (stride_buffer.holds(target) != (walks_for(target, VMID_MAIN, 1) != 0))
        fail($sformatf("distance %0d: model %s page %h, design sent %0d prefetch walks", distance,
                       stride_buffer.holds(target) ? "prefetches" : "does not prefetch", target,
                       walks_for(target, VMID_MAIN, 1)));
    end
    if (count_walks_prefetch != stride_prefetch_walks)
      fail($sformatf("%0d prefetch walks after training every index, model %0d", count_walks_prefetch,
                     stride_prefetch_walks));
    $display("[%0t] every predictor index trained and predicted", $realtime);

    // After a core reset no index may predict, whatever it held. Set 0
    // took many fills since the last reset, so its pointer has moved.
    set0_pointer = stride_buffer.pointer[0];
    core_reset(8);
    wait_cycles(20);
    reset_stride_model();
    apb_write(REG_PF_THRESHOLD, 0);
    for (int distance = 1; distance <= 256; distance++) begin
      logic [36:0] start = 37'h0_6000_0000 + 37'(distance * 32'h1_0000);
      stride_lookup(distance % 2, start, 1, 0);
      stride_lookup(distance % 2, start + 37'(distance), 1, 0);
      if (walks_for(start + 37'(2 * distance), VMID_MAIN, 1) != 0)
        fail($sformatf("distance %0d predicted after a core reset", distance));
    end
    apb_expect(REG_WALKS_PREFETCH, 0, "WALKS_PREFETCH after a core reset");
    $display("[%0t] no index predicted after the core reset", $realtime);

    check_buffer_replacement(set0_pointer);
    check_counters("after the predictor sweep");
    check_promote_enable();
    check_counters("after the PROMOTE_EN cases");
  endtask

  // Check replacement in buffer sets filled by predicted pages
  task automatic check_buffer_replacement(bit [1:0] set0_pointer);
    logic [36:0] filled [$];
    logic [36:0] start = 37'h0_7000_0000;
    translation_t entry;
    longint value;
    int hits = 0;

    // train a distance of 64 on L1I
    for (int step = 0; step < 3; step++)
      stride_lookup(0, start + 37'(step * 64), 1, 0);

    // The core reset set every pointer to way 0, so the fifth fill into set 0
    // replaces the first, whatever the pointer held before.
    if (set0_pointer == 0)
      fail("set 0's pointer was at way 0 before the core reset, so its reset value goes untested");
    fill_set0(37'h0_7080_0000);
    $display("[%0t] fifth fill into set 0 after the core reset replaced way 0 (way %0d before the reset)", $realtime,
             set0_pointer);
    check_short_reset();

    // hit every way of set 5 with attr bit 6 set
    read_counter(REG_FILLS, value);
    if (value != stride_fills)
      fail($sformatf("FILLS %0d, model %0d", value, stride_fills));
    for (int index = 0; index < 4; index++) begin
      logic [36:0] target = 37'h0_7100_0005 + 37'(index * 32'h2_0000);
      entry = plain_page(target, VMID_MAIN, ASID_MAIN, 5'b11111);
      entry.attr[6] = 1;
      pages.set_entry(target, VMID_MAIN, ASID_MAIN, entry);
      predict_page(target);
      filled.push_back(target);
    end
    foreach (filled[index])
      stride_lookup(0, filled[index], 1, 0);
    $display("[%0t] four ways of one buffer set hit", $realtime);

    // replace two ways of set 9
    filled.delete();
    for (int index = 0; index < 6; index++) begin
      logic [36:0] target = 37'h0_7200_0009 + 37'(index * 32'h2_0000);
      predict_page(target);
      filled.push_back(target);
    end
    read_counter(REG_FILLS, value);
    if (value != stride_fills)
      fail($sformatf("FILLS %0d after ten predicted pages, model %0d", value, stride_fills));
    stride_lookup(0, filled[4], 1, 0);
    stride_lookup(0, filled[5], 1, 0);
    for (int index = 0; index < 4; index++) begin
      if (stride_buffer.holds(filled[index]))
        hits++;
      stride_lookup(1, filled[index], 1, 0);
    end
    if (hits != 2)
      fail($sformatf("model holds %0d of the four oldest pages after six fills, expected 2", hits));
    $display("[%0t] six fills into one buffer set replaced ways 0 and 1", $realtime);

    // A flush keeps the pointer, which set 9 left at way 2, so the fifth and
    // sixth fills after it replace the third and fourth pages.
    flush_and_wait();
    flush_stride_model();
    filled.delete();
    for (int index = 0; index < 6; index++) begin
      logic [36:0] target = 37'h0_7280_0009 + 37'(index * 32'h2_0000);
      predict_page(target);
      filled.push_back(target);
    end
    if (stride_buffer.holds(filled[2]) || stride_buffer.holds(filled[3]) || !stride_buffer.holds(filled[0]))
      fail("model does not replace ways 2 and 3 after the flush");
    foreach (filled[index])
      stride_lookup(1, filled[index], 1, 0);
    $display("[%0t] six fills into one buffer set after a flush replaced ways 2 and 3", $realtime);

    // hit a predicted page in every buffer set
    for (int set = 0; set < 64; set++) begin
      logic [36:0] target = 37'h0_7300_0000 + 37'(set * 32'h2_0000) + 37'(set);
      predict_page(target);
      stride_lookup(0, target, 1, 0);
    end
    $display("[%0t] a predicted page hit in each of the 64 buffer sets", $realtime);
    wait_quiet(32);
  endtask

  // Fill five predicted pages into set 0, which must be empty, and look up
  // the first. The model replaces it, and keeps the other four in the set.
  task automatic fill_set0(logic [36:0] base);
    logic [36:0] filled [5];
    for (int index = 0; index < 5; index++) begin
      filled[index] = base + 37'(index * 32'h2_0000);
      predict_page(filled[index]);
    end
    for (int index = 0; index < 5; index++)
      if (stride_buffer.holds(filled[index]) != (index != 0))
        fail($sformatf("model %s page %0d of five in set 0", index == 0 ? "holds" : "dropped", index));
    stride_lookup(0, filled[0], 1, 0);
  endtask

  // Give a core reset of one cycle in scan mode, where rst_n reaches the
  // logic without its synchronizer. It lands at each cycle around the walk
  // answer and the fill of a page that replaces a way of the full set 0, and
  // set 0's pointer must still restart at way 0.
  task automatic check_short_reset();
    bit [44:0] key;
    bit [44:0] waiting_key;
    logic [36:0] target;
    logic [36:0] waiting;
    longint start;
    int id;
    for (int offset = 0; offset < 12; offset++) begin
      target = 37'h0_7400_0000 + 37'(offset * 32'h10_0000);
      key = walk_key(target, VMID_MAIN);
      stride_lookup(0, target - 128, 1, 0);

      // A lookup on L1D that waits for a held walk keeps the root clock gate
      // open, so that the pulse reaches the gated flip-flops. In scan mode the
      // reset is not stretched to clock them when the gate is closed.
      waiting = 37'h0_7800_0000 + 37'(offset * 32'h10_0000);
      waiting_key = walk_key(waiting, VMID_MAIN);
      hold_page[waiting_key] = 1;
      queue_lookup(1, waiting, VMID_MAIN, ASID_MAIN, legal_access(waiting, VMID_MAIN, ASID_MAIN), 0, id);
      wait_walk_seen(waiting, VMID_MAIN, 0, 100);

      // predict the page and wait for its walk answer
      stride_lookup(0, target - 64, 1, 0, 0);
      if (!stride_buffer.holds(target))
        fail($sformatf("pair did not predict page %h", target));
      start = cycle;
      while (!retired_at.exists(key)) begin
        @(negedge clk);
        if (cycle - start > 200) begin
          fail($sformatf("prefetch walk for page %h never answered", target));
          break;
        end
      end
      wait_cycles(offset);

      // Let the synchronizer output stay high while scan_mode switches, and
      // hold scan_mode until the synchronizer has refilled after the pulse.
      scan_mode = 1;
      @(negedge clk);
      reset_fall_time = $realtime;
      rst_n = 0;
      @(negedge clk);
      rst_n = 1;
      wait_cycles(4);
      scan_mode = 0;
      hold_page.delete(waiting_key);
      wait_cycles(20);
      reset_stride_model();

      // refill set 0 from empty
      apb_write(REG_PF_THRESHOLD, 0);
      for (int step = 0; step < 3; step++)
        stride_lookup(0, 37'h0_7000_0000 + 37'(offset * 32'h10_0000) + 37'(step * 64), 1, 0);
      fill_set0(37'h0_7480_0000 + 37'(offset * 32'h10_0000));
    end
    $display("[%0t] one-cycle core resets in scan mode around a fill left set 0's pointer at way 0", $realtime);
  endtask

  // array counters

  typedef struct {
    longint hits_main;
    longint hits_buffer;
    longint promotions;
    longint installs;
    longint fills;
  } array_counts_t;

  task automatic read_array_counts(output array_counts_t counts);
    read_counter(REG_HITS_MAIN, counts.hits_main);
    read_counter(REG_HITS_BUFFER, counts.hits_buffer);
    read_counter(REG_PROMOTIONS, counts.promotions);
    read_counter(REG_INSTALLS, counts.installs);
    read_counter(REG_FILLS, counts.fills);
  endtask

  function automatic array_counts_t model_counts();
    array_counts_t counts;
    counts.hits_main = stride_main_hits;
    counts.hits_buffer = stride_buffer_hits;
    counts.promotions = stride_promotions;
    counts.installs = stride_misses;
    counts.fills = stride_fills;
    return counts;
  endfunction

  // Compare how far the counters moved with how far the model moved since the two snapshots
  task automatic check_array_counts(string what, array_counts_t design_start, array_counts_t model_start);
    array_counts_t design_now;
    array_counts_t model_now = model_counts();
    read_array_counts(design_now);
    if (design_now.hits_main - design_start.hits_main != model_now.hits_main - model_start.hits_main)
      fail($sformatf("%s: HITS_MAIN moved by %0d, model %0d", what, design_now.hits_main - design_start.hits_main,
                     model_now.hits_main - model_start.hits_main));
    if (design_now.hits_buffer - design_start.hits_buffer != model_now.hits_buffer - model_start.hits_buffer)
      fail($sformatf("%s: HITS_BUFFER moved by %0d, model %0d", what, design_now.hits_buffer - design_start.hits_buffer,
                     model_now.hits_buffer - model_start.hits_buffer));
    if (design_now.promotions - design_start.promotions != model_now.promotions - model_start.promotions)
      fail($sformatf("%s: PROMOTIONS moved by %0d, model %0d", what, design_now.promotions - design_start.promotions,
                     model_now.promotions - model_start.promotions));
    if (design_now.installs - design_start.installs != model_now.installs - model_start.installs)
      fail($sformatf("%s: INSTALLS moved by %0d, model %0d", what, design_now.installs - design_start.installs,
                     model_now.installs - model_start.installs));
    if (design_now.fills - design_start.fills != model_now.fills - model_start.fills)
      fail($sformatf("%s: FILLS moved by %0d, model %0d", what, design_now.fills - design_start.fills,
                     model_now.fills - model_start.fills));
    $display("[%0t] %s: HITS_MAIN +%0d, HITS_BUFFER +%0d, PROMOTIONS +%0d, INSTALLS +%0d, FILLS +%0d", $realtime, what,
             design_now.hits_main - design_start.hits_main, design_now.hits_buffer - design_start.hits_buffer,
             design_now.promotions - design_start.promotions, design_now.installs - design_start.installs,
             design_now.fills - design_start.fills);
  endtask

  // PROMOTE_EN

  // Cycles from the start of an APB access to the core cycle in which it is
  // performed, as a range when the lookups that measured it left gaps
  int landing_low = 0;
  int landing_high = 0;

  // Clear LOOKUPS while port 1 issues main hits. The count that is left
  // starts at the lookup issued in the cycle of the write.
  task automatic measure_write_landing();
    longint start;
    longint counted;
    int first;
    issue_cycles.delete();
    collect_issue = 1;
    traffic_mode[1] = TRAFFIC_HITS;
    wait_cycles(20);
    apb_write(REG_LOOKUPS, 32'h0);
    start = apb_start_cycle;
    wait_cycles(20);
    traffic_mode[1] = TRAFFIC_OFF;
    wait_quiet(16);
    collect_issue = 0;
    read_counter(REG_LOOKUPS, counted);
    count_lookups = counted;
    stride_main_hits += issue_cycles.size();
    issue_cycles.sort();
    first = issue_cycles.size() - int'(counted);
    if (first <= 0 || first >= issue_cycles.size()) begin
      fail($sformatf("LOOKUPS reads %0d after a clear amid %0d lookups", counted, issue_cycles.size()));
      return;
    end
    landing_low = int'(issue_cycles[first - 1] + 1 - start);
    landing_high = int'(issue_cycles[first] - start);
    $display("[%0t] an APB write is performed %0d to %0d cycles after the access starts", $realtime, landing_low,
             landing_high);
  endtask

  // Write PROMOTE_EN while a buffer hit to page passes S3 near the cycle in
  // which the write is performed, with port 1 issuing main hits throughout.
  // With offset below 0 the lookup comes after the write has completed.
  task automatic promote_trial(logic [36:0] page, bit enable, int offset);
    logic [31:0] written = enable ? CTRL_RESET : CTRL_PF_EN;
    bit promotes_before = ctrl_promotes(shadow_ctrl);
    bit promotes_after = ctrl_promotes(ctrl_written(written));
    longint previous_start;
    longint start;
    longint lookups_before;
    longint background;
    longint stage3;
    int expected;
    int id;
    bit promoted;
    string outcome;
    lookup_response_t response;
    array_counts_t design_before;
    array_counts_t design_after;
    array_counts_t model_before;

    if (!stride_buffer.holds(page) || stride_main.exists(page))
      fail($sformatf("trial page %h is not in the buffer alone", page));
    read_array_counts(design_before);
    lookups_before = count_lookups;
    traffic_mode[1] = TRAFFIC_HITS;
    wait_cycles(20);

    // write the bit and look the page up around the cycle that performs the write
    previous_start = apb_start_cycle;
    fork
      apb_write(REG_CTRL, written);
      if (offset >= 0) begin
        wait (apb_start_cycle != previous_start);
        queue_lookup(0, page, VMID_MAIN, ASID_MAIN, legal_access(page, VMID_MAIN, ASID_MAIN),
                     apb_start_cycle + offset, id);
      end
    join
    start = apb_start_cycle;
    if (offset < 0)
      queue_lookup(0, page, VMID_MAIN, ASID_MAIN, legal_access(page, VMID_MAIN, ASID_MAIN), 0, id);
    expect_status[id] = STATUS_HIT;
    wait_result(id, response);
    traffic_mode[1] = TRAFFIC_OFF;
    wait_quiet(32);

    // A lookup whose S3 cycle is the cycle of the write still reads the old value.
    stage3 = result_cycle[id] - 1 - start;
    if (stage3 <= landing_low)
      expected = promotes_before;
    else if (stage3 > landing_high)
      expected = promotes_after;
    else
      expected = -1;

    // the hit and the counters agree on one outcome
    read_array_counts(design_after);
    background = count_lookups - lookups_before - 1;
    promoted = design_after.promotions != design_before.promotions;
    if (design_after.promotions - design_before.promotions > 1)
      fail($sformatf("one buffer hit gave %0d promotions", design_after.promotions - design_before.promotions));
    if (design_after.hits_buffer - design_before.hits_buffer != 1)
      fail($sformatf("buffer hit in the write window moved HITS_BUFFER by %0d",
                     design_after.hits_buffer - design_before.hits_buffer));
    if (design_after.hits_main - design_before.hits_main != background)
      fail($sformatf("HITS_MAIN moved by %0d for %0d main hits", design_after.hits_main - design_before.hits_main,
                     background));
    if (design_after.installs != design_before.installs)
      fail("INSTALLS moved in the write window");
    if (expected >= 0 && promoted != expected)
      fail($sformatf("buffer hit in S3 %0d cycles after a write of PROMOTE_EN %0d started (performed at %0d to %0d) %s",
                     stage3, enable, landing_low, landing_high, promoted ? "was promoted" : "was not promoted"));

    // follow the outcome in the model
    stride_main_hits += background;
    stride_buffer_hits++;
    if (promoted) begin
      stride_buffer.promote(page);
      stride_main[page] = 1;
      stride_promotions++;
    end
    note_event(0, page, 1, 2'(shadow_pf_threshold));
    outcome = expected < 0 ? "either outcome allowed" : "as required";
    $display("[%0t] PROMOTE_EN to %0d, buffer hit in S3 %0d cycles after the write started: %s, %s", $realtime,
             enable, stage3, promoted ? "promoted" : "not promoted", outcome);

    // The page must now be where the outcome put it, and a hit with the new value decides from here.
    model_before = model_counts();
    read_array_counts(design_before);
    stride_lookup(0, page, 1, 2'(shadow_pf_threshold));
    stride_lookup(0, page, 1, 2'(shadow_pf_threshold));
    check_array_counts("two lookups after the trial", design_before, model_before);
  endtask

  // Hit one buffer page in consecutive cycles. The second lookup is a
  // duplicate of the one just ahead, so only the first trains.
  task automatic stride_pair(int port, logic [36:0] vpn, bit [1:0] threshold);
    longint buffer_before;
    longint buffer_after;
    longint now;
    int first;
    int second;
    lookup_response_t response;
    bit promotes = ctrl_promotes(shadow_ctrl);
    if (!stride_buffer.holds(vpn) || stride_main.exists(vpn))
      fail($sformatf("pair page %h is not in the buffer alone", vpn));
    read_counter(REG_HITS_BUFFER, buffer_before);
    @(negedge clk);
    now = cycle;
    queue_lookup(port, vpn, VMID_MAIN, ASID_MAIN, legal_access(vpn, VMID_MAIN, ASID_MAIN), now + 1, first);
    expect_status[first] = STATUS_HIT;
    queue_lookup(port, vpn, VMID_MAIN, ASID_MAIN, legal_access(vpn, VMID_MAIN, ASID_MAIN), now + 2, second);
    expect_status[second] = STATUS_HIT;
    wait_result(second, response);
    wait_result(first, response);
    if (result_cycle[second] != result_cycle[first] + 1)
      fail("the two lookups of a pair did not issue in consecutive cycles");
    wait_quiet(32);
    note_buffer_hit(vpn);
    note_event(port, vpn, 1, threshold);

    // Behind a pending promotion the second may be answered from the promotion queue, which counts as no hit.
    read_counter(REG_HITS_BUFFER, buffer_after);
    if (buffer_after - buffer_before != 2 && !(promotes && buffer_after - buffer_before == 1))
      fail($sformatf("two hits to one buffer page moved HITS_BUFFER by %0d", buffer_after - buffer_before));
    stride_buffer_hits += buffer_after - buffer_before - 1;
  endtask

  task automatic check_promote_enable();
    logic [36:0] page [4];
    logic [36:0] stream;
    array_counts_t design_start;
    array_counts_t model_start;
    array_counts_t design_before;
    array_counts_t model_before;
    longint now;
    int id;

    apb_write(REG_PF_THRESHOLD, 0);
    model_start = model_counts();
    read_array_counts(design_start);

    // buffer hits with promotion off
    apb_write(REG_CTRL, CTRL_PF_EN);
    apb_expect(REG_CTRL, CTRL_PF_EN, "CTRL with PROMOTE_EN cleared");
    model_before = model_counts();
    read_array_counts(design_before);
    for (int index = 0; index < 4; index++) begin
      page[index] = 37'h0_7600_0000 + 37'(index * 32'h2_0000) + 37'(index);
      predict_page(page[index]);
    end
    for (int round = 0; round < 3; round++)
      foreach (page[index])
        stride_lookup(round % 2, page[index], 1, 0);
    check_array_counts("three rounds of hits on four buffer pages with PROMOTE_EN at 0", design_before,
                       model_before);

    // burst on one buffer page from both ports
    // Single lookups of the page on each port first clear both strides, so
    // none of the burst's events can train or predict, whichever are taken.
    model_before = model_counts();
    read_array_counts(design_before);
    stride_lookup(0, page[0], 1, 0);
    stride_lookup(1, page[0], 1, 0);
    @(negedge clk);
    now = cycle;
    for (int index = 0; index < 8; index++) begin
      queue_lookup(index % 2, page[0], VMID_MAIN, ASID_MAIN, legal_access(page[0], VMID_MAIN, ASID_MAIN),
                   now + 1 + index / 2, id);
      expect_status[id] = STATUS_HIT;
    end
    wait_quiet(32);
    for (int index = 0; index < 8; index++) begin
      if (stride_main.exists(page[0])) begin
        stride_main_hits++;
      end else begin
        note_buffer_hit(page[0]);
        note_event(index % 2, page[0], 1, 0);
      end
    end
    check_array_counts("a burst of eight hits on one buffer page", design_before, model_before);

    // set the bit again
    // Hits made while it was 0 stay unpromoted up to the next hit.
    apb_write(REG_CTRL, CTRL_RESET);
    model_before = model_counts();
    read_array_counts(design_before);
    wait_cycles(64);
    check_array_counts("PROMOTE_EN set again with four pages in the buffer", design_before, model_before);
    model_before = model_counts();
    read_array_counts(design_before);
    stride_lookup(0, page[1], 1, 0);
    stride_lookup(0, page[1], 1, 0);
    check_array_counts("two lookups of a buffer page after PROMOTE_EN was set again", design_before, model_before);

    // pair of hits with the bit at 0
    // The pair trains once, so the jump below lowers the entry of 48 and the
    // stride of 48 after it predicts nothing at threshold 3. A second event
    // would clear the history, keep the entry and predict the last page.
    apb_write(REG_CTRL, CTRL_PF_EN);
    apb_write(REG_PF_THRESHOLD, 3);
    stream = 37'h0_7C00_0000;
    for (int step = 0; !stride_buffer.holds(stream); step++) begin
      if (step > 12) begin
        fail("stride of 48 did not prefetch at threshold 3");
        break;
      end
      stride_lookup(0, stream, 1, 3);
      stream = stream + 48;
    end
    if (stride_model.entry_conf[48] != 3 || stride_model.entry_next[48] != 48)
      fail("table entry of 48 not at confidence 3 before the pair");
    stride_pair(0, stream, 3);
    stride_lookup(0, stream + 1000, 1, 3);
    stride_lookup(0, stream + 1048, 1, 3);
    if (stride_buffer.holds(stream + 1096))
      fail("model predicts the page after the jump, so the pair goes untested");
    stride_lookup(0, stream + 1096, 1, 3);
    apb_write(REG_PF_THRESHOLD, 0);
    $display("[%0t] two hits to one buffer page in consecutive cycles trained once", $realtime);

    // main pages for the hits on port 1
    apb_write(REG_CTRL, CTRL_RESET);
    for (int index = 0; index < 8; index++)
      stride_lookup(1, 37'h0_7A00_00F0 + 37'(index * 32'h1_0001), 1, 0);
    warm_pages[1].delete();
    for (int index = 0; index < 8; index++)
      warm_pages[1].push_back(make_lookup(37'h0_7A00_00F0 + 37'(index * 32'h1_0001), VMID_MAIN, ASID_MAIN, 4'b0));

    // clear and set the bit around buffer hits
    measure_write_landing();
    for (int trial = 0; trial < 16; trial++) begin
      logic [36:0] target = 37'h0_7B00_0000 + 37'(trial * 32'h2_0000) + 37'(trial);
      int offset = trial % 8 == 7 ? -1 : landing_low - 6 + trial % 8;
      apb_write(REG_CTRL, trial < 8 ? CTRL_RESET : CTRL_PF_EN);
      predict_page(target);
      promote_trial(target, trial >= 8, offset);
    end

    // flush write that clears the bit
    // Hits on fills after the flush stay in the buffer.
    apb_write(REG_CTRL, CTRL_RESET);
    stream = 37'h0_7D00_0000;
    predict_page(stream);
    model_before = model_counts();
    read_array_counts(design_before);
    flush_with(CTRL_PF_EN);
    flush_stride_model();
    stride_lookup(0, stream, 1, 0);
    stride_lookup(1, page[2], 1, 0);
    predict_page(stream + 37'h2_0001);
    stride_lookup(0, stream + 37'h2_0001, 1, 0);
    stride_lookup(1, stream + 37'h2_0001, 1, 0);
    check_array_counts("a flush that cleared PROMOTE_EN and hits on a later fill", design_before, model_before);
    flush_with(CTRL_RESET);
    flush_stride_model();
    apb_expect(REG_CTRL, CTRL_RESET, "CTRL after a flush that set PROMOTE_EN");

    check_array_counts("the PROMOTE_EN cases", design_start, model_start);
    if (count_walks_prefetch != stride_prefetch_walks)
      fail($sformatf("%0d prefetch walks, model %0d", count_walks_prefetch, stride_prefetch_walks));
    apb_write(REG_PF_THRESHOLD, 2);
  endtask

  task automatic test_starve();
    lookup_response_t response;
    logic [36:0] fault_page;
    logic [36:0] merge_page;
    logic [3:0] access;
    int id;
    int ids [$];
    longint now;

    warm_up(32, 96);
    walk_latency_min = 30;
    walk_latency_max = 30;
    deadline_check = 1;
    traffic_mode[1] = TRAFFIC_HITS;
    wait_cycles(50);
    for (int round = 0; round < 8; round++) begin
      fault_page = 37'h1_E000_0000 + 37'(round * 977);
      fault_page[36:33] = 4'hF;
      merge_page = 37'h0_0F00_0000 + 37'(round * 1231);
      access = legal_access(merge_page, VMID_MAIN, ASID_MAIN);

      // Slip misses into the saturated stream on L1D. The merge follows the
      // fault by 60 cycles so that no more than two miss responses queue.
      @(negedge clk);
      port_queue[1].delete();
      queue_lookup(1, fault_page, VMID_MAIN, ASID_MAIN, ACCESS_READ | ACCESS_PRIVILEGED, 0, id);
      expect_status[id] = STATUS_FAULT;
      ids.push_back(id);
      wait_cycles(60);
      @(negedge clk);
      port_queue[1].delete();
      queue_lookup(1, merge_page, VMID_MAIN, ASID_MAIN, access, 0, id);
      ids.push_back(id);
      queue_lookup(1, merge_page, VMID_MAIN, ASID_MAIN, access, 0, id);
      ids.push_back(id);
      wait_cycles(120);
      expect_walks(merge_page, VMID_MAIN, 1, 0, "two merged lookups on a saturated port");
    end
    foreach (ids[index])
      wait_result(ids[index], response);
    $display("[%0t] miss responses left within 16 cycles of their walks on a saturated port", $realtime);
    traffic_mode[1] = TRAFFIC_OFF;
    wait_quiet(48);
    deadline_check = 0;
    check_counters("after the saturated port");
  endtask

  // walk order with few walk slots

  // Longest wait for an answer with one walk slot and the walker answering
  // 30 cycles after it takes a request. Ahead of a lookup are at most three
  // lookups in the port buffers and three in the pipeline or the hold queue,
  // each of which needs an entry that a walk frees. Once the lookup holds an
  // entry, a round-robin pick sends at most seven other walks before its own.
  // That makes 14 walks. Each takes the walker's 30 cycles and at most 10 more
  // for the response, the install and the next request, where the RTL needs 4.
  // Another 40 cycles cover issue and the answer.
  localparam int WALK_ORDER_LIMIT = 14 * (30 + 10) + 40;

  // Offer a new page on both ports in every cycle that a port buffer has room
  task automatic walk_order_window(int slots, int window);
    longint answered_before = response_total;

    // offer new pages with the limit checked
    apb_write(REG_WALK_SLOTS, slots);
    longest_wait = 0;
    answer_limit = WALK_ORDER_LIMIT;
    traffic_mode[0] = TRAFFIC_FRESH;
    traffic_mode[1] = TRAFFIC_FRESH;
    for (int elapsed = 0; elapsed < window; elapsed += 2000) begin
      wait_cycles(window - elapsed < 2000 ? window - elapsed : 2000);
      $display("[%0t] WALK_SLOTS %0d: %0d lookups answered, longest wait %0d cycles", $realtime, slots,
               response_total - answered_before, longest_wait);
    end

    // drain with the limit still checked
    traffic_mode[0] = TRAFFIC_OFF;
    traffic_mode[1] = TRAFFIC_OFF;
    wait_quiet(32);
    answer_limit = 0;
    $display("[%0t] WALK_SLOTS %0d: %0d new pages in %0d cycles, longest wait %0d cycles, limit %0d", $realtime,
             slots, response_total - answered_before, window, longest_wait, WALK_ORDER_LIMIT);
  endtask

  task automatic test_walk_order();
    // start from reset with prefetch off
    core_reset(8);
    wait_cycles(20);
    walk_latency_min = 30;
    walk_latency_max = 30;
    walk_stall_per_mille = 0;
    apb_write(REG_CTRL, CTRL_PROMOTE_EN);

    // run one walk slot, then two and three
    walk_order_window(1, 8000);
    walk_order_window(2, 3000);
    walk_order_window(3, 3000);

    // restore the registers and the walker
    apb_write(REG_WALK_SLOTS, WALK_SLOTS_RESET);
    apb_write(REG_CTRL, CTRL_RESET);
    walk_latency_min = 6;
    walk_latency_max = 20;
    check_counters("after the walk order windows");
  endtask

  task automatic test_apb_core_reset();
    logic [31:0] data;
    logic [31:0] issued;
    logic [31:0] default_value;
    logic [11:0] address;
    bit error;
    bit completed;
    bit legal_before;
    real access_start;
    real reset_fall;
    int id;
    lookup_response_t response;

    // register map and access errors
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(REG_CTRL, CTRL_RESET, "CTRL reset value");
    apb_expect(REG_STATUS, 0, "STATUS idle");
    apb_expect(REG_WALK_SLOTS, WALK_SLOTS_RESET, "WALK_SLOTS reset value");
    apb_expect(REG_PF_SHARE, PF_SHARE_RESET, "PF_SHARE reset value");
    apb_expect(REG_PF_THRESHOLD, PF_THRESHOLD_RESET, "PF_THRESHOLD reset value");
    apb_expect(REG_PARAMS, {20'd0, 4'(MISS_ENTRIES), 2'd0, 6'(pf_queue_depth)}, "PARAMS");
    for (address = REG_LOOKUPS; address <= REG_INSTALLS; address += 4)
      apb_expect(address, 0, "counter after reset");
    apb_expect_error(1, REG_ID, 32'h1);
    apb_expect_error(1, REG_STATUS, 32'h1);
    apb_expect_error(1, REG_PARAMS, 32'h1);
    apb_expect_error(0, 12'h01C, 0);
    apb_expect_error(0, 12'h134, 0);
    apb_expect_error(0, 12'h0FC, 0);
    apb_expect_error(1, 12'h800, 32'h5);
    apb_expect_error(0, 12'h006, 0);
    apb_expect_error(1, 12'h00D, 32'h8);
    apb_expect_error(1, REG_WALK_SLOTS, 0);
    apb_expect_error(1, REG_WALK_SLOTS, 49);
    apb_expect_error(1, REG_PF_SHARE, 17);

    // flip each address bit of every register
    for (int index = 0; index < 20; index++) begin
      logic [11:0] register = index < 7 ? 12'(index * 4) : REG_LOOKUPS + 12'((index - 7) * 4);
      for (int bit_index = 2; bit_index < 12; bit_index++) begin
        address = register ^ (12'd1 << bit_index);
        if (!register_mapped(address))
          apb_expect_error(0, address, 0);
      end
    end
    $display("[%0t] addresses one bit away from a register gave PSLVERR", $realtime);
    apb_expect(REG_WALK_SLOTS, WALK_SLOTS_RESET, "WALK_SLOTS after refused writes");
    apb_expect(REG_PF_SHARE, PF_SHARE_RESET, "PF_SHARE after refused writes");
    apb_write(REG_WALK_SLOTS, 48);
    apb_expect(REG_WALK_SLOTS, 48, "WALK_SLOTS written");
    apb_write(REG_WALK_SLOTS, 1);
    apb_expect(REG_WALK_SLOTS, 1, "WALK_SLOTS written");
    apb_write(REG_PF_SHARE, 16);
    apb_expect(REG_PF_SHARE, 16, "PF_SHARE written");
    apb_write(REG_PF_SHARE, 0);
    apb_expect(REG_PF_SHARE, 0, "PF_SHARE written");
    apb_write(REG_PF_THRESHOLD, 32'hFFFF_FFFF);
    apb_expect(REG_PF_THRESHOLD, 3, "PF_THRESHOLD keeps two bits");
    apb_write(REG_CTRL, 0);
    apb_expect(REG_CTRL, 0, "CTRL written");
    apb_write(REG_CTRL, CTRL_PROMOTE_EN);
    apb_expect(REG_CTRL, ctrl_written(CTRL_PROMOTE_EN), "CTRL with PROMOTE_EN alone written");
    apb_write(REG_CTRL, ~(CTRL_FLUSH | CTRL_PARITY_INJECT));
    apb_expect(REG_CTRL, ctrl_written(~(CTRL_FLUSH | CTRL_PARITY_INJECT)),
               "CTRL with all bits but FLUSH and PARITY_INJECT written");
    apb_write(REG_CTRL, CTRL_RESET);
    apb_write(REG_WALK_SLOTS, 16);
    apb_write(REG_PF_SHARE, 8);

    // move the address, data and direction after the setup phase
    apb_transfer_moved(1, REG_PF_THRESHOLD, 1, 1, REG_WALK_SLOTS, 5, data, error);
    if (error)
      fail("write with its signals moved in the access phase gave PSLVERR");
    note_register_write(REG_PF_THRESHOLD, 1);
    apb_expect(REG_PF_THRESHOLD, 1, "PF_THRESHOLD written in the setup phase");
    apb_expect(REG_WALK_SLOTS, 16, "WALK_SLOTS named in the access phase alone");
    apb_transfer_moved(0, REG_PF_SHARE, 0, 1, REG_PF_SHARE, 3, data, error);
    if (error || data !== 8)
      fail($sformatf("read turned into a write in the access phase returned %h, PSLVERR %0d", data, error));
    apb_expect(REG_PF_SHARE, 8, "PF_SHARE after a read turned into a write in the access phase");
    apb_write(REG_PF_THRESHOLD, 2);
    $display("[%0t] accesses took the address, data and direction of their setup phase", $realtime);

    // count and clear counters
    for (int index = 0; index < 5; index++)
      lookup_and_wait(index % 2, 37'h0_0321_0000 + 37'(index * 64), VMID_MAIN, ASID_MAIN,
                      legal_access(37'h0_0321_0000 + 37'(index * 64), VMID_MAIN, ASID_MAIN), response);
    wait_quiet(32);
    check_counters("after five lookups");
    apb_expect(REG_MISSES, 5, "MISSES after five misses");
    apb_expect(REG_INSTALLS, 5, "INSTALLS after five misses");
    apb_write(REG_LOOKUPS, 0);
    apb_expect(REG_LOOKUPS, 0, "LOOKUPS after a clear");
    apb_expect(REG_MISSES, 5, "MISSES after clearing LOOKUPS");
    clear_counters();

    // core reset pulses at stepped phases
    for (int step = 0; step < 36; step++) begin
      int length = 1 + (step * 7) % 40;
      real delay = 0.53 + 1.93 * step;
      bit during_readback = step % 4 == 3;
      address = step % 2 == 0 ? REG_WALK_SLOTS : REG_PF_SHARE;
      default_value = step % 2 == 0 ? WALK_SLOTS_RESET : PF_SHARE_RESET;
      issued = step % 2 == 0 ? 32'(1 + step % 48) : 32'(step % 17);
      if (issued == default_value)
        issued = issued + 1;
      if (step % 9 == 4)
        issued = step % 2 == 0 ? 32'd60 : 32'd20;
      legal_before = write_is_legal(address, issued);
      if (legal_before && address == REG_WALK_SLOTS && int'(issued) > walk_slots_limit)
        walk_slots_limit = int'(issued);
      if (legal_before && address == REG_PF_SHARE && int'(issued) > pf_share_limit)
        pf_share_limit = int'(issued);
      reset_fall = 0.0;
      access_start = 0.0;
      fork
        begin
          @(negedge pclk);
          access_start = $realtime + 5.0;
          apb_transfer(1, address, issued, data, error, completed);
        end
        if (!during_readback) begin
          #(delay);
          reset_fall = $realtime;
          reset_fall_time = $realtime;
          rst_n = 0;
          #(period_ns * length);
          rst_n = 1;
        end
      join
      if (!completed)
        fail("APB write never completed around a core reset");
      if (!legal_before && !error)
        fail($sformatf("out-of-range write of %0d to %h completed without PSLVERR", issued, address));
      if (during_readback && legal_before && error)
        fail($sformatf("write of %0d to %h with no reset near it gave PSLVERR", issued, address));
      wait_cycles(30);

      // read back, with a reset pulse in some read-backs
      if (during_readback) begin
        fork
          begin
            apb_transfer(0, address, 0, data, error, completed);
            if (!error && data !== issued && data !== default_value && legal_before)
              fail($sformatf("read-back during a core reset gave %h, expected %h or %h", data, issued,
                             default_value));
          end
          begin
            #(delay * 0.5);
            reset_fall_time = $realtime;
            rst_n = 0;
            #(period_ns * length);
            rst_n = 1;
          end
        join
        wait_cycles(30);
        apb_expect(address, default_value, "register after a core reset in its read-back");
      end else begin
        apb_read(address, data);
        if (error) begin
          if (data !== default_value)
            fail($sformatf("write with PSLVERR took effect: %h reads %h, expected %h", address, data, default_value));
        end else if (legal_before) begin
          if (data !== issued && !(data === default_value && reset_fall >= access_start))
            fail($sformatf("write without PSLVERR lost: %h reads %h, expected %h", address, data, issued));
        end
      end
      walk_slots_limit = 48;
      pf_share_limit = 16;
      $display("[%0t] step %0d: reset of %0d cycles, write %s, register %h reads %0d", $realtime, step, length,
               error ? "refused" : "accepted", address, data);
    end

    // check lookups still work
    wait_cycles(40);
    apb_write(REG_WALK_SLOTS, 16);
    apb_write(REG_PF_SHARE, 8);
    walk_slots_limit = 16;
    pf_share_limit = 8;
    lookup_and_wait(0, 37'h0_0321_0100, VMID_MAIN, ASID_MAIN,
                    legal_access(37'h0_0321_0100, VMID_MAIN, ASID_MAIN), response);
    wait_quiet(32);
    clear_counters();
    check_counters("after the reset pulses");
  endtask

  task automatic test_context();
    lookup_response_t response;
    logic [31:0] status;
    logic [36:0] page = 37'h0_0ACE_0010;
    logic [36:0] stream = 37'h0_0B0B_0200;
    logic [36:0] exec_page = 37'h0_0EEE_0020;
    translation_t entry;
    int id;
    int ids [$];
    longint now;

    unique_context = 0;

    // walk answered under another ASID
    pages.set_entry(page, VMID_ALT, ASID_ALT, plain_page(page, VMID_ALT, ASID_ALT, 5'b11111));
    pages.set_entry(page, VMID_ALT, ASID_OTHER, plain_page(page, VMID_ALT, ASID_OTHER, 5'b10011));
    retry_pages[walk_key(page, VMID_ALT)] = 1;
    asid_switch[walk_key(page, VMID_ALT)] = ASID_OTHER;
    @(negedge clk);
    now = cycle;
    queue_lookup(0, page, VMID_ALT, ASID_ALT, ACCESS_READ, now + 1, id);
    expect_status[id] = STATUS_RETRY;
    queue_lookup(1, page, VMID_ALT, ASID_ALT, ACCESS_READ | ACCESS_PRIVILEGED, now + 2, id);
    expect_status[id] = STATUS_RETRY;
    wait_quiet(32);
    apb_read(REG_STATUS, status);
    if (status[11:8] != 0)
      fail("miss queue did not drain after a walk for another ASID");
    asid_switch.delete();
    retry_pages.delete();
    queue_lookup(0, page, VMID_ALT, ASID_OTHER, ACCESS_READ, 0, id);
    expect_status[id] = STATUS_HIT;
    queue_lookup(0, page, VMID_ALT, ASID_ALT, ACCESS_READ, 0, id);
    expect_status[id] = STATUS_FILLED;
    wait_quiet(32);
    $display("[%0t] walk for another ASID answered RETRY and installed under its own context", $realtime);

    // joined prefetch under another ASID
    for (int step = 0; step < 6; step++) begin
      lookup_and_wait(0, stream, VMID_ALT, ASID_ALT, legal_access(stream, VMID_ALT, ASID_ALT), response);
      if (step == 4)
        hold_page[walk_key(stream + 4, VMID_ALT)] = 1;
      wait_cycles(30);
      stream = stream + 2;
    end
    wait_walk_seen(stream, VMID_ALT, 1, 100);
    pages.set_entry(stream, VMID_ALT, ASID_ALT, plain_page(stream, VMID_ALT, ASID_ALT, 5'b11111));
    pages.set_entry(stream, VMID_ALT, ASID_OTHER, plain_page(stream, VMID_ALT, ASID_OTHER, 5'b11011));
    retry_pages[walk_key(stream, VMID_ALT)] = 1;
    asid_switch[walk_key(stream, VMID_ALT)] = ASID_OTHER;
    queue_lookup(1, stream, VMID_ALT, ASID_ALT, ACCESS_READ | ACCESS_PRIVILEGED, 0, id);
    expect_status[id] = STATUS_RETRY;
    ids.push_back(id);
    queue_lookup(0, stream, VMID_ALT, ASID_ALT, ACCESS_READ | ACCESS_PRIVILEGED, 0, id);
    expect_status[id] = STATUS_RETRY;
    ids.push_back(id);
    wait_cycles(30);
    if (walks_for(stream, VMID_ALT, 0) != 0)
      fail("demand walk sent for a page whose prefetch walk was out");
    release_at[walk_key(stream, VMID_ALT)] = cycle;
    wait_quiet(48);
    hold_page.delete();
    release_at.delete();
    apb_read(REG_STATUS, status);
    if (status[11:8] != 0 || status[21:16] != 0)
      fail($sformatf("queues did not drain after a joined prefetch under another ASID: STATUS %h", status));
    asid_switch.delete();
    retry_pages.delete();
    queue_lookup(1, stream, VMID_ALT, ASID_OTHER, ACCESS_READ | ACCESS_PRIVILEGED, 0, id);
    wait_quiet(32);
    expect_walks(stream, VMID_ALT, 0, 1, "demand joined to a prefetch");
    $display("[%0t] demand joined to a prefetch for another ASID answered RETRY", $realtime);

    // joined prefetch that faults
    stream = 37'h0_0C0C_0400;
    for (int step = 0; step < 6; step++) begin
      if (step == 5) begin
        entry = pages.generated(stream + 3, VMID_MAIN, ASID_MAIN);
        entry.mapped = 0;
        pages.set_entry(stream + 3, VMID_MAIN, ASID_MAIN, entry);
        hold_page[walk_key(stream + 3, VMID_MAIN)] = 1;
      end
      lookup_and_wait(1, stream, VMID_MAIN, ASID_MAIN, legal_access(stream, VMID_MAIN, ASID_MAIN), response);
      wait_cycles(30);
      stream = stream + 3;
    end
    wait_walk_seen(stream, VMID_MAIN, 1, 100);
    queue_lookup(1, stream, VMID_MAIN, ASID_MAIN, ACCESS_READ | ACCESS_PRIVILEGED, 0, id);
    expect_status[id] = STATUS_FAULT;
    wait_cycles(20);
    hold_page.delete();
    wait_quiet(32);
    expect_walks(stream, VMID_MAIN, 1, 1, "demand joined to a faulting prefetch");
    $display("[%0t] demand joined to a faulting prefetch walked again and got FAULT", $realtime);

    // read joins an execute walk
    for (int order = 0; order < 2; order++) begin
      logic [3:0] first = order == 0 ? ACCESS_EXECUTE | ACCESS_PRIVILEGED : ACCESS_READ | ACCESS_PRIVILEGED;
      logic [3:0] second = order == 0 ? ACCESS_READ | ACCESS_PRIVILEGED : ACCESS_EXECUTE | ACCESS_PRIVILEGED;
      exec_page = exec_page + 37'h1001;
      pages.set_entry(exec_page, VMID_MAIN, ASID_MAIN, plain_page(exec_page, VMID_MAIN, ASID_MAIN, 5'b10010));
      hold_page[walk_key(exec_page, VMID_MAIN)] = 1;
      @(negedge clk);
      now = cycle;
      queue_lookup(0, exec_page, VMID_MAIN, ASID_MAIN, first, now + 1, id);
      expect_status[id] = order == 0 ? STATUS_FAULT : STATUS_FILLED;
      queue_lookup(1, exec_page, VMID_MAIN, ASID_MAIN, second, now + 2, id);
      expect_status[id] = order == 0 ? STATUS_FILLED : STATUS_FAULT;
      wait_walk_seen(exec_page, VMID_MAIN, 0, 100);
      wait_cycles(12);
      if (walks_for(exec_page, VMID_MAIN, 0) != 1)
        fail("second lookup did not join the first walk");
      hold_page.delete();
      wait_quiet(32);
      expect_walks(exec_page, VMID_MAIN, order == 0 ? 2 : 1, 0, "read and execute to one page");
      if (order == 0 && last_walk_access[walk_key(exec_page, VMID_MAIN)] != second)
        fail("second walk does not carry the read lookup's access bits");
    end
    $display("[%0t] read joined to an execute walk got its translation, the execute got FAULT", $realtime);

    // Put four waiters on each of eight walks for another ASID. Three
    // waiters share one port, so that port falls behind the other.
    for (int round = 0; round < 5; round++) begin
      hold_all = 1;
      @(negedge clk);
      now = cycle;
      for (int index = 0; index < 8; index++) begin
        page = 37'h0_0ACE_8000 + 37'(round * 32'h100_0000) + 37'(index * 32'h10001);
        pages.set_entry(page, VMID_ALT, ASID_ALT, plain_page(page, VMID_ALT, ASID_ALT, 5'b11111));
        pages.set_entry(page, VMID_ALT, ASID_OTHER, plain_page(page, VMID_ALT, ASID_OTHER, 5'b10011));
        retry_pages[walk_key(page, VMID_ALT)] = 1;
        asid_switch[walk_key(page, VMID_ALT)] = ASID_OTHER;
        for (int waiter = 0; waiter < 4; waiter++) begin
          queue_lookup(waiter_port(round, waiter), page, VMID_ALT, ASID_ALT, ACCESS_READ | ACCESS_PRIVILEGED,
                       now + 1 + index * 12 + waiter * 3, id);
          expect_status[id] = STATUS_RETRY;
        end
      end
      wait_cycles(120);
      apb_read(REG_STATUS, status);
      if (status[11:8] != 8)
        fail($sformatf("STATUS shows %0d miss-queue entries in use, expected 8", status[11:8]));
      hold_all = 0;
      wait_quiet(48);
      asid_switch.delete();
      retry_pages.delete();
      for (int index = 0; index < 8; index++) begin
        page = 37'h0_0ACE_8000 + 37'(round * 32'h100_0000) + 37'(index * 32'h10001);
        queue_lookup(index % 2, page, VMID_ALT, ASID_OTHER, ACCESS_READ, 0, id);
        expect_status[id] = STATUS_HIT;
      end
      wait_quiet(32);
    end
    $display("[%0t] every waiter of every miss-queue entry answered RETRY for a walk under another ASID", $realtime);

    check_prefetch_queue();
    check_counters("after the context cases");
  endtask

  // Port of each waiter, by round
  function automatic int waiter_port(int round, int waiter);
    case (round)
      0: return waiter % 2;
      1: return waiter == 3 ? 1 : 0;
      2: return waiter == 3 ? 0 : 1;
      3: return waiter == 2 ? 1 : 0;
      default: return waiter == 2 ? 0 : 1;
    endcase
  endfunction

  // Queue a lookup pair whose second event predicts base + 2 * distance
  task automatic predict_pair(logic [36:0] base, int distance, bit hold_target);
    lookup_response_t response;
    logic [36:0] target = base + 37'(2 * distance);
    if (hold_target)
      hold_page[walk_key(target, VMID_TWIN)] = 1;
    lookup_and_wait(0, base, VMID_TWIN, ASID_MAIN, legal_access(base, VMID_TWIN, ASID_MAIN), response);
    lookup_and_wait(0, base + 37'(distance), VMID_TWIN, ASID_MAIN,
                    legal_access(base + 37'(distance), VMID_TWIN, ASID_MAIN), response);
  endtask

  task automatic check_prefetch_queue();
    lookup_response_t response;
    logic [31:0] status;
    logic [36:0] target [$];
    logic [36:0] base;
    logic [36:0] page;
    longint now;
    int id;
    int id_page;
    int distance = 9;

    // train a distance of 9 on L1I with the threshold at 0
    apb_write(REG_WALK_SLOTS, 48);
    apb_write(REG_PF_SHARE, 16);
    apb_write(REG_PF_THRESHOLD, 0);
    page = 37'h0_2100_0000;
    for (int step = 0; step < 3; step++) begin
      lookup_and_wait(0, page, VMID_TWIN, ASID_MAIN, legal_access(page, VMID_TWIN, ASID_MAIN), response);
      wait_quiet(16);
      page = page + 37'(distance);
    end

    // hold twelve prefetch walks
    for (int index = 0; index < 12; index++) begin
      base = 37'h0_2200_0000 + 37'(index * 32'h10_0000);
      target.push_back(base + 37'(2 * distance));
      predict_pair(base, distance, 1);
      wait_walk_seen(target[index], VMID_TWIN, 1, 100);
    end
    wait_cycles(20);
    apb_read(REG_STATUS, status);
    if (status[21:16] != 12)
      fail($sformatf("STATUS shows %0d prefetch-queue entries in use, expected 12", status[21:16]));

    // Look up a predicted page on L1D at each spacing after the pair,
    // including the cycle its prefetch is queued.
    for (int offset = 2; offset <= 18; offset++) begin
      base = 37'h0_2800_0000 + 37'(offset * 32'h10_0000);
      page = base + 37'(2 * distance);
      @(negedge clk);
      now = cycle;
      queue_lookup(0, base, VMID_TWIN, ASID_MAIN, legal_access(base, VMID_TWIN, ASID_MAIN), now + 1, id);
      queue_lookup(0, base + 37'(distance), VMID_TWIN, ASID_MAIN,
                   legal_access(base + 37'(distance), VMID_TWIN, ASID_MAIN), now + 2, id);
      queue_lookup(1, page, VMID_TWIN, ASID_MAIN, legal_access(page, VMID_TWIN, ASID_MAIN), now + 2 + offset,
                   id_page);
      wait_cycles(150);
      if (!result_by_id.exists(id_page))
        fail($sformatf("lookup %0d cycles after a predicting pair not answered", offset));
      if (walks_for(page, VMID_TWIN, 0) + walks_for(page, VMID_TWIN, 1) != 1)
        fail($sformatf("page looked up %0d cycles after its prediction had %0d demand and %0d prefetch walks",
                       offset, walks_for(page, VMID_TWIN, 0), walks_for(page, VMID_TWIN, 1)));
    end
    $display("[%0t] predicted pages looked up in the cycles around their prefetch used one walk", $realtime);

    // hold a prefetch walk in every other entry
    for (int index = 12; index < pf_queue_depth; index++) begin
      base = 37'h0_2200_0000 + 37'(index * 32'h10_0000);
      target.push_back(base + 37'(2 * distance));
      predict_pair(base, distance, 1);
      wait_walk_seen(target[index], VMID_TWIN, 1, 100);
    end
    wait_cycles(20);
    apb_read(REG_STATUS, status);
    if (status[21:16] != 6'(pf_queue_depth))
      fail($sformatf("STATUS shows %0d prefetch-queue entries in use, expected %0d", status[21:16], pf_queue_depth));

    // Pages one VPN bit away walk on their own, and each held page
    // attaches to its prefetch walk.
    foreach (target[index]) begin
      page = target[index] ^ 37'h8_0000;
      lookup_and_wait(1, page, VMID_TWIN, ASID_MAIN, legal_access(page, VMID_TWIN, ASID_MAIN), response);
      expect_walks(page, VMID_TWIN, 1, 0, "page one VPN bit away from a held prefetch");
      queue_lookup(0, target[index], VMID_TWIN, ASID_MAIN, legal_access(target[index], VMID_TWIN, ASID_MAIN), 0, id);
      expect_status[id] = STATUS_FILLED;
      wait_cycles(20);
      release_at[walk_key(target[index], VMID_TWIN)] = cycle;
      wait_result(id, response);
      expect_walks(target[index], VMID_TWIN, 0, 1, "page looked up while its prefetch walk was held");
    end
    hold_page.delete();
    release_at.delete();
    wait_quiet(48);
    apb_write(REG_WALK_SLOTS, 16);
    apb_write(REG_PF_SHARE, 8);
    apb_write(REG_PF_THRESHOLD, 2);
    $display("[%0t] every prefetch-queue entry matched its own page alone", $realtime);
  endtask

  task automatic test_flush();
    lookup_response_t response;
    logic [31:0] data;
    logic [36:0] parity_page = 37'h0_0FA0_0077;
    logic [36:0] page;
    translation_t entry;
    int id;
    longint value;
    longint installs_before;

    // inject a parity error
    clear_counters();
    apb_write(REG_CTRL, CTRL_PREFETCH_OFF | CTRL_PARITY_INJECT);
    lookup_and_wait(0, parity_page, VMID_MAIN, ASID_MAIN, legal_access(parity_page, VMID_MAIN, ASID_MAIN),
                    response);
    wait_quiet(16);
    apb_expect(REG_CTRL, CTRL_PREFETCH_OFF, "PARITY_INJECT clears after an install");
    queue_lookup(0, parity_page, VMID_MAIN, ASID_MAIN, legal_access(parity_page, VMID_MAIN, ASID_MAIN), 0, id);
    expect_status[id] = STATUS_FILLED;
    wait_quiet(16);
    expect_walks(parity_page, VMID_MAIN, 2, 0, "page installed with bad parity");
    queue_lookup(1, parity_page, VMID_MAIN, ASID_MAIN, legal_access(parity_page, VMID_MAIN, ASID_MAIN), 0, id);
    expect_status[id] = STATUS_HIT;
    wait_quiet(16);
    apb_expect(REG_PARITY_ERRORS, 1, "PARITY_ERRORS after one injected entry");
    apb_write(REG_CTRL, CTRL_RESET);
    $display("[%0t] injected parity error counted and the page walked again", $realtime);

    // Fill all four ways of every main set, remap and flush. Prefetch is
    // off, so that every lookup after the flush has to walk.
    apb_write(REG_CTRL, CTRL_PREFETCH_OFF);
    read_counter(REG_INSTALLS, installs_before);
    for (int index = 0; index < 1024; index++) begin
      page = 37'h0_0F10_0000 + 37'(index);
      pages.set_entry(page, VMID_MAIN, ASID_MAIN, plain_page(page, VMID_MAIN, ASID_MAIN, 5'b11111));
      queue_lookup(index % 2, page, VMID_MAIN, ASID_MAIN, ACCESS_READ, 0, id);
    end
    wait_quiet(48);
    read_counter(REG_INSTALLS, value);
    if (value - installs_before != 1024)
      fail($sformatf("%0d installs for 1024 pages", value - installs_before));
    for (int index = 0; index < 1024; index++) begin
      page = 37'h0_0F10_0000 + 37'(index);
      entry = pages.entry(page, VMID_MAIN, ASID_MAIN);
      entry.ppn = entry.ppn ^ 40'h00_0F0F_F000;
      entry.attr = ~entry.attr;
      pages.remap(page, VMID_MAIN, ASID_MAIN, entry);
    end
    flush_and_wait();
    for (int index = 0; index < 1024; index++) begin
      page = 37'h0_0F10_0000 + 37'(index);
      queue_lookup(1 - index % 2, page, VMID_MAIN, ASID_MAIN, ACCESS_READ, 0, id);
      expect_status[id] = STATUS_FILLED;
    end
    wait_quiet(48);
    apb_write(REG_CTRL, CTRL_RESET);
    $display("[%0t] every remapped page in all four ways walked again after the flush", $realtime);

    // flush with a prefetch walk out
    page = 37'h0_0F40_0000;
    for (int step = 0; step < 6; step++) begin
      if (step == 5)
        hold_page[walk_key(page + 5, VMID_MAIN)] = 1;
      lookup_and_wait(0, page, VMID_MAIN, ASID_MAIN, legal_access(page, VMID_MAIN, ASID_MAIN), response);
      wait_cycles(30);
      page = page + 5;
    end
    wait_walk_seen(page, VMID_MAIN, 1, 100);
    flush_and_wait();
    hold_page.delete();
    wait_quiet(32);
    queue_lookup(1, page, VMID_MAIN, ASID_MAIN, legal_access(page, VMID_MAIN, ASID_MAIN), 0, id);
    expect_status[id] = STATUS_FILLED;
    wait_quiet(32);
    expect_walks(page, VMID_MAIN, 1, 1, "page whose prefetch walk was out at a flush");
    $display("[%0t] prefetch result from before a flush was dropped", $realtime);

    // Flush with every miss-queue entry waiting for its walk, and remap the
    // pages. Each waiter must get RETRY, and the next lookup walks again.
    begin
      logic [31:0] status;
      logic [36:0] waiting [8];
      int waiter_ids [8];
      hold_all = 1;
      for (int index = 0; index < 8; index++) begin
        waiting[index] = 37'h0_0F50_0000 + 37'(index * 40961);
        pages.set_entry(waiting[index], VMID_MAIN, ASID_MAIN,
                        plain_page(waiting[index], VMID_MAIN, ASID_MAIN, 5'b11111));
        queue_lookup(index % 2, waiting[index], VMID_MAIN, ASID_MAIN, ACCESS_READ, 0, waiter_ids[index]);
        expect_status[waiter_ids[index]] = STATUS_RETRY;
      end
      wait_cycles(40);
      apb_read(REG_STATUS, status);
      if (status[11:8] != 8)
        fail($sformatf("STATUS shows %0d miss-queue entries in use, expected 8", status[11:8]));
      foreach (waiting[index]) begin
        entry = pages.entry(waiting[index], VMID_MAIN, ASID_MAIN);
        entry.ppn = entry.ppn ^ 40'h00_00F0_0F00;
        pages.remap(waiting[index], VMID_MAIN, ASID_MAIN, entry);
      end
      flush_and_wait();
      hold_all = 0;
      foreach (waiter_ids[index])
        wait_result(waiter_ids[index], response);
      wait_quiet(32);
      foreach (waiting[index]) begin
        queue_lookup(1 - index % 2, waiting[index], VMID_MAIN, ASID_MAIN, ACCESS_READ, 0, id);
        expect_status[id] = STATUS_FILLED;
      end
      wait_quiet(32);
      foreach (waiting[index])
        expect_walks(waiting[index], VMID_MAIN, 2, 0, "page that waited for its walk at a flush");
    end
    $display("[%0t] a flush with the miss queue full answered all eight entries RETRY", $realtime);

    // flush with lookups and walks in flight
    for (int index = 0; index < 64; index++) begin
      page = 37'h0_0F20_0000 + 37'(index * 7);
      pages.set_entry(page, VMID_MAIN, ASID_MAIN, plain_page(page, VMID_MAIN, ASID_MAIN, 5'b11111));
      mixed_pool.push_back(make_lookup(page, VMID_MAIN, ASID_MAIN, 4'b0));
    end
    walk_latency_min = 4;
    walk_latency_max = 60;
    traffic_mode[0] = TRAFFIC_MIXED;
    traffic_mode[1] = TRAFFIC_MIXED;
    for (int round = 0; round < 3; round++) begin
      wait_cycles(300);
      foreach (mixed_pool[index]) begin
        entry = pages.entry(mixed_pool[index].vpn, VMID_MAIN, ASID_MAIN);
        entry.ppn = entry.ppn + 40'h100_0000;
        entry.attr = entry.attr + 1;
        pages.remap(mixed_pool[index].vpn, VMID_MAIN, ASID_MAIN, entry);
      end
      $display("[%0t] remapped with %0d lookups and %0d walks in flight", $realtime, pending_total, walks.size());
      flush_and_wait();
    end
    traffic_mode[0] = TRAFFIC_OFF;
    traffic_mode[1] = TRAFFIC_OFF;
    wait_quiet(64);

    // random mixed stretch
    mixed_pool.delete();
    for (int index = 0; index < 200; index++) begin
      page = 37'h0_0F30_0000 + 37'(random.below(4096));
      if (index % 25 == 0)
        page[36:33] = 4'hF;
      if (index % 33 == 0)
        page[36:33] = 4'hE;
      mixed_pool.push_back(make_lookup(page, index % 4 == 0 ? VMID_ALT : VMID_MAIN,
                                       index % 4 == 0 ? ASID_ALT : ASID_MAIN, 4'b0));
    end
    walk_latency_min = 2;
    walk_latency_max = 80;
    walk_stall_per_mille = 200;
    traffic_mode[0] = TRAFFIC_MIXED;
    traffic_mode[1] = TRAFFIC_MIXED;
    wait_cycles(1500);
    flush_and_wait();
    wait_cycles(1000);

    // change the walker share in traffic
    apb_write(REG_WALK_SLOTS, 3);
    apb_write(REG_PF_SHARE, 16);
    wait_cycles(600);
    apb_write(REG_PF_SHARE, 0);
    apb_write(REG_WALK_SLOTS, 1);
    wait_cycles(600);
    apb_write(REG_WALK_SLOTS, 40);
    apb_write(REG_PF_SHARE, 12);
    apb_write(REG_PF_THRESHOLD, 1);
    wait_cycles(600);
    apb_write(REG_CTRL, CTRL_RESET | CTRL_PARITY_INJECT);
    wait_cycles(600);
    apb_write(REG_WALK_SLOTS, 16);
    apb_write(REG_PF_SHARE, 8);
    apb_write(REG_PF_THRESHOLD, 2);
    apb_write(REG_CTRL, CTRL_RESET);
    flush_and_wait();
    wait_cycles(800);
    traffic_mode[0] = TRAFFIC_OFF;
    traffic_mode[1] = TRAFFIC_OFF;
    wait_quiet(64);
    check_counters("after the flush cases");
  endtask

  // run the selected test

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    void'($value$plusargs("promote_en=%d", promote_en));
    start_bench();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "gate": begin
        test_main_sets();
        test_gate();
      end
      "same_page": test_same_page();
      "hold": begin
        test_hold();
        test_inline_order();
      end
      "stride": test_stride();
      "starve": begin
        test_starve();
        test_walk_order();
      end
      "apb_core_reset": test_apb_core_reset();
      "context": test_context();
      "flush": test_flush();
      default: fail({"unknown test ", test_name});
    endcase
    wait_quiet(16);
    if (pending_total != 0)
      fail("lookups left unanswered");
    $display("[%0t] %0d lookups answered, %0d cycles", $realtime, response_total, cycle);
    report_miss_bound();
    if (error_count != 0) begin
      $display("BENCH FAIL %0d failures", error_count);
      $error("%0d failures", error_count);
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #400us;
    fail("watchdog: test did not finish in 400 us");
  end

endmodule
