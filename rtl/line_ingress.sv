module line_ingress #(
  parameter  int LANES = 4,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic             clock,
  input  logic             reset_n,

  input  logic             line_valid,
  output logic             line_ready,
  input  logic [511:0]     line_data,
  input  logic             line_last,

  input  logic [6:0]       descriptor_count,
  input  logic [63:0]      descriptor_beats,
  output logic             work,

  input  logic [LANES-1:0] lane_can_bypass,
  output logic [LANES-1:0] assign_valid,
  output logic             assign_store,
  output logic [511:0]     beat_data,
  output logic [LANES-1:0] bypass_write,
  output logic             bypass_half,
  output logic [LANES-1:0] bypass_end,
  output logic [LANES-1:0] store_write,
  output logic [1:0]       store_row,
  output logic [255:0]     store_data,
  output logic [LANES-1:0] store_end,
  output logic             line_has_beat1,
  output logic             line_length_error
);

  logic                 ready_register;
  logic                 beat_valid;
  logic                 beat_last;
  logic                 beat_hold;
  logic [1:0]           beat_count;
  logic                 header_beats;

  logic [6:0]           line_index;
  logic [6:0]           decided_index;
  logic [1:0]           line_store_mode;
  logic [1:0]           next_store_mode;

  logic [LANE_BITS-1:0] lane;
  logic                 store_mode;
  logic                 beat_kept;
  logic                 beat_done;
  logic                 line_done;
  logic                 pending_last;
  logic                 descriptor_two_beats;
  logic                 header_two_beats;

  logic [6:0]           next_line_index;
  logic [6:0]           receive_index;
  logic [6:0]           decided_ahead;
  logic                 decide;
  logic [LANE_BITS-1:0] decide_lane;
  logic                 decide_store;
  logic [6:0]           ready_ahead;
  logic                 receive_store;

  // beat register at the pins
  always_ff @(posedge clock) begin
    if (!reset_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= line_valid && ready_register;
  end

  always_ff @(posedge clock) begin
    if (ready_register) begin
      beat_data <= line_data;
      beat_last <= line_last;
    end
  end

  // current line
  assign lane = line_index[LANE_BITS-1:0];
  assign store_mode = line_store_mode[line_index[0]];
  assign beat_kept = !beat_count[1];
  assign beat_done = (beat_valid && !store_mode) || beat_hold;
  assign line_done = beat_done && beat_last;
  assign pending_last = (beat_valid || beat_hold) && beat_last;

  // a stored beat stays a second cycle for its upper row
  for (genvar index = 0; index < LANES; index++) begin : g_lane
    assign bypass_write[index] = beat_valid && !store_mode && beat_kept && lane == index;
    assign bypass_end[index] = beat_valid && !store_mode && beat_last && lane == index;
    assign store_write[index] = (beat_valid || beat_hold) && store_mode && beat_kept && lane == index;
    assign store_end[index] = beat_hold && beat_last && lane == index;
  end

  assign bypass_half = beat_count[0];
  assign store_row = {beat_count[0], beat_hold};
  assign store_data = beat_hold ? beat_data[511:256] : beat_data[255:0];

  // length check at the last beat
  assign descriptor_two_beats = descriptor_beats[line_index[5:0]];
  assign header_two_beats = (beat_count == 2'd0) ? beat_data[56] : header_beats;
  assign line_has_beat1 = beat_count != 2'd0;
  assign line_length_error = beat_count[1] || (beat_count[0] != descriptor_two_beats) || (header_two_beats != descriptor_two_beats);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat_hold <= 1'b0;
      beat_count <= 2'd0;
      line_index <= '0;
    end else begin
      beat_hold <= beat_valid && store_mode;
      if (line_done) begin
        beat_count <= 2'd0;
        line_index <= line_index + 7'd1;
      end else if (beat_done && beat_kept) begin
        beat_count <= beat_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (beat_done && beat_count == 2'd0)
      header_beats <= beat_data[56];
  end

  // bypass or store is decided for up to two lines ahead
  assign next_line_index = line_index + 7'(line_done);
  assign receive_index = line_index + 7'(pending_last);
  assign decided_ahead = decided_index - next_line_index;
  assign decide = decided_index != descriptor_count && decided_ahead < 7'd2;
  assign decide_lane = decided_index[LANE_BITS-1:0];
  assign decide_store = !lane_can_bypass[decide_lane];

  always_comb begin
    next_store_mode = line_store_mode;
    if (decide)
      next_store_mode[decided_index[0]] = decide_store;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      decided_index <= '0;
      line_store_mode <= 2'b00;
      assign_valid <= '0;
    end else begin
      decided_index <= decided_index + 7'(decide);
      line_store_mode <= next_store_mode;
      for (int index = 0; index < LANES; index++)
        assign_valid[index] <= decide && decide_lane == LANE_BITS'(index);
    end
  end

  always_ff @(posedge clock) begin
    if (decide)
      assign_store <= decide_store;
  end

  // line_ready may only open for a beat whose line is decided, and the beat
  // taken at the next edge may end its line, so an open port needs two lines
  assign ready_ahead = decided_index + 7'(decide) - receive_index;
  assign receive_store = next_store_mode[receive_index[0]];

  always_ff @(posedge clock) begin
    if (!reset_n)
      ready_register <= 1'b0;
    else if (ready_register)
      ready_register <= ready_ahead >= 7'd2 && !receive_store;
    else
      ready_register <= ready_ahead >= 7'd1;
  end

  assign line_ready = ready_register && reset_n;
  assign work = line_index != descriptor_count || beat_valid || beat_hold;

endmodule
