// Fogbow second-level TLB

module stlb
  import stlb_pkg::*;
#(
  parameter int PF_QUEUE_DEPTH = 18
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         l1i_req_valid,
  output logic         l1i_req_ready,
  input  logic [71:0]  l1i_req_data,
  output logic         l1i_rsp_valid,
  output logic [63:0]  l1i_rsp_data,

  input  logic         l1d_req_valid,
  output logic         l1d_req_ready,
  input  logic [71:0]  l1d_req_data,
  output logic         l1d_rsp_valid,
  output logic [63:0]  l1d_rsp_data,

  output logic         ptw_req_valid,
  input  logic         ptw_req_ready,
  output logic [55:0]  ptw_req_data,
  input  logic         ptw_rsp_valid,
  output logic         ptw_rsp_ready,
  input  logic [127:0] ptw_rsp_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Resets and the root clock gate
  logic         core_rst_n;
  logic         port_rst_n;
  logic         apb_rst_n;
  logic         gated_clk;
  logic         enable_q;
  logic [1:0]   release_q;
  logic         busy_next;

  // Ports
  logic [1:0]   head_valid;
  request_t     head_request [2];
  logic [71:0]  head_data [2];
  logic [1:0]   issue;
  logic [1:0]   handshake;
  logic [1:0]   occupied;
  logic [1:0]   response_load;
  logic [63:0]  response_data [2];

  // Lookup pipeline
  logic         s1_install;
  logic         s1_promotion;
  logic         s1_fill_read;
  logic         s1_fill_write;
  logic         s1_read;
  logic [7:0]   s1_set;
  logic         s1_compare;
  key_t         s1_key;
  key_t         write_key;
  logic         write_global;
  logic [127:0] main_data [4];
  logic [3:0]   main_valid;
  logic [3:0]   main_written;
  logic [3:0]   main_duplicate;
  logic [255:0] buffer_data [2];
  logic [3:0]   buffer_valid;
  logic [7:0]   s3_set;
  logic [3:0]   main_hit_way;
  logic         s3_main_hit;
  logic [3:0]   main_parity_clear;
  logic [3:0]   buffer_parity_clear;
  logic         s3_miss;
  request_t     s3_request;
  logic         s3_port;
  logic [1:0]   inline_valid;
  logic [63:0]  inline_data;
  logic [1:0]   port_busy;
  logic         lookup_busy;
  logic         flush_start;
  logic         flush_busy;
  logic         flush_now;

  // Promotions
  logic         promotion_request;
  translation_t promotion_translation;
  logic [3:0]   promotion_buffer_way;
  logic         promotion_pending;
  logic         promotion_match;
  translation_t promotion_match_translation;
  logic         buffer_clear;
  logic [5:0]   buffer_clear_set;
  logic [3:0]   buffer_clear_way;
  logic         promotion_busy;

  // Miss queue
  logic         missq_joined;
  logic         missq_allocated;
  logic         missq_overflow;
  logic         missq_hold;
  logic [2:0]   missq_alloc_index;
  logic         missq_match;
  translation_t missq_translation;
  logic         missq_free;
  logic [3:0]   missq_used;
  logic         missq_busy;
  logic         install_valid;
  logic [7:0]   install_set;
  logic [127:0] install_word;
  logic [1:0]   missq_response_valid;
  logic [63:0]  missq_response_data [2];
  logic [1:0]   response_waiting;
  logic         missq_predict_duplicate;

  // Prefetch queue and buffer
  logic         pf_waiting;
  logic         pf_sent;
  logic         pf_cancel;
  logic         pf_attach;
  logic         fill_match;
  translation_t fill_translation;
  logic         pfq_predict_duplicate;
  logic         pfq_full;
  logic [5:0]   pfq_used;
  logic         pfq_busy;
  logic         fill_request;
  logic [36:0]  fill_vpn;
  logic [127:0] fill_word;
  logic         fill_written;

  // Predictor
  logic         event_valid;
  logic         event_port;
  key_t         event_key;
  logic         hold_duplicate;
  key_t         predict_key;
  logic         predict_blocked;
  logic         enqueue;
  logic         predictor_busy;

  // Walks
  logic         demand_valid;
  logic [2:0]   demand_index;
  logic [3:0]   demand_access;
  key_t         demand_key;
  logic         demand_taken;
  logic         prefetch_valid;
  logic [5:0]   prefetch_index;
  key_t         prefetch_key;
  logic         prefetch_taken;
  logic         deliver_valid;
  logic [2:0]   deliver_index;
  logic         deliver_prefetch;
  logic         deliver_ok;
  translation_t deliver_translation;
  logic [5:0]   result_index;
  logic         result_joined;
  logic [2:0]   result_join_index;
  logic         result_stall;
  logic         result_stale;
  logic         fill_busy;
  logic         result_consume;
  logic         result_ok;
  translation_t result_translation;
  logic         walk_busy;

  // Registers
  logic         access_valid;
  logic         access_write;
  logic [11:0]  access_address;
  logic [31:0]  access_write_data;
  logic [31:0]  access_read_data;
  logic         access_error;
  logic         apb_busy;
  logic         pf_enable;
  logic         promote_enable;
  logic [5:0]   walk_slots;
  logic [4:0]   pf_share;
  logic [1:0]   pf_threshold;
  logic         parity_inject;
  logic         parity_inject_done;
  logic         event_lookup;
  logic         event_hit_main;
  logic         event_hit_buffer;
  logic         event_walk_demand;
  logic         event_walk_prefetch;
  logic         event_install;
  logic         event_promotion;
  logic         event_parity_error;
  logic         event_train_dropped;
  logic [1:0]   fault_count;
  logic [1:0]   retry_count;

  assign scan_out = '0;

  // Synchronize both resets
  stlb_rstsync u_rstsync_core (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_rst_n)
  );

  // Qualify the port handshakes from a copy of their own
  // The copy drives six gates only, so the outputs fall with the reset without waiting for the
  // buffer tree of the synchronous resets, which would eat the walker port's budget.
  stlb_rstsync u_rstsync_port (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (port_rst_n)
  );

  stlb_rstsync u_rstsync_apb (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .scan_mode   (scan_mode),
    .reset_out_n (apb_rst_n)
  );

  // Collect the busy term
  // The current handshake is included, so that the edge ending the first S1 cycle passes.
  assign busy_next = handshake != 2'b00 || occupied != 2'b00 || lookup_busy || missq_busy || pfq_busy
                  || predictor_busy || promotion_busy || walk_busy || apb_busy || flush_busy
                  || !core_rst_n || release_q != 2'b00;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      release_q <= 2'b11;
    end else begin
      release_q <= {release_q[0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    enable_q <= busy_next;
  end

  stlb_cg u_cg_root (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // L1 ports
  stlb_port u_port_i (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (port_rst_n),
    .gate_open     (enable_q),
    .req_valid     (l1i_req_valid),
    .req_ready     (l1i_req_ready),
    .req_data      (l1i_req_data),
    .rsp_valid     (l1i_rsp_valid),
    .rsp_data      (l1i_rsp_data),
    .head_valid    (head_valid[0]),
    .head_data     (head_data[0]),
    .issue         (issue[0]),
    .handshake     (handshake[0]),
    .occupied      (occupied[0]),
    .response_load (response_load[0]),
    .response_data (response_data[0])
  );

  stlb_port u_port_d (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (port_rst_n),
    .gate_open     (enable_q),
    .req_valid     (l1d_req_valid),
    .req_ready     (l1d_req_ready),
    .req_data      (l1d_req_data),
    .rsp_valid     (l1d_rsp_valid),
    .rsp_data      (l1d_rsp_data),
    .head_valid    (head_valid[1]),
    .head_data     (head_data[1]),
    .issue         (issue[1]),
    .handshake     (handshake[1]),
    .occupied      (occupied[1]),
    .response_load (response_load[1]),
    .response_data (response_data[1])
  );

  assign head_request[0] = head_data[0];
  assign head_request[1] = head_data[1];

  // Merge in-line and miss responses
  always_comb begin
    fault_count = '0;
    retry_count = '0;
    for (int port = 0; port < 2; port++) begin
      response_load[port] = inline_valid[port] || missq_response_valid[port];
      response_data[port] = inline_valid[port] ? inline_data : missq_response_data[port];
      if (response_load[port] && response_data[port][56:55] == STATUS_FAULT) begin
        fault_count = fault_count + 2'd1;
      end
      if (response_load[port] && response_data[port][56:55] == STATUS_RETRY) begin
        retry_count = retry_count + 2'd1;
      end
    end
  end

  // Lookup pipeline
  stlb_lookup u_lookup (
    .clk                       (gated_clk),
    .rst_n                     (core_rst_n),
    .gate_open                 (enable_q),
    .head_valid                (head_valid),
    .head_request              (head_request),
    .issue                     (issue),
    .install_valid             (install_valid),
    .promotion_pending         (promotion_pending),
    .fill_request              (fill_request),
    .s1_install                (s1_install),
    .s1_promotion              (s1_promotion),
    .s1_fill_read              (s1_fill_read),
    .s1_fill_write             (s1_fill_write),
    .s1_read                   (s1_read),
    .s1_set                    (s1_set),
    .s1_compare                (s1_compare),
    .s1_key                    (s1_key),
    .write_key                 (write_key),
    .write_global              (write_global),
    .main_data                 (main_data),
    .main_valid                (main_valid),
    .main_written              (main_written),
    .main_duplicate            (main_duplicate),
    .buffer_data               (buffer_data),
    .buffer_valid              (buffer_valid),
    .missq_match               (missq_match),
    .missq_translation         (missq_translation),
    .fill_match                (fill_match),
    .fill_translation          (fill_translation),
    .promotion_match           (promotion_match),
    .promotion_translation     (promotion_match_translation),
    .s3_set                    (s3_set),
    .main_hit_way              (main_hit_way),
    .s3_main_hit               (s3_main_hit),
    .main_parity_clear         (main_parity_clear),
    .buffer_parity_clear       (buffer_parity_clear),
    .s3_miss                   (s3_miss),
    .s3_request                (s3_request),
    .s3_port                   (s3_port),
    .missq_allocated           (missq_allocated),
    .missq_overflow            (missq_overflow),
    .missq_hold                (missq_hold),
    .missq_free                (missq_free),
    .promote_enable            (promote_enable),
    .promotion_request         (promotion_request),
    .promotion_translation_out (promotion_translation),
    .promotion_buffer_way      (promotion_buffer_way),
    .event_valid               (event_valid),
    .event_port                (event_port),
    .event_key                 (event_key),
    .predict_key               (predict_key),
    .hold_duplicate            (hold_duplicate),
    .inline_valid              (inline_valid),
    .inline_data               (inline_data),
    .port_busy                 (port_busy),
    .response_waiting          (response_waiting),
    .response_sent             (missq_response_valid),
    .flush_start               (flush_start),
    .flush_busy                (flush_busy),
    .flush_now                 (flush_now),
    .event_lookup              (event_lookup),
    .event_hit_main            (event_hit_main),
    .event_hit_buffer          (event_hit_buffer),
    .event_parity_error        (event_parity_error),
    .busy                      (lookup_busy)
  );

  // Main array
  stlb_array u_array (
    .clk                      (gated_clk),
    .rst_n                    (core_rst_n),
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
    .s2_way_data              (main_data),
    .s2_valid                 (main_valid),
    .s2_written_way           (main_written),
    .s2_duplicate             (main_duplicate),
    .s3_set                   (s3_set),
    .s3_main_hit              (s3_main_hit),
    .s3_hit_way               (main_hit_way),
    .s3_parity_clear          (main_parity_clear),
    .promotion_request        (promotion_request),
    .promotion_vpn            (s3_request.vpn),
    .promotion_translation    (promotion_translation),
    .promotion_buffer_set     (s3_request.vpn[5:0]),
    .promotion_buffer_way     (promotion_buffer_way),
    .s3_promotion_match       (promotion_match),
    .s3_promotion_translation (promotion_match_translation),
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

  // Prefetch buffer
  stlb_pfbuf u_pfbuf (
    .clk                 (gated_clk),
    .rst_n               (core_rst_n),
    .s1_read             (s1_read),
    .s1_set              (s1_set[5:0]),
    .s1_fill_read        (s1_fill_read),
    .s1_fill_write       (s1_fill_write),
    .fill_vpn            (fill_vpn),
    .fill_word           (fill_word),
    .s2_bank_data        (buffer_data),
    .s2_valid            (buffer_valid),
    .s3_set              (s3_set[5:0]),
    .s3_parity_clear     (buffer_parity_clear),
    .promotion_clear     (buffer_clear),
    .promotion_clear_set (buffer_clear_set),
    .promotion_clear_way (buffer_clear_way),
    .flush_now           (flush_now),
    .fill_written        (fill_written)
  );

  // Miss queue
  stlb_missq u_missq (
    .clk                  (gated_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .s1_compare           (s1_compare),
    .s1_key               (s1_key),
    .s3_miss              (s3_miss),
    .s3_request           (s3_request),
    .s3_port              (s3_port),
    .pf_waiting           (pf_waiting),
    .pf_sent              (pf_sent),
    .s3_joined            (missq_joined),
    .s3_allocated         (missq_allocated),
    .s3_overflow          (missq_overflow),
    .s3_hold              (missq_hold),
    .s3_alloc_index       (missq_alloc_index),
    .pf_cancel            (pf_cancel),
    .pf_attach            (pf_attach),
    .s3_translation_match (missq_match),
    .s3_translation       (missq_translation),
    .free                 (missq_free),
    .send_valid           (demand_valid),
    .send_index           (demand_index),
    .send_access          (demand_access),
    .send_key             (demand_key),
    .send_taken           (demand_taken),
    .deliver_valid        (deliver_valid),
    .deliver_index        (deliver_index),
    .deliver_prefetch     (deliver_prefetch),
    .deliver_ok           (deliver_ok),
    .deliver_translation  (deliver_translation),
    .install_valid        (install_valid),
    .install_set          (install_set),
    .install_word         (install_word),
    .install_taken        (s1_install),
    .port_busy            (port_busy),
    .response_valid       (missq_response_valid),
    .response_data        (missq_response_data),
    .response_waiting     (response_waiting),
    .predict_key          (predict_key),
    .predict_duplicate    (missq_predict_duplicate),
    .flush_now            (flush_now),
    .used                 (missq_used),
    .busy                 (missq_busy)
  );

  // Prefetch queue
  stlb_pfq #(
    .PF_QUEUE_DEPTH (PF_QUEUE_DEPTH)
  ) u_pfq (
    .clk                 (gated_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .s1_compare          (s1_compare),
    .s1_key              (s1_key),
    .s3_waiting          (pf_waiting),
    .s3_sent             (pf_sent),
    .cancel              (pf_cancel),
    .attach              (pf_attach),
    .attach_index        (missq_alloc_index),
    .s3_fill_match       (fill_match),
    .s3_fill_translation (fill_translation),
    .miss_allocate       (missq_allocated),
    .miss_key            (request_key(s3_request)),
    .predict_key         (predict_key),
    .predict_duplicate   (pfq_predict_duplicate),
    .full                (pfq_full),
    .enqueue             (enqueue),
    .send_valid          (prefetch_valid),
    .send_index          (prefetch_index),
    .send_key            (prefetch_key),
    .send_taken          (prefetch_taken),
    .result_index        (result_index),
    .result_joined       (result_joined),
    .result_join_index   (result_join_index),
    .result_stall        (result_stall),
    .result_stale        (result_stale),
    .result_consume      (result_consume),
    .result_ok           (result_ok),
    .result_translation  (result_translation),
    .fill_busy           (fill_busy),
    .fill_request        (fill_request),
    .fill_read           (s1_fill_read),
    .fill_write          (s1_fill_write),
    .fill_vpn            (fill_vpn),
    .fill_word           (fill_word),
    .flush_now           (flush_now),
    .used                (pfq_used),
    .busy                (pfq_busy)
  );

  // Predictor
  assign predict_blocked = missq_predict_duplicate || pfq_predict_duplicate || hold_duplicate || pfq_full;

  stlb_predictor u_predictor (
    .clk             (gated_clk),
    .rst_n           (core_rst_n),
    .pf_enable       (pf_enable),
    .pf_threshold    (pf_threshold),
    .event_valid     (event_valid),
    .event_port      (event_port),
    .event_key       (event_key),
    .event_dropped   (event_train_dropped),
    .predict_key     (predict_key),
    .predict_blocked (predict_blocked),
    .enqueue         (enqueue),
    .busy            (predictor_busy)
  );

  // Walker port
  stlb_walk u_walk (
    .free_clk            (clk),
    .clk                 (gated_clk),
    .rst_n               (core_rst_n),
    .port_rst_n          (port_rst_n),
    .gate_open           (enable_q),
    .walk_slots          (walk_slots),
    .pf_share            (pf_share),
    .ptw_req_valid       (ptw_req_valid),
    .ptw_req_ready       (ptw_req_ready),
    .ptw_req_data        (ptw_req_data),
    .ptw_rsp_valid       (ptw_rsp_valid),
    .ptw_rsp_ready       (ptw_rsp_ready),
    .ptw_rsp_data        (ptw_rsp_data),
    .demand_valid        (demand_valid),
    .demand_index        (demand_index),
    .demand_access       (demand_access),
    .demand_key          (demand_key),
    .demand_taken        (demand_taken),
    .prefetch_valid      (prefetch_valid),
    .prefetch_index      (prefetch_index),
    .prefetch_key        (prefetch_key),
    .prefetch_taken      (prefetch_taken),
    .deliver_valid       (deliver_valid),
    .deliver_index       (deliver_index),
    .deliver_prefetch    (deliver_prefetch),
    .deliver_ok          (deliver_ok),
    .deliver_translation (deliver_translation),
    .result_index        (result_index),
    .result_joined       (result_joined),
    .result_join_index   (result_join_index),
    .result_stall        (result_stall),
    .result_stale        (result_stale),
    .fill_busy           (fill_busy),
    .result_consume      (result_consume),
    .result_ok           (result_ok),
    .result_translation  (result_translation),
    .event_walk_demand   (event_walk_demand),
    .event_walk_prefetch (event_walk_prefetch),
    .busy                (walk_busy)
  );

  // Registers and the APB bridge
  stlb_regs #(
    .PF_QUEUE_DEPTH (PF_QUEUE_DEPTH)
  ) u_regs (
    .clk                 (gated_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_read_data    (access_read_data),
    .access_error        (access_error),
    .pf_enable           (pf_enable),
    .promote_enable      (promote_enable),
    .walk_slots          (walk_slots),
    .pf_share            (pf_share),
    .pf_threshold        (pf_threshold),
    .flush_start         (flush_start),
    .flush_busy          (flush_busy),
    .parity_inject       (parity_inject),
    .parity_inject_done  (parity_inject_done),
    .missq_used          (missq_used),
    .pfq_used            (pfq_used),
    .event_lookup        (event_lookup),
    .event_hit_main      (event_hit_main),
    .event_hit_buffer    (event_hit_buffer),
    .event_miss          (missq_joined || missq_allocated),
    .event_walk_demand   (event_walk_demand),
    .event_walk_prefetch (event_walk_prefetch),
    .event_fill          (fill_written),
    .event_promotion     (event_promotion),
    .event_install       (event_install),
    .event_fault_count   (fault_count),
    .event_retry_count   (retry_count),
    .event_train_dropped (event_train_dropped),
    .event_parity_error  (event_parity_error)
  );

  stlb_apb u_apb (
    .pclk              (pclk),
    .prst_n            (apb_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .gate_open         (enable_q),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .core_busy         (apb_busy)
  );

  // Gate checks
  responses_on_open_gate: assert property (@(posedge clk) disable iff (!core_rst_n)
    response_load != 2'b00 |-> enable_q);

  walk_results_on_open_gate: assert property (@(posedge clk) disable iff (!core_rst_n)
    deliver_valid || result_consume |-> enable_q);

endmodule
