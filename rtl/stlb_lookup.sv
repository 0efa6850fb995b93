// Lookup pipeline

module stlb_lookup
  import stlb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_open,

  // Port buffers
  input  logic [1:0]   head_valid,
  input  request_t     head_request [2],
  output logic [1:0]   issue,

  // Array write requests
  input  logic         install_valid,
  input  logic         promotion_pending,
  input  logic         fill_request,
  output logic         s1_install,
  output logic         s1_promotion,
  output logic         s1_fill_read,
  output logic         s1_fill_write,

  // S1 index and key
  output logic         s1_read,
  output logic [7:0]   s1_set,
  output logic         s1_compare,
  output key_t         s1_key,
  input  key_t         write_key,
  input  logic         write_global,

  // S2 read data
  input  logic [127:0] main_data [4],
  input  logic [3:0]   main_valid,
  input  logic [3:0]   main_written,
  output logic [3:0]   main_duplicate,
  input  logic [255:0] buffer_data [2],
  input  logic [3:0]   buffer_valid,

  // Held translations
  input  logic         missq_match,
  input  translation_t missq_translation,
  input  logic         fill_match,
  input  translation_t fill_translation,
  input  logic         promotion_match,
  input  translation_t promotion_translation,

  // S3 results
  output logic [7:0]   s3_set,
  output logic [3:0]   main_hit_way,
  output logic         s3_main_hit,
  output logic [3:0]   main_parity_clear,
  output logic [3:0]   buffer_parity_clear,
  output logic         s3_miss,
  output request_t     s3_request,
  output logic         s3_port,
  input  logic         missq_allocated,
  input  logic         missq_overflow,
  input  logic         missq_hold,
  input  logic         missq_free,
  input  logic         promote_enable,
  output logic         promotion_request,
  output translation_t promotion_translation_out,
  output logic [3:0]   promotion_buffer_way,

  // Predictor events
  output logic         event_valid,
  output logic         event_port,
  output key_t         event_key,
  input  key_t         predict_key,
  output logic         hold_duplicate,

  // Responses
  output logic [1:0]   inline_valid,
  output logic [63:0]  inline_data,
  output logic [1:0]   port_busy,
  input  logic [1:0]   response_waiting,
  input  logic [1:0]   response_sent,

  // Flush
  input  logic         flush_start,
  output logic         flush_busy,
  output logic         flush_now,

  output logic         event_lookup,
  output logic         event_hit_main,
  output logic         event_hit_buffer,
  output logic         event_parity_error,
  output logic         busy
);

  // Arbiter state
  logic         fill_write_next_q;
  logic         round_robin_q;
  logic [2:0]   wait_count_q [2];
  logic [1:0]   starved;
  logic         array_slot;
  logic         replay_issue;
  logic         port_allowed;
  logic [1:0]   eligible;
  logic         pick;
  request_t     s1_request;
  logic         s1_lookup;

  // Hold queue
  request_t     hold_request_q [HOLD_ENTRIES];
  logic         hold_port_q [HOLD_ENTRIES];
  logic [1:0]   hold_count_q;
  logic [1:0]   hold_base;
  logic [1:0]   port_held;
  logic         order_hold;
  logic         hold_tail;
  logic         hold_front;

  // S2 stage
  logic         s2_lookup_q;
  logic         s2_replay_q;
  logic         s2_write_q;
  logic         s2_overlap_q;
  request_t     s2_request_q;
  logic         s2_port_q;
  key_t         s2_key;
  logic [3:0]   main_hit;
  logic [3:0]   buffer_hit;
  logic [127:0] buffer_way [4];
  logic [127:0] selected;
  logic         s2_promotion_bypass;

  // S3 stage
  logic         s3_lookup_q;
  logic         s3_replay_q;
  request_t     s3_request_q;
  logic         s3_port_q;
  logic [127:0] s3_word_q;
  logic         s3_main_hit_q;
  logic         s3_buffer_hit_q;
  logic [3:0]   s3_main_way_q;
  logic [3:0]   s3_buffer_way_q;
  logic         s3_active;
  logic         s3_promotion_bypass_q;
  logic         previous_promotion_q;
  logic         parity_ok;
  logic         good_main;
  logic         good_buffer;
  logic         held_match;
  translation_t held_translation;
  translation_t translation;
  logic         answered;
  logic         fault;
  logic         promotion_duplicate;
  logic         promotion_candidate;
  logic         respond;
  logic [1:0]   status;

  logic         flush_busy_q;

  // Grant array writes first
  // The fill write always takes the slot after its read, because the read data lasts one cycle.
  assign s1_fill_write = fill_write_next_q;
  assign s1_install    = !fill_write_next_q && !flush_busy_q && install_valid;
  assign s1_promotion  = !fill_write_next_q && !flush_busy_q && !install_valid && promotion_pending;
  assign s1_fill_read  = !fill_write_next_q && !flush_busy_q && !install_valid && !promotion_pending && fill_request;
  assign array_slot    = s1_fill_write | s1_install | s1_promotion | s1_fill_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_write_next_q <= 1'b0;
    end else begin
      fill_write_next_q <= s1_fill_read;
    end
  end

  // Replay the hold queue head when a miss entry is free
  // Replays go one at a time, so a free entry is never claimed by another replay in flight.
  assign replay_issue = hold_count_q != 2'd0 && missq_free && !s2_replay_q && !s3_replay_q
                     && !array_slot && !flush_busy_q;

  // Starve a port whose miss answer has waited four cycles
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      starved[port] = wait_count_q[port] == 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (!rst_n || !response_waiting[port] || response_sent[port] || starved[port]) begin
        wait_count_q[port] <= '0;
      end else begin
        wait_count_q[port] <= wait_count_q[port] + 3'd1;
      end
    end
  end

  // Issue a port lookup, alternating between ports
  assign port_allowed = gate_open && !array_slot && !replay_issue && hold_count_q == 2'd0
                     && !s2_replay_q && !s3_replay_q && !flush_busy_q;
  assign eligible     = head_valid & ~starved & {2{port_allowed}};
  assign pick         = eligible[1] && (!eligible[0] || round_robin_q);
  assign issue[0]     = eligible[0] && !pick;
  assign issue[1]     = eligible[1] && pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin_q <= 1'b0;
    end else if (eligible == 2'b11) begin
      round_robin_q <= !pick;
    end
  end

  assign s1_lookup  = replay_issue || issue != 2'b00;
  assign s1_request = replay_issue ? hold_request_q[0] : head_request[pick];
  assign s1_read    = s1_lookup;
  assign s1_set     = s1_request.vpn[7:0];
  assign s1_compare = s1_lookup;
  assign s1_key     = request_key(s1_request);

  assign event_lookup = issue != 2'b00;

  // Hold queue
  assign hold_base = hold_count_q - {1'b0, replay_issue};

  // Find the ports with a held lookup
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      port_held[port] = 1'b0;
      for (int entry = 0; entry < HOLD_ENTRIES; entry++) begin
        port_held[port] = port_held[port] || (2'(entry) < hold_count_q && hold_port_q[entry] == 1'(port));
      end
    end
  end

  // Hold a port lookup behind an older lookup of its port
  // The queue still counts a replay in its S1 cycle but not in S2, so a replay in S2 is checked on its own.
  assign order_hold = s3_lookup_q && !s3_replay_q
                   && (port_held[s3_port_q] || (s2_replay_q && s2_port_q == s3_port_q));

  // Queue port lookups at the tail and missed replays at the head
  // A replay can find its free entry taken by a lookup of the other port. It goes back to the head, because every
  // lookup behind it in the queue is younger.
  assign hold_tail  = order_hold || (missq_hold && !s3_replay_q);
  assign hold_front = missq_hold && s3_replay_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count_q <= '0;
    end else begin
      hold_count_q <= hold_base + {1'b0, hold_tail || hold_front};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < HOLD_ENTRIES; entry++) begin
      if (replay_issue && entry < HOLD_ENTRIES - 1) begin
        hold_request_q[entry] <= hold_request_q[entry + 1];
        hold_port_q[entry]    <= hold_port_q[entry + 1];
      end
      if (hold_tail && hold_base == 2'(entry)) begin
        hold_request_q[entry] <= s3_request_q;
        hold_port_q[entry]    <= s3_port_q;
      end
    end
    if (hold_front) begin
      hold_request_q[0] <= s3_request_q;
      hold_port_q[0]    <= s3_port_q;
      for (int entry = 1; entry < HOLD_ENTRIES; entry++) begin
        hold_request_q[entry] <= hold_request_q[entry - 1];
        hold_port_q[entry]    <= hold_port_q[entry - 1];
      end
    end
  end

  always_comb begin
    hold_duplicate = 1'b0;
    for (int entry = 0; entry < HOLD_ENTRIES; entry++) begin
      hold_duplicate = hold_duplicate
                    || (2'(entry) < hold_count_q && request_key(hold_request_q[entry]) == predict_key);
    end
  end

  // Move S1 into S2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_lookup_q <= 1'b0;
      s2_replay_q <= 1'b0;
      s2_write_q  <= 1'b0;
    end else begin
      s2_lookup_q <= s1_lookup;
      s2_replay_q <= replay_issue;
      s2_write_q  <= s1_install | s1_promotion;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_lookup) begin
      s2_request_q <= s1_request;
      s2_port_q    <= replay_issue ? hold_port_q[0] : pick;
      s2_overlap_q <= 1'b0;
    end else begin
      s2_request_q <= '{tag: '0, access: '0, vmid: write_key.vmid, asid: write_key.asid, vpn: write_key.vpn};
      s2_port_q    <= 1'b0;
      s2_overlap_q <= write_global;
    end
  end

  assign s2_key = request_key(s2_request_q);

  // Compare eight ways
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      buffer_way[way] = buffer_data[way / 2][128 * (way % 2) +: 128];
      main_hit[way]   = main_valid[way] && main_match(main_data[way], s2_key, s2_overlap_q);
      buffer_hit[way] = s2_lookup_q && buffer_valid[way] && buffer_match(buffer_way[way], s2_key, 1'b0);
    end
  end

  // Remove older copies of a written page
  assign main_duplicate = s2_write_q ? main_hit & ~main_written : 4'd0;

  // Select the hit entry, main array first
  always_comb begin
    selected = '0;
    for (int way = 0; way < 4; way++) begin
      selected = selected | ({128{main_hit[way]}} & main_data[way]);
      selected = selected | ({128{buffer_hit[way] && main_hit == 4'd0}} & buffer_way[way]);
    end
  end

  // Compare with the buffer hit ahead for duplicate promotions
  assign s2_promotion_bypass = s2_lookup_q && s3_lookup_q && s3_buffer_hit_q
                            && s3_request_q.vpn == s2_request_q.vpn
                            && context_match(buffer_translation(s3_word_q), s2_request_q.asid, s2_request_q.vmid);

  // Move S2 into S3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_lookup_q           <= 1'b0;
      s3_replay_q           <= 1'b0;
      s3_main_hit_q         <= 1'b0;
      s3_buffer_hit_q       <= 1'b0;
      s3_promotion_bypass_q <= 1'b0;
    end else begin
      s3_lookup_q           <= s2_lookup_q;
      s3_replay_q           <= s2_replay_q;
      s3_main_hit_q         <= s2_lookup_q && main_hit != 4'd0;
      s3_buffer_hit_q       <= s2_lookup_q && main_hit == 4'd0 && buffer_hit != 4'd0;
      s3_promotion_bypass_q <= s2_promotion_bypass;
    end
  end

  always_ff @(posedge clk) begin
    s3_request_q    <= s2_request_q;
    s3_port_q       <= s2_port_q;
    s3_word_q       <= selected;
    s3_main_way_q   <= main_hit;
    s3_buffer_way_q <= buffer_hit;
  end

  // Check parity and pick the translation
  assign parity_ok   = entry_parity(s3_word_q) == s3_word_q[13:0];
  assign good_main   = s3_main_hit_q && parity_ok;
  assign good_buffer = s3_buffer_hit_q && parity_ok;
  assign held_match  = missq_match || fill_match || promotion_match;

  always_comb begin
    if (missq_match) begin
      held_translation = missq_translation;
    end else if (fill_match) begin
      held_translation = fill_translation;
    end else begin
      held_translation = promotion_translation;
    end
    if (s3_main_hit_q) begin
      translation = main_translation(s3_word_q);
    end else if (s3_buffer_hit_q) begin
      translation = buffer_translation(s3_word_q);
    end else begin
      translation = held_translation;
    end
    if ((s3_main_hit_q || s3_buffer_hit_q) && !parity_ok) begin
      translation = held_translation;
    end
  end

  // Act only on a lookup that is not held for order
  assign s3_active = s3_lookup_q && !order_hold;

  assign answered = good_main || good_buffer || held_match;
  assign fault    = permission_fault(s3_request_q.access, translation.perm);
  assign s3_miss  = s3_active && !answered;

  // Build the in-line response
  assign respond = s3_active && (answered || missq_overflow);
  assign status  = !answered ? STATUS_RETRY : fault ? STATUS_FAULT : STATUS_HIT;

  assign inline_valid[0] = respond && !s3_port_q;
  assign inline_valid[1] = respond && s3_port_q;
  assign inline_data     = response_word(s3_request_q.tag, status, translation);
  assign port_busy[0]    = s3_lookup_q && !s3_port_q;
  assign port_busy[1]    = s3_lookup_q && s3_port_q;

  assign s3_request = s3_request_q;
  assign s3_port    = s3_port_q;

  // Update replacement and drop bad entries
  assign s3_set              = s3_request_q.vpn[7:0];
  assign main_hit_way        = s3_active && good_main ? s3_main_way_q : 4'd0;
  assign s3_main_hit         = s3_active && s3_main_hit_q;
  assign main_parity_clear   = s3_active && s3_main_hit_q && !parity_ok ? s3_main_way_q : 4'd0;
  assign buffer_parity_clear = s3_active && s3_buffer_hit_q && !parity_ok ? s3_buffer_way_q : 4'd0;

  // Request a promotion for a buffer hit
  // A hit that is not promoted still trains the predictor and counts for the
  // duplicate check of the next lookup, as a promoted one does.
  assign promotion_duplicate       = promotion_match || (s3_promotion_bypass_q && previous_promotion_q);
  assign promotion_candidate       = s3_active && good_buffer && !promotion_duplicate;
  assign promotion_request         = promotion_candidate && promote_enable;
  assign promotion_translation_out = buffer_translation(s3_word_q);
  assign promotion_buffer_way      = s3_buffer_way_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_promotion_q <= 1'b0;
    end else begin
      previous_promotion_q <= promotion_candidate;
    end
  end

  // Train on new misses and buffer hits
  assign event_valid = missq_allocated || promotion_candidate;
  assign event_port  = s3_port_q;
  assign event_key   = request_key(s3_request_q);

  assign event_hit_main     = s3_active && good_main;
  assign event_hit_buffer   = s3_active && good_buffer;
  assign event_parity_error = s3_active && (s3_main_hit_q || s3_buffer_hit_q) && !parity_ok;

  // Flush once the pipeline is empty
  assign flush_now  = flush_busy_q && !s2_lookup_q && !s2_write_q && !s3_lookup_q && !fill_write_next_q;
  assign flush_busy = flush_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_busy_q <= 1'b0;
    end else if (flush_start) begin
      flush_busy_q <= 1'b1;
    end else if (flush_now) begin
      flush_busy_q <= 1'b0;
    end
  end

  assign busy = hold_count_q != 2'd0 || s2_lookup_q || s2_write_q || s3_lookup_q || fill_write_next_q || flush_busy_q;

  // Pipeline checks
  main_hit_onehot: assert property (@(posedge clk) disable iff (!rst_n)
    s2_lookup_q |-> $onehot0(main_hit));

  buffer_hit_onehot: assert property (@(posedge clk) disable iff (!rst_n)
    s2_lookup_q |-> $onehot0(buffer_hit));

  one_slot_user: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({s1_fill_write, s1_install, s1_promotion, s1_fill_read, replay_issue, issue != 2'b00}));

  hold_within_depth: assert property (@(posedge clk) disable iff (!rst_n)
    hold_count_q <= 2'(HOLD_ENTRIES)
    && !((hold_tail || hold_front) && hold_count_q == 2'(HOLD_ENTRIES) && !replay_issue));

  for (genvar port = 0; port < 2; port++) begin : g_order
    inline_in_order: assert property (@(posedge clk) disable iff (!rst_n)
      inline_valid[port] && !s3_replay_q |-> !port_held[port] && !(s2_replay_q && s2_port_q == 1'(port)));
  end

endmodule
