// Main array with masked read data

module stlb_array_masked
  import stlb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // S1 slot
  input  logic              s1_read,
  input  logic [7:0]        s1_set,
  input  logic              s1_install,
  input  logic              s1_promotion,
  input  logic              s1_compare,
  input  key_t              s1_key,

  // Install from the miss queue
  input  logic [7:0]        install_set,
  input  logic [127:0]      install_word,
  input  logic              parity_inject,
  output logic              parity_inject_done,

  // S2 read data and duplicate removal
  output logic [3:0][127:0] s2_way_data,
  output logic [3:0]        s2_valid,
  output logic [3:0]        s2_written_way,
  input  logic [3:0]        s2_duplicate,

  // S3 hit, parity and promotion
  input  logic [7:0]        s3_set,
  input  logic              s3_main_hit,
  input  logic [3:0]        s3_hit_way,
  input  logic [3:0]        s3_parity_clear,
  input  logic              promotion_request,
  input  logic [36:0]       promotion_vpn,
  input  translation_t      promotion_translation,
  input  logic [5:0]        promotion_buffer_set,
  input  logic [3:0]        promotion_buffer_way,
  output logic              s3_promotion_match,
  output translation_t      s3_promotion_translation,

  // Pending promotion
  output logic              promotion_pending,
  output key_t              write_key,
  output logic              write_global,
  output logic              buffer_clear,
  output logic [5:0]        buffer_clear_set,
  output logic [3:0]        buffer_clear_way,

  input  logic              flush_now,
  output logic              promotion_busy,
  output logic              event_install,
  output logic              event_promotion
);

  logic [127:0] s2_raw_data [4];
  logic         s2_slot_q;
  logic         s3_hit_flag;

  // Flag a main-array hit with every change that S3 makes
  // The lookup raises s3_main_hit whenever it touches the LRU bits or clears a
  // parity error in the main array, and release 1.0 has no such input.
  assign s3_hit_flag = s3_main_hit || s3_hit_way != 4'd0 || s3_parity_clear != 4'd0;

  // Note the slot that reads the array
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_slot_q <= 1'b0;
    end else begin
      s2_slot_q <= s1_read | s1_install | s1_promotion;
    end
  end

  stlb_array u_array (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .s1_read                  (s1_read),
    .s1_set                   (s1_set),
    .s1_install               (s1_install),
    .s1_promotion             (s1_promotion),
    .s1_compare               (s1_compare),
    .s1_key                   (s1_key),
    .install_set              (install_set),
    .install_word             (install_word),
    .parity_inject            (parity_inject),
    .parity_inject_done       (parity_inject_done),
    .s2_way_data              (s2_raw_data),
    .s2_valid                 (s2_valid),
    .s2_written_way           (s2_written_way),
    .s2_duplicate             (s2_duplicate),
    .s3_set                   (s3_set),
    .s3_main_hit              (s3_hit_flag),
    .s3_hit_way               (s3_hit_way),
    .s3_parity_clear          (s3_parity_clear),
    .promotion_request        (promotion_request),
    .promotion_vpn            (promotion_vpn),
    .promotion_translation    (promotion_translation),
    .promotion_buffer_set     (promotion_buffer_set),
    .promotion_buffer_way     (promotion_buffer_way),
    .s3_promotion_match       (s3_promotion_match),
    .s3_promotion_translation (s3_promotion_translation),
    .promotion_pending        (promotion_pending),
    .write_key                (write_key),
    .write_global             (write_global),
    .buffer_clear             (buffer_clear),
    .buffer_clear_set         (buffer_clear_set),
    .buffer_clear_way         (buffer_clear_way),
    .flush_now                (flush_now),
    .promotion_busy           (promotion_busy),
    .event_install            (event_install),
    .event_promotion          (event_promotion)
  );

  // Mask each way as the lookup reads it
  // The lookup takes a way only with its valid bit, after a lookup or a write
  // in S1. In other cycles a way macro may hold an older row in either release.
  for (genvar way = 0; way < 4; way++) begin : mask
    assign s2_way_data[way] = s2_raw_data[way] & {128{s2_valid[way] && s2_slot_q}};
  end

endmodule
