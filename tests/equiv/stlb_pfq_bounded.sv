// Prefetch queue with walk results for its own entries

module stlb_pfq_bounded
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

  logic [5:0] entry_index;

  // Take a result index past the last entry as entry 0
  // Release 1.0 reads past the end of its entry arrays there, which the language
  // leaves open, and release 1.1 reads entry 0. Such an index comes only from a
  // walk response that no request of this queue asked for.
  assign entry_index = 32'(result_index) < PF_QUEUE_DEPTH ? result_index : 6'd0;

  stlb_pfq #(
    .PF_QUEUE_DEPTH (PF_QUEUE_DEPTH)
  ) u_pfq (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .s1_compare          (s1_compare),
    .s1_key              (s1_key),
    .s3_waiting          (s3_waiting),
    .s3_sent             (s3_sent),
    .cancel              (cancel),
    .attach              (attach),
    .attach_index        (attach_index),
    .s3_fill_match       (s3_fill_match),
    .s3_fill_translation (s3_fill_translation),
    .miss_allocate       (miss_allocate),
    .miss_key            (miss_key),
    .predict_key         (predict_key),
    .predict_duplicate   (predict_duplicate),
    .full                (full),
    .enqueue             (enqueue),
    .send_valid          (send_valid),
    .send_index          (send_index),
    .send_key            (send_key),
    .send_taken          (send_taken),
    .result_index        (entry_index),
    .result_joined       (result_joined),
    .result_join_index   (result_join_index),
    .result_stall        (result_stall),
    .result_stale        (result_stale),
    .result_consume      (result_consume),
    .result_ok           (result_ok),
    .result_translation  (result_translation),
    .fill_busy           (fill_busy),
    .fill_request        (fill_request),
    .fill_read           (fill_read),
    .fill_write          (fill_write),
    .fill_vpn            (fill_vpn),
    .fill_word           (fill_word),
    .flush_now           (flush_now),
    .used                (used),
    .busy                (busy)
  );

endmodule
