// Prefetch buffer

module stlb_pfbuf
  import stlb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // S1 slot
  input  logic         s1_read,
  input  logic [5:0]   s1_set,
  input  logic         s1_fill_read,
  input  logic         s1_fill_write,
  input  logic [36:0]  fill_vpn,
  input  logic [127:0] fill_word,

  // S2 read data
  output logic [255:0] s2_bank_data [2],
  output logic [3:0]   s2_valid,

  // Invalidation
  input  logic [5:0]   s3_set,
  input  logic [3:0]   s3_parity_clear,
  input  logic         promotion_clear,
  input  logic [5:0]   promotion_clear_set,
  input  logic [3:0]   promotion_clear_way,
  input  logic         flush_now,

  output logic         fill_written
);

  logic [3:0]   valid_q [64];
  logic [1:0]   pointer_q [64];
  logic [5:0]   address;
  logic [3:0]   set_valid;
  logic [3:0]   choice;
  logic         choice_uses_pointer;
  logic [3:0]   fill_way_q;
  logic         fill_pointer_q;
  logic [3:0]   s2_valid_q;
  logic [3:0]   present;
  logic         duplicate;
  logic [255:0] merged_row [2];
  logic         bank_write [2];
  logic         bank_read [2];
  key_t         fill_key;

  assign address   = (s1_fill_read || s1_fill_write) ? fill_vpn[5:0] : s1_set;
  assign set_valid = valid_q[address];

  // Choose the fill way, an invalid way first
  always_comb begin
    choice              = '0;
    choice_uses_pointer = 1'b0;
    if (!set_valid[0]) begin
      choice[0] = 1'b1;
    end else if (!set_valid[1]) begin
      choice[1] = 1'b1;
    end else if (!set_valid[2]) begin
      choice[2] = 1'b1;
    end else if (!set_valid[3]) begin
      choice[3] = 1'b1;
    end else begin
      choice[pointer_q[address]] = 1'b1;
      choice_uses_pointer        = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_fill_read) begin
      fill_way_q     <= choice;
      fill_pointer_q <= choice_uses_pointer;
    end
  end

  // Look for the page in the row just read
  assign fill_key = '{vmid: fill_word[80:73], asid: fill_word[96:81], vpn: fill_vpn};

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      present[way] = set_valid[way]
                  && buffer_match(s2_bank_data[way / 2][128 * (way % 2) +: 128], fill_key, fill_word[72]);
    end
  end

  assign duplicate = present != '0;

  // Merge the new entry into the chosen half of its row
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      merged_row[bank] = s2_bank_data[bank];
      if (fill_way_q[2 * bank]) begin
        merged_row[bank][127:0] = fill_word;
      end
      if (fill_way_q[2 * bank + 1]) begin
        merged_row[bank][255:128] = fill_word;
      end
      bank_write[bank] = s1_fill_write && !duplicate && (fill_way_q[2 * bank] || fill_way_q[2 * bank + 1]);
    end
  end

  assign fill_written = s1_fill_write & ~duplicate;

  // Read a bank for a lookup only where the set holds a valid way in it
  // The lookup compare masks the data of invalid ways, so a bank with none is left idle.
  assign bank_read[0] = s1_read && (set_valid[0] || set_valid[1]);
  assign bank_read[1] = s1_read && (set_valid[2] || set_valid[3]);

  // Two bank macros, ways 0 and 1 in bank 0
  stlb_sram_64x256 u_bank0 (
    .clk          (clk),
    .chip_enable  (bank_read[0] | s1_fill_read | bank_write[0]),
    .write_enable (bank_write[0]),
    .address      (address),
    .write_data   (merged_row[0]),
    .read_data    (s2_bank_data[0])
  );

  stlb_sram_64x256 u_bank1 (
    .clk          (clk),
    .chip_enable  (bank_read[1] | s1_fill_read | bank_write[1]),
    .write_enable (bank_write[1]),
    .address      (address),
    .write_data   (merged_row[1]),
    .read_data    (s2_bank_data[1])
  );

  // Register the set state for S2
  always_ff @(posedge clk) begin
    s2_valid_q <= set_valid;
  end

  assign s2_valid = s2_valid_q;

  // Update valid bits and pointers
  always_ff @(posedge clk) begin
    for (int set = 0; set < 64; set++) begin
      if (!rst_n || flush_now) begin
        valid_q[set] <= '0;
      end else begin
        valid_q[set] <= (valid_q[set] & ~clear_mask(set)) | (fill_written && address == 6'(set) ? fill_way_q : 4'd0);
      end
    end
  end

  function automatic logic [3:0] clear_mask(int set);
    clear_mask = (s3_set == 6'(set) ? s3_parity_clear : 4'd0)
               | (promotion_clear && promotion_clear_set == 6'(set) ? promotion_clear_way : 4'd0);
  endfunction

  always_ff @(posedge clk) begin
    for (int set = 0; set < 64; set++) begin
      if (!rst_n) begin
        pointer_q[set] <= '0;
      end else if (fill_written && fill_pointer_q && address == 6'(set)) begin
        pointer_q[set] <= pointer_q[set] + 2'd1;
      end
    end
  end

  // Buffer checks
  fill_read_then_write: assert property (@(posedge clk) disable iff (!rst_n)
    s1_fill_read |=> s1_fill_write);

  fill_way_onehot: assert property (@(posedge clk) disable iff (!rst_n)
    s1_fill_write |-> $onehot(fill_way_q));

  no_duplicate_in_set: assert property (@(posedge clk) disable iff (!rst_n)
    s1_fill_write |-> $onehot0(present));

endmodule
