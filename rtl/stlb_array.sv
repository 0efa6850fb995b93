// Main translation array

module stlb_array
  import stlb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // S1 slot
  input  logic               s1_read,
  input  logic [7:0]         s1_set,
  input  logic               s1_install,
  input  logic               s1_promotion,
  input  logic               s1_compare,
  input  key_t               s1_key,

  // Install from the miss queue
  input  logic [7:0]         install_set,
  input  logic [127:0]       install_word,
  input  logic               parity_inject,
  output logic               parity_inject_done,

  // S2 read data and duplicate removal
  output logic [127:0]       s2_way_data [4],
  output logic [3:0]         s2_valid,
  output logic [3:0]         s2_written_way,
  input  logic [3:0]         s2_duplicate,

  // S3 hit, parity and promotion
  input  logic [7:0]         s3_set,
  input  logic               s3_main_hit,
  input  logic [3:0]         s3_hit_way,
  input  logic [3:0]         s3_parity_clear,
  input  logic               promotion_request,
  input  logic [36:0]        promotion_vpn,
  input  translation_t       promotion_translation,
  input  logic [5:0]         promotion_buffer_set,
  input  logic [3:0]         promotion_buffer_way,
  output logic               s3_promotion_match,
  output translation_t       s3_promotion_translation,

  // Pending promotion
  output logic               promotion_pending,
  output key_t               write_key,
  output logic               write_global,
  output logic               buffer_clear,
  output logic [5:0]         buffer_clear_set,
  output logic [3:0]         buffer_clear_way,

  input  logic               flush_now,
  output logic               promotion_busy,
  output logic               event_install,
  output logic               event_promotion
);

  logic [3:0]   set_valid_bits [256];
  logic [2:0]   set_lru_bits [256];
  logic [31:0]  group_open;
  logic [7:0]   address;
  logic [7:0]   write_address;
  logic [3:0]   write_valid;
  logic         write;
  logic [127:0] write_word;
  logic [3:0]   write_way;
  logic [3:0]   set_valid;
  logic [3:0]   way_enable;
  logic [2:0]   set_lru;
  logic [7:0]   s2_set_q;
  logic         s2_read_q;
  logic [3:0]   s2_valid_q;
  logic [3:0]   s2_written_q;

  // Promotion queue
  logic         slot_valid_q [PROMOTION_SLOTS];
  logic         slot_written_q [PROMOTION_SLOTS];
  logic [1:0]   slot_age_q [PROMOTION_SLOTS];
  logic [36:0]  slot_vpn_q [PROMOTION_SLOTS];
  translation_t slot_translation_q [PROMOTION_SLOTS];
  logic [5:0]   slot_buffer_set_q [PROMOTION_SLOTS];
  logic [3:0]   slot_buffer_way_q [PROMOTION_SLOTS];
  logic         head;
  logic         head_valid;
  logic         free_slot;
  logic         free_valid;
  logic [PROMOTION_SLOTS-1:0] slot_match;
  key_t         s2_key_q;
  logic         s2_compare_q;
  logic         s3_match_q;
  translation_t s3_translation_q;

  // Pick the slot to write next
  always_comb begin
    head_valid = 1'b0;
    head       = 1'b0;
    free_valid = 1'b0;
    free_slot  = 1'b0;
    for (int slot = PROMOTION_SLOTS - 1; slot >= 0; slot--) begin
      if (slot_valid_q[slot] && !slot_written_q[slot]) begin
        head_valid = 1'b1;
        head       = slot[0];
      end
      if (!slot_valid_q[slot]) begin
        free_valid = 1'b1;
        free_slot  = slot[0];
      end
    end
  end

  assign promotion_pending = head_valid;
  assign promotion_busy    = slot_valid_q[0] | slot_valid_q[1];

  // Select the write of this slot
  // The write set has its own mux, so that the lookup index is no part of the valid and LRU update paths.
  assign write         = s1_install | s1_promotion;
  assign write_address = s1_install ? install_set : slot_vpn_q[head][7:0];
  assign address       = write ? write_address : s1_set;
  assign set_valid     = set_valid_bits[address];
  assign write_valid   = set_valid_bits[write_address];
  assign set_lru       = set_lru_bits[write_address];

  always_comb begin
    write_word = s1_install ? install_word : main_entry(slot_vpn_q[head], slot_translation_q[head], 1'b1);
    write_word[0] = write_word[0] ^ parity_inject;
  end

  // Pick the way to write, an invalid way first
  always_comb begin
    write_way = '0;
    if (!write_valid[0]) begin
      write_way[0] = 1'b1;
    end else if (!write_valid[1]) begin
      write_way[1] = 1'b1;
    end else if (!write_valid[2]) begin
      write_way[2] = 1'b1;
    end else if (!write_valid[3]) begin
      write_way[3] = 1'b1;
    end else if (!set_lru[0]) begin
      write_way[{1'b0, set_lru[1]}] = 1'b1;
    end else begin
      write_way[{1'b1, set_lru[2]}] = 1'b1;
    end
  end

  // Key of the written page for the duplicate search
  assign write_key    = '{vmid: write_word[82:75], asid: write_word[98:83], vpn: {write_word[127:99], write_address}};
  assign write_global = write_word[74];

  assign parity_inject_done = write & parity_inject;
  assign event_install      = s1_install;
  assign event_promotion    = s1_promotion;

  assign buffer_clear     = s1_promotion;
  assign buffer_clear_set = slot_buffer_set_q[head];
  assign buffer_clear_way = slot_buffer_way_q[head];

  // Read only the valid ways
  // Every valid way is read on a write too, so that S2 can find an older copy of the written page.
  // S2 masks the data of invalid ways, so those macros stay idle, and the written way is enabled
  // by its write.
  assign way_enable = {4{s1_read | write}} & set_valid | (write ? write_way : 4'd0);

  // Four way macros
  stlb_sram_256x128 u_way0 (
    .clk          (clk),
    .chip_enable  (way_enable[0]),
    .write_enable (write & write_way[0]),
    .address      (address),
    .write_data   (write_word),
    .read_data    (s2_way_data[0])
  );

  stlb_sram_256x128 u_way1 (
    .clk          (clk),
    .chip_enable  (way_enable[1]),
    .write_enable (write & write_way[1]),
    .address      (address),
    .write_data   (write_word),
    .read_data    (s2_way_data[1])
  );

  stlb_sram_256x128 u_way2 (
    .clk          (clk),
    .chip_enable  (way_enable[2]),
    .write_enable (write & write_way[2]),
    .address      (address),
    .write_data   (write_word),
    .read_data    (s2_way_data[2])
  );

  stlb_sram_256x128 u_way3 (
    .clk          (clk),
    .chip_enable  (way_enable[3]),
    .write_enable (write & write_way[3]),
    .address      (address),
    .write_data   (write_word),
    .read_data    (s2_way_data[3])
  );

  // Register the set state for S2
  // A duplicate found in S2 is masked here at once when S1 reads the same set.
  always_ff @(posedge clk) begin
    s2_set_q     <= address;
    s2_written_q <= write ? write_way : 4'd0;
    if (s2_read_q && address == s2_set_q) begin
      s2_valid_q <= set_valid & ~s2_duplicate;
    end else begin
      s2_valid_q <= set_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_read_q <= 1'b0;
    end else begin
      s2_read_q <= s1_read | write;
    end
  end

  assign s2_valid       = s2_valid_q;
  assign s2_written_way = s2_written_q;

  // Open the set groups that can change
  // Sets are clocked in groups of eight. A group opens for a write into it, for the
  // duplicate clear of the read in S2 and for a main-array hit in S3, whose LRU touch or
  // parity clear changes its set, so each enable comes from registers and the S1 slot alone.
  // Every set term is qualified by its stage flag, since the S2 and S3 sets hold no reset.
  always_comb begin
    group_open = '0;
    if (!rst_n || flush_now) begin
      group_open = '1;
    end
    if (write) begin
      group_open[write_address[7:3]] = 1'b1;
    end
    if (s2_read_q) begin
      group_open[s2_set_q[7:3]] = 1'b1;
    end
    if (s3_main_hit) begin
      group_open[s3_set[7:3]] = 1'b1;
    end
  end

  for (genvar group = 0; group < 32; group++) begin : set_group
    logic       group_clk;
    logic [3:0] valid_q [8];
    logic [2:0] lru_q [8];

    stlb_cg u_cg (
      .clk         (clk),
      .enable      (group_open[group]),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    // Update valid bits
    // A write sets its way after the clears of the same cycle, so a fresh install is never lost.
    always_ff @(posedge group_clk) begin
      for (int offset = 0; offset < 8; offset++) begin
        if (!rst_n || flush_now) begin
          valid_q[offset] <= '0;
        end else begin
          valid_q[offset] <= (valid_q[offset] & ~clear_mask(group * 8 + offset))
                           | (write && write_address == 8'(group * 8 + offset) ? write_way : 4'd0);
        end
      end
    end

    // Update tree pseudo-LRU on hits and writes
    always_ff @(posedge group_clk) begin
      for (int offset = 0; offset < 8; offset++) begin
        if (s3_hit_way != 4'd0 && s3_set == 8'(group * 8 + offset)) begin
          lru_q[offset] <= lru_touch(lru_q[offset], s3_hit_way);
        end
        if (write && write_address == 8'(group * 8 + offset)) begin
          lru_q[offset] <= lru_touch(lru_q[offset], write_way);
        end
      end
    end

    for (genvar offset = 0; offset < 8; offset++) begin : set_read
      assign set_valid_bits[group * 8 + offset] = valid_q[offset];
      assign set_lru_bits[group * 8 + offset]   = lru_q[offset];
    end
  end

  function automatic logic [3:0] clear_mask(int set);
    clear_mask = (s2_read_q && s2_set_q == 8'(set) ? s2_duplicate : 4'd0)
               | (s3_set == 8'(set) ? s3_parity_clear : 4'd0);
  endfunction

  function automatic logic [2:0] lru_touch(logic [2:0] lru, logic [3:0] way);
    lru_touch = lru;
    if (way[0] || way[1]) begin
      lru_touch[0] = 1'b1;
      lru_touch[1] = way[0];
    end else begin
      lru_touch[0] = 1'b0;
      lru_touch[2] = way[2];
    end
  endfunction

  // Compare pending promotions in S2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_compare_q <= 1'b0;
    end else begin
      s2_compare_q <= s1_compare;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_compare) begin
      s2_key_q <= s1_key;
    end
  end

  always_comb begin
    for (int slot = 0; slot < PROMOTION_SLOTS; slot++) begin
      slot_match[slot] = slot_valid_q[slot]
                      && slot_vpn_q[slot] == s2_key_q.vpn
                      && context_match(slot_translation_q[slot], s2_key_q.asid, s2_key_q.vmid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_match_q <= 1'b0;
    end else begin
      s3_match_q <= s2_compare_q && slot_match != '0;
    end
  end

  always_ff @(posedge clk) begin
    s3_translation_q <= slot_match[0] ? slot_translation_q[0] : slot_translation_q[1];
  end

  assign s3_promotion_match       = s3_match_q;
  assign s3_promotion_translation = s3_translation_q;

  // Run the promotion slots
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < PROMOTION_SLOTS; slot++) begin
      if (!rst_n || flush_now) begin
        slot_valid_q[slot]   <= 1'b0;
        slot_written_q[slot] <= 1'b0;
        slot_age_q[slot]     <= '0;
      end else if (promotion_request && free_valid && free_slot == slot[0]) begin
        slot_valid_q[slot]   <= 1'b1;
        slot_written_q[slot] <= 1'b0;
        slot_age_q[slot]     <= '0;
      end else if (s1_promotion && head == slot[0]) begin
        slot_written_q[slot] <= 1'b1;
      end else if (slot_written_q[slot]) begin
        slot_age_q[slot] <= slot_age_q[slot] + 2'd1;
        if (slot_age_q[slot] == 2'd2) begin
          slot_valid_q[slot]   <= 1'b0;
          slot_written_q[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < PROMOTION_SLOTS; slot++) begin
      if (promotion_request && free_valid && free_slot == slot[0]) begin
        slot_vpn_q[slot]         <= promotion_vpn;
        slot_translation_q[slot] <= promotion_translation;
        slot_buffer_set_q[slot]  <= promotion_buffer_set;
        slot_buffer_way_q[slot]  <= promotion_buffer_way;
      end
    end
  end

  // Array checks
  one_way_written: assert property (@(posedge clk) disable iff (!rst_n)
    write |-> $onehot(write_way));

  no_double_write: assert property (@(posedge clk) disable iff (!rst_n)
    !(s1_install && s1_promotion));

  promotion_only_when_pending: assert property (@(posedge clk) disable iff (!rst_n)
    s1_promotion |-> head_valid);

endmodule
