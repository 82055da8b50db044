package color_decoder_model;

  typedef bit [511:0] beat_t;
  typedef bit [7:0][31:0] pixel_t;
  typedef bit [3:0][7:0][31:0] row_t;

  typedef struct packed {
    bit [1023:0] data;
    bit [3:0] pixel_valid;
    bit last;
    bit [15:0] tag;
  } sample_beat_t;

  typedef struct packed {
    sample_beat_t row1;
    sample_beat_t row0;
    bit [3:0] errors;
  } tile_result_t;

  // error bits of STATUS
  localparam int ERROR_PREDICTOR = 0;
  localparam int ERROR_WIDTH = 1;
  localparam int ERROR_OVERFLOW = 2;
  localparam int ERROR_LENGTH = 3;

  // register offsets
  localparam bit [11:0] ADDRESS_CONTROL = 12'h000;
  localparam bit [11:0] ADDRESS_STATUS = 12'h004;
  localparam bit [11:0] ADDRESS_TILES = 12'h008;
  localparam bit [11:0] ADDRESS_ERRORS = 12'h00c;
  localparam bit [11:0] ADDRESS_INFO = 12'h010;

  localparam int REVISION = 1;

  // descriptor fields
  function automatic bit [7:0] descriptor_column(bit [63:0] descriptor);
    return descriptor[7:0];
  endfunction

  function automatic bit descriptor_top_row(bit [63:0] descriptor);
    return descriptor[8];
  endfunction

  function automatic bit descriptor_beats(bit [63:0] descriptor);
    return descriptor[9];
  endfunction

  function automatic bit [7:0] descriptor_pixel_mask(bit [63:0] descriptor);
    return descriptor[23:16];
  endfunction

  function automatic bit [15:0] descriptor_tag(bit [63:0] descriptor);
    return descriptor[47:32];
  endfunction

  function automatic bit [63:0] make_descriptor(bit [7:0] column, bit top_row, bit beats, bit [7:0] pixel_mask,
                                                bit [15:0] tag, bit [63:0] reserved);
    bit [63:0] descriptor;
    descriptor = reserved & 64'hffff_0000_ff00_fc00;
    descriptor[7:0] = column;
    descriptor[8] = top_row;
    descriptor[9] = beats;
    descriptor[23:16] = pixel_mask;
    descriptor[47:32] = tag;
    return descriptor;
  endfunction

  // header fields
  function automatic int header_slots(bit [63:0] header, int pixel);
    return int'(header[3 * pixel +: 3]) + 1;
  endfunction

  function automatic int header_predictor(bit [63:0] header, int pixel);
    return int'(header[24 + 2 * pixel +: 2]);
  endfunction

  function automatic int header_width(bit [63:0] header, int channel);
    return int'(header[40 + 4 * channel +: 4]);
  endfunction

  function automatic bit header_beats(bit [63:0] header);
    return header[56];
  endfunction

  function automatic bit [7:0] sign_extend(bit [7:0] field, int width);
    bit [7:0] keep;
    if (width == 0)
      return 8'h00;
    keep = 8'((1 << width) - 1);
    field = field & keep;
    if (field[width - 1])
      field = field | ~keep;
    return field;
  endfunction

  function automatic bit [31:0] add_colors(bit [31:0] prediction, bit [31:0] residual);
    bit [31:0] sum;
    for (int channel = 0; channel < 4; channel++)
      sum[8 * channel +: 8] = prediction[8 * channel +: 8] + residual[8 * channel +: 8];
    return sum;
  endfunction

  class decoder;
    row_t stored_row [256];
    bit stored_valid [256];

    function new();
      clear();
    endfunction

    // a core reset leaves every column without a stored row
    function void clear();
      for (int column = 0; column < 256; column++)
        stored_valid[column] = 0;
    endfunction

    // beats are those of one line as taken, up to and including line_last
    function tile_result_t decode(bit [63:0] descriptor, beat_t beats [$]);
      tile_result_t result;
      bit [1023:0] line;
      bit [63:0] header;
      bit [2:0][63:0] planes;
      bit [7:0][31:0] anchors;
      bit [511:0] residual_field;
      pixel_t decoded [8];
      int slots [8];
      int widths [4];
      int residual_bits;
      int width_sum;
      int slot_sum;
      int offset;
      bit use_residuals;
      bit [7:0] column;
      bit [7:0] pixel_mask;
      bit above_ready;

      line = '0;
      line[511:0] = beats[0];
      if (beats.size() >= 2)
        line[1023:512] = beats[1];
      header = line[63:0];
      planes = line[255:64];
      anchors = line[511:256];
      residual_field = line[1023:512];
      residual_bits = beats.size() >= 2 ? 512 : 0;
      column = descriptor_column(descriptor);
      result = '0;

      // residual budget
      width_sum = 0;
      for (int channel = 0; channel < 4; channel++) begin
        widths[channel] = header_width(header, channel);
        width_sum += widths[channel];
        if (widths[channel] > 8)
          result.errors[ERROR_WIDTH] = 1;
      end
      slot_sum = 0;
      for (int pixel = 0; pixel < 8; pixel++) begin
        slots[pixel] = header_slots(header, pixel);
        slot_sum += slots[pixel];
      end
      if (!result.errors[ERROR_WIDTH] && width_sum * slot_sum > residual_bits)
        result.errors[ERROR_OVERFLOW] = 1;
      use_residuals = !result.errors[ERROR_WIDTH] && !result.errors[ERROR_OVERFLOW];

      if (beats.size() != int'(descriptor_beats(descriptor)) + 1 || header_beats(header) != descriptor_beats(descriptor))
        result.errors[ERROR_LENGTH] = 1;

      // pixels in raster order
      above_ready = !descriptor_top_row(descriptor) && stored_valid[column];
      offset = 0;
      for (int pixel = 0; pixel < 8; pixel++) begin
        int x;
        int y;
        int predictor;
        pixel_t prediction;
        x = pixel % 4;
        y = pixel / 4;
        predictor = header_predictor(header, pixel);
        prediction = anchors;
        case (predictor)
          1:
            if (x > 0)
              prediction = decoded[pixel - 1];
            else
              result.errors[ERROR_PREDICTOR] = 1;
          2:
            if (y == 1)
              prediction = decoded[pixel - 4];
            else if (above_ready)
              prediction = stored_row[column][x];
            else
              result.errors[ERROR_PREDICTOR] = 1;
          3:
            result.errors[ERROR_PREDICTOR] = 1;
          default: ;
        endcase

        for (int slot = 0; slot < 8; slot++) begin
          bit [31:0] residual;
          residual = '0;
          if (use_residuals && slot < slots[pixel]) begin
            bit [511:0] field;
            int position;
            field = residual_field >> (offset + width_sum * slot);
            position = 0;
            for (int channel = 0; channel < 4; channel++) begin
              residual[8 * channel +: 8] = sign_extend(8'(field >> position), widths[channel]);
              position += widths[channel];
            end
          end
          decoded[pixel][slot] = add_colors(prediction[slot], residual);
        end
        offset += width_sum * slots[pixel];
      end

      // bottom row for the tile below
      for (int x = 0; x < 4; x++)
        stored_row[column][x] = decoded[4 + x];
      stored_valid[column] = 1;

      // sample beats
      pixel_mask = descriptor_pixel_mask(descriptor);
      for (int row = 0; row < 2; row++) begin
        sample_beat_t beat;
        beat.data = '0;
        beat.pixel_valid = pixel_mask[4 * row +: 4];
        beat.last = row[0];
        beat.tag = descriptor_tag(descriptor);
        for (int i = 0; i < 4; i++) begin
          int pixel;
          pixel = 4 * row + i;
          for (int sample = 0; sample < 8; sample++) begin
            int pointer;
            pointer = {planes[2][8 * pixel + sample], planes[1][8 * pixel + sample], planes[0][8 * pixel + sample]};
            beat.data[32 * (8 * i + sample) +: 32] = decoded[pixel][pointer];
          end
        end
        if (row == 0)
          result.row0 = beat;
        else
          result.row1 = beat;
      end
      return result;
    endfunction
  endclass

  // one tile as the registers see it, since the last core reset
  class tile_record;
    realtime accepted;
    realtime line_start;
    realtime line_done;
    realtime delivered;
    bit started;
    bit complete;
    bit retired;
    bit [3:0] errors;

    function new(realtime now);
      accepted = now;
      started = 0;
      complete = 0;
      retired = 0;
      errors = '0;
    endfunction
  endclass

  typedef struct {
    bit [3:0] mask;
    realtime sampled;
    realtime completed;
  } clear_record_t;

  typedef struct {
    bit valid;
    bit [31:0] lower;
    bit [31:0] upper;
    bit [31:0] must_set;
    bit [31:0] may_set;
  } read_bounds_t;

  // Core register values move at times that the ports do not show, so a read is judged against bounds: what must
  // have happened before the access was sampled (less a lag allowance) and what may have happened before it ended.
  class register_model;
    bit enable;
    bit gate_off;
    int lanes;
    tile_record tiles [$];
    clear_record_t clears [$];
    realtime lag;

    function new(realtime lag_allowance);
      lag = lag_allowance;
      lanes = 4;
      apb_reset();
      core_reset();
    endfunction

    function void apb_reset();
      enable = 1;
      gate_off = 0;
    endfunction

    function void core_reset();
      tiles.delete();
      clears.delete();
    endfunction

    function bit [31:0] control();
      return {30'b0, gate_off, enable};
    endfunction

    function bit [31:0] info();
      return 32'(lanes) | 32'(REVISION << 8);
    endfunction

    function void write_control(bit [31:0] data);
      enable = data[0];
      gate_off = data[1];
    endfunction

    function tile_record add_tile(realtime now);
      tile_record record;
      record = new(now);
      tiles.push_back(record);
      return record;
    endfunction

    function void status_clear(bit [3:0] mask, realtime sampled, realtime completed);
      clear_record_t record;
      record.mask = mask;
      record.sampled = sampled;
      record.completed = completed;
      clears.push_back(record);
    endfunction

    function int unsigned retired_count();
      int unsigned count;
      count = 0;
      foreach (tiles[i])
        count += tiles[i].retired;
      return count;
    endfunction

    function int unsigned errored_count();
      int unsigned count;
      count = 0;
      foreach (tiles[i])
        count += tiles[i].retired && tiles[i].errors != 0;
      return count;
    endfunction

    function bit held();
      foreach (tiles[i])
        if (!tiles[i].retired)
          return 1;
      return 0;
    endfunction

    // a clear of bit b whose access began after the error could first have been set
    function bit cleared_after(int b, realtime set_time);
      foreach (clears[i])
        if (clears[i].mask[b] && clears[i].sampled > set_time + lag)
          return 1;
      return 0;
    endfunction

    // a clear of bit b that may have acted after the error was set
    function bit maybe_cleared_after(int b, realtime set_time);
      foreach (clears[i])
        if (clears[i].mask[b] && clears[i].completed > set_time)
          return 1;
      return 0;
    endfunction

    // sampled is the pclk edge that took the setup phase, completed the edge that ended the access
    function read_bounds_t read_bounds(bit [11:0] address, realtime sampled, realtime completed);
      read_bounds_t bounds;
      realtime early;
      early = sampled - lag;
      bounds.valid = 1;
      bounds.lower = 0;
      bounds.upper = 0;
      bounds.must_set = 0;
      bounds.may_set = 0;
      case ({address[11:2], 2'b00})
        ADDRESS_CONTROL: begin
          bounds.lower = control();
          bounds.upper = control();
        end
        ADDRESS_INFO: begin
          bounds.lower = info();
          bounds.upper = info();
        end
        ADDRESS_TILES: begin
          foreach (tiles[i]) begin
            if (tiles[i].retired && tiles[i].delivered < early)
              bounds.lower++;
            if (tiles[i].retired && tiles[i].delivered <= completed)
              bounds.upper++;
          end
        end
        ADDRESS_ERRORS: begin
          foreach (tiles[i]) begin
            if (tiles[i].retired && tiles[i].errors != 0 && tiles[i].delivered < early)
              bounds.lower++;
            if (tiles[i].started && tiles[i].line_start <= completed && (!tiles[i].complete || tiles[i].errors != 0))
              bounds.upper++;
          end
        end
        ADDRESS_STATUS: begin
          bit must_busy;
          bit may_busy;
          must_busy = 0;
          may_busy = 0;
          foreach (tiles[i]) begin
            for (int b = 0; b < 4; b++) begin
              if (tiles[i].retired && tiles[i].errors[b] && tiles[i].delivered < early
                  && !maybe_cleared_after(b, tiles[i].line_start))
                bounds.must_set[b] = 1;
              if (tiles[i].started && tiles[i].line_start <= completed && (!tiles[i].complete || tiles[i].errors[b])
                  && !cleared_after(b, tiles[i].retired ? tiles[i].delivered : completed))
                bounds.may_set[b] = 1;
            end
            if (tiles[i].accepted < early && (!tiles[i].retired || tiles[i].delivered > completed))
              must_busy = 1;
            if (tiles[i].accepted <= completed && (!tiles[i].retired || tiles[i].delivered + lag > sampled))
              may_busy = 1;
          end
          bounds.must_set[8] = !may_busy;
          bounds.may_set[8] = !must_busy;
        end
        default:
          bounds.valid = 0;
      endcase
      return bounds;
    endfunction
  endclass

endpackage
