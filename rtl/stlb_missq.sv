// Demand miss queue

module stlb_missq
  import stlb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Registered copy of the S1 key
  input  logic         s1_compare,
  input  key_t         s1_key,

  // S3 miss handling
  input  logic         s3_miss,
  input  request_t     s3_request,
  input  logic         s3_port,
  input  logic         pf_waiting,
  input  logic         pf_sent,
  output logic         s3_joined,
  output logic         s3_allocated,
  output logic         s3_overflow,
  output logic         s3_hold,
  output logic [2:0]   s3_alloc_index,
  output logic         pf_cancel,
  output logic         pf_attach,
  output logic         s3_translation_match,
  output translation_t s3_translation,
  output logic         free,

  // Walk requests and results
  output logic         send_valid,
  output logic [2:0]   send_index,
  output logic [3:0]   send_access,
  output key_t         send_key,
  input  logic         send_taken,
  input  logic         deliver_valid,
  input  logic [2:0]   deliver_index,
  input  logic         deliver_prefetch,
  input  logic         deliver_ok,
  input  translation_t deliver_translation,

  // Install into the main array
  output logic         install_valid,
  output logic [7:0]   install_set,
  output logic [127:0] install_word,
  input  logic         install_taken,

  // Miss responses
  input  logic [1:0]   port_busy,
  output logic [1:0]   response_valid,
  output logic [63:0]  response_data [2],
  output logic [1:0]   response_waiting,

  // Prefetch duplicate check
  input  key_t         predict_key,
  output logic         predict_duplicate,

  input  logic         flush_now,
  output logic [3:0]   used,
  output logic         busy
);

  typedef enum logic [2:0] {
    STATE_SEND,
    STATE_SENT,
    STATE_ATTACHED,
    STATE_HELD,
    STATE_FAULTED
  } state_t;

  localparam int ENTRIES = MISS_ENTRIES;
  localparam int WAITERS = MISS_WAITERS;

  // Entries
  logic         valid_q [ENTRIES];
  logic         stale_q [ENTRIES];
  state_t       state_q [ENTRIES];
  key_t         entry_key [ENTRIES];
  logic [3:0]   walk_access_q [ENTRIES];
  translation_t entry_translation [ENTRIES];
  logic         mismatch_q [ENTRIES];
  logic         installed_q [ENTRIES];
  logic [1:0]   age_q [ENTRIES];
  logic         waiter_valid_q [ENTRIES][WAITERS];
  logic         waiter_port_q [ENTRIES][WAITERS];
  logic [6:0]   waiter_tag_q [ENTRIES][WAITERS];
  logic [3:0]   waiter_access_q [ENTRIES][WAITERS];

  // S2 and S3 stages
  logic         s2_compare_q;
  key_t         s2_key_q;
  logic         s3_compare_q;
  key_t         s3_key_q;
  logic [ENTRIES-1:0] s2_join_match;
  logic [ENTRIES-1:0] s2_translation_match;
  logic [ENTRIES-1:0] s3_join_match_q;
  logic         s3_bypass_q;
  logic         s3_translation_match_q;
  translation_t s3_translation_q;
  logic         previous_allocated_q;
  logic [2:0]   previous_index_q;
  logic [ENTRIES-1:0] join_match;
  logic [2:0]   join_index;
  logic         join_full;
  logic [1:0]   join_slot;
  logic         free_valid;
  logic [2:0]   free_index;

  // Walk pick
  logic [ENTRIES-1:0] send_request;
  logic [2:0]   send_pointer_q;

  // Install register
  logic         install_valid_q;
  logic [2:0]   install_index_q;
  logic [7:0]   install_set_q;
  logic [127:0] install_word_q;
  logic         install_pick_valid;
  logic [2:0]   install_pick;
  logic         install_load;
  logic [ENTRIES-1:0] install_request;
  logic [2:0]   install_pointer_q;

  // Responses
  logic         ready [ENTRIES][WAITERS];
  logic         answered [ENTRIES][WAITERS];
  logic [1:0]   waiter_status [ENTRIES][WAITERS];
  logic [ENTRIES-1:0] port_request [2];
  logic [1:0]   port_first_waiter [2][ENTRIES];
  logic [2:0]   port_pointer_q [2];
  logic         port_pick_valid [2];
  logic [2:0]   port_pick_entry [2];
  logic [1:0]   port_pick_waiter [2];

  // Register the lookup key twice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_compare_q <= 1'b0;
      s3_compare_q <= 1'b0;
    end else begin
      s2_compare_q <= s1_compare;
      s3_compare_q <= s2_compare_q;
    end
  end

  always_ff @(posedge clk) begin
    s2_key_q <= s1_key;
    s3_key_q <= s2_key_q;
  end

  // Compare entries in S2
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      s2_join_match[entry] = s2_compare_q && valid_q[entry] && !stale_q[entry]
                          && state_q[entry] != STATE_HELD
                          && entry_key[entry] == s2_key_q;
      s2_translation_match[entry] = s2_compare_q && valid_q[entry] && !stale_q[entry]
                                 && state_q[entry] == STATE_HELD
                                 && entry_key[entry].vpn == s2_key_q.vpn
                                 && context_match(entry_translation[entry], s2_key_q.asid, s2_key_q.vmid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_join_match_q        <= '0;
      s3_bypass_q            <= 1'b0;
      s3_translation_match_q <= 1'b0;
    end else begin
      s3_join_match_q        <= s2_join_match;
      s3_bypass_q            <= s2_compare_q && s3_compare_q && s2_key_q == s3_key_q;
      s3_translation_match_q <= s2_translation_match != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (s2_translation_match[entry]) begin
        s3_translation_q <= entry_translation[entry];
      end
    end
  end

  assign s3_translation_match = s3_translation_match_q;
  assign s3_translation       = s3_translation_q;

  // Add the entry allocated by the lookup ahead
  always_comb begin
    join_match = s3_join_match_q;
    if (s3_bypass_q && previous_allocated_q) begin
      join_match[previous_index_q] = 1'b1;
    end
  end

  always_comb begin
    join_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (join_match[entry]) begin
        join_index = 3'(entry);
      end
    end
  end

  always_comb begin
    join_full = 1'b1;
    join_slot = '0;
    for (int waiter = WAITERS - 1; waiter >= 0; waiter--) begin
      if (!waiter_valid_q[join_index][waiter]) begin
        join_full = 1'b0;
        join_slot = 2'(waiter);
      end
    end
  end

  // Find a free entry
  always_comb begin
    free_valid = 1'b0;
    free_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid_q[entry]) begin
        free_valid = 1'b1;
        free_index = 3'(entry);
      end
    end
  end

  // Decide the miss in S3
  assign s3_overflow    = join_match != '0 && join_full;
  assign s3_joined      = s3_miss && join_match != '0 && !join_full;
  assign s3_allocated   = s3_miss && join_match == '0 && free_valid;
  assign s3_hold        = s3_miss && join_match == '0 && !free_valid;
  assign s3_alloc_index = free_index;
  assign pf_cancel      = s3_allocated && pf_waiting;
  assign pf_attach      = s3_allocated && pf_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_allocated_q <= 1'b0;
    end else begin
      previous_allocated_q <= s3_allocated;
    end
  end

  always_ff @(posedge clk) begin
    previous_index_q <= free_index;
  end

  // Pick the next demand walk
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      send_request[entry] = valid_q[entry] && !stale_q[entry] && state_q[entry] == STATE_SEND;
    end
  end

  assign send_valid = send_request != '0;
  assign send_index = round_robin(send_request, send_pointer_q);

  assign send_access = walk_access_q[send_index];
  assign send_key    = entry_key[send_index];

  // Pick the next install
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      install_request[entry] = valid_q[entry] && !stale_q[entry] && state_q[entry] == STATE_HELD
                            && !installed_q[entry];
    end
  end

  assign install_pick_valid = install_request != '0;
  assign install_pick       = round_robin(install_request, install_pointer_q);
  assign install_load       = !install_valid_q && install_pick_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || flush_now) begin
      install_valid_q <= 1'b0;
    end else if (install_taken) begin
      install_valid_q <= 1'b0;
    end else if (install_load) begin
      install_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!install_valid_q) begin
      install_index_q <= install_pick;
      install_set_q   <= entry_key[install_pick].vpn[7:0];
      install_word_q  <= main_entry(entry_key[install_pick].vpn, entry_translation[install_pick], 1'b0);
    end
  end

  assign install_valid = install_valid_q;
  assign install_set   = install_set_q;
  assign install_word  = install_word_q;

  // Find waiters ready for an answer
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int waiter = 0; waiter < WAITERS; waiter++) begin
        ready[entry][waiter] = valid_q[entry] && waiter_valid_q[entry][waiter]
                            && (stale_q[entry]
                                || (state_q[entry] == STATE_HELD && installed_q[entry])
                                || (state_q[entry] == STATE_FAULTED
                                    && waiter_access_q[entry][waiter] == walk_access_q[entry]));
        if (stale_q[entry] || (state_q[entry] == STATE_HELD && mismatch_q[entry])) begin
          waiter_status[entry][waiter] = STATUS_RETRY;
        end else if (state_q[entry] == STATE_FAULTED) begin
          waiter_status[entry][waiter] = STATUS_FAULT;
        end else if (permission_fault(waiter_access_q[entry][waiter], entry_translation[entry].perm)) begin
          waiter_status[entry][waiter] = STATUS_FAULT;
        end else begin
          waiter_status[entry][waiter] = STATUS_FILLED;
        end
      end
    end
  end

  // Find the first ready waiter of each entry per port
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        port_request[port][entry]      = 1'b0;
        port_first_waiter[port][entry] = '0;
        for (int waiter = WAITERS - 1; waiter >= 0; waiter--) begin
          if (ready[entry][waiter] && waiter_port_q[entry][waiter] == port[0]) begin
            port_request[port][entry]      = 1'b1;
            port_first_waiter[port][entry] = 2'(waiter);
          end
        end
      end
    end
  end

  // Pick one answer per port
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      port_pick_valid[port]  = port_request[port] != '0;
      port_pick_entry[port]  = round_robin(port_request[port], port_pointer_q[port]);
      port_pick_waiter[port] = port_first_waiter[port][port_pick_entry[port]];
      response_waiting[port] = port_pick_valid[port];
      response_valid[port]   = port_pick_valid[port] && !port_busy[port];
      response_data[port]    = response_word(waiter_tag_q[port_pick_entry[port]][port_pick_waiter[port]],
                                             waiter_status[port_pick_entry[port]][port_pick_waiter[port]],
                                             entry_translation[port_pick_entry[port]]);
    end
  end

  // Move each pointer past the entry it served
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_pointer_q    <= '0;
      install_pointer_q <= '0;
      port_pointer_q[0] <= '0;
      port_pointer_q[1] <= '0;
    end else begin
      if (send_taken) begin
        send_pointer_q <= send_index + 3'd1;
      end
      if (install_load) begin
        install_pointer_q <= install_pick + 3'd1;
      end
      for (int port = 0; port < 2; port++) begin
        if (response_valid[port]) begin
          port_pointer_q[port] <= port_pick_entry[port] + 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int waiter = 0; waiter < WAITERS; waiter++) begin
        answered[entry][waiter] = 1'b0;
        for (int port = 0; port < 2; port++) begin
          if (response_valid[port] && port_pick_entry[port] == 3'(entry) && port_pick_waiter[port] == 2'(waiter)) begin
            answered[entry][waiter] = 1'b1;
          end
        end
      end
    end
  end

  // Gate the key and translation clocks of each entry
  // A key loads only on an allocation into the first free entry, and a translation only
  // while its entry is valid. Both enables come from registers, so they settle early.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : entry_store
    logic         key_clk;
    logic         translation_clk;
    key_t         key_q;
    translation_t translation_q;

    stlb_cg u_cg_key (
      .clk         (clk),
      .enable      (free_index == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    stlb_cg u_cg_translation (
      .clk         (clk),
      .enable      (valid_q[entry]),
      .test_enable (scan_en),
      .gated_clk   (translation_clk)
    );

    always_ff @(posedge key_clk) begin
      if (rst_n && s3_allocated && free_index == 3'(entry)) begin
        key_q <= request_key(s3_request);
      end
    end

    always_ff @(posedge translation_clk) begin
      if (rst_n && !(s3_allocated && free_index == 3'(entry)) && valid_q[entry]
          && deliver_valid && deliver_index == 3'(entry) && !stale_q[entry] && deliver_ok) begin
        translation_q <= fragment_translation(deliver_translation, key_q.vpn);
      end
    end

    assign entry_key[entry]         = key_q;
    assign entry_translation[entry] = translation_q;
  end

  // Update entry state
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!rst_n) begin
        valid_q[entry]          <= 1'b0;
        stale_q[entry]          <= 1'b0;
        installed_q[entry]      <= 1'b0;
        for (int waiter = 0; waiter < WAITERS; waiter++) begin
          waiter_valid_q[entry][waiter] <= 1'b0;
        end
      end else if (s3_allocated && free_index == 3'(entry)) begin
        valid_q[entry]          <= 1'b1;
        stale_q[entry]          <= 1'b0;
        state_q[entry]          <= pf_sent ? STATE_ATTACHED : STATE_SEND;
        walk_access_q[entry]    <= s3_request.access;
        installed_q[entry]      <= 1'b0;
        mismatch_q[entry]       <= 1'b0;
        for (int waiter = 0; waiter < WAITERS; waiter++) begin
          waiter_valid_q[entry][waiter] <= waiter == 0;
        end
        waiter_port_q[entry][0]   <= s3_port;
        waiter_tag_q[entry][0]    <= s3_request.tag;
        waiter_access_q[entry][0] <= s3_request.access;
      end else if (valid_q[entry]) begin
        // Retire answered waiters and add a joining one
        for (int waiter = 0; waiter < WAITERS; waiter++) begin
          if (answered[entry][waiter]) begin
            waiter_valid_q[entry][waiter] <= 1'b0;
          end
        end
        if (s3_joined && join_index == 3'(entry)) begin
          waiter_valid_q[entry][join_slot]  <= 1'b1;
          waiter_port_q[entry][join_slot]   <= s3_port;
          waiter_tag_q[entry][join_slot]    <= s3_request.tag;
          waiter_access_q[entry][join_slot] <= s3_request.access;
        end

        if (flush_now) begin
          stale_q[entry] <= 1'b1;
        end

        // Take a walk result
        if (deliver_valid && deliver_index == 3'(entry)) begin
          if (stale_q[entry]) begin
            state_q[entry] <= STATE_HELD;
          end else if (deliver_ok) begin
            state_q[entry]       <= STATE_HELD;
            mismatch_q[entry]    <= !context_match(deliver_translation, entry_key[entry].asid, entry_key[entry].vmid);
          end else if (deliver_prefetch) begin
            state_q[entry] <= STATE_SEND;
          end else begin
            state_q[entry] <= STATE_FAULTED;
          end
        end

        if (send_taken && send_index == 3'(entry)) begin
          state_q[entry] <= STATE_SENT;
        end

        if (install_taken && install_index_q == 3'(entry)) begin
          installed_q[entry]      <= 1'b1;
            age_q[entry]            <= '0;
        end else if (installed_q[entry] && age_q[entry] != 2'd2) begin
          age_q[entry] <= age_q[entry] + 2'd1;
        end

        // Walk again for the waiters that the fault did not answer
        if (state_q[entry] == STATE_FAULTED && !stale_q[entry] && !fault_waiting(entry)
            && !(s3_joined && join_index == 3'(entry)) && waiting(entry)) begin
          state_q[entry]       <= STATE_SEND;
          walk_access_q[entry] <= first_access(entry);
        end

        if (free_now(entry)) begin
          valid_q[entry] <= 1'b0;
        end
      end
    end
  end

  // Take the first request at or after the pointer, else the first of all
  function automatic logic [2:0] round_robin(logic [ENTRIES-1:0] request, logic [2:0] pointer);
    logic [ENTRIES-1:0] later;
    logic [2:0]         first_later;
    logic [2:0]         first_any;
    first_later = '0;
    first_any   = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      later[entry] = request[entry] && entry >= int'(pointer);
      if (later[entry]) begin
        first_later = 3'(entry);
      end
      if (request[entry]) begin
        first_any = 3'(entry);
      end
    end
    round_robin = later != '0 ? first_later : first_any;
  endfunction

  function automatic translation_t fragment_translation(translation_t translation, logic [36:0] vpn);
    fragment_translation     = translation;
    fragment_translation.ppn = fragment_ppn(translation.ppn, translation.size, vpn);
  endfunction

  function automatic logic waiting(int entry);
    waiting = 1'b0;
    for (int waiter = 0; waiter < WAITERS; waiter++) begin
      waiting = waiting | waiter_valid_q[entry][waiter];
    end
  endfunction

  function automatic logic fault_waiting(int entry);
    fault_waiting = 1'b0;
    for (int waiter = 0; waiter < WAITERS; waiter++) begin
      fault_waiting = fault_waiting
                    | (waiter_valid_q[entry][waiter] && waiter_access_q[entry][waiter] == walk_access_q[entry]);
    end
  endfunction

  function automatic logic [3:0] first_access(int entry);
    first_access = '0;
    for (int waiter = WAITERS - 1; waiter >= 0; waiter--) begin
      if (waiter_valid_q[entry][waiter]) begin
        first_access = waiter_access_q[entry][waiter];
      end
    end
  endfunction

  // Free an entry once its waiters and its window are done
  // An entry that a lookup in S2 or S3 has matched stays, because that lookup may still join it.
  function automatic logic free_now(int entry);
    logic remaining;
    logic done;
    remaining = 1'b0;
    for (int waiter = 0; waiter < WAITERS; waiter++) begin
      remaining = remaining | (waiter_valid_q[entry][waiter] && !answered[entry][waiter]);
    end
    if (stale_q[entry]) begin
      done = state_q[entry] != STATE_SENT && state_q[entry] != STATE_ATTACHED;
    end else if (state_q[entry] == STATE_HELD) begin
      done = installed_q[entry] && age_q[entry] == 2'd2;
    end else begin
      done = state_q[entry] == STATE_FAULTED;
    end
    free_now = done && !remaining && !s2_join_match[entry] && !join_match[entry]
            && !(deliver_valid && deliver_index == 3'(entry));
  endfunction

  // Compare the prefetch target
  always_comb begin
    predict_duplicate = s3_compare_q && s3_key_q == predict_key;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      predict_duplicate = predict_duplicate || (valid_q[entry] && entry_key[entry] == predict_key);
    end
  end

  // Count entries
  always_comb begin
    used = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      used = used + {3'd0, valid_q[entry]};
    end
  end

  assign free = free_valid;
  assign busy       = used != '0 || install_valid_q;

  // Miss queue checks
  join_match_onehot: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(join_match));

  join_to_live_entry: assert property (@(posedge clk) disable iff (!rst_n)
    s3_joined |-> valid_q[join_index]);

  send_to_waiting_entry: assert property (@(posedge clk) disable iff (!rst_n)
    send_valid |-> send_request[send_index]);

  install_from_held_entry: assert property (@(posedge clk) disable iff (!rst_n)
    install_pick_valid |-> install_request[install_pick]);

  for (genvar port = 0; port < 2; port++) begin : g_port
    answer_to_ready_waiter: assert property (@(posedge clk) disable iff (!rst_n)
      port_pick_valid[port] |-> ready[port_pick_entry[port]][port_pick_waiter[port]]
                                && waiter_port_q[port_pick_entry[port]][port_pick_waiter[port]] == 1'(port));
  end

  for (genvar first = 0; first < ENTRIES; first++) begin : g_unique
    for (genvar second = first + 1; second < ENTRIES; second++) begin : g_pair
      one_walk_per_page: assert property (@(posedge clk) disable iff (!rst_n)
        !(valid_q[first] && valid_q[second] && !stale_q[first] && !stale_q[second]
          && state_q[first] != STATE_HELD && state_q[second] != STATE_HELD
          && entry_key[first] == entry_key[second]));
    end
  end

endmodule
