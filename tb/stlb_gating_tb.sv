// STLB clock-gate and macro-read testbench
`timescale 1ns/1ps

module stlb_gating_tb;
  import stlb_model_pkg::*;

  localparam logic [7:0] VMID = 8'h03;
  localparam logic [15:0] ASID_A = 16'h0042;
  localparam logic [15:0] ASID_B = 16'h0077;
  localparam logic [3:0] READ = ACCESS_READ | ACCESS_PRIVILEGED;
  localparam logic [3:0] USER_READ = ACCESS_READ;
  localparam logic [3:0] USER_WRITE = ACCESS_WRITE;
  localparam logic [4:0] PERM_ALL = 5'b11111;
  localparam logic [4:0] PERM_USER_READ = 5'b10010;
  localparam logic [36:0] STRIDE = 37'h40;
  localparam int WALK_LATENCY = 8;
  localparam int ANSWER_LIMIT = 400;
  localparam int APB_LIMIT = 100;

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
  logic ptw_req_ready = 1;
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // L1 ports as arrays (0 is L1I, 1 is L1D)
  logic req_valid [2] = '{1'b0, 1'b0};
  logic [71:0] req_data [2] = '{72'd0, 72'd0};
  logic req_ready [2];
  logic rsp_valid [2];
  logic [63:0] rsp_data [2];

  assign l1i_req_valid = req_valid[0];
  assign l1i_req_data = req_data[0];
  assign l1d_req_valid = req_valid[1];
  assign l1d_req_data = req_data[1];
  assign req_ready[0] = l1i_req_ready;
  assign req_ready[1] = l1d_req_ready;
  assign rsp_valid[0] = l1i_rsp_valid;
  assign rsp_valid[1] = l1d_rsp_valid;
  assign rsp_data[0] = l1i_rsp_data;
  assign rsp_data[1] = l1d_rsp_data;

  // bench state
  string test_name = "";
  longint cycle = 0;
  bit counting = 0;
  int next_tag [2] = '{0, 0};
  longint accepted = 0;
  longint answers = 0;
  lookup_response_t answer [2][128];
  bit answered [2][128];
  longint faults_seen = 0;
  longint fault_history [$];
  longint double_from [$];
  longint apb_start_cycle = 0;
  longint apb_end_cycle = 0;
  bit streaming = 0;

  // walker model
  walk_request_t walks [$];
  longint walk_due [$];
  int demand_walks = 0;
  int prefetch_walks = 0;
  bit walk_hold = 0;
  int walk_release = 0;
  bit walk_global = 0;
  logic [15:0] walk_asid = ASID_A;
  logic [4:0] page_perm [bit [36:0]];

  task automatic fail(string reason);
    $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    $fatal(1, "%s", reason);
  endtask

  // clocks

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0)
      period_ns = 1.25;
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

  // responses and FAULT count of each cycle

  always @(posedge clk) begin
    automatic int faults_now = 0;
    for (int port = 0; port < 2; port++) begin
      if (counting && rsp_valid[port] === 1'b1) begin
        automatic lookup_response_t response = rsp_data[port];
        answer[port][response.tag] = response;
        answered[port][response.tag] = 1;
        answers++;
        if (response.status === STATUS_FAULT)
          faults_now++;
      end
    end
    if (faults_now == 2)
      double_from.push_back(faults_seen);
    faults_seen += faults_now;
    fault_history.push_back(faults_seen);
    cycle++;
  end

  // walker

  function automatic logic [39:0] page_ppn(logic [36:0] vpn, logic [15:0] asid, bit global_page);
    return {3'b101, vpn} ^ (global_page ? 40'd0 : {8'd0, asid, 16'd0});
  endfunction

  // Answer under the context that the test has set, and fault a demand walk that the page does not permit
  function automatic walk_response_t walk_answer(walk_request_t request);
    walk_response_t response = '0;
    logic [4:0] perm = page_perm.exists(request.vpn) ? page_perm[request.vpn] : PERM_ALL;
    response.walk_id = request.walk_id;
    if (!request.prefetch && !permission_ok(request.access, perm)) begin
      response.status = WALK_FAULT;
      return response;
    end
    response.status = WALK_OK;
    response.global_page = walk_global;
    response.asid = walk_asid;
    response.vmid = request.vmid;
    response.attr = request.vpn[7:0];
    response.perm = perm;
    response.ppn = page_ppn(request.vpn, walk_asid, walk_global);
    return response;
  endfunction

  always @(posedge clk) begin
    if (counting && ptw_req_valid === 1'b1) begin
      automatic walk_request_t request = ptw_req_data;
      walks.push_back(request);
      walk_due.push_back(cycle + WALK_LATENCY);
      if (request.prefetch)
        prefetch_walks++;
      else
        demand_walks++;
    end
    if (ptw_rsp_valid) begin
      if (ptw_rsp_ready === 1'b1) begin
        ptw_rsp_valid <= 0;
        void'(walks.pop_front());
        void'(walk_due.pop_front());
      end
    end else if (walks.size() > 0 && cycle >= walk_due[0] && (!walk_hold || walk_release > 0)) begin
      if (walk_hold)
        walk_release--;
      ptw_rsp_valid <= 1;
      ptw_rsp_data <= walk_answer(walks[0]);
    end
  end

  // L1 side

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic present(int port, logic [36:0] vpn, logic [15:0] asid, logic [3:0] access, output int tag);
    lookup_t request;
    tag = next_tag[port];
    next_tag[port] = (tag + 1) % 128;
    answered[port][tag] = 0;
    request = '{tag: 7'(tag), access: access, vmid: VMID, asid: asid, vpn: vpn};
    req_data[port] <= request;
    req_valid[port] <= 1;
    do
      @(posedge clk);
    while (req_ready[port] !== 1'b1);
    req_valid[port] <= 0;
    accepted++;
  endtask

  task automatic lookup(int port, logic [36:0] vpn, logic [15:0] asid, logic [3:0] access,
                        output lookup_response_t response);
    int tag;
    longint start;
    present(port, vpn, asid, access, tag);
    start = cycle;
    while (!answered[port][tag]) begin
      @(posedge clk);
      if (cycle - start > ANSWER_LIMIT)
        fail($sformatf("lookup of %h on port %0d never answered", vpn, port));
    end
    response = answer[port][tag];
  endtask

  task automatic expect_lookup(string what, int port, logic [36:0] vpn, logic [15:0] asid, logic [3:0] access,
                               logic [1:0] status, logic [39:0] ppn = '0);
    lookup_response_t response;
    lookup(port, vpn, asid, access, response);
    if (response.status !== status
        || ((status == STATUS_HIT || status == STATUS_FILLED) && response.ppn !== ppn))
      fail($sformatf("%s: %s with PPN %h, expected %s with PPN %h", what, status_name(response.status),
                     response.ppn, status_name(status), ppn));
    $display("[%0t] %s: %s", $realtime, what, status_name(response.status));
  endtask

  task automatic expect_walks(string what, int count);
    if (demand_walks != count)
      fail($sformatf("%s: %0d demand walks, expected %0d", what, demand_walks, count));
  endtask

  task automatic wait_quiet();
    longint start = cycle;
    while (answers != accepted || walks.size() != 0 || ptw_rsp_valid) begin
      @(posedge clk);
      if (cycle - start > ANSWER_LIMIT)
        fail("traffic did not settle");
    end
    wait_cycles(24);
  endtask

  task automatic wait_prefetches(int count);
    longint start = cycle;
    while (prefetch_walks < count) begin
      @(posedge clk);
      if (cycle - start > ANSWER_LIMIT)
        fail($sformatf("%0d prefetch walks seen, expected %0d", prefetch_walks, count));
    end
    wait_quiet();
  endtask

  // APB master

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    @(posedge pclk);
    apb_start_cycle = cycle;
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1;
    do begin
      @(posedge pclk);
      if (++waited > APB_LIMIT)
        fail($sformatf("APB access of %h never completed", address));
    end while (apb_pready !== 1'b1);
    apb_end_cycle = cycle;
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0)
      fail($sformatf("APB access of %h gave PSLVERR", address));
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb_access(1, address, data, unused);
  endtask

  task automatic expect_register(string what, logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    apb_access(0, address, 0, data);
    if (data !== value)
      fail($sformatf("%s reads %0d (%h), expected %0d", what, data, data, value));
    $display("[%0t] %s reads %0d", $realtime, what, data);
  endtask

  // predictor streams on port 0

  // Six misses at a constant stride queue the first prefetch, of the page one stride past the last
  task automatic train_stream(logic [36:0] first);
    for (int step = 0; step < 6; step++)
      expect_lookup($sformatf("stream miss %0d", step), 0, first + step * STRIDE, ASID_A, READ, STATUS_FILLED,
                    page_ppn(first + step * STRIDE, ASID_A, 0));
  endtask

  // A far jump clears the delta, so two misses queue one prefetch, two strides past the first
  task automatic jump_pair(logic [36:0] first);
    expect_lookup("jump miss", 0, first, ASID_A, READ, STATUS_FILLED, page_ppn(first, ASID_A, 0));
    expect_lookup("stride miss", 0, first + STRIDE, ASID_A, READ, STATUS_FILLED, page_ppn(first + STRIDE, ASID_A, 0));
  endtask

  // cases

  task automatic test_parity();
    logic [36:0] page = 37'h00_0123_4567;
    logic [39:0] ppn = page_ppn(page, ASID_A, 0);

    // Arm the injection with prefetch off
    apb_write(REG_CTRL, 32'h10);
    expect_register("CTRL with PARITY_INJECT", REG_CTRL, 32'h10);
    expect_lookup("install with bad parity", 0, page, ASID_A, READ, STATUS_FILLED, ppn);
    expect_register("CTRL after the install", REG_CTRL, 32'h0);

    // Hold the new walk while a second lookup of the page joins it
    walk_hold = 1;
    fork
      expect_lookup("lookup that finds bad parity", 0, page, ASID_A, READ, STATUS_FILLED, ppn);
      begin
        wait (demand_walks == 2);
        wait_cycles(6);
        expect_lookup("lookup while the walk is out", 1, page, ASID_A, READ, STATUS_FILLED, ppn);
      end
      begin
        wait (demand_walks == 2);
        wait_cycles(30);
        walk_release = 1;
      end
    join
    walk_hold = 0;
    expect_walks("after the parity error", 2);

    // Check that the new install hits and the error counted once
    expect_lookup("lookup after the new install", 0, page, ASID_A, READ, STATUS_HIT, ppn);
    expect_walks("after the hit", 2);
    expect_register("PARITY_ERRORS", REG_PARITY_ERRORS, 1);
    expect_register("HITS_MAIN", REG_HITS_MAIN, 1);
    expect_register("WALKS_DEMAND", REG_WALKS_DEMAND, 2);
  endtask

  task automatic test_promote();
    logic [36:0] page [2] = '{37'h10_0195, 37'h10_01d5};

    // Fill the buffer from a stream
    train_stream(page[0] - 6 * STRIDE);
    wait_prefetches(1);

    // Promote the first page, whose buffer hit also prefetches the second
    expect_lookup("first buffer hit", 0, page[0], ASID_A, READ, STATUS_HIT, page_ppn(page[0], ASID_A, 0));
    wait_prefetches(2);
    expect_register("FILLS", REG_FILLS, 2);

    // Hit the second page in the buffer, then in the main array
    // The first promotion is there so that the set group idle around the second one is known,
    // and differs from its own, whatever the registers held at power-up.
    expect_lookup("second buffer hit", 0, page[1], ASID_A, READ, STATUS_HIT, page_ppn(page[1], ASID_A, 0));
    expect_register("HITS_BUFFER", REG_HITS_BUFFER, 2);
    for (int index = 1; index >= 0; index--)
      expect_lookup($sformatf("lookup %0d after the promotions", index), 0, page[index], ASID_A, READ, STATUS_HIT,
                    page_ppn(page[index], ASID_A, 0));
    expect_walks("after the promotions", 6);
    expect_register("HITS_MAIN", REG_HITS_MAIN, 2);
    expect_register("PROMOTIONS", REG_PROMOTIONS, 2);
  endtask

  // Install a page global, then per-ASID for ASID B, and look it up under ASID A
  task automatic replace_global(logic [36:0] page);
    int walks_before = demand_walks;

    // Send one walk for each ASID
    walk_hold = 1;
    fork
      expect_lookup("miss under ASID A", 0, page, ASID_A, READ, STATUS_FILLED, page_ppn(page, ASID_A, 1));
      begin
        wait (demand_walks == walks_before + 1);
        expect_lookup("miss under ASID B", 1, page, ASID_B, READ, STATUS_FILLED, page_ppn(page, ASID_B, 0));
      end
      begin
        wait (demand_walks == walks_before + 2);
        wait_cycles(12);

        // Install the global translation first
        walk_global = 1;
        walk_release = 1;
        wait (walks.size() == 1 && !ptw_rsp_valid);
        wait_cycles(24);

        // Install the one of ASID B, which replaces the global copy
        walk_global = 0;
        walk_asid = ASID_B;
        walk_release = 1;
      end
    join
    walk_hold = 0;
    wait_quiet();

    // Check that ASID A walks again and ASID B hits
    walk_asid = ASID_A;
    expect_lookup("lookup under ASID A", 0, page, ASID_A, READ, STATUS_FILLED, page_ppn(page, ASID_A, 0));
    expect_walks("after the lookup under ASID A", walks_before + 3);
    expect_lookup("lookup under ASID B", 1, page, ASID_B, READ, STATUS_HIT, page_ppn(page, ASID_B, 0));
    expect_lookup("second lookup under ASID A", 0, page, ASID_A, READ, STATUS_HIT, page_ppn(page, ASID_A, 0));
    expect_walks("after the hits", walks_before + 3);
  endtask

  // Repeat in a second set group, so that a lost duplicate clear fails whatever the power-up values
  task automatic test_context();
    apb_write(REG_CTRL, 32'h0);
    replace_global(37'h00_0002_5a5a);
    replace_global(37'h00_0002_5aa5);
  endtask

  task automatic test_lru();
    logic [36:0] page [6];
    for (int index = 0; index < 6; index++)
      page[index] = 37'h2c | (37'(index + 1) << 8);

    // Fill one set and replace its oldest way, which leaves way 2 next to go
    apb_write(REG_CTRL, 32'h0);
    for (int index = 0; index < 5; index++)
      expect_lookup($sformatf("install %0d", index), 0, page[index], ASID_A, READ, STATUS_FILLED,
                    page_ppn(page[index], ASID_A, 0));

    // Hit way 2, then install into the set
    wait_cycles(8);
    expect_lookup("hit in way 2", 0, page[2], ASID_A, READ, STATUS_HIT, page_ppn(page[2], ASID_A, 0));
    wait_cycles(8);
    expect_lookup("install after the hit", 0, page[5], ASID_A, READ, STATUS_FILLED, page_ppn(page[5], ASID_A, 0));
    wait_cycles(8);
    expect_lookup("way 2 after the install", 0, page[2], ASID_A, READ, STATUS_HIT, page_ppn(page[2], ASID_A, 0));
    expect_walks("after the install", 6);
  endtask

  task automatic test_buffer();
    logic [36:0] way_page [4] = '{37'h10_0195, 37'h30_0095, 37'h50_0095, 37'h70_0095};
    logic [36:0] other_page = 37'h90_00a0;

    // Fill ways 0 to 3 of buffer set 21
    train_stream(way_page[0] - 6 * STRIDE);
    wait_prefetches(1);
    for (int way = 1; way < 4; way++) begin
      jump_pair(way_page[way] - 2 * STRIDE);
      wait_prefetches(way + 1);
    end
    expect_register("FILLS", REG_FILLS, 4);

    // Promote ways 0 and 1
    for (int way = 0; way < 2; way++)
      expect_lookup($sformatf("buffer hit in way %0d", way), 0, way_page[way], ASID_A, READ, STATUS_HIT,
                    page_ppn(way_page[way], ASID_A, 0));
    wait_quiet();
    expect_register("PROMOTIONS", REG_PROMOTIONS, 2);

    // Fill another set, which reads both banks at another row
    // A bank that the lookups below leave unread would then hold that row, and miss.
    jump_pair(other_page - 2 * STRIDE);
    wait_prefetches(5);

    // Check that ways 2 and 3 still hit the buffer
    for (int way = 2; way < 4; way++)
      expect_lookup($sformatf("buffer hit in way %0d", way), 0, way_page[way], ASID_A, READ, STATUS_HIT,
                    page_ppn(way_page[way], ASID_A, 0));
    expect_walks("after the buffer hits", 14);
    expect_register("HITS_BUFFER", REG_HITS_BUFFER, 4);
    expect_register("FILLS", REG_FILLS, 5);
  endtask

  task automatic stream_faults(int port, logic [36:0] page);
    int tag;
    while (streaming)
      present(port, page, ASID_A, USER_WRITE, tag);
  endtask

  task automatic test_counter();
    logic [36:0] read_only = 37'h4_0040;
    logic [36:0] faulting = 37'h4_0080;
    logic [31:0] value;
    longint clear_start;
    longint clear_end;
    bit admissible = 0;

    // Install a read-only user page
    apb_write(REG_CTRL, 32'h0);
    page_perm[read_only] = PERM_USER_READ;
    page_perm[faulting] = PERM_USER_READ;
    expect_lookup("install read-only page", 0, read_only, ASID_A, USER_READ, STATUS_FILLED,
                  page_ppn(read_only, ASID_A, 0));

    // Count single in-line FAULTs up to 254
    while (faults_seen < 254) begin
      lookup_response_t response;
      lookup(0, read_only, ASID_A, USER_WRITE, response);
      if (response.status !== STATUS_FAULT)
        fail($sformatf("write to the read-only page: %s, expected FAULT", status_name(response.status)));
    end
    $display("[%0t] %0d single FAULTs", $realtime, faults_seen);

    // Cross the carry with two FAULTs in one cycle, from one faulted walk with a waiter on each port
    repeat (2) begin
      fork
        expect_lookup("faulted walk, L1I waiter", 0, faulting, ASID_A, USER_WRITE, STATUS_FAULT);
        expect_lookup("faulted walk, L1D waiter", 1, faulting, ASID_A, USER_WRITE, STATUS_FAULT);
      join
    end
    if (double_from.size() == 0 || double_from[0] != 254)
      fail("the two FAULTs of the faulted walk did not leave in one cycle at a count of 254");
    wait_quiet();
    expect_register("FAULTS across the carry", REG_FAULTS, 32'(faults_seen));
    expect_register("LOOKUPS", REG_LOOKUPS, 32'(accepted));

    // Clear FAULTS while both ports stream FAULTs across the next carry
    streaming = 1;
    fork
      stream_faults(0, read_only);
      stream_faults(1, read_only);
      begin
        wait (faults_seen >= 490);
        apb_write(REG_FAULTS, 32'hffff_ffff);
        clear_start = apb_start_cycle;
        clear_end = apb_end_cycle;
        $display("[%0t] FAULTS cleared in cycles %0d to %0d", $realtime, clear_start, clear_end);
        wait_cycles(40);
        streaming = 0;
      end
    join
    wait_quiet();

    // The cleared count must equal the FAULTs from one cycle of the write on
    apb_access(0, REG_FAULTS, 0, value);
    for (longint from = clear_start - 4; from <= clear_end + 4; from++)
      if (longint'(value) == faults_seen - fault_history[from])
        admissible = 1;
    if (!admissible)
      fail($sformatf("FAULTS reads %0d after the clear, which is no count of the FAULTs from a cycle of the write on",
                     value));
    $display("[%0t] FAULTS reads %0d after the clear, which took effect after %0d of %0d FAULTs", $realtime, value,
             faults_seen - value, faults_seen);
    expect_register("LOOKUPS after the clear", REG_LOOKUPS, 32'(accepted));
  endtask

  // Main-array sets take their index from vpn[7:0]
  function automatic logic [36:0] set_page(int set, int number);
    return {29'(number), 8'(set)};
  endfunction

  task automatic check_set_lookup(string what, int set, int number, logic [1:0] status);
    logic [36:0] page = set_page(set, number);
    lookup_response_t response;
    lookup(0, page, ASID_A, READ, response);
    if (response.status !== status || response.ppn !== page_ppn(page, ASID_A, 0))
      fail($sformatf("set %0d, %s: %s with PPN %h, expected %s with PPN %h", set, what, status_name(response.status),
                     response.ppn, status_name(status), page_ppn(page, ASID_A, 0)));
  endtask

  task automatic test_valid();
    apb_write(REG_CTRL, 32'h0);

    // Install one page in every set
    for (int set = 0; set < 256; set++)
      check_set_lookup("install", set, 1, STATUS_FILLED);
    $display("[%0t] one page installed in each of 256 sets", $realtime);

    // Check that each set hits its own page
    // A set that reads the valid bits of another set misses here, or answers from a way it never wrote.
    for (int set = 0; set < 256; set++) begin
      check_set_lookup("hit", set, 1, STATUS_HIT);
      if (set % 64 == 63)
        $display("[%0t] sets %0d to %0d hit", $realtime, set - 63, set);
    end
    expect_walks("after the hits", 256);
    expect_register("HITS_MAIN", REG_HITS_MAIN, 256);
  endtask

  task automatic test_replace();
    apb_write(REG_CTRL, 32'h0);
    for (int set = 0; set < 256; set++) begin
      // Fill ways 0 to 3, which leaves way 0 next to go
      for (int number = 1; number <= 4; number++)
        check_set_lookup($sformatf("install %0d", number), set, number, STATUS_FILLED);

      // Hit way 0, which moves the victim to way 2
      check_set_lookup("hit in way 0", set, 1, STATUS_HIT);

      // Install a fifth page, then check that it replaced way 2 and kept way 0
      check_set_lookup("install after the hit", set, 5, STATUS_FILLED);
      check_set_lookup("way 0 after the install", set, 1, STATUS_HIT);
      check_set_lookup("way 2 after the install", set, 3, STATUS_FILLED);
      if (set % 64 == 63)
        $display("[%0t] sets %0d to %0d replaced way 2 after a hit in way 0", $realtime, set - 63, set);
    end
    expect_walks("after the replacements", 6 * 256);
    expect_register("HITS_MAIN", REG_HITS_MAIN, 2 * 256);
  endtask

  // run the selected case

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));

    // Assert both resets just after time 0, so that the asynchronous reset flops see an edge
    #0.1;
    rst_n = 0;
    presetn = 0;
    repeat (12) @(negedge clk);
    #(period_ns * 0.21);
    rst_n = 1;
    counting = 1;
    #13.1;
    presetn = 1;
    wait_cycles(20);
    expect_register("ID", REG_ID, ID_VALUE);
    $display("[%0t] reset released, test %s, clock %0.3f ns", $realtime, test_name, period_ns);

    case (test_name)
      "parity": test_parity();
      "promote": test_promote();
      "context": test_context();
      "lru": test_lru();
      "buffer": test_buffer();
      "counter": test_counter();
      "valid": test_valid();
      "replace": test_replace();
      default: fail({"unknown test ", test_name});
    endcase
    wait_quiet();
    $display("[%0t] %0d lookups answered, %0d cycles", $realtime, answers, cycle);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    fail("watchdog: test did not finish in 200 us");
  end

endmodule
