module anchor_reconstruction (
  input  logic          clock,
  input  logic          reset_n,

  // predictor of the pixel in the second unpacker stage
  input  logic          select_valid,
  input  logic [2:0]    pixel,
  input  logic [1:0]    predictor,
  input  logic          top_row,
  input  logic          row_valid,
  input  logic [255:0]  base,
  input  logic [1023:0] bank_data,
  output logic          predictor_error,

  // anchor stage
  input  logic [255:0]  residual,
  output logic [255:0]  result,
  output logic          result_valid,
  output logic [2:0]    result_pixel
);

  logic [255:0] above [4];
  logic [255:0] above_operand;
  logic         use_left;
  logic         use_above;
  logic [255:0] operand;
  logic         take_left;
  logic         add_valid;
  logic [2:0]   add_pixel;
  logic [255:0] sum;

  // left needs x > 0, above at y = 0 needs a stored row and a tile below the top
  assign use_left = predictor == 2'd1 && pixel[1:0] != 2'd0;
  assign use_above = predictor == 2'd2 && (pixel[2] || (!top_row && row_valid));
  assign predictor_error = predictor != 2'd0 && !use_left && !use_above;

  // stored row pixels 0 and 2 come straight from the banks, 1 and 3 a cycle
  // after their read, and row 1 takes the decoded row 0
  always_comb begin
    if (pixel == 3'd0)
      above_operand = bank_data[255:0];
    else if (pixel == 3'd2)
      above_operand = bank_data[767:512];
    else
      above_operand = above[pixel[1:0]];
  end

  always_ff @(posedge clock) begin
    if (select_valid) begin
      operand <= use_above ? above_operand : base;
      take_left <= use_left;
    end
  end

  always_ff @(posedge clock) begin
    if (select_valid && pixel == 3'd0)
      above[1] <= bank_data[511:256];
    if (select_valid && pixel == 3'd2)
      above[3] <= bank_data[1023:768];
    if (result_valid && !result_pixel[2])
      above[result_pixel[1:0]] <= result;
  end

  // the loop, with the previous result as the left prediction
  always_comb begin
    for (int channel = 0; channel < 32; channel++)
      sum[8 * channel +: 8] = (take_left ? result[8 * channel +: 8] : operand[8 * channel +: 8]) + residual[8 * channel +: 8];
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      add_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      add_valid <= select_valid;
      result_valid <= add_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (select_valid)
      add_pixel <= pixel;
    if (add_valid) begin
      result_pixel <= add_pixel;
      result <= sum;
    end
  end

endmodule
