module anchor_store #(
  parameter  int LANES = 4,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                 clock,
  input  logic                 reset_n,

  input  logic                 start_valid,
  input  logic [LANE_BITS-1:0] start_lane,
  input  logic [7:0]           start_column,
  input  logic [256*LANES-1:0] lane_result,

  output logic [1023:0]        bank_data,
  output logic                 row_valid
);

  // entry k holds the tile that started k cycles ago
  localparam int DEPTH = 12;

  logic [DEPTH-1:0]     history_valid;
  logic [LANE_BITS-1:0] history_lane [DEPTH];
  logic [7:0]           history_column [DEPTH];
  logic [255:0]         column_valid;
  logic [255:0]         write_data [4];
  logic [3:0]           bank_read;
  logic [3:0]           bank_write;
  logic [7:0]           bank_address [4];

  always_ff @(posedge clock) begin
    if (!reset_n)
      history_valid <= '0;
    else
      history_valid <= {history_valid[DEPTH-2:0], start_valid};
  end

  always_ff @(posedge clock) begin
    history_lane[0] <= start_lane;
    history_column[0] <= start_column;
    for (int entry = 1; entry < DEPTH; entry++) begin
      history_lane[entry] <= history_lane[entry - 1];
      history_column[entry] <= history_column[entry - 1];
    end
  end

  // a column counts as stored from the start of its first tile, since the
  // sequencer keeps the tile below ten cycles behind, past the last write
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      column_valid <= '0;
      row_valid <= 1'b0;
    end else begin
      row_valid <= history_valid[0] && column_valid[history_column[0]];
      if (history_valid[0])
        column_valid[history_column[0]] <= 1'b1;
    end
  end

  // reads in even cycles after the start, writes in odd ones
  assign bank_read = {history_valid[2], history_valid[2], history_valid[0], history_valid[0]};
  assign bank_write = {history_valid[11], history_valid[11], history_valid[9], history_valid[9]};
  assign bank_address[0] = history_valid[0] ? history_column[0] : history_column[9];
  assign bank_address[1] = bank_address[0];
  assign bank_address[2] = history_valid[2] ? history_column[2] : history_column[11];
  assign bank_address[3] = bank_address[2];

  // pixels 4 to 7 leave the lane's result register in cycles 7 to 10
  always_ff @(posedge clock) begin
    if (history_valid[7])
      write_data[0] <= lane_result[256 * history_lane[7] +: 256];
    if (history_valid[8])
      write_data[1] <= lane_result[256 * history_lane[8] +: 256];
    if (history_valid[9])
      write_data[2] <= lane_result[256 * history_lane[9] +: 256];
    if (history_valid[10])
      write_data[3] <= lane_result[256 * history_lane[10] +: 256];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      sram_256x128 u_sram (
        .clock      (clock),
        .enable     (bank_read[bank] || bank_write[bank]),
        .write      (bank_write[bank]),
        .address    (bank_address[bank]),
        .write_data (write_data[bank][128 * half +: 128]),
        .read_data  (bank_data[256 * bank + 128 * half +: 128])
      );
    end
  end

endmodule
