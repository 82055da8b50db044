module color_decoder #(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [63:0]   desc_data,

  input  logic          line_valid,
  output logic          line_ready,
  input  logic [511:0]  line_data,
  input  logic          line_last,

  output logic          smp_valid,
  input  logic          smp_ready,
  output logic [1023:0] smp_data,
  output logic [3:0]    smp_pixel_valid,
  output logic          smp_last,
  output logic [15:0]   smp_tag,

  input  logic          pclk,
  input  logic          presetn,
  input  logic          apb_sel,
  input  logic          apb_enable,
  input  logic          apb_write,
  input  logic [11:0]   apb_addr,
  input  logic [31:0]   apb_wdata,
  output logic [31:0]   apb_rdata,
  output logic          apb_ready,
  output logic          apb_slverr,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  localparam int LANE_BITS = $clog2(LANES);

  // one gate per lane, then the anchor store, the ingress and the egress
  localparam int STORE_GATE = LANES;
  localparam int INGRESS_GATE = LANES + 1;
  localparam int EGRESS_GATE = LANES + 2;
  localparam int GATES = LANES + 3;

  logic                  core_reset_n;
  logic                  apb_reset_n;
  logic [2:0]            core_port_reset_n;
  logic                  apb_port_reset_n;
  logic                  test_enable;
  logic [GATES-1:0]      gate_work;
  logic [GATES-1:0]      gate_enable;
  logic [GATES-1:0]      gated_clock;

  logic                  request;
  logic                  command_write;
  logic [1:0]            command_register;
  logic [3:0]            command_data;
  logic                  acknowledge;
  logic [31:0]           read_value;
  logic                  configured;
  logic                  core_in_reset;
  logic                  refresh_pending;
  logic                  allow;
  logic                  gate_off;

  logic [6:0]            descriptor_count;
  logic [63:0]           descriptor_beats;
  logic [LANES-1:0]      lane_work;
  logic                  block_work;
  logic                  descriptor_arriving;
  logic                  idle;
  logic                  ingress_work;

  logic                  start_valid;
  logic [LANE_BITS-1:0]  start_lane;
  logic [7:0]            start_column;
  logic                  start_top_row;
  logic [7:0]            start_mask;
  logic [15:0]           start_tag;

  logic [511:0]          beat_data;
  logic [LANES-1:0]      bypass_write;
  logic                  bypass_first;
  logic                  bypass_half;
  logic [LANES-1:0]      bypass_end;
  logic                  bypass_has_beat1;
  logic                  bypass_length_error;
  logic [LANES-1:0]      store_assign;
  logic [LANES-1:0]      store_write;
  logic [LANES-1:0]      store_from_hold;
  logic [1:0]            store_row;
  logic [255:0]          hold_data;
  logic [1:0]            hold_row;
  logic [LANES-1:0]      store_end;
  logic                  store_has_beat1;
  logic                  store_length_error;

  logic [LANES-1:0]      lane_can_bypass;
  logic [LANES-1:0]      lane_reading;
  logic [LANES-1:0]      lane_buffer_ready;
  logic [LANES-1:0]      lane_slot_free;
  logic [256*LANES-1:0]  lane_result;
  logic [LANES-1:0]      lane_row_ready;
  logic [1024*LANES-1:0] lane_row_data;
  logic [4*LANES-1:0]    lane_row_pixel_valid;
  logic [LANES-1:0]      lane_row_last;
  logic [16*LANES-1:0]   lane_row_tag;
  logic [LANES-1:0]      lane_take;
  logic [LANES-1:0]      lane_error_valid;
  logic [4*LANES-1:0]    lane_error_bits;
  logic                  error_valid;
  logic [3:0]            error_bits;

  logic [1023:0]         bank_data;
  logic                  row_valid;
  logic                  retire;

  // resets, with copies for desc_ready, line_ready and smp_valid
  reset_synchronizer #(.COPIES(3)) u_core_reset (
    .clock                (clk),
    .reset_n              (rst_n),
    .test_mode            (test_mode),
    .synchronized_reset_n (core_reset_n),
    .port_reset_n         (core_port_reset_n)
  );

  reset_synchronizer #(.COPIES(1)) u_apb_reset (
    .clock                (pclk),
    .reset_n              (presetn),
    .test_mode            (test_mode),
    .synchronized_reset_n (apb_reset_n),
    .port_reset_n         (apb_port_reset_n)
  );

  // root clock gates, open while the core is in reset
  assign test_enable = scan_en || test_mode;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      gate_work[lane] = lane_work[lane];
    gate_work[STORE_GATE] = block_work;
    gate_work[INGRESS_GATE] = ingress_work || descriptor_arriving;
    gate_work[EGRESS_GATE] = block_work;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      gate_enable <= '1;
    else
      gate_enable <= gate_work;
  end

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    clock_gate u_gate (
      .clock       (clk),
      .enable      (gate_enable[gate] || gate_off || !core_reset_n),
      .test_enable (test_enable),
      .gated_clock (gated_clock[gate])
    );
  end

  // registers in both domains
  apb_registers #(.LANES(LANES)) u_apb (
    .clock            (pclk),
    .reset_n          (apb_reset_n),
    .port_reset_n     (apb_port_reset_n),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_addr         (apb_addr),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .request          (request),
    .command_write    (command_write),
    .command_register (command_register),
    .command_data     (command_data),
    .acknowledge      (acknowledge),
    .read_value       (read_value),
    .configured       (configured),
    .core_in_reset    (core_in_reset),
    .refresh_pending  (refresh_pending)
  );

  core_registers u_core (
    .clock            (clk),
    .reset_n          (core_reset_n),
    .request          (request),
    .command_write    (command_write),
    .command_register (command_register),
    .command_data     (command_data),
    .acknowledge      (acknowledge),
    .read_value       (read_value),
    .configured       (configured),
    .in_reset         (core_in_reset),
    .refresh_pending  (refresh_pending),
    .allow            (allow),
    .gate_off         (gate_off),
    .error_valid      (error_valid),
    .error_bits       (error_bits),
    .retire           (retire),
    .idle             (idle)
  );

  // descriptors
  tile_sequencer #(.LANES(LANES)) u_sequencer (
    .clock               (clk),
    .reset_n             (core_reset_n),
    .port_reset_n        (core_port_reset_n[0]),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_data           (desc_data),
    .allow               (allow),
    .descriptor_count    (descriptor_count),
    .descriptor_beats    (descriptor_beats),
    .lane_buffer_ready   (lane_buffer_ready),
    .lane_slot_free      (lane_slot_free),
    .start_valid         (start_valid),
    .start_lane          (start_lane),
    .start_column        (start_column),
    .start_top_row       (start_top_row),
    .start_mask          (start_mask),
    .start_tag           (start_tag),
    .retire              (retire),
    .lane_work           (lane_work),
    .block_work          (block_work),
    .descriptor_arriving (descriptor_arriving),
    .idle                (idle)
  );

  // lines
  line_ingress #(.LANES(LANES)) u_ingress (
    .clock               (gated_clock[INGRESS_GATE]),
    .reset_n             (core_reset_n),
    .port_reset_n        (core_port_reset_n[1]),
    .line_valid          (line_valid),
    .line_ready          (line_ready),
    .line_data           (line_data),
    .line_last           (line_last),
    .descriptor_count    (descriptor_count),
    .descriptor_beats    (descriptor_beats),
    .work                (ingress_work),
    .lane_can_bypass     (lane_can_bypass),
    .lane_reading        (lane_reading),
    .beat_data           (beat_data),
    .bypass_write        (bypass_write),
    .bypass_first        (bypass_first),
    .bypass_half         (bypass_half),
    .bypass_end          (bypass_end),
    .bypass_has_beat1    (bypass_has_beat1),
    .bypass_length_error (bypass_length_error),
    .store_assign        (store_assign),
    .store_write         (store_write),
    .store_from_hold     (store_from_hold),
    .store_row           (store_row),
    .hold_data           (hold_data),
    .hold_row            (hold_row),
    .store_end           (store_end),
    .store_has_beat1     (store_has_beat1),
    .store_length_error  (store_length_error)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    decode_lane u_lane (
      .clock               (gated_clock[lane]),
      .reset_n             (core_reset_n),
      .beat_data           (beat_data),
      .bypass_write        (bypass_write[lane]),
      .bypass_first        (bypass_first),
      .bypass_half         (bypass_half),
      .bypass_end          (bypass_end[lane]),
      .bypass_has_beat1    (bypass_has_beat1),
      .bypass_length_error (bypass_length_error),
      .store_assign        (store_assign[lane]),
      .store_write         (store_write[lane]),
      .store_from_hold     (store_from_hold[lane]),
      .store_row           (store_row),
      .hold_data           (hold_data),
      .hold_row            (hold_row),
      .store_end           (store_end[lane]),
      .store_has_beat1     (store_has_beat1),
      .store_length_error  (store_length_error),
      .can_bypass          (lane_can_bypass[lane]),
      .reading             (lane_reading[lane]),
      .buffer_ready        (lane_buffer_ready[lane]),
      .slot_free           (lane_slot_free[lane]),
      .start               (start_valid && start_lane == LANE_BITS'(lane)),
      .start_top_row       (start_top_row),
      .start_mask          (start_mask),
      .start_tag           (start_tag),
      .bank_data           (bank_data),
      .row_valid           (row_valid),
      .result              (lane_result[256 * lane +: 256]),
      .row_ready           (lane_row_ready[lane]),
      .row_data            (lane_row_data[1024 * lane +: 1024]),
      .row_pixel_valid     (lane_row_pixel_valid[4 * lane +: 4]),
      .row_last            (lane_row_last[lane]),
      .row_tag             (lane_row_tag[16 * lane +: 16]),
      .take                (lane_take[lane]),
      .error_valid         (lane_error_valid[lane]),
      .error_bits          (lane_error_bits[4 * lane +: 4])
    );
  end

  // lanes report in distinct cycles, so their reports can be merged
  always_comb begin
    error_bits = 4'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_error_valid[lane])
        error_bits = error_bits | lane_error_bits[4 * lane +: 4];
    end
  end

  assign error_valid = |lane_error_valid;

  anchor_store #(.LANES(LANES)) u_anchor_store (
    .clock        (gated_clock[STORE_GATE]),
    .reset_n      (core_reset_n),
    .start_valid  (start_valid),
    .start_lane   (start_lane),
    .start_column (start_column),
    .lane_result  (lane_result),
    .bank_data    (bank_data),
    .row_valid    (row_valid)
  );

  // samples
  sample_egress #(.LANES(LANES)) u_egress (
    .clock                (gated_clock[EGRESS_GATE]),
    .reset_n              (core_reset_n),
    .port_reset_n         (core_port_reset_n[2]),
    .lane_row_ready       (lane_row_ready),
    .lane_row_data        (lane_row_data),
    .lane_row_pixel_valid (lane_row_pixel_valid),
    .lane_row_last        (lane_row_last),
    .lane_row_tag         (lane_row_tag),
    .lane_take            (lane_take),
    .smp_valid            (smp_valid),
    .smp_ready            (smp_ready),
    .smp_data             (smp_data),
    .smp_pixel_valid      (smp_pixel_valid),
    .smp_last             (smp_last),
    .smp_tag              (smp_tag),
    .retire               (retire)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
