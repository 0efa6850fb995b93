// STLB reference model
`timescale 1ns/1ps
package stlb_model_pkg;

  // response status
  localparam logic [1:0] STATUS_HIT = 2'd0;
  localparam logic [1:0] STATUS_FILLED = 2'd1;
  localparam logic [1:0] STATUS_FAULT = 2'd2;
  localparam logic [1:0] STATUS_RETRY = 2'd3;

  // walk status
  localparam logic [1:0] WALK_OK = 2'd0;
  localparam logic [1:0] WALK_FAULT = 2'd1;

  // access bits {read, write, execute, privileged}
  localparam logic [3:0] ACCESS_READ = 4'b1000;
  localparam logic [3:0] ACCESS_WRITE = 4'b0100;
  localparam logic [3:0] ACCESS_EXECUTE = 4'b0010;
  localparam logic [3:0] ACCESS_PRIVILEGED = 4'b0001;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_WALK_SLOTS = 12'h00C;
  localparam logic [11:0] REG_PF_SHARE = 12'h010;
  localparam logic [11:0] REG_PF_THRESHOLD = 12'h014;
  localparam logic [11:0] REG_PARAMS = 12'h018;
  localparam logic [11:0] REG_LOOKUPS = 12'h100;
  localparam logic [11:0] REG_HITS_MAIN = 12'h104;
  localparam logic [11:0] REG_HITS_BUFFER = 12'h108;
  localparam logic [11:0] REG_MISSES = 12'h10C;
  localparam logic [11:0] REG_WALKS_DEMAND = 12'h110;
  localparam logic [11:0] REG_WALKS_PREFETCH = 12'h114;
  localparam logic [11:0] REG_FILLS = 12'h118;
  localparam logic [11:0] REG_PROMOTIONS = 12'h11C;
  localparam logic [11:0] REG_FAULTS = 12'h120;
  localparam logic [11:0] REG_RETRIES = 12'h124;
  localparam logic [11:0] REG_TRAIN_DROPPED = 12'h128;
  localparam logic [11:0] REG_PARITY_ERRORS = 12'h12C;
  localparam logic [11:0] REG_INSTALLS = 12'h130;

  // CTRL fields
  localparam logic [31:0] CTRL_PF_EN = 32'h0000_0001;
  localparam logic [31:0] CTRL_PROMOTE_EN = 32'h0000_0002;
  localparam logic [31:0] CTRL_PARITY_INJECT = 32'h0000_0010;
  localparam logic [31:0] CTRL_FLUSH = 32'h0000_0100;

  localparam logic [31:0] CTRL_FIELDS = CTRL_PF_EN | CTRL_PARITY_INJECT | CTRL_PROMOTE_EN;

  // reset values and constants
  localparam logic [31:0] ID_VALUE = 32'h53544C42;
  localparam logic [31:0] CTRL_RESET = CTRL_PF_EN | CTRL_PROMOTE_EN;
  localparam logic [31:0] WALK_SLOTS_RESET = 32'd16;
  localparam logic [31:0] PF_SHARE_RESET = 32'd8;
  localparam logic [31:0] PF_THRESHOLD_RESET = 32'd2;
  localparam int MISS_ENTRIES = 8;
  localparam int PF_QUEUE_DEPTH = 32;

  typedef struct packed {
    logic [6:0] tag;
    logic [3:0] access;
    logic [7:0] vmid;
    logic [15:0] asid;
    logic [36:0] vpn;
  } lookup_t;

  typedef struct packed {
    logic [6:0] tag;
    logic [1:0] status;
    logic [1:0] size;
    logic [7:0] attr;
    logic [4:0] perm;
    logic [39:0] ppn;
  } lookup_response_t;

  typedef struct packed {
    logic [3:0] access;
    logic prefetch;
    logic [5:0] walk_id;
    logic [7:0] vmid;
    logic [36:0] vpn;
  } walk_request_t;

  typedef struct packed {
    logic [5:0] walk_id;
    logic [1:0] status;
    logic global_page;
    logic [15:0] asid;
    logic [7:0] vmid;
    logic [1:0] size;
    logic [7:0] attr;
    logic [4:0] perm;
    logic [39:0] ppn;
    logic [39:0] reserved;
  } walk_response_t;

  // Page-table view of one page under one context. The walker faults a page
  // that is not mapped, and answers a bad page with a reserved size or an
  // unused status code.
  typedef struct packed {
    logic mapped;
    logic bad;
    logic global_page;
    logic [15:0] asid;
    logic [7:0] vmid;
    logic [1:0] size;
    logic [7:0] attr;
    logic [4:0] perm;
    logic [39:0] ppn;
  } translation_t;

  typedef bit [60:0] page_key_t;

  function automatic page_key_t page_key(logic [36:0] vpn, logic [7:0] vmid, logic [15:0] asid);
    return {vmid, asid, vpn};
  endfunction

  function automatic bit [44:0] walk_key(logic [36:0] vpn, logic [7:0] vmid);
    return {vmid, vpn};
  endfunction

  function automatic bit permission_ok(logic [3:0] access, logic [4:0] perm);
    bit read = access[3];
    bit write = access[2];
    bit execute = access[1];
    bit privileged = access[0];
    if (read && !perm[4])
      return 0;
    if (write && !(perm[3] && perm[0]))
      return 0;
    if (execute && !perm[2])
      return 0;
    if (!privileged && !perm[1])
      return 0;
    return 1;
  endfunction

  function automatic logic [39:0] fragment_ppn(logic [39:0] ppn, logic [1:0] size, logic [36:0] vpn);
    case (size)
      2'd1: return {ppn[39:9], vpn[8:0]};
      2'd2: return {ppn[39:18], vpn[17:0]};
      default: return ppn;
    endcase
  endfunction

  function automatic bit translation_faults(translation_t entry, logic [3:0] access);
    return !entry.mapped || entry.bad || !permission_ok(access, entry.perm);
  endfunction

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // deterministic random source
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = mix64(seed ^ 64'h5354_4C42_0000_0001);
    endfunction

    function longint unsigned next();
      state = state + 64'h9E37_79B9_7F4A_7C15;
      return mix64(state);
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int per_mille);
      return below(1000) < per_mille;
    endfunction
  endclass

  // Page table behind the walker. Pages in VPN region 0xF (bits 36:33) are
  // unmapped and region 0xE holds bad entries. Remapped pages keep their
  // older translations as acceptable answers until a flush has finished.
  class page_table;
    translation_t overrides [page_key_t];
    translation_t retired [page_key_t][$];

    function translation_t generated(logic [36:0] vpn, logic [7:0] vmid, logic [15:0] asid);
      translation_t entry;
      longint unsigned page_hash = mix64({19'd0, vmid, vpn});
      longint unsigned detail;
      entry.global_page = (page_hash[7:4] == 4'h0);
      detail = entry.global_page ? mix64(page_hash) : mix64(page_hash ^ {32'd0, asid, 16'h5A5A});
      entry.mapped = (vpn[36:33] != 4'hF);
      entry.bad = (vpn[36:33] == 4'hE);
      entry.asid = asid;
      entry.vmid = vmid;
      if (detail[3:0] < 4'd10)
        entry.size = 2'd0;
      else if (detail[3:0] < 4'd14)
        entry.size = 2'd1;
      else
        entry.size = 2'd2;
      entry.perm[4] = (detail[5:4] != 2'd0);
      entry.perm[3] = detail[6];
      entry.perm[2] = detail[7];
      entry.perm[1] = detail[8] | detail[9];
      entry.perm[0] = detail[10] | detail[11];
      entry.attr = detail[19:12];
      detail = mix64(detail);
      entry.ppn = detail[39:0];
      return entry;
    endfunction

    function translation_t entry(logic [36:0] vpn, logic [7:0] vmid, logic [15:0] asid);
      page_key_t key = page_key(vpn, vmid, asid);
      if (overrides.exists(key))
        return overrides[key];
      return generated(vpn, vmid, asid);
    endfunction

    function void set_entry(logic [36:0] vpn, logic [7:0] vmid, logic [15:0] asid, translation_t value);
      overrides[page_key(vpn, vmid, asid)] = value;
    endfunction

    function void remap(logic [36:0] vpn, logic [7:0] vmid, logic [15:0] asid, translation_t value);
      page_key_t key = page_key(vpn, vmid, asid);
      retired[key].push_back(entry(vpn, vmid, asid));
      overrides[key] = value;
    endfunction

    function void forget_retired();
      retired.delete();
    endfunction

    // check a response against acceptable translations
    function bit response_matches(lookup_t request, lookup_response_t response);
      page_key_t key = page_key(request.vpn, request.vmid, request.asid);
      if (answer_fits(entry(request.vpn, request.vmid, request.asid), request, response))
        return 1;
      if (retired.exists(key)) begin
        translation_t older [$] = retired[key];
        foreach (older[index])
          if (answer_fits(older[index], request, response))
            return 1;
      end
      return 0;
    endfunction

    function bit answer_fits(translation_t expected, lookup_t request, lookup_response_t response);
      bit faults = translation_faults(expected, request.access);
      if (response.status == STATUS_FAULT)
        return faults;
      if (faults)
        return 0;
      return response.size == expected.size && response.attr == expected.attr &&
             response.perm == expected.perm &&
             response.ppn == fragment_ppn(expected.ppn, expected.size, request.vpn);
    endfunction
  endclass

  // distance predictor
  class predictor_model;
    bit entry_valid [256];
    bit [7:0] entry_tag [256];
    bit [15:0] entry_next [256];
    bit [1:0] entry_conf [256];
    bit [36:0] last_vpn [2];
    bit [15:0] last_delta [2];
    bit have_last [2];
    bit have_delta [2];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (entry_valid[index]) begin
        entry_valid[index] = 0;
        entry_tag[index] = 0;
        entry_next[index] = 0;
        entry_conf[index] = 0;
      end
      for (int port = 0; port < 2; port++) begin
        last_vpn[port] = 0;
        last_delta[port] = 0;
        have_last[port] = 0;
        have_delta[port] = 0;
      end
    endfunction

    // Return 1 with the target page when the event predicts a prefetch
    function bit process(int port, bit [36:0] vpn, bit prefetch_enable, bit [1:0] threshold,
                         output bit [36:0] target);
      longint distance = 0;
      bit usable = 0;
      bit predicted = 0;
      bit [15:0] delta;
      int index;
      target = 0;

      // compute distance
      if (have_last[port]) begin
        distance = longint'({27'd0, vpn}) - longint'({27'd0, last_vpn[port]});
        usable = distance != 0 && distance >= -32768 && distance <= 32767;
      end
      delta = distance[15:0];

      // predict
      if (usable && prefetch_enable) begin
        index = delta[7:0];
        if (entry_valid[index] && entry_tag[index] == delta[15:8] && entry_conf[index] >= threshold) begin
          target = vpn + {{21{entry_next[index][15]}}, entry_next[index]};
          predicted = 1;
        end
      end

      // train the previous distance
      if (usable && have_delta[port]) begin
        index = last_delta[port][7:0];
        if (entry_valid[index] && entry_tag[index] == last_delta[port][15:8]) begin
          if (entry_next[index] == delta) begin
            if (entry_conf[index] != 2'd3)
              entry_conf[index] = entry_conf[index] + 2'd1;
          end else if (entry_conf[index] > 0) begin
            entry_conf[index] = entry_conf[index] - 2'd1;
          end else begin
            entry_next[index] = delta;
          end
        end else begin
          entry_valid[index] = 1;
          entry_tag[index] = last_delta[port][15:8];
          entry_next[index] = delta;
          entry_conf[index] = 0;
        end
      end

      // update history
      last_vpn[port] = vpn;
      have_last[port] = 1;
      if (usable) begin
        last_delta[port] = delta;
        have_delta[port] = 1;
      end else begin
        have_delta[port] = 0;
      end
      return predicted;
    endfunction
  endclass

  // Prefetch buffer of 64 sets by four ways, for pages of one context. A fill
  // takes the lowest invalid way, else the way of the set's pointer, which
  // then moves on. A core reset sets every pointer to way 0, a flush keeps them.
  class buffer_model;
    bit valid [64][4];
    bit [36:0] page [64][4];
    bit [1:0] pointer [64];

    function new();
      reset();
    endfunction

    function void reset();
      flush();
      foreach (pointer[set])
        pointer[set] = 0;
    endfunction

    function void flush();
      foreach (valid[set, way])
        valid[set][way] = 0;
    endfunction

    function int way_of(bit [36:0] vpn);
      for (int way = 0; way < 4; way++)
        if (valid[vpn[5:0]][way] && page[vpn[5:0]][way] == vpn)
          return way;
      return -1;
    endfunction

    function bit holds(bit [36:0] vpn);
      return way_of(vpn) >= 0;
    endfunction

    // Return the page that the fill replaced, or 0
    function bit [36:0] fill(bit [36:0] vpn);
      int set = vpn[5:0];
      int way = -1;
      bit [36:0] replaced = 0;
      if (holds(vpn))
        return 0;
      for (int candidate = 3; candidate >= 0; candidate--)
        if (!valid[set][candidate])
          way = candidate;
      if (way < 0) begin
        way = pointer[set];
        pointer[set] = pointer[set] + 2'd1;
        replaced = page[set][way];
      end
      valid[set][way] = 1;
      page[set][way] = vpn;
      return replaced;
    endfunction

    // A promotion clears the buffer entry
    function void promote(bit [36:0] vpn);
      int way = way_of(vpn);
      if (way >= 0)
        valid[vpn[5:0]][way] = 0;
    endfunction
  endclass

  // Lookup rate in percent. Each S1 slot carries one lookup, install,
  // promotion or fill half, so the lookups are set against the slots that
  // the array writes left over.
  function automatic real lookup_rate_pct(longint lookups, longint cycles, longint installs, longint promotions,
                                          longint fills);
    longint free_slots = cycles - installs - promotions - 2 * fills;
    if (free_slots <= 0)
      return 0.0;
    return 100.0 * real'(lookups) / real'(free_slots);
  endfunction

  // pick legal or illegal access bits
  function automatic logic [3:0] pick_access(translation_t entry, random_source random, bit legal);
    logic [3:0] candidates [$];
    logic [3:0] choice;
    for (int bits = 0; bits < 16; bits++) begin
      choice = 4'(bits);
      if ($countones(choice[3:1]) > 1)
        continue;
      if (legal == permission_ok(choice, entry.perm))
        candidates.push_back(choice);
    end
    if (candidates.size() == 0)
      return legal ? ACCESS_PRIVILEGED : ACCESS_READ;
    return candidates[random.below(candidates.size())];
  endfunction

  // CTRL value that a write of data leaves, FLUSH aside
  function automatic logic [31:0] ctrl_written(logic [31:0] data);
    return data & CTRL_FIELDS;
  endfunction

  // A buffer hit asks for a promotion when CTRL reads this
  function automatic bit ctrl_promotes(logic [31:0] ctrl);
    return (ctrl & CTRL_PROMOTE_EN) != 0;
  endfunction

  function automatic string status_name(logic [1:0] status);
    case (status)
      STATUS_HIT: return "HIT";
      STATUS_FILLED: return "FILLED";
      STATUS_FAULT: return "FAULT";
      default: return "RETRY";
    endcase
  endfunction

endpackage
