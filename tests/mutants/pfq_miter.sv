// Prefetch queue against its mutant

module pfq_miter
  import stlb_pkg::*;
#(
  parameter int PF_QUEUE_DEPTH  = 18,
  parameter bit WALKER_CONTRACT = 1'b0,
  parameter int FREE_KEY_ENTRY  = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         s1_compare,
  input  key_t         s1_key,
  input  logic         cancel,
  input  logic         attach,
  input  logic [2:0]   attach_index,
  input  logic         miss_allocate,
  input  key_t         miss_key,
  input  key_t         predict_key,
  input  logic         enqueue,
  input  logic         send_taken,
  input  logic [5:0]   result_index,
  input  logic         result_consume,
  input  logic         result_ok,
  input  translation_t result_translation,
  input  logic         fill_read,
  input  logic         fill_write,
  input  logic         flush_now,

  // Proof conditions
  output logic         reset_held,
  output logic         power_up_alike,
  output logic         contract_held,
  output logic         stale_sent_ok,
  output logic         registers_ok,
  output logic         outputs_ok
);

  localparam int DEPTH = PF_QUEUE_DEPTH;

  typedef struct packed {
    logic         s3_waiting;
    logic         s3_sent;
    logic         s3_fill_match;
    translation_t s3_fill_translation;
    logic         predict_duplicate;
    logic         full;
    logic         send_valid;
    logic [5:0]   send_index;
    key_t         send_key;
    logic         result_joined;
    logic [2:0]   result_join_index;
    logic         result_stall;
    logic         result_stale;
    logic         fill_busy;
    logic         fill_request;
    logic [36:0]  fill_vpn;
    logic [127:0] fill_word;
    logic [5:0]   used;
    logic         busy;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  stlb_pfq #(.PF_QUEUE_DEPTH(DEPTH)) u_original (
    .clk, .rst_n, .scan_en, .s1_compare, .s1_key, .cancel, .attach, .attach_index,
    .miss_allocate, .miss_key, .predict_key, .enqueue, .send_taken, .result_index,
    .result_consume, .result_ok, .result_translation, .fill_read, .fill_write, .flush_now,
    .s3_waiting          (original.s3_waiting),
    .s3_sent             (original.s3_sent),
    .s3_fill_match       (original.s3_fill_match),
    .s3_fill_translation (original.s3_fill_translation),
    .predict_duplicate   (original.predict_duplicate),
    .full                (original.full),
    .send_valid          (original.send_valid),
    .send_index          (original.send_index),
    .send_key            (original.send_key),
    .result_joined       (original.result_joined),
    .result_join_index   (original.result_join_index),
    .result_stall        (original.result_stall),
    .result_stale        (original.result_stale),
    .fill_busy           (original.fill_busy),
    .fill_request        (original.fill_request),
    .fill_vpn            (original.fill_vpn),
    .fill_word           (original.fill_word),
    .used                (original.used),
    .busy                (original.busy)
  );

  stlb_pfq_mutant #(.PF_QUEUE_DEPTH(DEPTH)) u_mutant (
    .clk, .rst_n, .scan_en, .s1_compare, .s1_key, .cancel, .attach, .attach_index,
    .miss_allocate, .miss_key, .predict_key, .enqueue, .send_taken, .result_index,
    .result_consume, .result_ok, .result_translation, .fill_read, .fill_write, .flush_now,
    .s3_waiting          (mutant.s3_waiting),
    .s3_sent             (mutant.s3_sent),
    .s3_fill_match       (mutant.s3_fill_match),
    .s3_fill_translation (mutant.s3_fill_translation),
    .predict_duplicate   (mutant.predict_duplicate),
    .full                (mutant.full),
    .send_valid          (mutant.send_valid),
    .send_index          (mutant.send_index),
    .send_key            (mutant.send_key),
    .result_joined       (mutant.result_joined),
    .result_join_index   (mutant.result_join_index),
    .result_stall        (mutant.result_stall),
    .result_stale        (mutant.result_stale),
    .fill_busy           (mutant.fill_busy),
    .fill_request        (mutant.fill_request),
    .fill_vpn            (mutant.fill_vpn),
    .fill_word           (mutant.fill_word),
    .used                (mutant.used),
    .busy                (mutant.busy)
  );

  // Compare the outputs where they are read
  logic outputs_equal;

  always_comb begin
    outputs_t original_read;
    outputs_t mutant_read;

    original_read = original;
    mutant_read   = mutant;
    if (WALKER_CONTRACT && !original.fill_busy) begin
      original_read.fill_vpn  = '0;
      original_read.fill_word = '0;
      mutant_read.fill_vpn    = '0;
      mutant_read.fill_word   = '0;
    end
    if (WALKER_CONTRACT && !original.send_valid) begin
      original_read.send_key = '0;
      mutant_read.send_key   = '0;
    end
    if (WALKER_CONTRACT && !original.s3_fill_match) begin
      original_read.s3_fill_translation = '0;
      mutant_read.s3_fill_translation   = '0;
    end
    outputs_equal = original_read == mutant_read;
  end

  // Count the reset ticks
  logic       power_up = 1'b1;
  logic [1:0] reset_ticks = '0;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
    if (reset_ticks != 2'd2) begin
      reset_ticks <= reset_ticks + 2'd1;
    end
  end

  assign reset_held = reset_ticks == 2'd2 || !rst_n;

  // Hold the walker to its contract
  // Under the contract the block runs in functional mode, and the walker answers only walks that are out, so a
  // consumed result names a valid entry that has sent its walk. The fill register, the S3 fill translation, the
  // walk key and the key of entry FREE_KEY_ENTRY are then compared only where a reader can see them.
  logic             fill_empty;
  logic             s3_fill_idle;
  logic             result_out;
  logic [DEPTH-1:0] key_free;

  always_comb begin
    result_out = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      result_out = result_out || (result_index == 6'(entry) && u_original.valid_q[entry] && u_original.sent_q[entry]);
    end
  end

  assign contract_held = !WALKER_CONTRACT || (!scan_en && (!result_consume || result_out));
  assign fill_empty    = WALKER_CONTRACT && !original.fill_busy;
  assign s3_fill_idle  = WALKER_CONTRACT && !u_original.s3_fill_match_q;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : key_compare
    assign key_free[entry] = WALKER_CONTRACT && entry == FREE_KEY_ENTRY && !u_original.valid_q[entry];
  end

  // Compare the registers of both copies
  // Registers without a reset power up alike in both copies, as the equivalence checker assumes. Under the
  // contract the induction holds them equal only where a reader can see them.
  logic state_equal;
  logic state_read_equal;

  always_comb begin
    logic common;
    logic fill_same;
    logic s3_fill_same;
    logic keys_same;
    logic keys_read_same;

    common = u_original.s2_compare_q == u_mutant.s2_compare_q
          && u_original.s2_key_q == u_mutant.s2_key_q
          && u_original.s3_match_q == u_mutant.s3_match_q
          && u_original.s3_bypass_q == u_mutant.s3_bypass_q
          && u_original.previous_enqueue_q == u_mutant.previous_enqueue_q
          && u_original.previous_index_q == u_mutant.previous_index_q
          && u_original.send_pointer_q == u_mutant.send_pointer_q
          && u_original.fill_state_q == u_mutant.fill_state_q
          && u_original.fill_age_q == u_mutant.fill_age_q
          && u_original.s3_fill_match_q == u_mutant.s3_fill_match_q;
    fill_same = u_original.fill_vpn_q == u_mutant.fill_vpn_q
             && u_original.fill_translation_q == u_mutant.fill_translation_q
             && u_original.fill_word_q == u_mutant.fill_word_q;
    s3_fill_same   = u_original.s3_fill_translation_q == u_mutant.s3_fill_translation_q;
    keys_same      = 1'b1;
    keys_read_same = 1'b1;
    for (int entry = 0; entry < DEPTH; entry++) begin
      common = common
            && u_original.valid_q[entry] == u_mutant.valid_q[entry]
            && u_original.stale_q[entry] == u_mutant.stale_q[entry]
            && u_original.sent_q[entry] == u_mutant.sent_q[entry]
            && u_original.joined_q[entry] == u_mutant.joined_q[entry]
            && u_original.join_index_q[entry] == u_mutant.join_index_q[entry];
      keys_same      = keys_same && u_original.entry_key[entry] == u_mutant.entry_key[entry];
      keys_read_same = keys_read_same && (key_free[entry] || u_original.entry_key[entry] == u_mutant.entry_key[entry]);
    end
    state_equal      = common && fill_same && s3_fill_same && keys_same;
    state_read_equal = common && (fill_empty || fill_same) && (s3_fill_idle || s3_fill_same) && keys_read_same;
  end

  logic [DEPTH-1:0] gate_equal;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gate_compare
    assign gate_equal[entry] = u_original.key_store[entry].u_cg.u_icg.enable_latch
                            == u_mutant.key_store[entry].u_cg.u_icg.enable_latch;
  end

  assign power_up_alike = !power_up || (state_equal && &gate_equal);

  // Check the stale entries of the original
  // A valid stale entry has sent its walk. Assert it, so that induction never starts from an unreachable state
  // in which entry 17 of the mutant could send.
  logic stale_sent;

  always_comb begin
    stale_sent = 1'b1;
    for (int entry = 0; entry < DEPTH; entry++) begin
      stale_sent = stale_sent && (!u_original.valid_q[entry] || !u_original.stale_q[entry] || u_original.sent_q[entry]);
    end
  end

  assign stale_sent_ok = reset_ticks == 2'd0 || stale_sent;
  assign registers_ok  = state_read_equal && &gate_equal;
  assign outputs_ok    = reset_ticks != 2'd2 || outputs_equal;

endmodule
