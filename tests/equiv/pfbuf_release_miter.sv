// Prefetch buffer against release 1.0

module pfbuf_release_miter
  import stlb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s1_read,
  input  logic [5:0]   s1_set,
  input  logic         s1_fill_read,
  input  logic [36:0]  fill_vpn,
  input  logic [127:0] fill_word,
  input  logic [5:0]   s3_set,
  input  logic [3:0]   s3_parity_clear,
  input  logic         promotion_clear,
  input  logic [5:0]   promotion_clear_set,
  input  logic [3:0]   promotion_clear_way,
  input  logic         flush_now,

  // Proof conditions
  output logic         reset_held,
  output logic         power_up_alike,
  output logic         registers_ok,
  output logic         writes_ok,
  output logic         reads_ok,
  output logic         outputs_ok
);

  typedef struct packed {
    logic [3:0][127:0] s2_way_data;
    logic [3:0]        s2_valid;
    logic              fill_written;
  } outputs_t;

  outputs_t release_out;
  outputs_t new_out;

  stlb_pfbuf_masked_release u_release (
    .clk, .rst_n, .s1_read, .s1_set, .s1_fill_read, .fill_vpn, .fill_word, .s3_set,
    .s3_parity_clear, .promotion_clear, .promotion_clear_set, .promotion_clear_way, .flush_now,
    .s2_way_data  (release_out.s2_way_data),
    .s2_valid     (release_out.s2_valid),
    .fill_written (release_out.fill_written)
  );

  stlb_pfbuf_masked u_new (
    .clk, .rst_n, .s1_read, .s1_set, .s1_fill_read, .fill_vpn, .fill_word, .s3_set,
    .s3_parity_clear, .promotion_clear, .promotion_clear_set, .promotion_clear_way, .flush_now,
    .s2_way_data  (new_out.s2_way_data),
    .s2_valid     (new_out.s2_valid),
    .fill_written (new_out.fill_written)
  );

  // Share one array per bank
  // The proof script cuts the read data of all four macros and drives it from these
  // pairs. Each pair holds one array, written by release 1.0 alone, and a read register
  // for each release, so the rows need no invariant of their own. This stands for two
  // equal macros as long as writes_ok holds and both arrays power up alike.
  logic [1:0][255:0] release_read;
  logic [1:0][255:0] new_read;
  logic [1:0]   write_same;

  pfbuf_bank_pair u_pair0 (
    .clk,
    .release_enable  (u_release.u_pfbuf.u_bank0.chip_enable),
    .release_write   (u_release.u_pfbuf.u_bank0.write_enable),
    .release_address (u_release.u_pfbuf.u_bank0.address),
    .release_data    (u_release.u_pfbuf.u_bank0.write_data),
    .new_enable      (u_new.u_pfbuf.u_bank0.chip_enable),
    .new_write       (u_new.u_pfbuf.u_bank0.write_enable),
    .new_address     (u_new.u_pfbuf.u_bank0.address),
    .new_data        (u_new.u_pfbuf.u_bank0.write_data),
    .release_read    (release_read[0]),
    .new_read        (new_read[0]),
    .write_same      (write_same[0])
  );

  pfbuf_bank_pair u_pair1 (
    .clk,
    .release_enable  (u_release.u_pfbuf.u_bank1.chip_enable),
    .release_write   (u_release.u_pfbuf.u_bank1.write_enable),
    .release_address (u_release.u_pfbuf.u_bank1.address),
    .release_data    (u_release.u_pfbuf.u_bank1.write_data),
    .new_enable      (u_new.u_pfbuf.u_bank1.chip_enable),
    .new_write       (u_new.u_pfbuf.u_bank1.write_enable),
    .new_address     (u_new.u_pfbuf.u_bank1.address),
    .new_data        (u_new.u_pfbuf.u_bank1.write_data),
    .release_read    (release_read[1]),
    .new_read        (new_read[1]),
    .write_same      (write_same[1])
  );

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

  // Compare the registers of both copies
  logic state_equal;

  always_comb begin
    state_equal = u_release.s1_fill_write == u_new.s1_fill_write
               && u_release.s2_lookup_q == u_new.s2_lookup_q
               && u_release.u_pfbuf.fill_way_q == u_new.u_pfbuf.fill_way_q
               && u_release.u_pfbuf.fill_pointer_q == u_new.u_pfbuf.fill_pointer_q
               && u_release.u_pfbuf.s2_valid_q == u_new.u_pfbuf.s2_valid_q;
    for (int set = 0; set < 64; set++) begin
      state_equal = state_equal
                 && u_release.u_pfbuf.valid_q[set] == u_new.u_pfbuf.valid_q[set]
                 && u_release.u_pfbuf.pointer_q[set] == u_new.u_pfbuf.pointer_q[set];
    end
  end

  // Compare the read data that can still be used
  // Release 1.1 leaves a bank idle on a lookup that finds no valid way in it, so its
  // read data is equal only after a fill read or a lookup with such a way.
  logic [1:0] read_taken;
  logic [1:0] read_equal;

  for (genvar bank = 0; bank < 2; bank++) begin : read_compare
    assign read_taken[bank] = u_new.s1_fill_write
                           || u_new.s2_lookup_q && u_new.u_pfbuf.s2_valid_q[2 * bank +: 2] != 2'd0;
    assign read_equal[bank] = release_read[bank] == new_read[bank];
  end

  assign power_up_alike = !power_up || (state_equal && &read_equal);
  assign registers_ok   = state_equal;
  assign writes_ok      = &write_same;
  assign reads_ok       = &(read_equal | ~read_taken);
  assign outputs_ok     = reset_ticks != 2'd2 || release_out == new_out;

endmodule

// Two bank macros with one array
// The array and the read order follow models/fakeram7_64x256.v: a read returns the
// old row, and the whole new row is written under the chip enable.
module pfbuf_bank_pair (
  input  logic         clk,
  input  logic         release_enable,
  input  logic         release_write,
  input  logic [5:0]   release_address,
  input  logic [255:0] release_data,
  input  logic         new_enable,
  input  logic         new_write,
  input  logic [5:0]   new_address,
  input  logic [255:0] new_data,
  output logic [255:0] release_read,
  output logic [255:0] new_read,
  output logic         write_same
);

  logic [255:0] mem [64];
  logic         release_writes;
  logic         new_writes;

  assign release_writes = release_enable && release_write;
  assign new_writes     = new_enable && new_write;

  always_ff @(posedge clk) begin
    if (release_enable) begin
      release_read <= mem[release_address];
    end
    if (new_enable) begin
      new_read <= mem[new_address];
    end
    if (release_writes) begin
      mem[release_address] <= release_data;
    end
  end

  // Check that release 1.1 writes the same row with the same data
  assign write_same = release_writes == new_writes
                   && (!release_writes || release_address == new_address && release_data == new_data);

endmodule
