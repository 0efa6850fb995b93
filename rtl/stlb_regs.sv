// Control registers and counters

module stlb_regs #(
  parameter int PF_QUEUE_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_write_data,
  output logic [31:0] access_read_data,
  output logic        access_error,
  output logic        pf_enable,
  output logic        promote_enable,
  output logic [5:0]  walk_slots,
  output logic [4:0]  pf_share,
  output logic [1:0]  pf_threshold,
  output logic        flush_start,
  input  logic        flush_busy,
  output logic        parity_inject,
  input  logic        parity_inject_done,
  input  logic [3:0]  missq_used,
  input  logic [5:0]  pfq_used,
  input  logic        event_lookup,
  input  logic        event_hit_main,
  input  logic        event_hit_buffer,
  input  logic        event_miss,
  input  logic        event_walk_demand,
  input  logic        event_walk_prefetch,
  input  logic        event_fill,
  input  logic        event_promotion,
  input  logic        event_install,
  input  logic [1:0]  event_fault_count,
  input  logic [1:0]  event_retry_count,
  input  logic        event_train_dropped,
  input  logic        event_parity_error
);

  // Register word addresses
  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_CTRL         = 10'h001;
  localparam logic [9:0] WORD_STATUS       = 10'h002;
  localparam logic [9:0] WORD_WALK_SLOTS   = 10'h003;
  localparam logic [9:0] WORD_PF_SHARE     = 10'h004;
  localparam logic [9:0] WORD_PF_THRESHOLD = 10'h005;
  localparam logic [9:0] WORD_PARAMS       = 10'h006;
  localparam logic [9:0] WORD_COUNTERS     = 10'h040;

  // Counter order from LOOKUPS to INSTALLS
  localparam int COUNTERS = 13;

  localparam logic [31:0] ID_VALUE = 32'h5354_4C42;

  logic [9:0]  word;
  logic [3:0]  counter_index;
  logic        counter_selected;
  logic        read_only_selected;
  logic        mapped;
  logic        value_illegal;
  logic        write_enable;
  logic [31:0] read_value;

  logic        pf_enable_q;
  logic        promote_enable_q;
  logic        parity_inject_q;
  logic [5:0]  walk_slots_q;
  logic [4:0]  pf_share_q;
  logic [1:0]  pf_threshold_q;
  logic        flush_start_q;
  logic [31:0] counter_value [COUNTERS];
  logic [1:0]  counter_increment [COUNTERS];

  // Decode the address
  assign word             = access_address[11:2];
  assign counter_index    = word[3:0];
  assign counter_selected = word[9:4] == WORD_COUNTERS[9:4] && counter_index < 4'(COUNTERS);

  assign read_only_selected = word == WORD_ID
                           || word == WORD_STATUS
                           || word == WORD_PARAMS;

  assign mapped = access_address[1:0] == 2'b00
               && (word <= WORD_PARAMS || counter_selected);

  // Check ranged values against the whole word
  assign value_illegal = (word == WORD_WALK_SLOTS && (access_write_data == 32'd0 || access_write_data > 32'd48))
                      || (word == WORD_PF_SHARE && access_write_data > 32'd16);

  assign access_error = !mapped || (access_write && (read_only_selected || value_illegal));

  assign write_enable = access_valid && access_write && !access_error;

  // Select the read value
  always_comb begin
    read_value = '0;
    if (counter_selected) begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (counter_index == 4'(index)) begin
          read_value = counter_value[index];
        end
      end
    end else begin
      case (word)
        WORD_ID:           read_value = ID_VALUE;
        WORD_CTRL:         read_value = {27'd0, parity_inject_q, 2'd0, promote_enable_q, pf_enable_q};
        WORD_STATUS:       read_value = {10'd0, pfq_used, 4'd0, missq_used, 7'd0, flush_busy};
        WORD_WALK_SLOTS:   read_value = {26'd0, walk_slots_q};
        WORD_PF_SHARE:     read_value = {27'd0, pf_share_q};
        WORD_PF_THRESHOLD: read_value = {30'd0, pf_threshold_q};
        WORD_PARAMS:       read_value = {20'd0, 4'd8, 2'd0, 6'(PF_QUEUE_DEPTH)};
        default:           read_value = '0;
      endcase
    end
  end

  assign access_read_data = (access_write || access_error) ? '0 : read_value;

  // Control registers
  // A CTRL write in the cycle of a done pulse takes precedence, so that a new injection request is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_enable_q     <= 1'b1;
      promote_enable_q <= 1'b1;
      parity_inject_q <= 1'b0;
      walk_slots_q    <= 6'd16;
      pf_share_q      <= 5'd8;
      pf_threshold_q  <= 2'd2;
      flush_start_q   <= 1'b0;
    end else begin
      flush_start_q <= write_enable && word == WORD_CTRL && access_write_data[8];

      if (parity_inject_done) begin
        parity_inject_q <= 1'b0;
      end

      if (write_enable) begin
        case (word)
          WORD_CTRL: begin
            pf_enable_q     <= access_write_data[0];
            promote_enable_q <= access_write_data[1];
            parity_inject_q <= access_write_data[4];
          end
          WORD_WALK_SLOTS:   walk_slots_q   <= access_write_data[5:0];
          WORD_PF_SHARE:     pf_share_q     <= access_write_data[4:0];
          WORD_PF_THRESHOLD: pf_threshold_q <= access_write_data[1:0];
          default: ;
        endcase
      end
    end
  end

  // Gather counter events
  assign counter_increment[0]  = {1'b0, event_lookup};
  assign counter_increment[1]  = {1'b0, event_hit_main};
  assign counter_increment[2]  = {1'b0, event_hit_buffer};
  assign counter_increment[3]  = {1'b0, event_miss};
  assign counter_increment[4]  = {1'b0, event_walk_demand};
  assign counter_increment[5]  = {1'b0, event_walk_prefetch};
  assign counter_increment[6]  = {1'b0, event_fill};
  assign counter_increment[7]  = {1'b0, event_promotion};
  assign counter_increment[8]  = event_fault_count;
  assign counter_increment[9]  = event_retry_count;
  assign counter_increment[10] = {1'b0, event_train_dropped};
  assign counter_increment[11] = {1'b0, event_parity_error};
  assign counter_increment[12] = {1'b0, event_install};

  // Count events
  // A clearing write restarts the count from the events of its own cycle, so no event is lost.
  // The upper 24 bits of each count have their own clock gate, which opens for a reset, for
  // any APB write and while the low byte is 252 or more, so that an increment of up to 3 can carry.
  for (genvar index = 0; index < COUNTERS; index++) begin : count
    logic        high_clk;
    logic        high_open;
    logic [7:0]  count_low_q;
    logic [8:0]  low_sum;
    logic [23:0] count_high_q;

    assign low_sum   = {1'b0, count_low_q} + 9'(counter_increment[index]);
    assign high_open = !rst_n || (access_valid && access_write) || count_low_q[7:2] == 6'h3f;

    stlb_cg u_cg (
      .clk         (clk),
      .enable      (high_open),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_low_q <= '0;
      end else if (write_enable && counter_selected && counter_index == 4'(index)) begin
        count_low_q <= 8'(counter_increment[index]);
      end else begin
        count_low_q <= low_sum[7:0];
      end
    end

    always_ff @(posedge high_clk) begin
      if (!rst_n) begin
        count_high_q <= '0;
      end else if (write_enable && counter_selected && counter_index == 4'(index)) begin
        count_high_q <= '0;
      end else begin
        count_high_q <= count_high_q + 24'(low_sum[8]);
      end
    end

    assign counter_value[index] = {count_high_q, count_low_q};
  end

  assign pf_enable     = pf_enable_q;
  assign promote_enable = promote_enable_q;
  assign walk_slots    = walk_slots_q;
  assign pf_share      = pf_share_q;
  assign pf_threshold  = pf_threshold_q;
  assign flush_start   = flush_start_q;
  assign parity_inject = parity_inject_q;

endmodule
