// Prefetch walk queue

module stlb_pfq
  import stlb_pkg::*;
#(
  parameter int PF_QUEUE_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Registered copy of the S1 key
  input  logic         s1_compare,
  input  key_t         s1_key,

  // S3 match state and miss actions
  output logic         s3_waiting,
  output logic         s3_sent,
  input  logic         cancel,
  input  logic         attach,
  input  logic [2:0]   attach_index,
  output logic         s3_fill_match,
  output translation_t s3_fill_translation,
  input  logic         miss_allocate,
  input  key_t         miss_key,

  // Enqueue from the predictor
  input  key_t         predict_key,
  output logic         predict_duplicate,
  output logic         full,
  input  logic         enqueue,

  // Walk requests
  output logic         send_valid,
  output logic [5:0]   send_index,
  output key_t         send_key,
  input  logic         send_taken,

  // Walk results
  input  logic [5:0]   result_index,
  output logic         result_joined,
  output logic [2:0]   result_join_index,
  output logic         result_stall,
  output logic         result_stale,
  input  logic         result_consume,
  input  logic         result_ok,
  input  translation_t result_translation,
  output logic         fill_busy,

  // Buffer fill
  output logic         fill_request,
  input  logic         fill_read,
  input  logic         fill_write,
  output logic [36:0]  fill_vpn,
  output logic [127:0] fill_word,

  input  logic         flush_now,
  output logic [5:0]   used,
  output logic         busy
);

  localparam int DEPTH = PF_QUEUE_DEPTH;
  localparam int INDEX_WIDTH = $clog2(DEPTH);

  typedef enum logic [1:0] {
    FILL_EMPTY,
    FILL_WAIT,
    FILL_READ,
    FILL_WINDOW
  } fill_state_t;

  logic             valid_q [DEPTH];
  logic             stale_q [DEPTH];
  logic             sent_q [DEPTH];
  logic             joined_q [DEPTH];
  logic [2:0]       join_index_q [DEPTH];
  key_t             entry_key [DEPTH];
  logic [DEPTH-1:0] key_open;

  logic             s2_compare_q;
  key_t             s2_key_q;
  logic [DEPTH-1:0] s2_match;
  logic [DEPTH-1:0] s3_match_q;
  logic             s3_bypass_q;
  logic             previous_enqueue_q;
  logic [INDEX_WIDTH-1:0] previous_index_q;
  logic [INDEX_WIDTH-1:0] result_slot;
  logic [INDEX_WIDTH-1:0] send_slot;
  logic [INDEX_WIDTH-1:0] send_pointer_q;
  logic [DEPTH-1:0] send_request;
  logic [DEPTH-1:0] send_later;
  logic [5:0]       send_first_later;
  logic [5:0]       send_first_any;
  logic [DEPTH-1:0] match;
  logic             free_valid;
  logic [5:0]       free_index;

  fill_state_t      fill_state_q;
  logic [1:0]       fill_age_q;
  logic [36:0]      fill_vpn_q;
  translation_t     fill_translation_q;
  logic [127:0]     fill_word_q;
  translation_t     fragment;
  logic             fill_load;
  logic             s2_fill_match;
  logic             s2_result_match;
  logic             s3_fill_match_q;
  translation_t     s3_fill_translation_q;

  localparam int COUNT_GROUPS = (DEPTH + 2) / 3;

  logic [3*COUNT_GROUPS-1:0] valid_bits;
  logic [COUNT_GROUPS-1:0]   rank_sum;
  logic [COUNT_GROUPS-1:0]   rank_carry;

  // Register the lookup key
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_compare_q <= 1'b0;
    end else begin
      s2_compare_q <= s1_compare;
    end
  end

  always_ff @(posedge clk) begin
    s2_key_q <= s1_key;
  end

  // Compare entries in S2
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      s2_match[entry] = s2_compare_q && valid_q[entry] && !stale_q[entry] && entry_key[entry] == s2_key_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_match_q         <= '0;
      s3_bypass_q        <= 1'b0;
      previous_enqueue_q <= 1'b0;
    end else begin
      s3_match_q         <= s2_match;
      s3_bypass_q        <= s2_compare_q && enqueue && predict_key == s2_key_q;
      previous_enqueue_q <= enqueue;
    end
  end

  always_ff @(posedge clk) begin
    previous_index_q <= free_index[INDEX_WIDTH-1:0];
  end

  // Add the entry enqueued while the lookup was in S2
  always_comb begin
    match = s3_match_q;
    if (s3_bypass_q && previous_enqueue_q) begin
      match[previous_index_q] = 1'b1;
    end
  end

  always_comb begin
    s3_waiting = 1'b0;
    s3_sent    = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (match[entry] && valid_q[entry] && !stale_q[entry]) begin
        s3_waiting = s3_waiting | !sent_q[entry];
        s3_sent    = s3_sent | sent_q[entry];
      end
    end
  end

  // Find a free entry
  always_comb begin
    free_valid = 1'b0;
    free_index = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!valid_q[entry]) begin
        free_valid = 1'b1;
        free_index = 6'(entry);
      end
    end
  end

  assign full = !free_valid;

  always_comb begin
    predict_duplicate = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      predict_duplicate = predict_duplicate || (valid_q[entry] && entry_key[entry] == predict_key);
    end
  end

  // Pick the next prefetch walk
  // An entry matched by the lookup in S3 is skipped, because that lookup may cancel or attach to it.
  always_comb begin
    send_first_later = '0;
    send_first_any   = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      send_request[entry] = valid_q[entry] && !stale_q[entry] && !sent_q[entry] && !match[entry];
      send_later[entry]   = send_request[entry] && entry >= int'(send_pointer_q);
      if (send_later[entry]) begin
        send_first_later = 6'(entry);
      end
      if (send_request[entry]) begin
        send_first_any = 6'(entry);
      end
    end
  end

  assign send_valid = send_request != '0;
  assign send_index = send_later != '0 ? send_first_later : send_first_any;
  assign send_slot  = send_index[INDEX_WIDTH-1:0];
  assign send_key   = entry_key[send_slot];

  // Move the pointer past the walk sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_pointer_q <= '0;
    end else if (send_taken) begin
      send_pointer_q <= 32'(send_slot) == DEPTH - 1 ? '0 : send_slot + 1'b1;
    end
  end

  // Look up the entry of a walk result
  // A result waits one cycle while an unjoined entry is matched in S3, so that an attach is never missed.
  // A slot past the last entry reads entry 0, so that no read passes the end of the arrays.
  assign result_slot       = 32'(result_index[INDEX_WIDTH-1:0]) < DEPTH ? result_index[INDEX_WIDTH-1:0] : '0;
  assign result_joined     = joined_q[result_slot];
  assign result_join_index = join_index_q[result_slot];
  assign result_stall      = match[result_slot] && !joined_q[result_slot];
  assign result_stale      = stale_q[result_slot];

  // Gate each key clock to the next free entry
  // A key loads only when an enqueue takes the first free entry. That entry comes
  // from the valid flags alone, so the gate enable settles early in the cycle.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : key_store
    logic key_clk;
    key_t key_q;

    assign key_open[entry] = free_index == 6'(entry);

    stlb_cg u_cg (
      .clk         (clk),
      .enable      (key_open[entry]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      if (rst_n && enqueue && free_index == 6'(entry)) begin
        key_q <= predict_key;
      end
    end

    assign entry_key[entry] = key_q;
  end

  // Update entries
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (!rst_n) begin
        valid_q[entry] <= 1'b0;
      end else if (enqueue && free_index == 6'(entry)) begin
        valid_q[entry]  <= 1'b1;
        stale_q[entry]  <= 1'b0;
        sent_q[entry]   <= 1'b0;
        joined_q[entry] <= 1'b0;
      end else if (valid_q[entry]) begin
        if (send_taken && send_index == 6'(entry)) begin
          sent_q[entry] <= 1'b1;
        end
        if (attach && match[entry]) begin
          joined_q[entry]     <= 1'b1;
          join_index_q[entry] <= attach_index;
        end
        if (flush_now) begin
          stale_q[entry] <= 1'b1;
        end
        // Keep an entry whose walk leaves in the flush cycle, so that it stays stale
        // and holds its walk ID until the walker answers.
        if ((cancel && match[entry])
            || (flush_now && !sent_q[entry] && !(send_taken && send_index == 6'(entry)))
            || (result_consume && result_index == 6'(entry))) begin
          valid_q[entry] <= 1'b0;
        end
      end
    end
  end

  // Hold one result for the buffer fill
  assign fragment     = '{global_page: result_translation.global_page, asid: result_translation.asid,
                          vmid: result_translation.vmid, size: result_translation.size,
                          attr: result_translation.attr, perm: result_translation.perm,
                          ppn: fragment_ppn(result_translation.ppn, result_translation.size,
                                            entry_key[result_slot].vpn)};
  assign fill_load    = fill_state_q == FILL_EMPTY && result_consume && result_ok
                     && !joined_q[result_slot] && !stale_q[result_slot];
  assign fill_busy    = fill_state_q != FILL_EMPTY;
  assign fill_request = fill_state_q == FILL_WAIT;
  assign fill_vpn     = fill_vpn_q;
  assign fill_word    = fill_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush_now) begin
      fill_state_q <= FILL_EMPTY;
    end else begin
      case (fill_state_q)
        FILL_EMPTY: begin
          if (fill_load) begin
            fill_state_q <= FILL_WAIT;
          end
        end
        FILL_WAIT: begin
          if (fill_read) begin
            fill_state_q <= FILL_READ;
          end
        end
        FILL_READ: begin
          fill_state_q <= FILL_WINDOW;
          fill_age_q   <= '0;
        end
        default: begin
          fill_age_q <= fill_age_q + 2'd1;
          if (fill_age_q == 2'd2) begin
            fill_state_q <= FILL_EMPTY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fill_state_q == FILL_EMPTY) begin
      fill_vpn_q         <= entry_key[result_slot].vpn;
      fill_translation_q <= fragment;
      fill_word_q        <= buffer_entry(entry_key[result_slot].vpn, fragment);
    end
  end

  // Compare the held result in S2
  assign s2_fill_match = s2_compare_q && fill_state_q != FILL_EMPTY
                      && fill_vpn_q == s2_key_q.vpn
                      && context_match(fill_translation_q, s2_key_q.asid, s2_key_q.vmid);

  // Compare the result that loads the fill register now
  // The lookup in S2 still sees this entry as sent, but in S3 the entry is gone and the fill
  // register is not yet compared, so without this term it would start a second walk.
  assign s2_result_match = s2_compare_q && fill_load
                        && entry_key[result_slot].vpn == s2_key_q.vpn
                        && context_match(fragment, s2_key_q.asid, s2_key_q.vmid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_fill_match_q <= 1'b0;
    end else begin
      s3_fill_match_q <= s2_fill_match || s2_result_match;
    end
  end

  always_ff @(posedge clk) begin
    s3_fill_translation_q <= s2_result_match ? fragment : fill_translation_q;
  end

  assign s3_fill_match       = s3_fill_match_q;
  assign s3_fill_translation = s3_fill_translation_q;

  // Count entries
  // The first rank is written as full adders, so that the netlist keeps the same tree as the
  // RTL and the equivalence proof need not match two different adder trees.
  always_comb begin
    valid_bits = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      valid_bits[entry] = valid_q[entry];
    end
  end

  for (genvar group = 0; group < COUNT_GROUPS; group++) begin : count_rank
    logic first;
    logic second;
    logic third;

    assign first  = valid_bits[3*group];
    assign second = valid_bits[3*group+1];
    assign third  = valid_bits[3*group+2];

    assign rank_sum[group]   = first ^ second ^ third;
    assign rank_carry[group] = (first & second) | (third & (first ^ second));
  end

  always_comb begin
    used = '0;
    for (int group = 0; group < COUNT_GROUPS; group++) begin
      used = used + {5'd0, rank_sum[group]} + {4'd0, rank_carry[group], 1'b0};
    end
  end

  assign busy = used != '0 || fill_busy;

  // Prefetch queue checks
  match_onehot: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(match & s3_live()));

  fill_write_follows_read: assert property (@(posedge clk) disable iff (!rst_n)
    fill_write |-> fill_state_q == FILL_READ);

  send_from_waiting_entry: assert property (@(posedge clk) disable iff (!rst_n)
    send_valid |-> send_request[send_slot]);

  send_pointer_in_queue: assert property (@(posedge clk) disable iff (!rst_n)
    32'(send_pointer_q) < DEPTH);

  // Start no demand walk beside a prefetch walk or result of the same page and context
  // A waiting entry that this allocation cancels is allowed, and an attaching allocation sends no walk.
  // Search the queue before the edge in an always_comb block. A function called in the property reads
  // the registers after the edge, and would see a result that loads the fill register in this cycle.
  logic miss_pending_walk;
  logic miss_held_result;

  always_comb begin
    miss_pending_walk = pending_walk(miss_key);
    miss_held_result  = held_result(miss_key);
  end

  one_walk_per_page: assert property (@(posedge clk) disable iff (!rst_n)
    miss_allocate && !s3_sent |-> !miss_pending_walk && !miss_held_result);

  function automatic logic pending_walk(key_t key);
    pending_walk = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      pending_walk = pending_walk
                  || (valid_q[entry] && !stale_q[entry] && entry_key[entry] == key && !(cancel && match[entry]));
    end
  endfunction

  function automatic logic held_result(key_t key);
    held_result = fill_state_q != FILL_EMPTY && fill_vpn_q == key.vpn
               && context_match(fill_translation_q, key.asid, key.vmid);
  endfunction

  function automatic logic [DEPTH-1:0] s3_live();
    for (int entry = 0; entry < DEPTH; entry++) begin
      s3_live[entry] = valid_q[entry] && !stale_q[entry];
    end
  endfunction

endmodule
