module apb_registers #(
  parameter int LANES = 4
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        port_reset_n,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // handshake with the core
  output logic        request,
  output logic        command_write,
  output logic [1:0]  command_register,
  output logic [3:0]  command_data,
  input  logic        acknowledge,
  input  logic [31:0] read_value,
  input  logic        configured,
  input  logic        core_in_reset,
  output logic        refresh_pending
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;

  logic        acknowledge_seen;
  logic        configured_seen;
  logic        core_reset_seen;
  logic [1:0]  settle;
  logic        samples_valid;

  logic [1:0]  control;
  logic        control_dirty;
  logic        control_wanted;
  logic [1:0]  handshake;
  logic        serving_access;

  logic        ready_register;
  logic        access;
  logic [9:0]  word;
  logic        needs_core;
  logic        known;
  logic        local_access;
  logic        core_answer;
  logic        core_refused;
  logic        launch_control;
  logic        launch_access;
  logic [31:0] local_data;

  bit_synchronizer #(.RESET_VALUE(1'b1)) u_acknowledge (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  bit_synchronizer #(.RESET_VALUE(1'b0)) u_configured (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (configured),
    .data_out (configured_seen)
  );

  bit_synchronizer #(.RESET_VALUE(1'b1)) u_core_reset (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (core_in_reset),
    .data_out (core_reset_seen)
  );

  // The synchronizer outputs hold real samples from the second edge after
  // reset. Until then an access that needs the core waits, and the handshake
  // stays in DRAIN.
  always_ff @(posedge clock) begin
    if (!reset_n)
      settle <= 2'b00;
    else
      settle <= {settle[0], 1'b1};
  end

  assign samples_valid = settle[1];

  // access decode
  assign access = apb_sel && apb_enable && !ready_register;
  assign word = apb_addr[11:2];
  assign needs_core = word == 10'd1 || word == 10'd2 || word == 10'd3;
  assign known = word <= 10'd4;
  assign local_access = access && !needs_core;
  assign core_refused = access && needs_core && samples_valid && core_reset_seen;
  assign core_answer = access && serving_access && handshake == WAIT && acknowledge_seen && !core_reset_seen;

  always_comb begin
    if (apb_write || !known)
      local_data = 32'd0;
    else if (word == 10'd0)
      local_data = {30'd0, control};
    else
      local_data = {16'd0, 8'd1, 8'(LANES)};
  end

  // CONTROL goes to the core after a write, after either reset and whenever
  // the core is out of reset without it
  assign control_wanted = !core_reset_seen && (control_dirty || refresh_pending || !configured_seen);
  assign launch_control = handshake == IDLE && control_wanted;
  assign launch_access = handshake == IDLE && !control_wanted && access && needs_core && !core_reset_seen;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      control <= 2'b01;
      control_dirty <= 1'b0;
      refresh_pending <= 1'b1;
    end else begin
      if (launch_control)
        control_dirty <= 1'b0;
      if (handshake == WAIT && !serving_access && acknowledge_seen)
        refresh_pending <= 1'b0;
      if (local_access && apb_write && word == 10'd0) begin
        control <= apb_wdata[1:0];
        control_dirty <= 1'b1;
      end
    end
  end

  // four-phase handshake
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      handshake <= DRAIN;
      request <= 1'b0;
      serving_access <= 1'b0;
    end else begin
      case (handshake)
        IDLE: begin
          if (launch_control || launch_access) begin
            handshake <= WAIT;
            request <= 1'b1;
            serving_access <= launch_access;
          end
        end
        WAIT: begin
          if (acknowledge_seen || core_reset_seen) begin
            handshake <= DRAIN;
            request <= 1'b0;
          end
        end
        default: begin
          if (samples_valid && !acknowledge_seen)
            handshake <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (launch_control) begin
      command_write <= 1'b1;
      command_register <= 2'd0;
      command_data <= {2'd0, control};
    end else if (launch_access) begin
      command_write <= apb_write;
      command_register <= word[1:0];
      command_data <= apb_wdata[3:0];
    end
  end

  // response, at least one wait state
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ready_register <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else if (ready_register) begin
      ready_register <= 1'b0;
    end else if (local_access) begin
      ready_register <= 1'b1;
      apb_slverr <= !known;
      apb_rdata <= local_data;
    end else if (core_refused) begin
      ready_register <= 1'b1;
      apb_slverr <= 1'b1;
      apb_rdata <= '0;
    end else if (core_answer) begin
      ready_register <= 1'b1;
      apb_slverr <= 1'b0;
      apb_rdata <= apb_write ? 32'd0 : read_value;
    end
  end

  assign apb_ready = ready_register && port_reset_n;

endmodule
