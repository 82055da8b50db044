module line_ingress #(
  parameter  int LANES = 4,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 port_reset_n,

  input  logic                 line_valid,
  output logic                 line_ready,
  input  logic [511:0]         line_data,
  input  logic                 line_last,

  input  logic [6:0]           descriptor_count,
  input  logic [63:0]          descriptor_beats,
  output logic                 work,

  // beats into the lanes' tile buffers
  input  logic [LANES-1:0]     lane_can_bypass,
  input  logic [LANES-1:0]     lane_reading,
  output logic [511:0]         beat_data,
  output logic [LANES-1:0]     bypass_write,
  output logic                 bypass_first,
  output logic                 bypass_half,
  output logic [LANES-1:0]     bypass_end,
  output logic                 bypass_has_beat1,
  output logic                 bypass_length_error,

  // rows into the lanes' line stores
  output logic [LANES-1:0]     store_assign,
  output logic [LANES-1:0]     store_write,
  output logic [LANES-1:0]     store_from_hold,
  output logic [1:0]           store_row,
  output logic [255:0]         hold_data,
  output logic [1:0]           hold_row,
  output logic [LANES-1:0]     store_end,
  output logic                 store_has_beat1,
  output logic                 store_length_error
);

  logic                 ready_register;
  logic                 pin_valid;
  logic [511:0]         pin_data;
  logic                 pin_last;
  logic                 skid_valid;
  logic [511:0]         skid_data;
  logic                 skid_last;
  logic                 beat_valid;
  logic                 beat_last;

  logic [1:0]           beat_count;
  logic                 header_beats;
  logic [6:0]           line_index;
  logic                 line_store_mode;

  logic                 hold_valid;
  logic                 hold_write;
  logic [LANE_BITS-1:0] hold_lane;
  logic                 hold_end;
  logic                 hold_done;

  logic [LANE_BITS-1:0] lane;
  logic                 first_beat;
  logic                 store_mode;
  logic                 beat_kept;
  logic                 blocked;
  logic                 advance;
  logic                 skid_next;
  logic [1:0]           lasts_held;
  logic                 descriptor_two_beats;
  logic                 header_two_beats;
  logic                 line_has_beat1;
  logic                 line_length_error;
  logic [6:0]           next_line_index;
  logic [6:0]           descriptors_ahead;

  // pin register, with a skid register behind it for a beat that must wait
  // while its lane's store port reads or writes the row before
  always_ff @(posedge clock) begin
    if (!reset_n)
      pin_valid <= 1'b0;
    else
      pin_valid <= (line_valid && ready_register) || (pin_valid && skid_valid && !advance);
  end

  always_ff @(posedge clock) begin
    if (ready_register) begin
      pin_data <= line_data;
      pin_last <= line_last;
    end
  end

  // the beat at the head is the skid one when there is one
  assign beat_valid = skid_valid || pin_valid;
  assign beat_data = skid_valid ? skid_data : pin_data;
  assign beat_last = skid_valid ? skid_last : pin_last;
  assign skid_next = skid_valid ? !advance || pin_valid : pin_valid && !advance;

  always_ff @(posedge clock) begin
    if (!reset_n)
      skid_valid <= 1'b0;
    else
      skid_valid <= skid_next;
  end

  always_ff @(posedge clock) begin
    if (!skid_valid || advance) begin
      skid_data <= pin_data;
      skid_last <= pin_last;
    end
  end

  // bypass or store is chosen at the first beat of a line
  assign lane = line_index[LANE_BITS-1:0];
  assign first_beat = beat_count == 2'd0;
  assign store_mode = first_beat ? !lane_can_bypass[lane] : line_store_mode;
  assign beat_kept = !beat_count[1];

  // a stored beat writes its lower row now and its upper row from the hold
  // in the next cycle, and reads of the lane's store go first
  assign hold_done = hold_valid && (!hold_write || !lane_reading[hold_lane]);
  assign blocked = store_mode && ((hold_valid && !hold_done) || (beat_kept && (lane_reading[lane] || (hold_valid && hold_write && hold_lane == lane))));
  assign advance = beat_valid && !blocked;

  // length check at the last beat
  assign descriptor_two_beats = descriptor_beats[line_index[5:0]];
  assign header_two_beats = first_beat ? beat_data[56] : header_beats;
  assign line_has_beat1 = !first_beat;
  assign line_length_error = beat_count[1] || (beat_count[0] != descriptor_two_beats) || (header_two_beats != descriptor_two_beats);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat_count <= 2'd0;
      line_index <= '0;
    end else if (advance && beat_last) begin
      beat_count <= 2'd0;
      line_index <= line_index + 7'd1;
    end else if (advance && beat_kept) begin
      beat_count <= beat_count + 2'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (advance && first_beat) begin
      header_beats <= beat_data[56];
      line_store_mode <= store_mode;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      hold_valid <= 1'b0;
    else
      hold_valid <= (advance && store_mode) || (hold_valid && !hold_done);
  end

  always_ff @(posedge clock) begin
    if (advance && store_mode) begin
      hold_write <= beat_kept;
      hold_lane <= lane;
      hold_row <= {beat_count[0], 1'b1};
      hold_end <= beat_last;
      hold_data <= beat_data[511:256];
      store_has_beat1 <= line_has_beat1;
      store_length_error <= line_length_error;
    end
  end

  for (genvar index = 0; index < LANES; index++) begin : g_lane
    assign bypass_write[index] = advance && !store_mode && beat_kept && lane == index;
    assign bypass_end[index] = advance && !store_mode && beat_last && lane == index;
    assign store_assign[index] = advance && store_mode && first_beat && lane == index;
    assign store_from_hold[index] = hold_done && hold_write && hold_lane == index;
    assign store_write[index] = store_from_hold[index] || (advance && store_mode && beat_kept && lane == index);
    assign store_end[index] = hold_done && hold_end && hold_lane == index;
  end

  assign bypass_first = first_beat;
  assign bypass_half = beat_count[0];
  assign bypass_has_beat1 = line_has_beat1;
  assign bypass_length_error = line_length_error;
  assign store_row = {beat_count[0], 1'b0};

  // line_ready opens only for a beat whose descriptor is held. With the port
  // open the next beat may end its line, so two descriptors are needed then.
  assign next_line_index = line_index + 7'(advance && beat_last);
  assign lasts_held = 2'(skid_valid && skid_last && !advance) + 2'(pin_valid && pin_last && (skid_valid || !advance));
  assign descriptors_ahead = descriptor_count - next_line_index - 7'(lasts_held);

  always_ff @(posedge clock) begin
    if (!reset_n)
      ready_register <= 1'b0;
    else if (ready_register)
      ready_register <= !skid_next && descriptors_ahead >= 7'd2;
    else
      ready_register <= !skid_next && descriptors_ahead >= 7'd1;
  end

  assign line_ready = ready_register && port_reset_n;
  assign work = line_index != descriptor_count || beat_valid || hold_valid;

endmodule
