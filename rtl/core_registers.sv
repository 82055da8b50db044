module core_registers (
  input  logic        clock,
  input  logic        reset_n,

  // handshake with the APB side
  input  logic        request,
  input  logic        command_write,
  input  logic [1:0]  command_register,
  input  logic [3:0]  command_data,
  output logic        acknowledge,
  output logic [31:0] read_value,
  output logic        configured,
  output logic        in_reset,
  input  logic        refresh_pending,

  output logic        allow,
  output logic        gate_off,

  input  logic        error_valid,
  input  logic [3:0]  error_bits,
  input  logic        retire,
  input  logic        idle
);

  localparam logic [1:0] CONTROL = 2'd0;
  localparam logic [1:0] STATUS = 2'd1;
  localparam logic [1:0] TILES = 2'd2;
  localparam logic [1:0] ERRORS = 2'd3;

  logic        request_seen;
  logic        refresh_seen;
  logic [1:0]  settle;
  logic        samples_valid;
  logic        act;
  logic        enable;
  logic [3:0]  status;
  logic [3:0]  clear;
  logic [31:0] tiles;
  logic [31:0] errors;

  bit_synchronizer #(.RESET_VALUE(1'b0)) u_request (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  bit_synchronizer #(.RESET_VALUE(1'b1)) u_refresh (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (refresh_pending),
    .data_out (refresh_seen)
  );

  // synchronizer outputs hold real samples from the second edge after reset
  always_ff @(posedge clock) begin
    if (!reset_n)
      settle <= 2'b00;
    else
      settle <= {settle[0], 1'b1};
  end

  assign samples_valid = settle[1];

  // A request that is still up after a reset may have been answered before
  // it, and the APB side may be taking that answer. The core therefore stays
  // in reset towards the APB side until it samples the request low, and the
  // APB side ends such an access with an error.
  always_ff @(posedge clock) begin
    if (!reset_n)
      in_reset <= 1'b1;
    else if (samples_valid && !request_seen)
      in_reset <= 1'b0;
  end

  // the command is held while the request is up, so it is read here as is
  assign act = request_seen && !acknowledge && !in_reset;

  always_ff @(posedge clock) begin
    if (!reset_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_seen && !in_reset;
  end

  // core copy of CONTROL
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      enable <= 1'b0;
      gate_off <= 1'b0;
      configured <= 1'b0;
    end else if (act && command_write && command_register == CONTROL) begin
      enable <= command_data[0];
      gate_off <= command_data[1];
      configured <= 1'b1;
    end
  end

  assign allow = enable && configured && !refresh_seen;

  // a new error wins over its clear
  assign clear = act && command_write && command_register == STATUS ? command_data : 4'd0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      status <= '0;
      tiles <= '0;
      errors <= '0;
    end else begin
      status <= (status & ~clear) | (error_valid ? error_bits : 4'd0);
      tiles <= tiles + 32'(retire);
      errors <= errors + 32'(error_valid && error_bits != 4'd0);
    end
  end

  always_ff @(posedge clock) begin
    if (act && !command_write) begin
      if (command_register == TILES)
        read_value <= tiles;
      else if (command_register == ERRORS)
        read_value <= errors;
      else
        read_value <= {23'd0, idle, 4'd0, status};
    end
  end

endmodule
