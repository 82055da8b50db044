module tile_sequencer #(
  parameter  int LANES = 4,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 port_reset_n,

  input  logic                 desc_valid,
  output logic                 desc_ready,
  input  logic [63:0]          desc_data,
  input  logic                 allow,

  output logic [6:0]           descriptor_count,
  output logic [63:0]          descriptor_beats,

  input  logic [LANES-1:0]     lane_buffer_ready,
  input  logic [LANES-1:0]     lane_slot_free,
  output logic                 start_valid,
  output logic [LANE_BITS-1:0] start_lane,
  output logic [7:0]           start_column,
  output logic                 start_top_row,
  output logic [7:0]           start_mask,
  output logic [15:0]          start_tag,

  input  logic                 retire,
  output logic [LANES-1:0]     lane_work,
  output logic                 block_work,
  output logic                 descriptor_arriving,
  output logic                 idle
);

  logic                 ready_register;
  logic                 taken;
  logic [7:0]           taken_column;
  logic                 taken_top_row;
  logic                 taken_beats;
  logic [7:0]           taken_mask;
  logic [15:0]          taken_tag;

  logic [7:0]           ring_column [64];
  logic [63:0]          ring_top_row;
  logic [63:0]          ring_beats;
  logic [7:0]           ring_mask [64];
  logic [15:0]          ring_tag [64];

  logic [6:0]           write_pointer;
  logic [6:0]           dispatch_pointer;
  logic [6:0]           retire_pointer;
  logic [6:0]           held;

  logic                 head_valid;
  logic [7:0]           head_column;
  logic                 head_top_row;
  logic [7:0]           head_mask;
  logic [15:0]          head_tag;

  logic                 phase;
  logic [3:0]           history_valid;
  logic [LANE_BITS-1:0] history_lane [4];
  logic [7:0]           history_column [4];

  logic [LANE_BITS-1:0] head_lane;
  logic                 recent_lane;
  logic                 recent_column;
  logic                 start_now;
  logic [LANE_BITS-1:0] lane_offset [LANES];

  // input register
  always_ff @(posedge clock) begin
    if (!reset_n)
      taken <= 1'b0;
    else
      taken <= desc_valid && ready_register;
  end

  always_ff @(posedge clock) begin
    if (desc_valid && ready_register) begin
      taken_column <= desc_data[7:0];
      taken_top_row <= desc_data[8];
      taken_beats <= desc_data[9];
      taken_mask <= desc_data[23:16];
      taken_tag <= desc_data[47:32];
    end
  end

  // ring
  always_ff @(posedge clock) begin
    if (taken) begin
      ring_column[write_pointer[5:0]] <= taken_column;
      ring_top_row[write_pointer[5:0]] <= taken_top_row;
      ring_beats[write_pointer[5:0]] <= taken_beats;
      ring_mask[write_pointer[5:0]] <= taken_mask;
      ring_tag[write_pointer[5:0]] <= taken_tag;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= '0;
      dispatch_pointer <= '0;
      retire_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 7'(taken);
      dispatch_pointer <= dispatch_pointer + 7'(start_now);
      retire_pointer <= retire_pointer + 7'(retire);
    end
  end

  assign held = write_pointer - retire_pointer + 7'(taken);
  assign descriptor_count = write_pointer;
  assign descriptor_beats = ring_beats;

  // room for one more transfer after the one that may land at the next edge
  always_ff @(posedge clock) begin
    if (!reset_n)
      ready_register <= 1'b0;
    else
      ready_register <= allow && ({1'b0, held} + 8'(ready_register) <= 8'd63 + 8'(retire));
  end

  assign desc_ready = ready_register && port_reset_n;

  // head of the dispatch queue, one cycle behind its pointer
  always_ff @(posedge clock) begin
    if (!reset_n)
      head_valid <= 1'b0;
    else
      head_valid <= dispatch_pointer != write_pointer;
  end

  always_ff @(posedge clock) begin
    head_column <= ring_column[dispatch_pointer[5:0]];
    head_top_row <= ring_top_row[dispatch_pointer[5:0]];
    head_mask <= ring_mask[dispatch_pointer[5:0]];
    head_tag <= ring_tag[dispatch_pointer[5:0]];
  end

  // start rule, decided in every second cycle
  assign head_lane = dispatch_pointer[LANE_BITS-1:0];

  always_comb begin
    recent_column = 1'b0;
    for (int entry = 0; entry < 4; entry++) begin
      if (history_valid[entry] && history_column[entry] == head_column)
        recent_column = 1'b1;
    end
  end

  // with four lanes or more the lane order alone spaces a lane's starts
  if (LANES < 4) begin : g_lane_rule
    always_comb begin
      recent_lane = 1'b0;
      for (int entry = 0; entry < 3; entry++) begin
        if (history_valid[entry] && history_lane[entry] == head_lane)
          recent_lane = 1'b1;
      end
    end
  end else begin : g_no_lane_rule
    assign recent_lane = 1'b0;
  end

  assign start_now = phase && head_valid && lane_buffer_ready[head_lane] && lane_slot_free[head_lane] && !recent_lane && !recent_column;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      phase <= 1'b0;
      history_valid <= '0;
    end else begin
      phase <= !phase;
      if (phase)
        history_valid <= {history_valid[2:0], start_now};
    end
  end

  always_ff @(posedge clock) begin
    if (phase) begin
      history_lane[0] <= head_lane;
      history_column[0] <= head_column;
      for (int entry = 1; entry < 4; entry++) begin
        history_lane[entry] <= history_lane[entry - 1];
        history_column[entry] <= history_column[entry - 1];
      end
    end
  end

  // start register
  always_ff @(posedge clock) begin
    if (!reset_n)
      start_valid <= 1'b0;
    else
      start_valid <= start_now;
  end

  always_ff @(posedge clock) begin
    if (start_now) begin
      start_lane <= head_lane;
      start_column <= head_column;
      start_top_row <= head_top_row;
      start_mask <= head_mask;
      start_tag <= head_tag;
    end
  end

  // a lane's clock gate opens while one of the held tiles is its own
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_work
    assign lane_offset[lane] = LANE_BITS'(lane) - retire_pointer[LANE_BITS-1:0];
    assign lane_work[lane] = held > 7'(lane_offset[lane]);
  end

  assign block_work = held != '0;
  assign descriptor_arriving = taken;
  assign idle = held == '0;

endmodule
