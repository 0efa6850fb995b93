// Prefetch buffer with masked read data

module stlb_pfbuf_masked
  import stlb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // S1 slot
  input  logic              s1_read,
  input  logic [5:0]        s1_set,
  input  logic              s1_fill_read,
  input  logic [36:0]       fill_vpn,
  input  logic [127:0]      fill_word,

  // S2 read data of each way
  output logic [3:0][127:0] s2_way_data,
  output logic [3:0]        s2_valid,

  // Invalidation
  input  logic [5:0]        s3_set,
  input  logic [3:0]        s3_parity_clear,
  input  logic              promotion_clear,
  input  logic [5:0]        promotion_clear_set,
  input  logic [3:0]        promotion_clear_way,
  input  logic              flush_now,

  output logic              fill_written
);

  logic [255:0] s2_bank_data [2];
  logic         s1_fill_write;
  logic         s2_lookup_q;

  // Write each fill in the slot after its read
  // The lookup pipeline does so, and the merge of a fill takes the rest of the
  // row from that read. A fill write without it would merge whatever row the
  // bank read last, and release 1.1 no longer reads the bank on every lookup.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_fill_write <= 1'b0;
      s2_lookup_q   <= 1'b0;
    end else begin
      s1_fill_write <= s1_fill_read;
      s2_lookup_q   <= s1_read;
    end
  end

  stlb_pfbuf u_pfbuf (
    .clk                 (clk),
    .rst_n               (rst_n),
    .s1_read             (s1_read),
    .s1_set              (s1_set),
    .s1_fill_read        (s1_fill_read),
    .s1_fill_write       (s1_fill_write),
    .fill_vpn            (fill_vpn),
    .fill_word           (fill_word),
    .s2_bank_data        (s2_bank_data),
    .s2_valid            (s2_valid),
    .s3_set              (s3_set),
    .s3_parity_clear     (s3_parity_clear),
    .promotion_clear     (promotion_clear),
    .promotion_clear_set (promotion_clear_set),
    .promotion_clear_way (promotion_clear_way),
    .flush_now           (flush_now),
    .fill_written        (fill_written)
  );

  // Mask each way as the lookup reads it
  // The lookup takes a way only with its valid bit and a lookup in S2. In other
  // cycles the bank may hold an older row in either release.
  for (genvar way = 0; way < 4; way++) begin : mask
    assign s2_way_data[way] = s2_bank_data[way / 2][128 * (way % 2) +: 128] & {128{s2_valid[way] && s2_lookup_q}};
  end

endmodule
