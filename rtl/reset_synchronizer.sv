module reset_synchronizer #(
  parameter int COPIES = 1
) (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              test_mode,
  output logic              synchronized_reset_n,
  output logic [COPIES-1:0] port_reset_n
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

  // one lightly loaded copy for each port gate, placed by its pin. A copy
  // clears with the pin and releases one edge after the synchronized reset,
  // so a port opens no earlier than the logic behind it. Outside test mode
  // its input is still low when the pin releases, so it cannot go metastable.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      port_reset_n <= '0;
    else
      port_reset_n <= {COPIES{synchronized_reset_n}};
  end

endmodule
