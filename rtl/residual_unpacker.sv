module residual_unpacker (
  input  logic         clock,

  // first stage, the pixel's eight slots at their bit offsets
  input  logic         load,
  input  logic [5:0]   load_width,
  input  logic         first_valid,
  input  logic [8:0]   step,
  input  logic [511:0] field,

  // second stage, channels of each slot
  input  logic         second_valid,
  input  logic [15:0]  widths,
  input  logic [14:0]  offsets,
  input  logic [79:0]  signs,
  input  logic [3:0]   slots,
  input  logic         used,
  output logic [255:0] residual
);

  logic [8:0]   offset [8];
  logic [31:0]  slot_bits [8];
  logic [255:0] split;

  // bits[position +: 32], zero past the end, largest shift first
  function automatic logic [31:0] slot_at(input logic [511:0] bits, input logic [8:0] position);
    logic [286:0] level8;
    logic [158:0] level7;
    logic [94:0]  level6;
    logic [62:0]  level5;
    logic [46:0]  level4;
    logic [38:0]  level3;
    logic [34:0]  level2;
    logic [32:0]  level1;
    level8 = position[8] ? {31'd0, bits[511:256]} : bits[286:0];
    level7 = position[7] ? level8[286:128] : level8[158:0];
    level6 = position[6] ? level7[158:64] : level7[94:0];
    level5 = position[5] ? level6[94:32] : level6[62:0];
    level4 = position[4] ? level5[62:16] : level5[46:0];
    level3 = position[3] ? level4[46:8] : level4[38:0];
    level2 = position[2] ? level3[38:4] : level3[34:0];
    level1 = position[1] ? level2[34:2] : level2[32:0];
    return position[0] ? level1[32:1] : level1[31:0];
  endfunction

  // one channel, bits[position +: width] sign-extended to 8 bits. The sign
  // bit comes from the slot through the tile's one-hot mark rather than from
  // the shifted value, which keeps the two selects side by side.
  function automatic logic [7:0] channel_at(input logic [31:0] bits, input logic [4:0] position, input logic [3:0] width,
                                            input logic [31:0] sign_mark);
    logic [22:0] level4;
    logic [14:0] level3;
    logic [10:0] level2;
    logic [8:0]  level1;
    logic [7:0]  value;
    logic [7:0]  keep;
    logic        sign;
    level4 = position[4] ? {7'd0, bits[31:16]} : bits[22:0];
    level3 = position[3] ? level4[22:8] : level4[14:0];
    level2 = position[2] ? level3[14:4] : level3[10:0];
    level1 = position[1] ? level2[10:2] : level2[8:0];
    value = position[0] ? level1[8:1] : level1[7:0];
    keep = 8'(9'h1ff >> (4'd9 - width));
    sign = |(bits & sign_mark);
    return (value & keep) | (sign ? ~keep : 8'd0);
  endfunction

  // slot s of pixel p starts at W x (n_0 + ... + n_(p-1) + s)
  always_ff @(posedge clock) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (load)
        offset[slot] <= 9'(load_width) * 9'(slot);
      else if (first_valid)
        offset[slot] <= offset[slot] + step;
    end
  end

  always_ff @(posedge clock) begin
    if (first_valid) begin
      for (int slot = 0; slot < 8; slot++)
        slot_bits[slot] <= slot_at(field, offset[slot]);
    end
  end

  // slots past the pixel's count and tiles with unused residuals give zero.
  // In a used tile every width is 8 or less, so G starts within bits 8:0 of
  // the slot, and its shift is cut to those bits.
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      split[32 * slot +: 8] = channel_at(slot_bits[slot], 5'd0, widths[3:0], 32'(signs[7:0]));
      split[32 * slot + 8 +: 8] = channel_at(slot_bits[slot], {1'b0, offsets[3:0]}, widths[7:4], 32'(signs[23:8]));
      split[32 * slot + 16 +: 8] = channel_at(slot_bits[slot], offsets[9:5], widths[11:8], 32'(signs[47:24]));
      split[32 * slot + 24 +: 8] = channel_at(slot_bits[slot], offsets[14:10], widths[15:12], signs[79:48]);
      if (!used || 4'(slot) >= slots)
        split[32 * slot +: 32] = '0;
    end
  end

  always_ff @(posedge clock) begin
    if (second_valid)
      residual <= split;
  end

endmodule
