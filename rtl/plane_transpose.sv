module plane_transpose (
  input  logic [191:0] planes,
  input  logic [2:0]   pixel,
  output logic [23:0]  pointers
);

  logic [7:0] plane_bits [3];

  // sample s of pixel p owns bit 8p + s of each plane
  always_comb begin
    for (int plane = 0; plane < 3; plane++)
      plane_bits[plane] = planes[64 * plane + 8 * pixel +: 8];
  end

  always_comb begin
    for (int sample = 0; sample < 8; sample++)
      pointers[3 * sample +: 3] = {plane_bits[2][sample], plane_bits[1][sample], plane_bits[0][sample]};
  end

endmodule
