// Main array against release 1.0

module array_release_miter
  import stlb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         s1_read,
  input  logic [7:0]   s1_set,
  input  logic         s1_install,
  input  logic         s1_promotion,
  input  logic         s1_compare,
  input  key_t         s1_key,
  input  logic [7:0]   install_set,
  input  logic [127:0] install_word,
  input  logic         parity_inject,
  input  logic [3:0]   s2_duplicate,
  input  logic [7:0]   s3_set,
  input  logic         s3_main_hit,
  input  logic [3:0]   s3_hit_way,
  input  logic [3:0]   s3_parity_clear,
  input  logic         promotion_request,
  input  logic [36:0]  promotion_vpn,
  input  translation_t promotion_translation,
  input  logic [5:0]   promotion_buffer_set,
  input  logic [3:0]   promotion_buffer_way,
  input  logic         flush_now,

  // Proof conditions
  output logic         reset_held,
  output logic         power_up_alike,
  output logic         state_ok,
  output logic         sets_ok,
  output logic         registers_ok,
  output logic         lookups_ok,
  output logic         state_held,
  output logic         sets_held,
  output logic         lookups_held,
  output logic         writes_ok,
  output logic         reads_ok,
  output logic         outputs_ok,
  output logic         outputs_clean
);

  typedef struct packed {
    logic              parity_inject_done;
    logic [3:0][127:0] s2_way_data;
    logic [3:0]        s2_valid;
    logic [3:0]        s2_written_way;
    logic              s3_promotion_match;
    translation_t      s3_promotion_translation;
    logic              promotion_pending;
    key_t              write_key;
    logic              write_global;
    logic              buffer_clear;
    logic [5:0]        buffer_clear_set;
    logic [3:0]        buffer_clear_way;
    logic              promotion_busy;
    logic              event_install;
    logic              event_promotion;
  } outputs_t;

  outputs_t release_out;
  outputs_t new_out;

  stlb_array_masked_release u_release (
    .clk, .rst_n, .scan_en, .s1_read, .s1_set, .s1_install, .s1_promotion, .s1_compare,
    .s1_key, .install_set, .install_word, .parity_inject, .s2_duplicate, .s3_set,
    .s3_main_hit, .s3_hit_way, .s3_parity_clear, .promotion_request, .promotion_vpn,
    .promotion_translation, .promotion_buffer_set, .promotion_buffer_way, .flush_now,
    .parity_inject_done       (release_out.parity_inject_done),
    .s2_way_data              (release_out.s2_way_data),
    .s2_valid                 (release_out.s2_valid),
    .s2_written_way           (release_out.s2_written_way),
    .s3_promotion_match       (release_out.s3_promotion_match),
    .s3_promotion_translation (release_out.s3_promotion_translation),
    .promotion_pending        (release_out.promotion_pending),
    .write_key                (release_out.write_key),
    .write_global             (release_out.write_global),
    .buffer_clear             (release_out.buffer_clear),
    .buffer_clear_set         (release_out.buffer_clear_set),
    .buffer_clear_way         (release_out.buffer_clear_way),
    .promotion_busy           (release_out.promotion_busy),
    .event_install            (release_out.event_install),
    .event_promotion          (release_out.event_promotion)
  );

  stlb_array_masked u_new (
    .clk, .rst_n, .scan_en, .s1_read, .s1_set, .s1_install, .s1_promotion, .s1_compare,
    .s1_key, .install_set, .install_word, .parity_inject, .s2_duplicate, .s3_set,
    .s3_main_hit, .s3_hit_way, .s3_parity_clear, .promotion_request, .promotion_vpn,
    .promotion_translation, .promotion_buffer_set, .promotion_buffer_way, .flush_now,
    .parity_inject_done       (new_out.parity_inject_done),
    .s2_way_data              (new_out.s2_way_data),
    .s2_valid                 (new_out.s2_valid),
    .s2_written_way           (new_out.s2_written_way),
    .s3_promotion_match       (new_out.s3_promotion_match),
    .s3_promotion_translation (new_out.s3_promotion_translation),
    .promotion_pending        (new_out.promotion_pending),
    .write_key                (new_out.write_key),
    .write_global             (new_out.write_global),
    .buffer_clear             (new_out.buffer_clear),
    .buffer_clear_set         (new_out.buffer_clear_set),
    .buffer_clear_way         (new_out.buffer_clear_way),
    .promotion_busy           (new_out.promotion_busy),
    .event_install            (new_out.event_install),
    .event_promotion          (new_out.event_promotion)
  );

  // Share one array per way
  // The proof script cuts the read data of all eight macros and drives it from these
  // pairs. Each pair holds one array, written by release 1.0 alone, and a read register
  // for each release. This stands for two equal macros as long as writes_ok holds and
  // both arrays power up alike.
  logic [3:0][127:0] release_read;
  logic [3:0][127:0] new_read;
  logic [3:0]        write_same;

  array_way_pair u_pair0 (
    .clk,
    .release_enable  (u_release.u_array.u_way0.chip_enable),
    .release_write   (u_release.u_array.u_way0.write_enable),
    .release_address (u_release.u_array.u_way0.address),
    .release_data    (u_release.u_array.u_way0.write_data),
    .new_enable      (u_new.u_array.u_way0.chip_enable),
    .new_write       (u_new.u_array.u_way0.write_enable),
    .new_address     (u_new.u_array.u_way0.address),
    .new_data        (u_new.u_array.u_way0.write_data),
    .release_read    (release_read[0]),
    .new_read        (new_read[0]),
    .write_same      (write_same[0])
  );

  array_way_pair u_pair1 (
    .clk,
    .release_enable  (u_release.u_array.u_way1.chip_enable),
    .release_write   (u_release.u_array.u_way1.write_enable),
    .release_address (u_release.u_array.u_way1.address),
    .release_data    (u_release.u_array.u_way1.write_data),
    .new_enable      (u_new.u_array.u_way1.chip_enable),
    .new_write       (u_new.u_array.u_way1.write_enable),
    .new_address     (u_new.u_array.u_way1.address),
    .new_data        (u_new.u_array.u_way1.write_data),
    .release_read    (release_read[1]),
    .new_read        (new_read[1]),
    .write_same      (write_same[1])
  );

  array_way_pair u_pair2 (
    .clk,
    .release_enable  (u_release.u_array.u_way2.chip_enable),
    .release_write   (u_release.u_array.u_way2.write_enable),
    .release_address (u_release.u_array.u_way2.address),
    .release_data    (u_release.u_array.u_way2.write_data),
    .new_enable      (u_new.u_array.u_way2.chip_enable),
    .new_write       (u_new.u_array.u_way2.write_enable),
    .new_address     (u_new.u_array.u_way2.address),
    .new_data        (u_new.u_array.u_way2.write_data),
    .release_read    (release_read[2]),
    .new_read        (new_read[2]),
    .write_same      (write_same[2])
  );

  array_way_pair u_pair3 (
    .clk,
    .release_enable  (u_release.u_array.u_way3.chip_enable),
    .release_write   (u_release.u_array.u_way3.write_enable),
    .release_address (u_release.u_array.u_way3.address),
    .release_data    (u_release.u_array.u_way3.write_data),
    .new_enable      (u_new.u_array.u_way3.chip_enable),
    .new_write       (u_new.u_array.u_way3.write_enable),
    .new_address     (u_new.u_array.u_way3.address),
    .new_data        (u_new.u_array.u_way3.write_data),
    .release_read    (release_read[3]),
    .new_read        (new_read[3]),
    .write_same      (write_same[3])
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
    state_equal = u_release.s2_slot_q == u_new.s2_slot_q
               && u_release.u_array.s2_set_q == u_new.u_array.s2_set_q
               && u_release.u_array.s2_read_q == u_new.u_array.s2_read_q
               && u_release.u_array.s2_valid_q == u_new.u_array.s2_valid_q
               && u_release.u_array.s2_written_q == u_new.u_array.s2_written_q
               && u_release.u_array.s2_compare_q == u_new.u_array.s2_compare_q
               && u_release.u_array.s2_key_q == u_new.u_array.s2_key_q
               && u_release.u_array.s3_match_q == u_new.u_array.s3_match_q
               && u_release.u_array.s3_translation_q == u_new.u_array.s3_translation_q;
    for (int slot = 0; slot < PROMOTION_SLOTS; slot++) begin
      state_equal = state_equal
                 && u_release.u_array.slot_valid_q[slot] == u_new.u_array.slot_valid_q[slot]
                 && u_release.u_array.slot_written_q[slot] == u_new.u_array.slot_written_q[slot]
                 && u_release.u_array.slot_age_q[slot] == u_new.u_array.slot_age_q[slot]
                 && u_release.u_array.slot_vpn_q[slot] == u_new.u_array.slot_vpn_q[slot]
                 && u_release.u_array.slot_translation_q[slot] == u_new.u_array.slot_translation_q[slot]
                 && u_release.u_array.slot_buffer_set_q[slot] == u_new.u_array.slot_buffer_set_q[slot]
                 && u_release.u_array.slot_buffer_way_q[slot] == u_new.u_array.slot_buffer_way_q[slot];
    end
  end

  // Compare the flat set bits of release 1.0 with the set groups
  // Set 8 * group + offset of release 1.0 lies at offset in its group.
  logic [255:0] set_equal;

  for (genvar group = 0; group < 32; group++) begin : group_compare
    for (genvar offset = 0; offset < 8; offset++) begin : offset_compare
      assign set_equal[group * 8 + offset] =
          u_release.u_array.valid_q[group * 8 + offset] == u_new.u_array.set_group[group].valid_q[offset]
       && u_release.u_array.lru_q[group * 8 + offset] == u_new.u_array.set_group[group].lru_q[offset];
    end
  end

  // Compare the read data that can still be used
  // Release 1.1 leaves a way macro idle on a lookup that finds its way invalid, so its
  // read data is equal only where the wrapper lets it through.
  logic [3:0] read_taken;
  logic [3:0] read_equal;

  for (genvar way = 0; way < 4; way++) begin : read_compare
    assign read_taken[way] = u_new.s2_slot_q && u_new.u_array.s2_valid_q[way];
    assign read_equal[way] = release_read[way] == new_read[way];
  end

  // Compare the set lookups of both copies
  // Each copy looks up the valid and LRU bits of a set through its own mux of 256 sets.
  // Proved on their own, these equalities take the solver from an undecided register
  // claim to one that closes in minutes.
  assign lookups_ok = u_release.u_array.address == u_new.u_array.address
                   && u_release.u_array.write_address == u_new.u_array.write_address
                   && u_release.u_array.set_valid == u_new.u_array.set_valid
                   && u_release.u_array.write_valid == u_new.u_array.write_valid
                   && u_release.u_array.set_lru == u_new.u_array.set_lru
                   && u_release.u_array.write_way == u_new.u_array.write_way;

  // Keep the checks of the last clock edge
  // The register claim is proved in parts. A part assumes another only as it stood
  // before the last edge, so that no two parts prove each other in a circle.
  logic state_held_q   = 1'b1;
  logic sets_held_q    = 1'b1;
  logic lookups_held_q = 1'b1;

  always_ff @(posedge clk) begin
    state_held_q   <= state_ok;
    sets_held_q    <= sets_ok;
    lookups_held_q <= lookups_ok;
  end

  assign power_up_alike = !power_up || (state_equal && &set_equal && &read_equal);
  assign state_ok       = state_equal;
  assign sets_ok        = &set_equal;
  assign registers_ok   = state_equal && &set_equal;
  assign state_held     = state_held_q;
  assign sets_held      = sets_held_q;
  assign lookups_held   = lookups_held_q;
  assign writes_ok      = &write_same;
  assign reads_ok       = &(read_equal | ~read_taken);
  assign outputs_ok     = reset_ticks != 2'd2 || release_out == new_out;

  // Keep any difference at the outputs
  // The bounded check then looks at its last step alone, since each step before it
  // that holds no difference costs as much as a proof.
  logic outputs_clean_q = 1'b1;

  always_ff @(posedge clk) begin
    outputs_clean_q <= outputs_clean_q && outputs_ok;
  end

  assign outputs_clean = outputs_clean_q && outputs_ok;

endmodule

// Two way macros with one array
// The array and the read order follow models/fakeram_256x128.v: a read returns the
// old word, and the whole new word is written under the chip enable.
module array_way_pair (
  input  logic         clk,
  input  logic         release_enable,
  input  logic         release_write,
  input  logic [7:0]   release_address,
  input  logic [127:0] release_data,
  input  logic         new_enable,
  input  logic         new_write,
  input  logic [7:0]   new_address,
  input  logic [127:0] new_data,
  output logic [127:0] release_read,
  output logic [127:0] new_read,
  output logic         write_same
);

  logic [127:0] mem [256];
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

  // Check that release 1.1 writes the same word at the same row
  assign write_same = release_writes == new_writes
                   && (!release_writes || release_address == new_address && release_data == new_data);

endmodule
