module line_store (
  input  logic         clock,
  input  logic         reset_n,

  input  logic         assign_line,
  input  logic         write,
  input  logic [1:0]   write_row,
  input  logic [255:0] write_data,
  input  logic         write_end,
  input  logic         write_has_beat1,
  input  logic         write_length_error,
  output logic         empty,

  output logic         line_available,
  output logic         reading,
  input  logic         move_start,
  output logic         read_valid,
  output logic [1:0]   read_row,
  output logic [255:0] read_data,
  output logic         move_done,
  output logic         move_has_beat1,
  output logic         move_length_error
);

  logic [5:0]  write_line;
  logic [5:0]  read_line;
  logic [6:0]  assigned_lines;
  logic [6:0]  complete_lines;
  logic [63:0] line_has_beat1;
  logic [63:0] line_length_error;
  logic        any_complete;
  logic        moving;
  logic [2:0]  rows_requested;
  logic        read_issue;
  logic [1:0]  last_row;
  logic [7:0]  address;
  logic        next_moving;
  logic [2:0]  next_rows_requested;
  logic        next_has_beat1;

  assign empty = assigned_lines == '0;
  assign line_available = any_complete && !moving;
  // reads of the oldest line go first, and the ingress holds its rows back
  // meanwhile. A line of one beat has no residual rows to move.
  assign last_row = move_has_beat1 ? 2'd3 : 2'd1;
  assign read_issue = moving && rows_requested <= 3'(last_row);
  assign address = read_issue ? {read_line, rows_requested[1:0]} : {write_line, write_row};
  assign move_done = read_valid && read_row == last_row;

  // the ingress gets its own copy of read_issue, registered from the next
  // state. The copy has no other load, so it sits by the ingress, and the
  // store's reads reach the ingress's port choice from a register.
  assign next_moving = move_start || (moving && !move_done);
  assign next_rows_requested = move_start ? 3'd0 : rows_requested + 3'(read_issue);
  assign next_has_beat1 = move_start ? line_has_beat1[read_line] : move_has_beat1;

  always_ff @(posedge clock) begin
    if (!reset_n)
      reading <= 1'b0;
    else
      reading <= next_moving && next_rows_requested <= (next_has_beat1 ? 3'd3 : 3'd1);
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_line <= '0;
      read_line <= '0;
      assigned_lines <= '0;
      complete_lines <= '0;
      any_complete <= 1'b0;
      moving <= 1'b0;
      rows_requested <= '0;
      read_valid <= 1'b0;
    end else begin
      assigned_lines <= assigned_lines + 7'(assign_line) - 7'(move_start);
      complete_lines <= complete_lines + 7'(write_end) - 7'(move_start);
      any_complete <= write_end || complete_lines > 7'(move_start);
      read_valid <= read_issue;
      if (write_end)
        write_line <= write_line + 6'd1;
      if (move_start) begin
        moving <= 1'b1;
        rows_requested <= '0;
      end else if (read_issue) begin
        rows_requested <= rows_requested + 3'd1;
      end
      if (move_done) begin
        moving <= 1'b0;
        read_line <= read_line + 6'd1;
      end
    end
  end

  // the ingress keeps its rows back while the store reads, by its own copy
  // of the read flag
  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!(write && read_issue));
      assert (reading == read_issue);
    end
  end

  always_ff @(posedge clock) begin
    if (read_issue)
      read_row <= rows_requested[1:0];
  end

  always_ff @(posedge clock) begin
    if (move_start) begin
      move_has_beat1 <= line_has_beat1[read_line];
      move_length_error <= line_length_error[read_line];
    end
  end

  always_ff @(posedge clock) begin
    if (write_end) begin
      line_has_beat1[write_line] <= write_has_beat1;
      line_length_error[write_line] <= write_length_error;
    end
  end

  // four macros side by side, four rows a line
  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    sram_256x64 u_sram (
      .clock      (clock),
      .enable     (write || read_issue),
      .write      (write),
      .address    (address),
      .write_data (write_data[64 * macro +: 64]),
      .read_data  (read_data[64 * macro +: 64])
    );
  end

endmodule
