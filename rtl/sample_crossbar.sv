module sample_crossbar (
  input  logic [255:0] slots,
  input  logic [23:0]  pointers,
  output logic [255:0] samples
);

  always_comb begin
    for (int sample = 0; sample < 8; sample++)
      samples[32 * sample +: 32] = slots[32 * pointers[3 * sample +: 3] +: 32];
  end

endmodule
