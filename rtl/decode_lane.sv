module decode_lane (
  input  logic          clock,
  input  logic          reset_n,

  // lines from the ingress
  input  logic [511:0]  beat_data,
  input  logic          bypass_write,
  input  logic          bypass_first,
  input  logic          bypass_half,
  input  logic          bypass_end,
  input  logic          bypass_has_beat1,
  input  logic          bypass_length_error,
  input  logic          store_assign,
  input  logic          store_write,
  input  logic          store_from_hold,
  input  logic [1:0]    store_row,
  input  logic [255:0]  hold_data,
  input  logic [1:0]    hold_row,
  input  logic          store_end,
  input  logic          store_has_beat1,
  input  logic          store_length_error,
  output logic          can_bypass,
  output logic          reading,

  // tile start
  output logic          buffer_ready,
  output logic          slot_free,
  input  logic          start,
  input  logic          start_top_row,
  input  logic [7:0]    start_mask,
  input  logic [15:0]   start_tag,

  // anchor store
  input  logic [1023:0] bank_data,
  input  logic          row_valid,
  output logic [255:0]  result,

  // rows to the egress
  output logic          row_ready,
  output logic [1023:0] row_data,
  output logic [3:0]    row_pixel_valid,
  output logic          row_last,
  output logic [15:0]   row_tag,
  input  logic          take,

  output logic          error_valid,
  output logic [3:0]    error_bits
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;

  logic [1023:0] buffer [2];
  logic [1:0]    buffer_state [2];
  logic [1:0]    buffer_has_beat1;
  logic [1:0]    buffer_length_error;
  logic          fill_buffer;
  logic          next_buffer;
  logic          bypass_buffer;
  logic          move_buffer;
  logic          reserve;
  logic          bypass_target;

  logic          store_empty;
  logic          store_line_available;
  logic          move_start;
  logic          read_valid;
  logic [1:0]    read_row;
  logic [255:0]  read_data;
  logic          move_done;
  logic          move_has_beat1;
  logic          move_length_error;

  logic [63:0]   next_header;
  logic [15:0]   header_widths;
  logic [5:0]    header_width;
  logic          header_width_error;
  logic [6:0]    header_slots;
  logic [14:0]   header_offsets;
  logic [6:0]    slot_limit;
  logic          tile_overflow;
  logic          tile_used;

  logic [1023:0] line;
  logic          first_valid;
  logic [2:0]    first_pixel;
  logic          first_slot;
  logic [5:0]    first_width;
  logic          first_used;
  logic [15:0]   first_widths;
  logic [14:0]   first_offsets;
  logic [2:0]    first_errors;
  logic          first_top_row;
  logic [8:0]    start_step;
  logic [8:0]    next_step;
  logic [8:0]    step;
  logic [23:0]   pointers;

  logic          second_valid;
  logic [2:0]    second_pixel;
  logic          second_slot;
  logic          second_used;
  logic [15:0]   second_widths;
  logic [14:0]   second_offsets;
  logic [79:0]   second_signs;
  logic [2:0]    second_errors;
  logic          second_top_row;
  logic [3:0]    second_slots;
  logic [1:0]    second_predictor;
  logic [23:0]   second_pointers;
  logic [255:0]  second_base;
  logic          tile_row_valid;
  logic          pixel_row_valid;
  logic          predictor_error;
  logic          predictor_errors;

  logic [255:0]  residual;
  logic [23:0]   add_pointers;
  logic          add_slot;
  logic [23:0]   cross_pointers;
  logic          cross_slot;
  logic          result_valid;
  logic [2:0]    result_pixel;
  logic [255:0]  samples;

  logic [1023:0] rows [4];
  logic [3:0]    row_full;
  logic          write_slot;
  logic          head_slot;
  logic          head_row;
  logic [1:0]    slots_used;
  logic [7:0]    slot_mask [2];
  logic [15:0]   slot_tag [2];

  // one-hot mark of a channel's sign bit in the slot, none for a width of 0
  function automatic logic [31:0] sign_bit(input logic [4:0] offset, input logic [3:0] width);
    return width == 4'd0 ? 32'd0 : 32'd1 << (offset + 5'(width) - 5'd1);
  endfunction

  // line store
  line_store u_store (
    .clock              (clock),
    .reset_n            (reset_n),
    .assign_line        (store_assign),
    .write              (store_write),
    .write_row          (store_from_hold ? hold_row : store_row),
    .write_data         (store_from_hold ? hold_data : beat_data[255:0]),
    .write_end          (store_end),
    .write_has_beat1    (store_has_beat1),
    .write_length_error (store_length_error),
    .empty              (store_empty),
    .line_available     (store_line_available),
    .reading            (reading),
    .move_start         (move_start),
    .read_valid         (read_valid),
    .read_row           (read_row),
    .read_data          (read_data),
    .move_done          (move_done),
    .move_has_beat1     (move_has_beat1),
    .move_length_error  (move_length_error)
  );

  // tile buffers are used in turn, and a tile copies its line at the start,
  // so its buffer is free for the next line at once
  assign reserve = bypass_write && bypass_first;
  assign bypass_target = bypass_first ? fill_buffer : bypass_buffer;
  assign move_start = store_line_available && buffer_state[fill_buffer] == FREE;
  assign buffer_ready = buffer_state[next_buffer] == FULL;

  always_ff @(posedge clock) begin
    if (!reset_n)
      can_bypass <= 1'b0;
    else
      can_bypass <= store_empty && buffer_state[fill_buffer] == FREE;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      buffer_state[0] <= FREE;
      buffer_state[1] <= FREE;
      fill_buffer <= 1'b0;
      next_buffer <= 1'b0;
    end else begin
      if (reserve || move_start) begin
        buffer_state[fill_buffer] <= FILLING;
        fill_buffer <= !fill_buffer;
      end
      if (bypass_end)
        buffer_state[bypass_target] <= FULL;
      if (move_done)
        buffer_state[move_buffer] <= FULL;
      if (start) begin
        buffer_state[next_buffer] <= FREE;
        next_buffer <= !next_buffer;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reserve)
      bypass_buffer <= fill_buffer;
    if (move_start)
      move_buffer <= fill_buffer;
  end

  // writes go to constant slices. A computed offset turns into a select with
  // a negative base in the synthesis reader's netlist, and Verilator takes
  // that base as zero, so beat 1 would miss the upper half there.
  always_ff @(posedge clock) begin
    for (int index = 0; index < 2; index++) begin
      for (int half = 0; half < 2; half++) begin
        if (bypass_write && bypass_target == index[0] && bypass_half == half[0])
          buffer[index][512 * half +: 512] <= beat_data;
      end
      for (int row = 0; row < 4; row++) begin
        if (read_valid && move_buffer == index[0] && read_row == 2'(row))
          buffer[index][256 * row +: 256] <= read_data;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (bypass_end) begin
      buffer_has_beat1[bypass_target] <= bypass_has_beat1;
      buffer_length_error[bypass_target] <= bypass_length_error;
    end
    if (move_done) begin
      buffer_has_beat1[move_buffer] <= move_has_beat1;
      buffer_length_error[move_buffer] <= move_length_error;
    end
  end

  // header of the next tile, one cycle ahead of its start
  assign next_header = buffer[next_buffer][63:0];

  always_ff @(posedge clock) begin
    header_widths <= next_header[55:40];
    header_width <= 6'(next_header[43:40]) + 6'(next_header[47:44]) + 6'(next_header[51:48]) + 6'(next_header[55:52]);
    header_width_error <= next_header[43:40] > 4'd8 || next_header[47:44] > 4'd8 || next_header[51:48] > 4'd8 || next_header[55:52] > 4'd8;
    header_slots <= 7'd8 + 7'(next_header[2:0]) + 7'(next_header[5:3]) + 7'(next_header[8:6]) + 7'(next_header[11:9]) + 7'(next_header[14:12]) + 7'(next_header[17:15]) + 7'(next_header[20:18]) + 7'(next_header[23:21]);
    header_offsets[4:0] <= 5'(next_header[43:40]);
    header_offsets[9:5] <= 5'(next_header[43:40]) + 5'(next_header[47:44]);
    header_offsets[14:10] <= 5'(next_header[43:40]) + 5'(next_header[47:44]) + 5'(next_header[51:48]);
  end

  // residuals are used only if every width fits and the field holds them all.
  // W x slots > 512 is tested as slots > 512 / W, a small table beside the
  // compare rather than a multiplier ahead of it.
  always_comb begin
    slot_limit = 7'd64;
    for (int width = 9; width < 64; width++) begin
      if (header_width == 6'(width))
        slot_limit = 7'(512 / width);
    end
  end

  assign tile_overflow = !header_width_error && (buffer_has_beat1[next_buffer] ? header_slots > slot_limit : header_width != 6'd0);
  assign tile_used = !header_width_error && !tile_overflow;

  // first stage
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
      first_pixel <= 3'd0;
    end else if (start) begin
      first_valid <= 1'b1;
      first_pixel <= 3'd0;
    end else if (first_valid) begin
      first_valid <= first_pixel != 3'd7;
      first_pixel <= first_pixel + 3'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      line <= buffer[next_buffer];
      first_slot <= write_slot;
      first_width <= header_width;
      first_used <= tile_used;
      first_widths <= header_widths;
      first_offsets <= header_offsets;
      first_errors <= {buffer_length_error[next_buffer], tile_overflow, header_width_error};
      first_top_row <= start_top_row;
    end
  end

  // W x n of the pixel in the first stage steps the slot offsets. Both
  // products are formed side by side, so that start only picks one.
  assign start_step = 9'(header_width) * (9'(next_header[2:0]) + 9'd1);
  assign next_step = 9'(first_width) * (9'(line[3 * (first_pixel + 3'd1) +: 3]) + 9'd1);

  always_ff @(posedge clock) begin
    if (start)
      step <= start_step;
    else if (first_valid)
      step <= next_step;
  end

  plane_transpose u_transpose (
    .planes   (line[255:64]),
    .pixel    (first_pixel),
    .pointers (pointers)
  );

  // second stage
  always_ff @(posedge clock) begin
    if (!reset_n)
      second_valid <= 1'b0;
    else
      second_valid <= first_valid;
  end

  always_ff @(posedge clock) begin
    if (first_valid) begin
      second_pixel <= first_pixel;
      second_slots <= 4'(line[3 * first_pixel +: 3]) + 4'd1;
      second_predictor <= line[24 + 2 * first_pixel +: 2];
      second_pointers <= pointers;
    end
    if (first_valid && first_pixel == 3'd0) begin
      second_slot <= first_slot;
      second_used <= first_used;
      second_widths <= first_widths;
      second_offsets <= first_offsets;
      // a used tile's sign bits lie within bits 7:0 (R), 15:0 (G) and 23:0 (B)
      second_signs[7:0] <= 8'(sign_bit(5'd0, first_widths[3:0]));
      second_signs[23:8] <= 16'(sign_bit(first_offsets[4:0], first_widths[7:4]));
      second_signs[47:24] <= 24'(sign_bit(first_offsets[9:5], first_widths[11:8]));
      second_signs[79:48] <= sign_bit(first_offsets[14:10], first_widths[15:12]);
      second_errors <= first_errors;
      second_top_row <= first_top_row;
      second_base <= line[511:256];
    end
  end

  // the column's stored row is known from the cycle of pixel 0 on
  assign pixel_row_valid = second_pixel == 3'd0 ? row_valid : tile_row_valid;

  always_ff @(posedge clock) begin
    if (second_valid && second_pixel == 3'd0)
      tile_row_valid <= row_valid;
  end

  residual_unpacker u_unpacker (
    .clock        (clock),
    .load         (start),
    .load_width   (header_width),
    .first_valid  (first_valid),
    .step         (step),
    .field        (line[1023:512]),
    .second_valid (second_valid),
    .widths       (second_widths),
    .offsets      (second_offsets),
    .signs        (second_signs),
    .slots        (second_slots),
    .used         (second_used),
    .residual     (residual)
  );

  anchor_reconstruction u_anchor (
    .clock           (clock),
    .reset_n         (reset_n),
    .select_valid    (second_valid),
    .pixel           (second_pixel),
    .predictor       (second_predictor),
    .top_row         (second_top_row),
    .row_valid       (pixel_row_valid),
    .base            (second_base),
    .bank_data       (bank_data),
    .predictor_error (predictor_error),
    .residual        (residual),
    .result          (result),
    .result_valid    (result_valid),
    .result_pixel    (result_pixel)
  );

  // errors of the tile, reported after pixel 7
  always_ff @(posedge clock) begin
    if (second_valid)
      predictor_errors <= (second_pixel != 3'd0 && predictor_errors) || predictor_error;
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      error_valid <= 1'b0;
    else
      error_valid <= second_valid && second_pixel == 3'd7;
  end

  always_ff @(posedge clock) begin
    if (second_valid && second_pixel == 3'd7)
      error_bits <= {second_errors, predictor_errors || predictor_error};
  end

  // fragment pointers follow the pixel to the crossbar
  always_ff @(posedge clock) begin
    if (second_valid) begin
      add_pointers <= second_pointers;
      add_slot <= second_slot;
    end
  end

  always_ff @(posedge clock) begin
    cross_pointers <= add_pointers;
    cross_slot <= add_slot;
  end

  sample_crossbar u_crossbar (
    .slots    (result),
    .pointers (cross_pointers),
    .samples  (samples)
  );

  // row buffer of two tile slots
  always_ff @(posedge clock) begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      if (result_valid && result_pixel[1:0] == 2'(pixel))
        rows[{cross_slot, result_pixel[2]}][256 * pixel +: 256] <= samples;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      row_full <= '0;
      write_slot <= 1'b0;
      head_slot <= 1'b0;
      head_row <= 1'b0;
      slots_used <= 2'd0;
    end else begin
      if (result_valid && result_pixel[1:0] == 2'd3)
        row_full[{cross_slot, result_pixel[2]}] <= 1'b1;
      if (take) begin
        row_full[{head_slot, head_row}] <= 1'b0;
        head_row <= !head_row;
      end
      if (take && head_row)
        head_slot <= !head_slot;
      if (start)
        write_slot <= !write_slot;
      slots_used <= slots_used + 2'(start) - 2'(take && head_row);
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      slot_mask[write_slot] <= start_mask;
      slot_tag[write_slot] <= start_tag;
    end
  end

  assign slot_free = slots_used != 2'd2;
  assign row_ready = row_full[{head_slot, head_row}];
  assign row_data = rows[{head_slot, head_row}];
  assign row_pixel_valid = head_row ? slot_mask[head_slot][7:4] : slot_mask[head_slot][3:0];
  assign row_last = head_row;
  assign row_tag = slot_tag[head_slot];

endmodule
