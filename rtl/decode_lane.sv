module decode_lane (
  input  logic          clock,
  input  logic          reset_n,

  // lines from the ingress
  input  logic          assign_valid,
  input  logic          assign_store,
  input  logic [511:0]  beat_data,
  input  logic          bypass_write,
  input  logic          bypass_half,
  input  logic          bypass_end,
  input  logic          store_write,
  input  logic [1:0]    store_row,
  input  logic [255:0]  store_data,
  input  logic          store_end,
  input  logic          line_has_beat1,
  input  logic          line_length_error,
  output logic          can_bypass,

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
  localparam logic [1:0] DECODING = 2'd3;

  logic [1023:0] buffer [2];
  logic [1:0]    buffer_state [2];
  logic [1:0]    buffer_has_beat1;
  logic [1:0]    buffer_length_error;
  logic          fill_buffer;
  logic          next_buffer;
  logic          bypass_buffer;
  logic          move_buffer;
  logic          reserve;
  logic          release_buffer;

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
  logic [11:0]   tile_bits;
  logic          tile_overflow;
  logic          tile_used;

  logic          first_valid;
  logic [2:0]    first_pixel;
  logic          first_buffer;
  logic          first_slot;
  logic [5:0]    first_width;
  logic          first_used;
  logic [15:0]   first_widths;
  logic [14:0]   first_offsets;
  logic [2:0]    first_errors;
  logic          first_top_row;
  logic [8:0]    step;
  logic [2:0]    step_count;

  logic          second_valid;
  logic [2:0]    second_pixel;
  logic          second_buffer;
  logic          second_slot;
  logic          second_used;
  logic [15:0]   second_widths;
  logic [14:0]   second_offsets;
  logic [55:0]   second_slot_shifts;
  logic [2:0]    second_errors;
  logic          second_top_row;
  logic          tile_row_valid;
  logic [1023:0] decode_line;
  logic [3:0]    pixel_slots;
  logic [1:0]    pixel_predictor;
  logic          pixel_row_valid;
  logic          predictor_error;
  logic          predictor_errors;

  logic [255:0]  residual;
  logic [23:0]   pointers;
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

  // line store
  line_store u_store (
    .clock              (clock),
    .reset_n            (reset_n),
    .assign_line        (assign_valid && assign_store),
    .write              (store_write),
    .write_row          (store_row),
    .write_data         (store_data),
    .write_end          (store_end),
    .write_has_beat1    (line_has_beat1),
    .write_length_error (line_length_error),
    .empty              (store_empty),
    .line_available     (store_line_available),
    .move_start         (move_start),
    .read_valid         (read_valid),
    .read_row           (read_row),
    .read_data          (read_data),
    .move_done          (move_done),
    .move_has_beat1     (move_has_beat1),
    .move_length_error  (move_length_error)
  );

  // tile buffers, used in turn
  assign reserve = assign_valid && !assign_store;
  assign move_start = store_line_available && buffer_state[fill_buffer] == FREE;
  assign can_bypass = store_empty && buffer_state[fill_buffer] == FREE;
  assign buffer_ready = buffer_state[next_buffer] == FULL;

  // a buffer is handed back after pixel 5 leaves the first stage: no refill
  // can write it before the edge after pixel 7 leaves the second stage
  assign release_buffer = first_valid && first_pixel == 3'd5;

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
        buffer_state[bypass_buffer] <= FULL;
      if (move_done)
        buffer_state[move_buffer] <= FULL;
      if (start) begin
        buffer_state[next_buffer] <= DECODING;
        next_buffer <= !next_buffer;
      end
      if (release_buffer)
        buffer_state[first_buffer] <= FREE;
    end
  end

  always_ff @(posedge clock) begin
    if (reserve)
      bypass_buffer <= fill_buffer;
    if (move_start)
      move_buffer <= fill_buffer;
  end

  always_ff @(posedge clock) begin
    for (int index = 0; index < 2; index++) begin
      if (bypass_write && bypass_buffer == index[0])
        buffer[index][512 * bypass_half +: 512] <= beat_data;
      if (read_valid && move_buffer == index[0])
        buffer[index][256 * read_row +: 256] <= read_data;
    end
  end

  always_ff @(posedge clock) begin
    if (bypass_end) begin
      buffer_has_beat1[bypass_buffer] <= line_has_beat1;
      buffer_length_error[bypass_buffer] <= line_length_error;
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

  // residuals are used only if every width fits and the field holds them all
  assign tile_bits = 12'(header_width) * 12'(header_slots);
  assign tile_overflow = !header_width_error && (buffer_has_beat1[next_buffer] ? tile_bits > 12'd512 : header_width != 6'd0);
  assign tile_used = !header_width_error && !tile_overflow;

  // first unpacker stage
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
      first_buffer <= next_buffer;
      first_slot <= write_slot;
      first_width <= header_width;
      first_used <= tile_used;
      first_widths <= header_widths;
      first_offsets <= header_offsets;
      first_errors <= {buffer_length_error[next_buffer], tile_overflow, header_width_error};
      first_top_row <= start_top_row;
    end
  end

  // step of the running offset: W x n of the pixel in the first stage
  assign step_count = start ? next_header[2:0] : buffer[first_buffer][3 * (first_pixel + 3'd1) +: 3];

  always_ff @(posedge clock) begin
    if (start)
      step <= 9'(header_width) * (9'(step_count) + 9'd1);
    else if (first_valid)
      step <= 9'(first_width) * (9'(step_count) + 9'd1);
  end

  // second stage copies of the tile
  always_ff @(posedge clock) begin
    if (!reset_n)
      second_valid <= 1'b0;
    else
      second_valid <= first_valid;
  end

  always_ff @(posedge clock) begin
    if (first_valid)
      second_pixel <= first_pixel;
    if (first_valid && first_pixel == 3'd0) begin
      second_buffer <= first_buffer;
      second_slot <= first_slot;
      second_used <= first_used;
      second_widths <= first_widths;
      second_offsets <= first_offsets;
      second_errors <= first_errors;
      second_top_row <= first_top_row;
      for (int slot = 1; slot < 8; slot++)
        second_slot_shifts[8 * (slot - 1) +: 8] <= 8'(first_width) * 8'(slot);
    end
  end

  assign decode_line = buffer[second_buffer];
  assign pixel_slots = 4'(decode_line[3 * second_pixel +: 3]) + 4'd1;
  assign pixel_predictor = decode_line[24 + 2 * second_pixel +: 2];

  // the column's stored row is known from the cycle of pixel 0 on
  assign pixel_row_valid = second_pixel == 3'd0 ? row_valid : tile_row_valid;

  always_ff @(posedge clock) begin
    if (second_valid && second_pixel == 3'd0)
      tile_row_valid <= row_valid;
  end

  residual_unpacker u_unpacker (
    .clock        (clock),
    .load         (start),
    .first_valid  (first_valid),
    .step         (step),
    .field        (buffer[first_buffer][1023:512]),
    .second_valid (second_valid),
    .slot_shifts  (second_slot_shifts),
    .widths       (second_widths),
    .offsets      (second_offsets),
    .slots        (pixel_slots),
    .used         (second_used),
    .residual     (residual)
  );

  plane_transpose u_transpose (
    .planes   (decode_line[255:64]),
    .pixel    (second_pixel),
    .pointers (pointers)
  );

  anchor_reconstruction u_anchor (
    .clock           (clock),
    .reset_n         (reset_n),
    .select_valid    (second_valid),
    .pixel           (second_pixel),
    .predictor       (pixel_predictor),
    .top_row         (second_top_row),
    .row_valid       (pixel_row_valid),
    .base            (decode_line[511:256]),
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
      add_pointers <= pointers;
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

  // row buffer: two tile slots of two rows
  always_ff @(posedge clock) begin
    if (result_valid)
      rows[{cross_slot, result_pixel[2]}][256 * result_pixel[1:0] +: 256] <= samples;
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
