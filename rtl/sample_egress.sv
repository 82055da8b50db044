module sample_egress #(
  parameter  int LANES = 4,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  port_reset_n,

  input  logic [LANES-1:0]      lane_row_ready,
  input  logic [1024*LANES-1:0] lane_row_data,
  input  logic [4*LANES-1:0]    lane_row_pixel_valid,
  input  logic [LANES-1:0]      lane_row_last,
  input  logic [16*LANES-1:0]   lane_row_tag,
  output logic [LANES-1:0]      lane_take,

  output logic                  smp_valid,
  input  logic                  smp_ready,
  output logic [1023:0]         smp_data,
  output logic [3:0]            smp_pixel_valid,
  output logic                  smp_last,
  output logic [15:0]           smp_tag,
  output logic                  retire
);

  // lanes 0 and 1 merge in one half, lanes 2 and 3 in the other
  localparam int HALF = LANES / 2;
  localparam int HALF_BITS = HALF > 1 ? $clog2(HALF) : 1;

  logic [1:0]           merge_valid;
  logic [1023:0]        merge_data [2];
  logic [3:0]           merge_pixel_valid [2];
  logic [1:0]           merge_last;
  logic [15:0]          merge_tag [2];
  logic [HALF_BITS-1:0] merge_lane [2];
  logic [1:0]           merge_free;
  logic [1:0]           merge_take;
  logic [LANE_BITS-1:0] merge_source [2];

  logic                 second_half;
  logic [LANE_BITS-1:0] second_count;
  logic                 second_take;

  logic                 output_valid;
  logic                 output_load;
  logic                 output_fill;
  logic                 skid_valid;
  logic [1023:0]        skid_data;
  logic [3:0]           skid_pixel_valid;
  logic                 skid_last;
  logic [15:0]          skid_tag;

  // the halves take turns at the second level, LANES rows each
  assign second_take = merge_valid[second_half] && !skid_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      second_half <= 1'b0;
      second_count <= '0;
    end else if (second_take) begin
      second_count <= second_count + 1'b1;
      if (second_count == LANE_BITS'(LANES - 1))
        second_half <= !second_half;
    end
  end

  // each half takes its lanes' rows in tile order
  for (genvar half = 0; half < 2; half++) begin : g_half
    assign merge_source[half] = LANE_BITS'(half * HALF) + LANE_BITS'(merge_lane[half]);
    assign merge_free[half] = !merge_valid[half] || (second_take && second_half == half[0]);
    assign merge_take[half] = merge_free[half] && lane_row_ready[merge_source[half]];

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        merge_valid[half] <= 1'b0;
        merge_lane[half] <= '0;
      end else begin
        merge_valid[half] <= merge_take[half] || !merge_free[half];
        if (merge_take[half] && lane_row_last[merge_source[half]])
          merge_lane[half] <= merge_lane[half] == HALF_BITS'(HALF - 1) ? '0 : merge_lane[half] + 1'b1;
      end
    end

    always_ff @(posedge clock) begin
      if (merge_take[half]) begin
        merge_data[half] <= lane_row_data[1024 * merge_source[half] +: 1024];
        merge_pixel_valid[half] <= lane_row_pixel_valid[4 * merge_source[half] +: 4];
        merge_last[half] <= lane_row_last[merge_source[half]];
        merge_tag[half] <= lane_row_tag[16 * merge_source[half] +: 16];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_take
    assign lane_take[lane] = merge_take[lane / HALF] && merge_source[lane / HALF] == LANE_BITS'(lane);
  end

  // output register with a skid register, so smp_ready reaches no further
  assign output_load = !output_valid || smp_ready;
  assign output_fill = output_load && (skid_valid || second_take);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
      retire <= 1'b0;
    end else begin
      retire <= output_valid && smp_ready && smp_last;
      if (output_load) begin
        output_valid <= skid_valid || second_take;
        skid_valid <= 1'b0;
      end else if (second_take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (second_take && !output_load) begin
      skid_data <= merge_data[second_half];
      skid_pixel_valid <= merge_pixel_valid[second_half];
      skid_last <= merge_last[second_half];
      skid_tag <= merge_tag[second_half];
    end
  end

  always_ff @(posedge clock) begin
    if (output_fill)
      smp_data <= skid_valid ? skid_data : merge_data[second_half];
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      smp_pixel_valid <= '0;
      smp_last <= 1'b0;
      smp_tag <= '0;
    end else if (output_fill) begin
      smp_pixel_valid <= skid_valid ? skid_pixel_valid : merge_pixel_valid[second_half];
      smp_last <= skid_valid ? skid_last : merge_last[second_half];
      smp_tag <= skid_valid ? skid_tag : merge_tag[second_half];
    end
  end

  assign smp_valid = output_valid && port_reset_n;

endmodule
