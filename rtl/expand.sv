// Record expansion

module expand (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         rec_valid,
  input  logic         rec_half,
  input  logic [4:0]   rec_row,
  input  logic         rec_keep,
  input  logic         rec_format,
  input  logic [31:0]  rec_empty,
  input  logic         rec_zero,
  input  logic [1:0][31:0] rec_mask,
  input  logic [1:0][12:0] rec_counts,
  input  logic [639:0] rec_data,
  input  logic [1:0]   rec_offset,

  output logic         row_step,
  output logic         row_half,
  output logic [4:0]   row_index,
  output logic         row_present,
  output logic [31:0]  row_empty,
  output logic [511:0] row_data,

  output logic         err_pair_order
);

  // The expansion network is an inverse butterfly. Stage k (distance 2^(k-1))
  // swaps lanes p+j and p+h+j of every block p of 2^k lanes. The swap bit
  // follows from s, the ones of the mask below the block (mod 2^k), and c, the
  // ones in the lower half of the block.
  function automatic logic swap_bit(input int k, input int j, input logic [4:0] s, input logic [5:0] c);
    logic [4:0] d;
    logic [4:0] low;
    logic       high;
    d = 5'(j) - s;
    high = d[k-1];
    low = d & 5'((1 << (k - 1)) - 1);
    return ~(high ^ (6'(low) < c));
  endfunction

  // The unpacker sends the mask and counts of both the record at its offset (index 0) and the
  // record two halfwords on, after a zero record (index 1); rec_zero selects
  // One stage of the network on 32 lanes of 16 bits
  function automatic logic [31:0][15:0] network_stage(input int k, input logic [31:0][15:0] lanes,
                                                      input logic [79:0] swap_bits);
    logic [31:0][15:0] result;
    result = lanes;
    for (int b = 0; b < (32 >> k); b++) begin
      for (int j = 0; j < (1 << (k - 1)); j++) begin
        int lower;
        int upper;
        lower = b * (1 << k) + j;
        upper = lower + (1 << (k - 1));
        if (swap_bits[16*(k-1) + b*(1 << (k - 1)) + j]) begin
          result[lower] = lanes[upper];
          result[upper] = lanes[lower];
        end
      end
    end
    return result;
  endfunction

  logic [31:0] mask_in;
  logic [31:0] index_in;
  logic [12:0] counts_in;

  assign mask_in = rec_zero ? rec_mask[1] : rec_mask[0];
  assign index_in = mask_in;
  assign counts_in = rec_zero ? rec_counts[1] : rec_counts[0];

  // Count the mask ones in aligned blocks. The ones of the lower mask
  // halfword and of the low byte of each mask halfword (count_8) come with the
  // record, so that only the small blocks are counted here.
  logic [1:0] count_2 [16];
  logic [2:0] count_4 [8];
  logic [3:0] count_8 [2];
  logic [4:0] count_16;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      count_2[i] = 2'(mask_in[2*i]) + 2'(mask_in[2*i + 1]);
    end
    for (int i = 0; i < 8; i++) begin
      count_4[i] = 3'(count_2[2*i]) + 3'(count_2[2*i + 1]);
    end
    count_16 = counts_in[4:0];
    count_8[0] = counts_in[8:5];
    count_8[1] = counts_in[12:9];
  end

  // Count the mask ones below every block, modulo the block size
  logic [2:0] below_8 [4];
  logic [1:0] below_4 [8];
  logic       below_2 [16];

  always_comb begin
    below_8[0] = 3'd0;
    below_8[1] = count_8[0][2:0];
    below_8[2] = count_16[2:0];
    below_8[3] = count_16[2:0] + count_8[1][2:0];
    for (int i = 0; i < 8; i++) begin
      below_4[i] = (i % 2 == 1) ? below_8[i/2][1:0] + count_4[i - 1][1:0] : below_8[i/2][1:0];
    end
    for (int i = 0; i < 16; i++) begin
      below_2[i] = (i % 2 == 1) ? below_4[i/2][0] ^ count_2[i - 1][0] : below_4[i/2][0];
    end
  end

  // Swap bits for a bitmap record
  logic [79:0] swap_bitmap;

  always_comb begin
    for (int k = 1; k <= 5; k++) begin
      for (int b = 0; b < (32 >> k); b++) begin
        for (int j = 0; j < (1 << (k - 1)); j++) begin
          logic [4:0] s;
          logic [5:0] c;
          case (k)
            1: begin
              s = 5'(below_2[b]);
              c = 6'(mask_in[2*b]);
            end
            2: begin
              s = 5'(below_4[b]);
              c = 6'(count_2[2*b]);
            end
            3: begin
              s = 5'(below_8[b]);
              c = 6'(count_4[2*b]);
            end
            4: begin
              s = (b == 1) ? count_16 : 5'd0;
              c = 6'(count_8[b]);
            end
            default: begin
              s = 5'd0;
              c = 6'(count_16);
            end
          endcase
          swap_bitmap[16*(k-1) + b*(1 << (k - 1)) + j] = swap_bit(k, j, s, c);
        end
      end
    end
  end

  // Decode a 2:4 index word
  logic [31:0] mask_pairs;
  logic [31:0] mask_network;
  logic [7:0]  group_bad;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      logic [1:0] first;
      logic [1:0] second;
      logic [3:0] chosen;
      first = index_in[4*g +: 2];
      second = index_in[4*g + 2 +: 2];
      chosen = (4'd1 << first) | (4'd1 << second);
      group_bad[g] = first >= second;
      mask_pairs[4*g +: 4] = group_bad[g] ? 4'd0 : chosen;
      mask_network[4*g +: 4] = group_bad[g] ? 4'b0011 : chosen;
    end
  end

  // Swap bits for a 2:4 record, where every group holds two values
  logic [79:0] swap_pairs;

  always_comb begin
    for (int k = 3; k <= 5; k++) begin
      for (int b = 0; b < (32 >> k); b++) begin
        for (int j = 0; j < (1 << (k - 1)); j++) begin
          swap_pairs[16*(k-1) + b*(1 << (k - 1)) + j] = swap_bit(k, j, 5'((b * (1 << (k - 1))) % (1 << k)), 6'(1 << (k - 2)));
        end
      end
    end
    for (int g = 0; g < 8; g++) begin
      logic [1:0] lower;
      lower = 2'(mask_network[4*g]) + 2'(mask_network[4*g + 1]);
      for (int j = 0; j < 2; j++) begin
        swap_pairs[16 + 2*g + j] = swap_bit(2, j, 5'((2 * g) % 4), 6'(lower));
      end
      swap_pairs[2*g] = swap_bit(1, 0, 5'd0, 6'(mask_network[4*g]));
      swap_pairs[2*g + 1] = swap_bit(1, 0, 5'(lower[0]), 6'(mask_network[4*g + 2]));
    end
  end

  // Register the values, the mask and the swap bits. Stages 5 and 4 of the network are applied
  // before the register: their swap bits follow from the counts that come with the record, so they
  // are ready early, and stages 3 to 1 are left for the cycle of the bank write.
  logic [31:0]      mask_next;
  logic [79:0]      swap_next;
  logic             present_next;
  logic             data_clk;
  logic [511:0]     values;
  logic [31:0]      mask;
  logic [47:0]      swap;

  assign mask_next = rec_format ? mask_pairs : mask_in;
  assign swap_next = rec_format ? swap_pairs : swap_bitmap;
  assign present_next = rec_keep & (mask_next != 32'd0);

  clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (rec_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Finish the funnel shift of the values: the offset's last two bits, then the two halfwords of
  // the record's mask, or four after a zero record
  logic [639:0] values_offset;
  logic [639:0] values_shifted;
  logic [31:0][15:0] lanes_4;

  assign values_offset = rec_data >> {rec_offset, 4'd0};
  assign values_shifted = rec_zero ? (values_offset >> 64) : (values_offset >> 32);
  assign lanes_4 = network_stage(4, network_stage(5, values_shifted[511:0], swap_next), swap_next);

  always_ff @(posedge data_clk) begin
    values <= lanes_4;
    mask <= mask_next;
    swap <= swap_next[47:0];
    row_half <= rec_half;
    row_index <= rec_row;
    row_present <= present_next;
    row_empty <= rec_empty;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      row_step <= 1'b0;
      err_pair_order <= 1'b0;
    end else begin
      row_step <= rec_valid;
      err_pair_order <= rec_valid & rec_keep & rec_format & (|group_bad);
    end
  end

  // Expansion network, stages 3 to 1
  logic [31:0][15:0] lanes_0;

  assign lanes_0 = network_stage(1, network_stage(2, network_stage(3, values, 80'(swap)), 80'(swap)), 80'(swap));

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      row_data[16*i +: 16] = mask[i] ? lanes_0[i] : 16'd0;
    end
  end

endmodule
