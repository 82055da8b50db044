module reset_synchronizer (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic synchronized_reset_n
);

  logic [1:0] stages;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};
  end

  // test mode hands the pin straight to the flops
  assign synchronized_reset_n = test_mode ? reset_n : stages[1];

endmodule
