`timescale 1ns/1ps

module color_decoder_tb;
  import color_decoder_model::*;

  class tile;
    int id;
    int column;
    int row;
    int epoch;
    bit [63:0] descriptor;
    beat_t beats [$];
    beat_t taken [$];
    tile_result_t expected;
    tile_record record;
    bit accepted;
    bit complete;
    int samples_seen;
    longint last_beat_cycle;
    longint first_valid_cycle = -1;
    longint retired_cycle = -1;
  endclass

  typedef struct {
    realtime start;
    realtime stop;
  } interval_t;

  localparam realtime NEVER = 1.0e15;
  localparam realtime DRIVE_DELAY = 0.05;
  localparam realtime APB_DRIVE_DELAY = 1.0;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime PCLK_PHASE = 3.217;
  localparam realtime REGISTER_LAG = 5.0;
  localparam realtime CONTROL_SETTLE = 100.0;
  localparam int LATENCY_LIMIT = 14;
  localparam int STALL_LIMIT = 2000;
  localparam int FAILURE_LIMIT = 20;

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_ODD, READY_SCHEDULED} ready_mode_t;

  // clocks and resets
  real period_ns;
  realtime clk_high_ns;
  realtime clk_low_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // descriptors, lines, samples
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [63:0] desc_data = '0;
  logic line_valid = 1'b0;
  logic line_ready;
  logic [511:0] line_data = '0;
  logic line_last = 1'b0;
  logic smp_valid;
  logic smp_ready = 1'b0;
  logic [1023:0] smp_data;
  logic [3:0] smp_pixel_valid;
  logic smp_last;
  logic [15:0] smp_tag;

  // register bus
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;

  // scan, off in functional use
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // The project's reduced-variant build (tb/bench.mk, bench-lanes2) defines BENCH_LANES to set the parameter. Every
  // other build, the sign-off command's and every netlist run among them, instantiates the design as it stands.
`ifdef BENCH_LANES
  color_decoder #(.LANES(`BENCH_LANES)) dut (
`else
  color_decoder dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .line_valid(line_valid),
    .line_ready(line_ready),
    .line_data(line_data),
    .line_last(line_last),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_pixel_valid(smp_pixel_valid),
    .smp_last(smp_last),
    .smp_tag(smp_tag),
    .pclk(pclk),
    .presetn(presetn),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test = "workload";
  int seed = 1;
  int failures = 0;
  bit monitor_on = 1'b0;
  bit finished = 1'b0;
  longint cycle = 0;
  decoder model = new();
  register_model registers = new(REGISTER_LAG);
  int lanes = 4;
  real rate_goal = 0.0;
`ifdef BENCH_LANES
  // the register model expects the INFO of this build
  initial begin
    lanes = `BENCH_LANES;
    registers.lanes = `BENCH_LANES;
  end
`endif
  realtime edge_time = 0;
  realtime edge_period = 0;

  // tile queues
  tile offer_queue [$];
  tile line_queue [$];
  tile held_queue [$];
  tile line_current = null;
  tile accepted_log [$];
  int epoch = 0;

  // stimulus settings
  int desc_gap_percent = 0;
  int line_gap_percent = 0;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 100;
  int ready_run = 0;
  bit desc_offer_in_reset = 1'b1;
  bit early_lines = 1'b0;
  bit line_hold = 1'b0;
  bit ready_at [longint];

  // edge results
  bit desc_fire = 1'b0;
  bit line_fire = 1'b0;
  bit smp_fire = 1'b0;
  bit smp_waiting = 1'b0;
  logic [1023:0] waiting_data;
  logic [3:0] waiting_pixel_valid;
  logic waiting_last;
  logic [15:0] waiting_tag;
  int stall_cycles = 0;

  // figures
  bit rate_on = 1'b0;
  longint rate_first_cycle = -1;
  longint rate_last_cycle = -1;
  realtime rate_first_time = 0;
  realtime rate_last_time = 0;
  longint rate_beats = 0;
  tile latency_tile = null;
  int latency_seen = -1;

  // resets and control history
  interval_t core_resets [$];
  realtime apb_reset_time = 0;
  bit first_line_pending = 1'b0;
  int first_line_id = -1;
  bit enable_off = 1'b0;
  realtime enable_off_time = 0;
  int reset_edge_handshakes = 0;

  // register bus state
  bit apb_monitor_on = 1'b0;
  bit poll_on = 1'b0;
  bit poll_busy = 1'b0;
  bit poll_clears = 1'b0;
  int apb_accesses = 0;

  function automatic void fail(string text);
    failures++;
    $display("%0.3f ns: error: %s", $realtime, text);
  endfunction

  // clocks
  initial begin
    period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  // core clock edge: monitor, then drive
  always @(posedge clk) begin
    cycle++;
    edge_period = $realtime - edge_time;
    edge_time = $realtime;
    desc_fire = 0;
    line_fire = 0;
    smp_fire = 0;
    if (monitor_on && !finished)
      check_edge();
    if (failures >= FAILURE_LIMIT)
      finish_run();
    #(DRIVE_DELAY);
    drive_descriptors();
    drive_lines();
    drive_ready();
  end

  function automatic bit in_core_reset();
    return rst_n !== 1'b1;
  endfunction

  task automatic check_edge();
    // no transfer while the core reset is asserted
    if (in_core_reset()) begin
      if (desc_valid && desc_ready !== 1'b0)
        fail("descriptor transfer at an edge with rst_n low");
      if (line_valid && line_ready !== 1'b0)
        fail("line transfer at an edge with rst_n low");
      if (smp_ready && smp_valid !== 1'b0)
        fail("sample transfer at an edge with rst_n low");
      smp_waiting = 0;
      stall_cycles = 0;
      return;
    end

    if ($isunknown(desc_ready) || $isunknown(line_ready) || $isunknown(smp_valid)) begin
      fail($sformatf("unknown handshake output: desc_ready %b line_ready %b smp_valid %b", desc_ready, line_ready,
                     smp_valid));
      return;
    end

    // ready and valid rules
    if (desc_ready && held_queue.size() >= 64)
      fail($sformatf("desc_ready high with %0d descriptors held", held_queue.size()));
    if (line_ready && line_queue.size() == 0)
      fail("line_ready high with no accepted descriptor waiting for its line");
    if (smp_valid && held_queue.size() == 0)
      fail("smp_valid high with no tile held");
    if (smp_waiting) begin
      if (!smp_valid)
        fail("smp_valid fell before the beat was taken");
      else if (smp_data !== waiting_data || smp_pixel_valid !== waiting_pixel_valid || smp_last !== waiting_last
               || smp_tag !== waiting_tag)
        fail("sample beat changed while smp_ready was low");
    end

    desc_fire = desc_valid && desc_ready;
    line_fire = line_valid && line_ready;
    smp_fire = smp_valid && smp_ready;
    if (desc_fire)
      take_descriptor();
    if (line_fire)
      take_beat();
    if (latency_tile != null && smp_valid && held_queue.size() > 0 && held_queue[0] == latency_tile
        && latency_tile.samples_seen == 0 && latency_seen < 0)
      latency_seen = int'(cycle - latency_tile.last_beat_cycle);
    if (smp_valid && held_queue.size() > 0 && held_queue[0].samples_seen == 0 && held_queue[0].first_valid_cycle < 0)
      held_queue[0].first_valid_cycle = cycle;
    if (smp_fire)
      take_sample();

    smp_waiting = smp_valid && !smp_ready;
    waiting_data = smp_data;
    waiting_pixel_valid = smp_pixel_valid;
    waiting_last = smp_last;
    waiting_tag = smp_tag;

    // progress
    if (held_queue.size() > 0 && smp_ready && !smp_fire)
      stall_cycles++;
    else
      stall_cycles = 0;
    if (stall_cycles > STALL_LIMIT) begin
      fail($sformatf("no sample beat for %0d cycles with %0d tiles held and smp_ready high", STALL_LIMIT,
                     held_queue.size()));
      finish_run();
    end
  endtask

  task automatic take_descriptor();
    tile t;
    if (offer_queue.size() == 0 || desc_data !== offer_queue[0].descriptor) begin
      fail("bench: descriptor taken that the driver did not offer");
      return;
    end
    t = offer_queue.pop_front();
    if (enable_off && $realtime > enable_off_time + CONTROL_SETTLE)
      fail($sformatf("descriptor %0d taken with CONTROL.enable clear since %0.3f ns", t.id, enable_off_time));
    if (presetn !== 1'b1 && $realtime > apb_reset_time + REGISTER_LAG)
      fail($sformatf("descriptor %0d taken during the APB reset", t.id));
    t.accepted = 1;
    t.epoch = epoch;
    t.record = registers.add_tile($realtime);
    held_queue.push_back(t);
    line_queue.push_back(t);
    accepted_log.push_back(t);
    if (first_line_pending && first_line_id < 0)
      first_line_id = t.id;
  endtask

  task automatic take_beat();
    tile t;
    t = line_current;
    if (t == null) begin
      fail("bench: line beat taken that the driver did not offer");
      return;
    end
    if (!t.accepted) begin
      fail($sformatf("line beat of tile %0d taken before its descriptor", t.id));
      return;
    end

    // the bench drops every line of a descriptor taken before a core reset
    if (first_line_pending) begin
      assert (t.id == first_line_id && t.epoch == epoch)
      else fail($sformatf("first beat after the core reset is of tile %0d, not of tile %0d", t.id, first_line_id));
      first_line_pending = 0;
    end

    if (t.taken.size() == 0) begin
      t.record.started = 1;
      t.record.line_start = $realtime;
    end
    t.taken.push_back(line_data);
    if (line_last !== (t.taken.size() == t.beats.size()))
      fail("bench: line_last out of step with the line");
    if (line_last) begin
      t.expected = model.decode(t.descriptor, t.taken);
      t.complete = 1;
      t.last_beat_cycle = cycle;
      t.record.complete = 1;
      t.record.line_done = $realtime;
      t.record.errors = t.expected.errors;
      if (line_queue.size() == 0 || line_queue[0] != t)
        fail("bench: completed line is not the oldest");
      else
        void'(line_queue.pop_front());
    end
  endtask

  task automatic take_sample();
    tile t;
    sample_beat_t expected;
    if (held_queue.size() == 0) begin
      fail("sample beat with no tile held");
      return;
    end
    t = held_queue[0];
    if (!t.complete) begin
      fail($sformatf("sample beat for tile %0d before its line was taken", t.id));
      return;
    end
    expected = t.samples_seen == 0 ? t.expected.row0 : t.expected.row1;
    compare_beat(t, expected);
    t.samples_seen++;
    if (t.samples_seen == 2) begin
      t.retired_cycle = cycle;
      t.record.retired = 1;
      t.record.delivered = $realtime;
      void'(held_queue.pop_front());
    end
    if (rate_on) begin
      if (rate_first_cycle < 0) begin
        rate_first_cycle = cycle;
        rate_first_time = $realtime;
      end
      rate_last_cycle = cycle;
      rate_last_time = $realtime;
      rate_beats++;
    end
  endtask

  task automatic compare_beat(tile t, sample_beat_t expected);
    string where;
    where = $sformatf("tile %0d (column %0d, row %0d) beat %0d", t.id, t.column, t.row, t.samples_seen);
    if (smp_data !== expected.data) begin
      for (int word = 0; word < 32; word++)
        if (smp_data[32 * word +: 32] !== expected.data[32 * word +: 32]) begin
          fail($sformatf("%s: pixel %0d sample %0d is %h, expected %h (errors %b)", where,
                         4 * t.samples_seen + word / 8, word % 8, smp_data[32 * word +: 32],
                         expected.data[32 * word +: 32], t.expected.errors));
          break;
        end
    end
    if (smp_pixel_valid !== expected.pixel_valid)
      fail($sformatf("%s: smp_pixel_valid %b, expected %b", where, smp_pixel_valid, expected.pixel_valid));
    if (smp_last !== expected.last)
      fail($sformatf("%s: smp_last %b, expected %b", where, smp_last, expected.last));
    if (smp_tag !== expected.tag)
      fail($sformatf("%s: smp_tag %h, expected %h", where, smp_tag, expected.tag));
  endtask

  // drivers, just after the edge
  task automatic drive_descriptors();
    if (in_core_reset() && !desc_offer_in_reset) begin
      desc_valid = 0;
      return;
    end
    if (desc_valid && !desc_fire)
      return;
    desc_valid = 0;
    if (offer_queue.size() > 0 && $urandom_range(99) >= desc_gap_percent) begin
      desc_valid = 1;
      desc_data = offer_queue[0].descriptor;
    end
  endtask

  task automatic drive_lines();
    // a line is dropped only after the reset edge, so that edge still sees line_valid
    if (in_core_reset()) begin
      line_valid = 0;
      line_last = 0;
      line_current = null;
      return;
    end
    if (line_valid && !line_fire)
      return;
    line_valid = 0;
    line_last = 0;
    if (line_current != null && line_current.taken.size() == line_current.beats.size())
      line_current = null;
    if (line_current == null && !line_hold) begin
      if (line_queue.size() > 0)
        line_current = line_queue[0];
      else if (early_lines && desc_valid && offer_queue.size() > 0)
        line_current = offer_queue[0];
    end
    if (line_current != null && $urandom_range(99) >= line_gap_percent) begin
      line_valid = 1;
      line_data = line_current.beats[line_current.taken.size()];
      line_last = line_current.taken.size() == line_current.beats.size() - 1;
    end
  endtask

  task automatic drive_ready();
    case (ready_mode)
      READY_HIGH:
        smp_ready = 1;
      READY_LOW:
        smp_ready = 0;
      READY_RANDOM:
        smp_ready = $urandom_range(99) < ready_percent;
      READY_ODD: begin
        // low for an odd number of cycles, then high for a while
        if (ready_run == 0) begin
          smp_ready = !smp_ready;
          ready_run = smp_ready ? $urandom_range(12, 1) : 2 * $urandom_range(4) + 1;
        end
        ready_run--;
      end
      READY_SCHEDULED:
        smp_ready = ready_at.exists(cycle + 1);
    endcase
  endtask

  // Probes of the design's insides, for the directed runs that aim at one cycle. Only the project's own RTL build
  // (tb/bench.mk) defines BENCH_PROBES. The sign-off command's build and every netlist run leave it undefined: the
  // bench then names nothing inside dut, and those runs rest on the port-level cycle counts alone.
  bit probe_present = 1'b0;
  longint probe_act_edge = -1;
  longint probe_error_edge = -1;  // the first tile report since the bench last set it to -1
  longint probe_clear_hit_edge = -1;
  bit [3:0] probe_clear_hit_bits = '0;
  longint probe_snapshot_hit_edge = -1;
  int probe_snapshot_register = -1;
  bit [31:0] probe_snapshot_before = '0;
  int probe_gate_edges = 0;
  int probe_gate_closed_edges = 0;
  int probe_gate_passed_edges = 0;

`ifdef BENCH_PROBES
  initial probe_present = 1'b1;

  // core register events, each sampled in the middle of the cycle whose closing edge (cycle + 1) acts on it
  always @(negedge clk) begin
    if (dut.u_core.reset_n === 1'b1) begin
      if (dut.u_core.act === 1'b1)
        probe_act_edge = cycle + 1;
      if (dut.u_core.error_valid === 1'b1 && probe_error_edge < 0)
        probe_error_edge = cycle + 1;
      if (dut.u_core.act === 1'b1 && dut.u_core.command_write === 1'b1 && dut.u_core.command_register == 2'd1
          && dut.u_core.error_valid === 1'b1 && (dut.u_core.command_data & dut.u_core.error_bits) != 4'd0) begin
        probe_clear_hit_edge = cycle + 1;
        probe_clear_hit_bits = dut.u_core.command_data & dut.u_core.error_bits;
      end
      if (dut.u_core.act === 1'b1 && dut.u_core.command_write === 1'b0
          && ((dut.u_core.command_register == 2'd2 && dut.u_core.retire === 1'b1)
              || (dut.u_core.command_register == 2'd3 && dut.u_core.error_valid === 1'b1
                  && dut.u_core.error_bits != 4'd0))) begin
        probe_snapshot_hit_edge = cycle + 1;
        probe_snapshot_register = int'(dut.u_core.command_register);
        probe_snapshot_before = dut.u_core.command_register == 2'd2 ? dut.u_core.tiles : dut.u_core.errors;
      end
    end
  end

  // Root clock gates: with scan_en or test_mode high over the low phase before an edge, every gate passes that edge.
  // A gate's clock is high in the middle of the high phase exactly when the gate passed the edge.
  initial begin
    bit armed;
    bit closed;
    bit missing;
    missing = 0;
    forever begin
      @(negedge clk);
      armed = (scan_en === 1'b1 || test_mode === 1'b1) && dut.core_reset_n === 1'b1;
      closed = dut.gate_enable == '0 && dut.gate_off === 1'b0;
      @(posedge clk);
      #(clk_high_ns / 2);
      if (!armed)
        missing = 0;
      else begin
        probe_gate_edges++;
        probe_gate_closed_edges += closed;
        if (&dut.gated_clock)
          probe_gate_passed_edges++;
        else if (!missing) begin
          // once for each run of such edges; the run counts them all
          missing = 1;
          fail($sformatf("root clock gates %b at an edge with scan_en %b and test_mode %b (functional enables %b)",
                         dut.gated_clock, scan_en, test_mode, dut.gate_enable));
        end
      end
    end
  end
`endif

  // register bus edge checks
  always @(posedge pclk) begin
    if (apb_monitor_on && !finished) begin
      if (presetn !== 1'b1) begin
        if (apb_sel && apb_enable && apb_ready !== 1'b0)
          fail("APB transfer at an edge with presetn low");
      end else if ($isunknown(apb_ready))
        fail("apb_ready unknown");
    end
  end

  // tile generation
  class tile_generator;
    int base_weight;
    int left_weight;
    int above_weight;
    int next_row [256];
    int count;
    string complaint;

    function new();
      base_weight = 30;
      left_weight = 30;
      above_weight = 40;
      count = 0;
      complaint = "";
      for (int column = 0; column < 256; column++)
        next_row[column] = -1;
    endfunction

    function int pick_predictor(int x, int y, bit top_row);
      int weights [3];
      int total;
      int pick;
      weights[0] = base_weight;
      weights[1] = x > 0 ? left_weight : 0;
      weights[2] = (y == 1 || !top_row) ? above_weight : 0;
      total = weights[0] + weights[1] + weights[2];
      if (total == 0)
        return 0;
      pick = $urandom_range(total - 1);
      for (int code = 0; code < 3; code++) begin
        if (pick < weights[code])
          return code;
        pick -= weights[code];
      end
      return 0;
    endfunction

    function beat_t random_beat();
      beat_t beat;
      for (int word = 0; word < 16; word++)
        beat[32 * word +: 32] = $urandom();
      return beat;
    endfunction

    function bit [63:0] make_header(int slots [8], int predictors [8], int widths [4], bit beats);
      bit [63:0] header;
      header = {$urandom(), $urandom()};
      for (int pixel = 0; pixel < 8; pixel++) begin
        header[3 * pixel +: 3] = 3'(slots[pixel] - 1);
        header[24 + 2 * pixel +: 2] = 2'(predictors[pixel]);
      end
      for (int channel = 0; channel < 4; channel++)
        header[40 + 4 * channel +: 4] = 4'(widths[channel]);
      header[56] = beats;
      return header;
    endfunction

    function void fill_line(tile t, bit top_row, bit two_beats);
      int slots [8];
      int predictors [8];
      int widths [4];
      int slot_sum;
      int width_sum;
      int most;
      beat_t first;

      slot_sum = 0;
      for (int pixel = 0; pixel < 8; pixel++) begin
        slots[pixel] = $urandom_range(8, 1);
        slot_sum += slots[pixel];
        predictors[pixel] = pick_predictor(pixel % 4, pixel / 4, top_row);
      end

      // residual widths that fit the field, often exactly
      for (int channel = 0; channel < 4; channel++)
        widths[channel] = 0;
      if (two_beats) begin
        most = 512 / slot_sum;
        if (most > 32)
          most = 32;
        case ($urandom_range(9))
          0: width_sum = 0;
          1, 2, 3: width_sum = most;
          default: width_sum = $urandom_range(most);
        endcase
        while (width_sum > 0) begin
          int channel;
          channel = $urandom_range(3);
          if (widths[channel] < 8) begin
            widths[channel]++;
            width_sum--;
          end
        end
      end

      first = random_beat();
      first[63:0] = make_header(slots, predictors, widths, two_beats);
      t.beats.delete();
      t.beats.push_back(first);
      if (two_beats)
        t.beats.push_back(random_beat());
    endfunction

    // the column rule: each column's tiles come one tile row after the other, from a top-row tile
    function tile make_tile(int column, int row, bit two_beats);
      tile t;
      assert (row == 0 || next_row[column] == row)
      else complaint = $sformatf("generator: column %0d row %0d does not follow row %0d", column, row,
                                 next_row[column] - 1);
      next_row[column] = row + 1;
      t = new();
      t.id = count++;
      t.column = column;
      t.row = row;
      t.accepted = 0;
      t.complete = 0;
      t.samples_seen = 0;
      t.descriptor = make_descriptor(8'(column), row == 0, two_beats, 8'($urandom()), 16'(t.id),
                                     {$urandom(), $urandom()});
      fill_line(t, row == 0, two_beats);
      return t;
    endfunction
  endclass

  tile_generator generator = new();

  function automatic tile new_tile(int column, int row, bit two_beats);
    tile t;
    t = generator.make_tile(column, row, two_beats);
    if (generator.complaint != "") begin
      fail(generator.complaint);
      generator.complaint = "";
    end
    return t;
  endfunction

  function automatic bit pick_two_beats(int one_beat_percent);
    return $urandom_range(99) >= one_beat_percent;
  endfunction

  // one surface, in raster order or with its columns interleaved at random
  function automatic void queue_surface(int first_column, int width, int rows, int one_beat_percent, bit interleave);
    if (!interleave) begin
      for (int row = 0; row < rows; row++)
        for (int column = first_column; column < first_column + width; column++)
          offer_queue.push_back(new_tile(column, row, pick_two_beats(one_beat_percent)));
    end else begin
      int row_of [$];
      int left;
      for (int column = 0; column < width; column++)
        row_of.push_back(0);
      left = width * rows;
      while (left > 0) begin
        int column;
        column = $urandom_range(width - 1);
        if (row_of[column] < rows) begin
          offer_queue.push_back(new_tile(first_column + column, row_of[column], pick_two_beats(one_beat_percent)));
          row_of[column]++;
          left--;
        end
      end
    end
  endfunction

  // header edits for directed cases
  function automatic void set_predictor(tile t, int pixel, int code);
    t.beats[0][24 + 2 * pixel +: 2] = 2'(code);
  endfunction

  function automatic void set_width(tile t, int channel, int width);
    t.beats[0][40 + 4 * channel +: 4] = 4'(width);
  endfunction

  function automatic void set_slots(tile t, int pixel, int slots);
    t.beats[0][3 * pixel +: 3] = 3'(slots - 1);
  endfunction

  function automatic void set_line_beats(tile t, int beats);
    while (t.beats.size() > beats)
      void'(t.beats.pop_back());
    while (t.beats.size() < beats)
      t.beats.push_back(generator.random_beat());
  endfunction

  function automatic void set_descriptor_beats(tile t, bit beats);
    t.descriptor[9] = beats;
  endfunction

  function automatic void set_header_beats(tile t, bit beats);
    t.beats[0][56] = beats;
  endfunction

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(string what, realtime limit_ns = 20000.0);
    realtime start;
    start = $realtime;
    while (offer_queue.size() > 0 || line_queue.size() > 0 || held_queue.size() > 0) begin
      @(posedge clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: %0d offered, %0d lines and %0d tiles outstanding after %0.0f ns", what, offer_queue.size(),
                       line_queue.size(), held_queue.size(), limit_ns));
        finish_run();
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_desc_ready(string what, realtime limit_ns = 1000.0);
    realtime start;
    start = $realtime;
    @(posedge clk);
    while (desc_ready !== 1'b1) begin
      @(posedge clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: desc_ready still low after %0.0f ns", what, limit_ns));
        return;
      end
    end
  endtask

  // resets, each applied just before an edge of its own clock
  task automatic assert_core_reset();
    interval_t span;
    @(negedge clk);
    #(clk_low_ns - 0.07);
    rst_n = 1'b0;
    span.start = $realtime;
    span.stop = NEVER;
    core_resets.push_back(span);
    registers.core_reset();
    model.clear();
    line_queue.delete();
    held_queue.delete();
    accepted_log.delete();
    epoch++;
    first_line_pending = 1;
    first_line_id = -1;
    latency_tile = null;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    core_resets[core_resets.size() - 1].stop = $realtime;
  endtask

  task automatic assert_apb_reset();
    @(negedge pclk);
    #(PCLK_PERIOD / 2 - 0.07);
    presetn = 1'b0;
    apb_reset_time = $realtime;
    registers.apb_reset();
    enable_off = 0;
  endtask

  task automatic power_on_reset();
    interval_t span;
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    span.start = $realtime;
    registers.core_reset();
    registers.apb_reset();
    model.clear();
    repeat (3) @(posedge pclk);
    monitor_on = 1;
    apb_monitor_on = 1;
    @(negedge clk);
    rst_n = 1'b1;
    span.stop = $realtime;
    core_resets.push_back(span);
    @(negedge pclk);
    presetn = 1'b1;
    wait_desc_ready("power-on reset");
  endtask

  // 0: no core reset near the window, 1: the core was in reset all through it, 2: partly
  function automatic int core_reset_context(realtime from, realtime to);
    foreach (core_resets[i]) begin
      if (core_resets[i].start <= from && core_resets[i].stop >= to)
        return 1;
      if (core_resets[i].start <= to && core_resets[i].stop >= from)
        return 2;
    end
    return 0;
  endfunction

  // register bus master, one process running every access in the order asked
  class apb_transfer;
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit immediate;
    bit [31:0] rdata;
    bit slverr;
    bit abandoned;
    realtime sampled;
    realtime completed;
  endclass

  apb_transfer apb_queue [$];
  int apb_issued = 0;
  int apb_finished = 0;

  function automatic apb_transfer new_transfer(bit write, bit [11:0] address, bit [31:0] data, bit immediate = 0);
    apb_transfer transfer;
    transfer = new();
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfer.immediate = immediate;
    return transfer;
  endfunction

  task automatic apb_access(apb_transfer transfer);
    int ticket;
    ticket = apb_issued;
    apb_issued++;
    apb_queue.push_back(transfer);
    wait (apb_finished > ticket);
  endtask

  initial begin
    forever begin
      wait (apb_issued > apb_finished);
      run_transfer(apb_queue[0]);
      if (apb_queue[0].write)
        judge_write(apb_queue[0]);
      else
        judge_read(apb_queue[0]);
      void'(apb_queue.pop_front());
      apb_finished++;
    end
  end

  task automatic run_transfer(apb_transfer transfer);
    int waits;
    transfer.abandoned = 0;
    transfer.rdata = '0;
    transfer.slverr = 0;
    transfer.sampled = 0;
    transfer.completed = 0;
    if (!transfer.immediate) begin
      while (presetn !== 1'b1)
        @(posedge pclk);
      @(posedge pclk);
      #(APB_DRIVE_DELAY);
    end
    apb_sel = 1;
    apb_enable = 0;
    apb_write = transfer.write;
    apb_addr = transfer.address;
    apb_wdata = transfer.write ? transfer.data : $urandom();
    @(posedge pclk);
    transfer.sampled = $realtime;
    if (presetn !== 1'b1) begin
      transfer.abandoned = 1;
      #(APB_DRIVE_DELAY);
      apb_sel = 0;
      return;
    end
    #(APB_DRIVE_DELAY);
    apb_enable = 1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        transfer.abandoned = 1;
        #(APB_DRIVE_DELAY);
        apb_sel = 0;
        apb_enable = 0;
        return;
      end
      if (apb_ready === 1'b1)
        break;
      if (apb_ready !== 1'b0)
        fail("apb_ready unknown in the access phase");
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to %h not ended after 200 pclk cycles", transfer.address));
        finish_run();
      end
    end
    transfer.completed = $realtime;
    if (waits == 0)
      fail($sformatf("APB access to %h ended in the first cycle of its access phase", transfer.address));
    transfer.rdata = apb_rdata;
    transfer.slverr = apb_slverr;
    if ($isunknown(apb_slverr) || (!transfer.write && $isunknown(apb_rdata)))
      fail($sformatf("APB access to %h: unknown response %b %h", transfer.address, apb_slverr, apb_rdata));
    apb_accesses++;
    #(APB_DRIVE_DELAY);
    apb_sel = 0;
    apb_enable = 0;
  endtask

  function automatic bit core_register(bit [11:0] address);
    bit [11:0] word;
    word = {address[11:2], 2'b00};
    return word == ADDRESS_STATUS || word == ADDRESS_TILES || word == ADDRESS_ERRORS;
  endfunction

  function automatic bit mapped_register(bit [11:0] address);
    return address[11:2] <= 10'd4;
  endfunction

  function automatic bit within_bounds(bit [11:0] address, bit [31:0] value, read_bounds_t bounds);
    if ({address[11:2], 2'b00} == ADDRESS_STATUS)
      return (value & ~bounds.may_set) == 0 && (value & bounds.must_set) == bounds.must_set;
    return value >= bounds.lower && value <= bounds.upper;
  endfunction

  function automatic string bounds_text(bit [11:0] address, read_bounds_t bounds);
    if ({address[11:2], 2'b00} == ADDRESS_STATUS)
      return $sformatf("bits %h set, at most %h", bounds.must_set, bounds.may_set);
    return $sformatf("%0d to %0d", bounds.lower, bounds.upper);
  endfunction

  // a read judged against the register model, with the core reset state of its time
  function automatic void judge_read(apb_transfer transfer);
    read_bounds_t bounds;
    int overlap;
    bit [11:0] address;
    address = transfer.address;
    if (transfer.abandoned)
      return;
    if (!mapped_register(address)) begin
      if (transfer.slverr !== 1'b1 || transfer.rdata !== '0)
        fail($sformatf("read of unmapped %h: slverr %b, data %h", address, transfer.slverr, transfer.rdata));
      return;
    end
    bounds = registers.read_bounds(address, transfer.sampled, transfer.completed);
    overlap = core_register(address) ? core_reset_context(transfer.sampled - 4 * PCLK_PERIOD, transfer.completed) : 0;
    if (overlap == 1 || (overlap == 2 && transfer.slverr)) begin
      if (transfer.slverr !== 1'b1 || transfer.rdata !== '0)
        fail($sformatf("read of %h during the core reset: slverr %b, data %h", address, transfer.slverr,
                       transfer.rdata));
    end else if (transfer.slverr)
      fail($sformatf("read of %h: slverr", address));
    else if (overlap == 2 && core_resets[core_resets.size() - 1].start > transfer.sampled - REGISTER_LAG) begin
      if ({address[11:2], 2'b00} == ADDRESS_STATUS && (transfer.rdata & 32'hffff_fef0) != 0)
        fail($sformatf("read of STATUS across a core reset: %h", transfer.rdata));
    end else if (!within_bounds(address, transfer.rdata, bounds))
      fail($sformatf("read of %h: %h, expected %s", address, transfer.rdata, bounds_text(address, bounds)));
  endfunction

  function automatic void judge_write(apb_transfer transfer);
    int overlap;
    bit [11:0] address;
    address = transfer.address;
    if (transfer.abandoned)
      return;
    overlap = core_register(address) ? core_reset_context(transfer.sampled - 4 * PCLK_PERIOD, transfer.completed) : 0;
    if (!mapped_register(address)) begin
      if (transfer.slverr !== 1'b1)
        fail($sformatf("write of unmapped %h: no slverr", address));
    end else if (overlap == 1) begin
      if (transfer.slverr !== 1'b1)
        fail($sformatf("write of %h during the core reset: no slverr", address));
    end else if (overlap == 0 && transfer.slverr)
      fail($sformatf("write of %h: slverr", address));
    if (transfer.slverr)
      return;
    case ({address[11:2], 2'b00})
      ADDRESS_CONTROL: begin
        registers.write_control(transfer.data);
        if (!transfer.data[0]) begin
          enable_off = 1;
          enable_off_time = transfer.completed;
        end else
          enable_off = 0;
      end
      ADDRESS_STATUS:
        registers.status_clear(transfer.data[3:0], transfer.sampled, transfer.completed);
      default: ;
    endcase
  endfunction

  // each setup phase in the cycle after the previous access ends
  task automatic apb_burst(apb_transfer transfers [$]);
    int last;
    foreach (transfers[i]) begin
      transfers[i].immediate = i > 0;
      apb_queue.push_back(transfers[i]);
      apb_issued++;
    end
    last = apb_issued;
    wait (apb_finished >= last);
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] rdata, output bit slverr, output bit abandoned,
                          input bit immediate = 0);
    apb_transfer transfer;
    transfer = new_transfer(0, address, 0, immediate);
    apb_access(transfer);
    rdata = transfer.rdata;
    slverr = transfer.slverr;
    abandoned = transfer.abandoned;
  endtask

  task automatic apb_write_register(input bit [11:0] address, input bit [31:0] data, output bit slverr,
                                    output bit abandoned);
    apb_transfer transfer;
    if ({address[11:2], 2'b00} == ADDRESS_CONTROL && data[0])
      enable_off = 0;
    transfer = new_transfer(1, address, data);
    apb_access(transfer);
    slverr = transfer.slverr;
    abandoned = transfer.abandoned;
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] rdata);
    bit slverr;
    bit abandoned;
    apb_read(address, rdata, slverr, abandoned);
    if (abandoned)
      fail($sformatf("read of %h abandoned", address));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] value, string what);
    bit [31:0] rdata;
    read_register(address, rdata);
    if (rdata !== value)
      fail($sformatf("%s: read %h, expected %h", what, rdata, value));
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    bit slverr;
    bit abandoned;
    apb_write_register(address, data, slverr, abandoned);
    if (abandoned)
      fail($sformatf("write of %h abandoned", address));
  endtask

  // core registers once traffic has stopped
  task automatic expect_quiet_registers(bit [3:0] status, string what);
    expect_register(ADDRESS_TILES, accepted_log.size(), {what, ": TILES"});
    expect_register(ADDRESS_ERRORS, errored_since(0), {what, ": ERRORS"});
    expect_register(ADDRESS_STATUS, {23'b0, 1'b1, 4'b0, status}, {what, ": STATUS"});
  endtask

  // with nothing held, desc_ready shows the core's copy of CONTROL.enable
  task automatic expect_core_enable(bit enable, string what);
    #(CONTROL_SETTLE);
    repeat (20) begin
      @(posedge clk);
      if (desc_ready !== enable) begin
        fail($sformatf("%s: desc_ready %b with CONTROL.enable %b and nothing held", what, desc_ready, enable));
        return;
      end
    end
  endtask

  // reads of core registers while traffic runs
  task automatic poll_registers();
    bit [31:0] rdata;
    bit slverr;
    bit abandoned;
    bit [11:0] choices [3];
    choices[0] = ADDRESS_STATUS;
    choices[1] = ADDRESS_TILES;
    choices[2] = ADDRESS_ERRORS;
    poll_busy = 1;
    while (poll_on) begin
      if (poll_clears && $urandom_range(3) == 0)
        apb_write_register(ADDRESS_STATUS, $urandom(), slverr, abandoned);
      else
        apb_read(choices[$urandom_range(2)], rdata, slverr, abandoned);
      repeat ($urandom_range(3)) @(posedge pclk);
    end
    poll_busy = 0;
  endtask

  task automatic start_polling();
    poll_on = 1;
    fork
      poll_registers();
    join_none
    #1;
  endtask

  task automatic stop_polling();
    poll_on = 0;
    while (poll_busy)
      @(posedge pclk);
  endtask

  // tiles accepted since the last core reset, from the index first on
  function automatic int unsigned errored_since(int first);
    int unsigned count;
    count = 0;
    for (int i = first; i < accepted_log.size(); i++)
      count += accepted_log[i].expected.errors != 0;
    return count;
  endfunction

  function automatic bit [3:0] errors_since(int first);
    bit [3:0] bits;
    bits = '0;
    for (int i = first; i < accepted_log.size(); i++)
      bits |= accepted_log[i].expected.errors;
    return bits;
  endfunction

  // rate over the sample beats from the first to the last, inclusive
  task automatic start_rate();
    rate_on = 1;
    rate_first_cycle = -1;
    rate_last_cycle = -1;
    rate_beats = 0;
  endtask

  function automatic real stop_rate();
    rate_on = 0;
    if (rate_first_cycle < 0)
      return 0.0;
    return 32.0 * rate_beats / real'(rate_last_cycle - rate_first_cycle + 1);
  endfunction

  task automatic check_rate(string name, real rate);
    real goal;
    // 31.9 samples a cycle with four lanes, in proportion to the lanes that INFO reports; +rate_goal=X replaces it
    goal = rate_goal > 0.0 ? rate_goal : 31.9 * lanes / 4.0;
    $display("FIGURE %s %0.4f", name, rate);
    $display("%s goal %0.3f with %0d lanes", name, goal, lanes);
    assert (rate >= goal)
    else fail($sformatf("%s %0.4f below %0.3f (%0d beats over %0d cycles)", name, rate, goal, rate_beats,
                        rate_last_cycle - rate_first_cycle + 1));
  endtask

  task automatic read_lanes();
    bit [31:0] info;
    read_register(ADDRESS_INFO, info);
    lanes = info[7:0];
    registers.lanes = lanes;
    if (lanes != 4 && lanes != 2)
      fail($sformatf("INFO reads %h", info));
`ifdef BENCH_LANES
    if (lanes != `BENCH_LANES)
      fail($sformatf("INFO reads %0d lanes in a build of LANES = %0d", lanes, `BENCH_LANES));
`endif
  endtask

  // runs
  task automatic run_workload();
    real rate;
    read_lanes();
    queue_surface(0, 64, 24, 0, 0);
    start_rate();
    wait_drained("workload");
    rate = stop_rate();
    check_rate("samples_per_cycle", rate);
    $display("FIGURE workload_start_ns %0.3f", rate_first_time);
    $display("FIGURE workload_end_ns %0.3f", rate_last_time);
    expect_quiet_registers(4'b0, "after the workload");
  endtask

  task automatic run_odd_width();
    int widths [2] = '{13, 7};
    int rows [2] = '{80, 120};
    read_lanes();
    foreach (widths[i]) begin
      queue_surface(100, widths[i], rows[i], 0, 0);
      start_rate();
      wait_drained($sformatf("surface %0d wide", widths[i]));
      check_rate($sformatf("samples_per_cycle_width_%0d", widths[i]), stop_rate());
    end
    expect_quiet_registers(4'b0, "after the odd widths");
  endtask

  task automatic measure_latency(tile t, ref int worst);
    offer_queue.push_back(t);
    latency_tile = t;
    latency_seen = -1;
    wait_drained($sformatf("latency tile %0d", t.id));
    latency_tile = null;
    assert (latency_seen >= 0 && latency_seen <= LATENCY_LIMIT)
    else fail($sformatf("first sample beat of tile %0d valid %0d cycles after its last line beat", t.id, latency_seen));
    if (latency_seen > worst)
      worst = latency_seen;
    wait_cycles(30);
  endtask

  task automatic run_latency();
    int worst;
    tile first;
    tile second;

    // one-beat lines of tiles 0 and 1 one cycle apart on an idle block, then the tiles below predicting from above
    line_hold = 1;
    first = new_tile(10, 0, 0);
    second = new_tile(11, 0, 0);
    offer_queue.push_back(first);
    offer_queue.push_back(second);
    while (!second.accepted)
      @(posedge clk);
    line_hold = 0;
    wait_drained("tiles 0 and 1");
    if (second.last_beat_cycle - first.last_beat_cycle != 1)
      fail($sformatf("lines of tiles 0 and 1 taken %0d cycles apart", second.last_beat_cycle - first.last_beat_cycle));
    generator.base_weight = 0;
    generator.left_weight = 0;
    generator.above_weight = 100;
    offer_queue.push_back(new_tile(10, 1, 0));
    offer_queue.push_back(new_tile(11, 1, 1));
    offer_queue.push_back(new_tile(10, 2, 1));
    offer_queue.push_back(new_tile(11, 2, 0));
    wait_drained("tiles below columns 10 and 11");
    generator.base_weight = 30;
    generator.left_weight = 30;
    generator.above_weight = 40;
    wait_cycles(30);

    // idle block, every lane, both line lengths
    worst = -1;
    for (int i = 0; i < 8; i++)
      measure_latency(new_tile(20 + i, 0, i % 2), worst);
    line_gap_percent = 50;
    for (int i = 0; i < 4; i++)
      measure_latency(new_tile(20 + i, 1, 1), worst);
    line_gap_percent = 0;
    $display("FIGURE first_pixel_latency %0d", worst);
    assert (worst <= LATENCY_LIMIT)
    else fail($sformatf("first pixel latency %0d over %0d", worst, LATENCY_LIMIT));
    expect_quiet_registers(4'b0, "after the latency tiles");
  endtask

  task automatic run_random();
    desc_gap_percent = 30;
    line_gap_percent = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    start_polling();
    for (int surface = 0; surface < 3; surface++) begin
      int width;
      width = $urandom_range(40, 10);
      queue_surface($urandom_range(255 - width), width, $urandom_range(5, 2), 50, $urandom_range(1));
    end
    wait_drained("random surfaces");

    // stalls of odd length with above predictors
    ready_mode = READY_ODD;
    desc_gap_percent = 10;
    line_gap_percent = 10;
    generator.base_weight = 10;
    generator.left_weight = 20;
    generator.above_weight = 70;
    queue_surface(40, 24, 6, 50, 0);
    wait_drained("odd stalls");

    // columns 128 apart, rows interleaved, so that a stored row kept at the wrong word gives a wrong prediction
    generator.base_weight = 0;
    generator.left_weight = 0;
    generator.above_weight = 100;
    for (int row = 0; row < 4; row++)
      for (int column = 120; column < 136; column++) begin
        offer_queue.push_back(new_tile(column, row, pick_two_beats(50)));
        offer_queue.push_back(new_tile((column + 128) % 256, row, pick_two_beats(50)));
      end
    wait_drained("columns 128 apart");
    stop_polling();
    expect_quiet_registers(4'b0, "after the random surfaces");
  endtask

  task automatic run_narrow();
    start_polling();
    for (int width = 1; width <= 9; width++) begin
      desc_gap_percent = width % 3 == 0 ? 0 : 20;
      line_gap_percent = width % 3 == 0 ? 0 : 20;
      ready_mode = width % 2 ? READY_ODD : READY_RANDOM;
      ready_percent = 80;
      queue_surface(200, width, 24 / width + 3, 40, width % 2 == 0);
      wait_drained($sformatf("surface %0d wide", width));
    end
    stop_polling();
    expect_quiet_registers(4'b0, "after the narrow surfaces");
  endtask

  task automatic run_backpressure();
    bit [31:0] status;
    realtime start;

    // ring full and lines collecting while blend stalls
    ready_mode = READY_LOW;
    early_lines = 1;
    queue_surface(0, 25, 4, 30, 0);
    start = $realtime;
    while (held_queue.size() < 64 || line_queue.size() > 0) begin
      @(posedge clk);
      if ($realtime - start > 800 * period_ns) begin
        fail($sformatf("with smp_ready low: %0d descriptors held and %0d lines outstanding", held_queue.size(),
                       line_queue.size()));
        break;
      end
    end
    wait_cycles(200);
    if (held_queue.size() != 64)
      fail($sformatf("%0d descriptors held, expected a full ring of 64", held_queue.size()));
    if (smp_valid !== 1'b1)
      fail("no sample beat offered while blend stalls");
    read_register(ADDRESS_STATUS, status);
    ready_mode = READY_HIGH;
    wait_drained("after the stall");
    early_lines = 0;

    // long stalls with short bursts
    desc_gap_percent = 10;
    line_gap_percent = 10;
    queue_surface(30, 30, 4, 50, 1);
    start_polling();
    while (offer_queue.size() > 0 || held_queue.size() > 0) begin
      ready_mode = READY_LOW;
      wait_cycles($urandom_range(300, 100));
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      wait_cycles($urandom_range(40, 10));
    end
    ready_mode = READY_HIGH;
    wait_drained("long stalls");
    stop_polling();
    expect_quiet_registers(4'b0, "after the stalls");

    // Keep the ring full for about 200 lines a lane, so that every line passes its lane's store. Two in three
    // lines of a lane are one-beat with residual widths (overflow), and as 64 lines leave a residue of 1 mod 3,
    // three passes put both lengths into every store entry.
    read_lanes();
    desc_gap_percent = 0;
    line_gap_percent = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    for (int row = 0; row < 25; row++)
      for (int column = 0; column < 32; column++) begin
        tile t;
        bit one_beat;
        one_beat = (accepted_log.size() + offer_queue.size()) / lanes % 3 != 2;
        t = new_tile(column, row, !one_beat);
        if (one_beat)
          set_width(t, $urandom_range(3), $urandom_range(8, 1));
        offer_queue.push_back(t);
      end
    wait_drained("lines through the stores");
    ready_mode = READY_HIGH;
    expect_quiet_registers(4'b0100, "after the lines through the stores");
  endtask

  // every format error, each followed by tiles that must decode exactly
  task automatic run_format_errors();
    int column;
    int first;

    // top-row tiles whose row 1 predicts from above
    for (int c = 0; c < 8; c++) begin
      tile t;
      t = new_tile(c, 0, c % 2);
      for (int x = 0; x < 4; x++)
        set_predictor(t, 4 + x, 2);
      offer_queue.push_back(t);
    end
    wait_drained("top-row tiles");
    expect_quiet_registers(4'b0, "top-row tiles predicting from above");

    // predictor: code 3, left at x = 0, above at y = 0 on a top-row tile
    column = 16;
    for (int kind = 0; kind < 3; kind++) begin
      tile t;
      t = new_tile(column, 0, kind % 2);
      case (kind)
        0: set_predictor(t, $urandom_range(7), 3);
        1: set_predictor(t, 4 * $urandom_range(1), 1);
        default: set_predictor(t, $urandom_range(3), 2);
      endcase
      offer_queue.push_back(t);
      for (int i = 1; i < 6; i++)
        offer_queue.push_back(new_tile(column + i, 0, 1));
      column += 6;
    end
    wait_drained("predictor errors");
    if (errored_since(0) != 3)
      fail($sformatf("bench: %0d tiles with predictor errors, expected 3", errored_since(0)));
    expect_quiet_registers(4'b0001, "predictor errors");
    write_register(ADDRESS_STATUS, 32'h0000_000e);
    expect_register(ADDRESS_STATUS, 32'h0000_0101, "STATUS after clearing other bits");
    write_register(ADDRESS_STATUS, 32'h0000_0001);
    expect_register(ADDRESS_STATUS, 32'h0000_0100, "STATUS after clearing the predictor bit");

    // width above 8, in a two-beat and a one-beat line
    for (int kind = 0; kind < 2; kind++) begin
      tile t;
      t = new_tile(column, 0, kind == 0);
      set_width(t, $urandom_range(3), $urandom_range(15, 9));
      offer_queue.push_back(t);
      for (int i = 1; i < 5; i++)
        offer_queue.push_back(new_tile(column + i, 0, 1));
      column += 5;
    end
    wait_drained("width errors");
    expect_quiet_registers(4'b0010, "width errors");
    write_register(ADDRESS_STATUS, 32'h0000_000f);

    // overflow: two-beat lines of exactly 512 and of 576 bits, then one-beat lines with widths after two-beat
    // tiles in each lane
    first = accepted_log.size();
    for (int kind = 0; kind < 2; kind++) begin
      tile t;
      t = new_tile(column, 0, 1);
      for (int pixel = 0; pixel < 8; pixel++)
        set_slots(t, pixel, 8);
      for (int channel = 0; channel < 4; channel++)
        set_width(t, channel, channel == 3 ? 2 + kind : 2);
      offer_queue.push_back(t);
      column++;
    end
    for (int i = 0; i < 4 * lanes; i++) begin
      tile t;
      bit one_beat;
      one_beat = i / lanes >= 2;
      t = new_tile(column + i, 0, !one_beat);
      if (one_beat)
        set_width(t, $urandom_range(3), $urandom_range(8, 1));
      offer_queue.push_back(t);
    end
    column += 4 * lanes;
    wait_drained("overflow errors");
    if (errored_since(first) != 2 * lanes + 1)
      fail($sformatf("bench: %0d tiles with overflow, expected %0d", errored_since(first), 2 * lanes + 1));
    expect_quiet_registers(4'b0100, "overflow errors");
    write_register(ADDRESS_STATUS, 32'h0000_0004);

    // length: every mismatch, back to back with clean tiles
    first = accepted_log.size();
    for (int kind = 0; kind < 6; kind++) begin
      tile t;
      t = new_tile(column, 0, kind % 2 == 0);
      case (kind)
        0: set_line_beats(t, 1);
        1: begin
          set_line_beats(t, 2);
          for (int channel = 0; channel < 4; channel++)
            set_width(t, channel, $urandom_range(2));
        end
        2: set_line_beats(t, 3);
        3: set_line_beats(t, 4);
        4: set_header_beats(t, 0);
        default: set_header_beats(t, 1);
      endcase
      offer_queue.push_back(t);
      offer_queue.push_back(new_tile(column + 1, 0, 1));
      offer_queue.push_back(new_tile(column + 2, 0, 0));
      column += 3;
    end
    wait_drained("length errors");
    if (errored_since(first) != 6)
      fail($sformatf("bench: %0d tiles with length errors, expected 6", errored_since(first)));
    expect_quiet_registers(errors_since(first), "length errors");
    write_register(ADDRESS_STATUS, 32'h0000_000f);

    // the rows below still predict from the stored rows
    for (int c = 16; c < 40; c++)
      offer_queue.push_back(new_tile(c, 1, c % 3 != 0));
    wait_drained("rows below");
    expect_quiet_registers(4'b0, "rows below the errors");
  endtask

  // core reset at an edge where descriptor, line and sample transfers are under way
  task automatic reset_core_in_traffic(int cycles, bit offer_in_reset);
    realtime start;
    bit found;
    found = 0;
    start = $realtime;
    while (!found && $realtime - start < 400 * period_ns) begin
      @(posedge clk);
      found = desc_fire && line_fire && smp_fire && line_queue.size() > 0 && offer_queue.size() > 0;
    end
    if (!found)
      fail("no edge with descriptor, line and sample transfers before the core reset");
    desc_offer_in_reset = offer_in_reset;
    assert_core_reset();
    @(posedge clk);
    if (desc_valid && line_valid && smp_ready)
      reset_edge_handshakes++;
    wait_cycles(cycles - 1);
    release_core_reset();
    desc_offer_in_reset = 1;
  endtask

  task automatic run_core_reset();
    bit [31:0] rdata;
    bit slverr;
    bit abandoned;
    apb_transfer transfer;
    int lost_rows;

    generator.base_weight = 10;
    generator.left_weight = 20;
    generator.above_weight = 70;

    // long reset in mid-surface, with lines outstanding and a read waiting for the core when it comes
    queue_surface(0, 20, 12, 30, 0);
    wait_cycles(150);
    transfer = new_transfer(0, ADDRESS_TILES, 0);
    fork
      apb_access(transfer);
      begin
        @(posedge pclk);
        @(posedge pclk);
        if (line_queue.size() == 0)
          fail("bench: no accepted descriptor waiting for its line at the core reset");
        desc_offer_in_reset = 0;
        assert_core_reset();
      end
    join
    if (transfer.abandoned || transfer.slverr !== 1'b1 || transfer.rdata !== '0)
      fail($sformatf("TILES read waiting for the core across its reset: slverr %b, data %h", transfer.slverr,
                     transfer.rdata));

    // accesses during the reset
    repeat (4) @(posedge pclk);
    expect_register(ADDRESS_INFO, registers.info(), "INFO during the core reset");
    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL during the core reset");
    read_register(ADDRESS_STATUS, rdata);
    read_register(ADDRESS_ERRORS, rdata);
    write_register(ADDRESS_STATUS, 32'hf);
    write_register(ADDRESS_TILES, 32'h0);
    write_register(ADDRESS_CONTROL, 32'h3);
    expect_register(ADDRESS_CONTROL, 32'h3, "CONTROL written during the core reset");

    // release, with a descriptor and a read in the first cycle after it
    @(posedge pclk);
    release_core_reset();
    desc_offer_in_reset = 1;
    fork
      apb_read(ADDRESS_TILES, rdata, slverr, abandoned);
      wait_desc_ready("after the long core reset");
    join
    wait_drained("surface after the long core reset", 40000.0);

    // columns lost their rows: above at y = 0 falls back to base
    lost_rows = 0;
    foreach (accepted_log[i])
      if (accepted_log[i].row > 0 && accepted_log[i].expected.errors[ERROR_PREDICTOR])
        lost_rows++;
    if (lost_rows == 0)
      fail("bench: no tile after the core reset predicted from a lost row");
    expect_quiet_registers(errors_since(0), "after the long core reset");
    write_register(ADDRESS_STATUS, 32'hf);
    write_register(ADDRESS_CONTROL, 32'h1);

    // resets of 8 cycles, each with a read waiting for the core across it
    for (int round = 0; round < 3; round++) begin
      queue_surface(40 + 16 * round, 16, 10, 30, 0);
      wait_cycles(60 + 37 * round);
      transfer = new_transfer(0, ADDRESS_TILES, 0);
      fork
        apb_access(transfer);
        begin
          @(posedge pclk);
          @(posedge pclk);
          assert_core_reset();
          wait_cycles(8);
          release_core_reset();
        end
      join
      if (transfer.abandoned || (transfer.slverr ? transfer.rdata !== '0 : transfer.rdata > registers.retired_count()))
        fail($sformatf("TILES read across a short core reset: slverr %b, data %h, %0d tiles since", transfer.slverr,
                       transfer.rdata, registers.retired_count()));
      wait_desc_ready("after a short core reset");
      wait_drained("surface after a short core reset", 40000.0);
      if (accepted_log.size() == 0)
        fail("no descriptor taken after a short core reset");
      expect_quiet_registers(errors_since(0), "after a short core reset");
      write_register(ADDRESS_STATUS, 32'hf);
    end

    // resets at edges with every interface busy
    for (int round = 0; round < 2; round++) begin
      queue_surface(60 + 16 * round, 12, 6, 50, 0);
      reset_core_in_traffic(round == 0 ? 20 : 300, round == 1);
      wait_desc_ready("after a core reset in traffic");
    end
    wait_drained("surface after the core resets", 40000.0);
    if (reset_edge_handshakes < 2)
      fail($sformatf("only %0d of 2 core resets met busy interfaces", reset_edge_handshakes));
    expect_quiet_registers(errors_since(0), "after the core resets in traffic");
  endtask

  task automatic run_apb_reset();
    bit [31:0] rdata;
    bit slverr;
    bit abandoned;
    apb_transfer transfer;
    realtime start;

    // traffic with a sticky error and CONTROL away from its reset value
    write_register(ADDRESS_CONTROL, 32'h3);
    for (int round = 0; round < 3; round++) begin
      queue_surface(0, 30, 8, 30, 0);
      if (round == 0)
        set_predictor(offer_queue[0], 0, 3);
      wait_cycles(120);
      if (round == 2)
        transfer = new_transfer(1, ADDRESS_CONTROL, 32'h2);
      else
        transfer = new_transfer(0, round == 0 ? ADDRESS_CONTROL : ADDRESS_TILES, 0);
      fork
        begin
          apb_access(transfer);
          if (!transfer.abandoned)
            fail($sformatf("access of round %0d not abandoned by the APB reset", round));
        end
        begin
          repeat (round == 1 ? 4 : 3) @(posedge pclk);
          assert_apb_reset();
        end
      join

      // tiles in flight still finish, and no descriptor is taken
      start = $realtime;
      while (held_queue.size() > 0) begin
        @(posedge clk);
        if ($realtime - start > 1500 * period_ns) begin
          fail($sformatf("%0d tiles held after %0d cycles of APB reset", held_queue.size(), 1500));
          break;
        end
      end
      if (offer_queue.size() == 0)
        fail("bench: no descriptor waiting through the APB reset");
      wait_cycles(100);

      // release, with an access in the first pclk cycle after it
      @(posedge pclk);
      #(0.5);
      presetn = 1'b1;
      if (round == 0) begin
        apb_read(ADDRESS_CONTROL, rdata, slverr, abandoned);
      end else begin
        #(APB_DRIVE_DELAY - 0.5);
        apb_read(ADDRESS_CONTROL, rdata, slverr, abandoned, 1);
      end
      if (abandoned || rdata !== 32'h1)
        fail($sformatf("CONTROL after the APB reset: %h", rdata));
      apb_read(ADDRESS_TILES, rdata, slverr, abandoned);
      apb_read(ADDRESS_STATUS, rdata, slverr, abandoned);
      wait_desc_ready("after the APB reset");
      write_register(ADDRESS_CONTROL, 32'h3);
    end
    wait_drained("surface after the APB resets", 40000.0);
    expect_quiet_registers(errors_since(0), "after the APB resets");
    expect_register(ADDRESS_CONTROL, 32'h3, "CONTROL");
  endtask

  task automatic run_registers();
    bit [31:0] rdata;
    bit slverr;
    bit abandoned;
    bit [11:0] unmapped [6] = '{12'h014, 12'h018, 12'h020, 12'h100, 12'h400, 12'hffc};
    int held_before;
    tile t;

    // identity and reset values
    read_lanes();
    expect_register(ADDRESS_INFO, registers.info(), "INFO");
    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL after reset");
    expect_quiet_registers(4'b0, "after reset");
    write_register(ADDRESS_INFO, 32'hffff_ffff);
    expect_register(ADDRESS_INFO, registers.info(), "INFO after a write");
    write_register(ADDRESS_CONTROL, 32'hffff_ffff);
    expect_register(ADDRESS_CONTROL, 32'h3, "CONTROL with every bit written");

    // unmapped offsets, and byte address bits ignored
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], rdata, slverr, abandoned);
      write_register(unmapped[i], 32'hffff_ffff);
    end
    expect_register(12'h013, registers.info(), "INFO at byte offset 3");
    expect_register(12'h001, 32'h3, "CONTROL at byte offset 1");
    write_register(12'h002, 32'h1);
    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL written at byte offset 2");

    // enable clear holds descriptors back, tiles already taken still finish
    write_register(ADDRESS_CONTROL, 32'h0);
    #(CONTROL_SETTLE);
    queue_surface(0, 10, 2, 50, 0);
    wait_cycles(600);
    if (accepted_log.size() != 0)
      fail($sformatf("%0d descriptors taken with CONTROL.enable clear", accepted_log.size()));
    expect_quiet_registers(4'b0, "with CONTROL.enable clear");
    write_register(ADDRESS_CONTROL, 32'h1);
    wait_drained("after CONTROL.enable set");
    queue_surface(20, 40, 3, 30, 0);
    wait_cycles(40);
    write_register(ADDRESS_CONTROL, 32'h0);
    wait_cycles(300);
    if (held_queue.size() > 0 || offer_queue.size() == 0)
      fail($sformatf("with CONTROL.enable cleared in traffic: %0d held, %0d waiting", held_queue.size(),
                     offer_queue.size()));
    held_before = accepted_log.size();
    expect_quiet_registers(4'b0, "after CONTROL.enable cleared in traffic");
    write_register(ADDRESS_CONTROL, 32'h3);
    wait_drained("with CONTROL.gate_off set");
    expect_register(ADDRESS_CONTROL, 32'h3, "CONTROL with gate_off");

    // counters ignore writes
    write_register(ADDRESS_TILES, 32'h5555_5555);
    write_register(ADDRESS_ERRORS, 32'haaaa_aaaa);
    expect_quiet_registers(4'b0, "after writes to the counters");

    // sticky bits set and cleared while traffic runs
    poll_clears = 1;
    start_polling();
    queue_surface(100, 20, 4, 40, 1);
    foreach (offer_queue[i]) begin
      if (i % 7 == 3)
        set_predictor(offer_queue[i], $urandom_range(7), 3);
      if (i % 11 == 5)
        set_width(offer_queue[i], $urandom_range(3), 12);
    end
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    wait_drained("errors under polling");
    stop_polling();
    poll_clears = 0;
    ready_mode = READY_HIGH;
    read_register(ADDRESS_STATUS, rdata);
    expect_register(ADDRESS_TILES, accepted_log.size(), "TILES after polled errors");
    expect_register(ADDRESS_ERRORS, errored_since(0), "ERRORS after polled errors");
    write_register(ADDRESS_STATUS, 32'hf);

    // sticky bits one by one
    for (int i = 0; i < 6; i++) begin
      t = new_tile(140 + i, 0, 1);
      if (i == 1)
        set_predictor(t, 4 + $urandom_range(3), 3);
      if (i == 4)
        set_width(t, $urandom_range(3), 9);
      offer_queue.push_back(t);
    end
    wait_drained("two errors");
    expect_quiet_registers(4'b0011, "after two errors");
    write_register(ADDRESS_STATUS, 32'hffff_fff0);
    expect_register(ADDRESS_STATUS, 32'h0000_0103, "STATUS after writing only other bits");
    write_register(ADDRESS_STATUS, 32'h2);
    expect_register(ADDRESS_STATUS, 32'h0000_0101, "STATUS after clearing the width bit");

    // CONTROL writes back to back with core accesses, which still hold the handshake as the write ends
    for (int round = 0; round < 6; round++) begin
      apb_transfer burst [$];
      case (round)
        0: begin
          burst.push_back(new_transfer(0, ADDRESS_STATUS, 0));
          burst.push_back(new_transfer(1, ADDRESS_CONTROL, 32'h2));
          burst.push_back(new_transfer(0, ADDRESS_TILES, 0));
        end
        1: begin
          burst.push_back(new_transfer(0, ADDRESS_ERRORS, 0));
          burst.push_back(new_transfer(1, ADDRESS_CONTROL, 32'h1));
          burst.push_back(new_transfer(0, ADDRESS_STATUS, 0));
        end
        2: begin
          burst.push_back(new_transfer(1, ADDRESS_CONTROL, 32'h0));
          burst.push_back(new_transfer(1, ADDRESS_CONTROL, 32'h3));
          burst.push_back(new_transfer(0, ADDRESS_TILES, 0));
        end
        3: begin
          burst.push_back(new_transfer(1, ADDRESS_STATUS, 32'h4));
          burst.push_back(new_transfer(1, ADDRESS_CONTROL, 32'h2));
          burst.push_back(new_transfer(0, ADDRESS_ERRORS, 0));
          burst.push_back(new_transfer(1, ADDRESS_CONTROL, 32'h0));
        end
        4: begin
          burst.push_back(new_transfer(0, ADDRESS_TILES, 0));
          burst.push_back(new_transfer(1, ADDRESS_CONTROL, 32'h1));
        end
        default: begin
          burst.push_back(new_transfer(1, ADDRESS_CONTROL, 32'h3));
          burst.push_back(new_transfer(0, ADDRESS_STATUS, 0));
          burst.push_back(new_transfer(1, ADDRESS_CONTROL, 32'h2));
          burst.push_back(new_transfer(0, ADDRESS_TILES, 0));
          burst.push_back(new_transfer(0, ADDRESS_ERRORS, 0));
          burst.push_back(new_transfer(1, ADDRESS_CONTROL, 32'h1));
        end
      endcase
      apb_burst(burst);
      expect_core_enable(registers.enable, $sformatf("CONTROL burst %0d", round));
    end
    expect_quiet_registers(4'b0001, "after the CONTROL bursts");

    // the same with descriptors offered, which must stop within CONTROL_SETTLE
    desc_gap_percent = 80;
    queue_surface(150, 8, 8, 50, 0);
    wait_cycles(30);
    burst_control(ADDRESS_STATUS, 32'h0);
    wait_cycles(200);
    if (offer_queue.size() == 0)
      fail("bench: every descriptor taken before CONTROL.enable cleared");
    burst_control(ADDRESS_ERRORS, 32'h1);
    wait_drained("after the CONTROL bursts in traffic");
    desc_gap_percent = 0;
    expect_quiet_registers(4'b0001, "after the CONTROL bursts in traffic");

    // idle bit while blend stalls
    ready_mode = READY_LOW;
    t = new_tile(0, 0, 1);
    offer_queue.push_back(t);
    wait_cycles(60);
    expect_register(ADDRESS_STATUS, 32'h0000_0001, "STATUS with a tile held");
    ready_mode = READY_HIGH;
    wait_drained("held tile");
    write_register(ADDRESS_STATUS, 32'h1);
    expect_quiet_registers(4'b0, "at the end");
  endtask

  // a core read, then a CONTROL write in the next pclk cycle
  task automatic burst_control(bit [11:0] address, bit [31:0] control);
    apb_transfer burst [$];
    burst.push_back(new_transfer(0, address, 0));
    burst.push_back(new_transfer(1, ADDRESS_CONTROL, control));
    apb_burst(burst);
  endtask

  task automatic run_idle();
    realtime start;
    queue_surface(0, 16, 2, 50, 0);
    wait_drained("warm-up tiles");
    wait_cycles(40);
    start = $realtime;
    wait_cycles(1500);
    $display("FIGURE idle_start_ns %0.3f", start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    expect_quiet_registers(4'b0, "after the idle window");
  endtask

  // Scan enable alone. In shift mode both scan_en and test_mode are 1; here each is raised alone on an idle core, and
  // every root clock gate must pass the clock through its test enable (interface, Scan). The RTL has no scan paths, so
  // only the probes see the gates; a netlist shifts its chains in these windows, so the ports are not judged in them,
  // and both resets follow before functional use, as for shift mode.
  task automatic scan_window(bit scan_value, bit test_value, int cycles, output int edges, output int closed_edges,
                             output int passed_edges);
    int edges_before;
    int closed_before;
    int passed_before;
    monitor_on = 0;
    apb_monitor_on = 0;
    edges_before = probe_gate_edges;
    closed_before = probe_gate_closed_edges;
    passed_before = probe_gate_passed_edges;
    @(posedge clk);
    #(DRIVE_DELAY);
    scan_en = scan_value;
    test_mode = test_value;
    repeat (cycles) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      scan_in = $urandom();
    end
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    wait_cycles(2);
    edges = probe_gate_edges - edges_before;
    closed_edges = probe_gate_closed_edges - closed_before;
    passed_edges = probe_gate_passed_edges - passed_before;
  endtask

  task automatic run_scan_enable();
    localparam int WINDOW = 40;
    bit [31:0] status;
    int edges [2];
    int closed_edges [2];
    int passed_edges [2];
    string names [2] = '{"scan_en alone", "test_mode alone"};

    // traffic first, so that the root gates have opened and closed again
    queue_surface(0, 8, 2, 50, 0);
    wait_drained("tiles before the scan windows");
    wait_cycles(20);
    read_register(ADDRESS_STATUS, status);
    if (status !== 32'h0000_0100)
      fail($sformatf("bench: STATUS %h before the scan windows, not idle and clean", status));
    wait_cycles(10);

    scan_window(1, 0, WINDOW, edges[0], closed_edges[0], passed_edges[0]);
    scan_window(0, 1, WINDOW, edges[1], closed_edges[1], passed_edges[1]);

    // both resets before functional use
    fork
      assert_core_reset();
      assert_apb_reset();
    join
    monitor_on = 1;
    apb_monitor_on = 1;
    wait_cycles(20);
    release_core_reset();
    @(posedge pclk);
    #(0.5);
    presetn = 1'b1;
    wait_desc_ready("after the scan windows");

    if (probe_present) begin
      for (int i = 0; i < 2; i++) begin
        $display("scan_enable: with %s every root clock gate passed %0d of %0d edges, %0d of them with every functional enable closed",
                 names[i], passed_edges[i], edges[i], closed_edges[i]);
        if (edges[i] != WINDOW || closed_edges[i] != WINDOW)
          fail($sformatf("aim missed: with %s %0d edges checked, %0d of them with every functional enable closed, of %0d",
                         names[i], edges[i], closed_edges[i], WINDOW));
        if (passed_edges[i] != edges[i])
          fail($sformatf("with %s the root clock gates passed %0d of %0d edges", names[i], passed_edges[i], edges[i]));
      end
    end else
      $display("scan_enable: no probes in this build, the root clock gates were not observed");

    // the block works again from its reset state
    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL after the scan windows and the resets");
    expect_quiet_registers(4'b0, "after the scan windows and the resets");
    generator.base_weight = 10;
    generator.left_weight = 20;
    generator.above_weight = 70;
    queue_surface(40, 12, 3, 40, 0);
    wait_drained("tiles after the scan windows");
    expect_quiet_registers(errors_since(0), "tiles after the scan windows");
  endtask

  // Aims at one clk edge. The core acts on an APB command at the third clk edge after the pclk edge that ends the
  // first cycle of the access phase and raises request: two edges through the request synchronizer, then the edge
  // that ends the cycle in which the core acts (plan, Clocks, resets and crossings). A tile's errors reach STATUS and
  // ERRORS at the edge at which its first sample beat is first valid, on an idle block (S + 9 in the plan's pipeline;
  // calibrated below, and checked by the probes where the build has them).
  localparam int ACT_EDGES = 3;
  localparam int AIM_TRIES = 4;
  localparam realtime AIM_MARGIN = 0.03;
  int aim_skew = 0;  // +aim_skew=N moves each aim N edges late (2N for a tile's errors), to see the aim checks fail
  int error_latency [2];

  // Starts the transfer at a pclk edge that lies well apart from every clk edge, and gives the clk edge at which the
  // core acts on it, predicted from the clock's period, and its parity if one is asked for (0, 1, or -1 for any).
  task automatic launch_aimed(apb_transfer transfer, int parity, output longint act_edge, output realtime request_time);
    longint ahead;
    realtime gap;
    repeat (4) @(posedge pclk);
    forever begin
      @(posedge pclk);
      #(0.5);
      request_time = $realtime - 0.5 + 3 * PCLK_PERIOD;
      ahead = longint'($floor((request_time - edge_time) / edge_period)) + 1;
      gap = edge_time + ahead * edge_period - request_time;
      act_edge = cycle + ahead + ACT_EDGES - 1;
      if (gap > AIM_MARGIN && edge_period - gap > AIM_MARGIN && (parity < 0 || act_edge % 2 == parity))
        break;
    end
    fork
      apb_access(transfer);
    join_none
  endtask

  // The clk edge at which the core acts, counted on the clocks: the transfer must be in its access phase at the
  // request edge.
  task automatic count_act_edge(realtime request_time, output longint act_edge);
    #(request_time - $realtime);
    if (!(apb_sel === 1'b1 && apb_enable === 1'b1 && apb_ready === 1'b0))
      fail("bench: the aimed transfer is not in its access phase at its request edge");
    repeat (ACT_EDGES) @(posedge clk);
    #(0.01);
    act_edge = cycle;
  endtask

  // A tile whose line is held back, with a clean companion tile behind it. With one descriptor ahead of it the ingress
  // opens line_ready every second cycle; with two it stays open, so the held line's beat is taken at the first edge
  // at which it is offered.
  int aim_column = 120;

  task automatic offer_held(tile t);
    tile companion;
    aim_column = aim_column == 199 ? 120 : aim_column + 1;
    companion = new_tile(aim_column, 0, 1);
    line_hold = 1;
    offer_queue.push_back(t);
    offer_queue.push_back(companion);
    while (!companion.accepted)
      @(posedge clk);
    wait_cycles(6);
  endtask

  // the edge at which a tile's line, held back, gives its only beat
  task automatic release_line_at(tile t, longint beat_edge);
    if (beat_edge < cycle + 3)
      fail($sformatf("bench: line release at edge %0d asked at edge %0d", beat_edge, cycle));
    do
      @(negedge clk);
    while (cycle < beat_edge - 2);
    line_hold = 0;
    while (!t.complete)
      @(posedge clk);
  endtask

  // latency from a tile's last line beat to its first valid sample beat, on an idle block, by the parity of that beat
  task automatic calibrate_error_latency();
    for (int parity = 0; parity < 2; parity++) begin
      tile t;
      t = new_tile(232 + parity, 0, 0);
      offer_held(t);
      release_line_at(t, (cycle + 4) % 2 == parity ? cycle + 4 : cycle + 5);
      wait_drained("calibration tile");
      if (t.last_beat_cycle % 2 != parity)
        fail("bench: calibration beat at the wrong parity");
      error_latency[parity] = int'(t.first_valid_cycle - t.last_beat_cycle);
    end
    $display("aim: first sample beat %0d cycles after a last beat at an even edge, %0d after one at an odd edge",
             error_latency[0], error_latency[1]);
    if (error_latency[0] % 2 != (error_latency[1] + 1) % 2)
      fail("bench: calibrated starts of two parities");
  endtask

  // One tile with an error, its line timed so that its errors land at the edge at which the core acts on the
  // transfer. Gives whether the aim hit, counted on the ports and, with the probes, seen inside, and the two edges.
  task automatic aim_error_at_transfer(tile t, apb_transfer transfer, output bit hit, output longint act_edge,
                                       output longint error_edge);
    longint predicted;
    longint target;
    realtime request_time;
    int parity;
    string verdict;
    string action;
    offer_held(t);
    probe_act_edge = -1;
    probe_error_edge = -1;
    probe_clear_hit_edge = -1;
    probe_snapshot_hit_edge = -1;
    // the parity of the edges at which errors can land
    parity = error_latency[0] % 2;
    launch_aimed(transfer, parity, predicted, request_time);
    // a last beat at an even edge; tiles start in even cycles, so a skewed aim moves by two edges
    target = predicted - error_latency[0] + 2 * aim_skew;
    fork
      count_act_edge(request_time, act_edge);
      release_line_at(t, target);
    join
    wait (apb_finished == apb_issued);
    wait_drained("aimed tile");
    error_edge = t.first_valid_cycle;
    if (act_edge != predicted)
      fail($sformatf("bench: the core acted at edge %0d by the clocks, predicted %0d", act_edge, predicted));
    hit = error_edge == act_edge;
    if (probe_present) begin
      if (probe_act_edge != act_edge || probe_error_edge != error_edge)
        fail($sformatf("port-level count wrong: the probes saw the core act at edge %0d and the error at %0d, the ports %0d and %0d",
                       probe_act_edge, probe_error_edge, act_edge, error_edge));
    end
    verdict = hit ? "same edge" : "missed";
    action = transfer.write ? "write of" : "read of";
    $display("aim: tile %0d, last beat at edge %0d, errors at edge %0d, the core acts on the %s %h at edge %0d: %s",
             t.id, t.last_beat_cycle, error_edge, action, transfer.address, act_edge, verdict);
  endtask

  // W1C of a STATUS bit at the edge at which a tile sets it: the bit stays set (interface, Where requests meet)
  task automatic run_status_collision();
    bit [31:0] rdata;
    int hits;
    calibrate_error_latency();
    expect_quiet_registers(4'b0, "after the calibration tiles");
    hits = 0;
    for (int b = 0; b < 2; b++) begin
      bit hit;
      hit = 0;
      for (int attempt = 0; attempt < AIM_TRIES && !hit; attempt++) begin
        tile t;
        apb_transfer transfer;
        longint act_edge;
        longint error_edge;
        t = new_tile(200 + 4 * b + attempt, 0, 0);
        if (b == 0)
          set_predictor(t, $urandom_range(7), 3);
        else
          set_width(t, $urandom_range(3), $urandom_range(15, 9));
        transfer = new_transfer(1, ADDRESS_STATUS, 32'(1) << b);
        aim_error_at_transfer(t, transfer, hit, act_edge, error_edge);
        if (t.expected.errors != 4'(1 << b))
          fail($sformatf("bench: aimed tile has errors %b", t.expected.errors));
        if (hit && probe_present && !(probe_clear_hit_edge == act_edge && probe_clear_hit_bits[b]))
          fail($sformatf("aim missed: the probes saw no clear and set of bit %0d at edge %0d", b, act_edge));
        read_register(ADDRESS_STATUS, rdata);
        // a set before the clear is cleared, one at or after it stays
        if (rdata[b] !== (error_edge >= act_edge))
          fail($sformatf("STATUS %h after the errors of bit %0d at edge %0d and its clear at edge %0d", rdata, b,
                         error_edge, act_edge));
        else if (hit)
          $display("status_collision: bit %0d set and cleared at edge %0d, STATUS reads %h", b, act_edge, rdata);
        write_register(ADDRESS_STATUS, 32'hf);
        expect_quiet_registers(4'b0, "after a clear of the aimed bit");
      end
      hits += hit;
      if (!hit)
        fail($sformatf("aim missed: no W1C of bit %0d in the cycle of its set after %0d tries", b, AIM_TRIES));
    end
    $display("status_collision: %0d of 2 bits met their clear in one cycle", hits);
  endtask

  // Counter snapshots in the cycle of the counter's increment: the read returns the value before it
  // (interface, Where requests meet). TILES counts at a tile's last sample beat, which blend's ready places on the
  // edge before the snapshot; ERRORS counts with a tile's errors, placed by its line as above.
  task automatic run_snapshot_collision();
    int hits;

    // TILES
    hits = 0;
    for (int attempt = 0; attempt < AIM_TRIES && hits == 0; attempt++) begin
      tile t;
      apb_transfer transfer;
      longint predicted;
      longint act_edge;
      realtime request_time;
      int unsigned count_before;
      string verdict;
      ready_mode = READY_SCHEDULED;
      ready_at.delete();
      t = new_tile(100 + attempt, 0, attempt % 2);
      offer_queue.push_back(t);
      while (!(t.complete && t.first_valid_cycle >= 0))
        @(posedge clk);
      wait_cycles(20);
      count_before = accepted_log.size() - 1;
      probe_act_edge = -1;
      probe_snapshot_hit_edge = -1;
      transfer = new_transfer(0, ADDRESS_TILES, 0);
      launch_aimed(transfer, -1, predicted, request_time);
      // row 0 two edges ahead, row 1 at the edge before the snapshot, whose retire pulse counts at the snapshot's edge
      ready_at[predicted - 3 + aim_skew] = 1;
      ready_at[predicted - 1 + aim_skew] = 1;
      count_act_edge(request_time, act_edge);
      wait (apb_finished == apb_issued);
      ready_mode = READY_HIGH;
      wait_drained("snapshot tile");
      if (act_edge != predicted)
        fail($sformatf("bench: the core acted at edge %0d by the clocks, predicted %0d", act_edge, predicted));
      if (probe_present && probe_act_edge != act_edge)
        fail($sformatf("port-level count wrong: the probes saw the core act at edge %0d, the ports %0d", probe_act_edge,
                       act_edge));
      verdict = t.retired_cycle + 1 == act_edge ? "same edge" : "missed";
      $display("aim: tile %0d, last sample beat at edge %0d, TILES counts at edge %0d, snapshot at edge %0d: %s", t.id,
               t.retired_cycle, t.retired_cycle + 1, act_edge, verdict);
      // a count before the snapshot is read, one at or after it is not
      if (transfer.rdata !== count_before + 32'(t.retired_cycle + 1 < act_edge))
        fail($sformatf("TILES read %0d with %0d tiles before and the last beat of the next at edge %0d, snapshot at %0d",
                       transfer.rdata, count_before, t.retired_cycle, act_edge));
      if (t.retired_cycle + 1 == act_edge) begin
        if (probe_present && !(probe_snapshot_hit_edge == act_edge && probe_snapshot_register == 2
                               && probe_snapshot_before == count_before))
          fail($sformatf("aim missed: the probes saw no TILES increment at the snapshot's edge %0d", act_edge));
        else begin
          hits++;
          $display("snapshot_collision: TILES read %0d at the edge of its increment to %0d", transfer.rdata, count_before + 1);
        end
      end
      expect_register(ADDRESS_TILES, count_before + 1, "TILES after the snapshot");
    end
    ready_at.delete();
    ready_mode = READY_HIGH;
    if (hits == 0)
      fail($sformatf("aim missed: no TILES snapshot in the cycle of its increment after %0d tries", AIM_TRIES));

    // ERRORS
    calibrate_error_latency();
    hits = 0;
    for (int attempt = 0; attempt < AIM_TRIES && hits == 0; attempt++) begin
      tile t;
      apb_transfer transfer;
      longint act_edge;
      longint error_edge;
      bit hit;
      int unsigned count_before;
      count_before = errored_since(0);
      t = new_tile(110 + attempt, 0, 0);
      set_predictor(t, $urandom_range(7), 3);
      transfer = new_transfer(0, ADDRESS_ERRORS, 0);
      aim_error_at_transfer(t, transfer, hit, act_edge, error_edge);
      if (transfer.rdata !== count_before + 32'(error_edge < act_edge))
        fail($sformatf("ERRORS read %0d with %0d before and the next tile's errors at edge %0d, snapshot at %0d",
                       transfer.rdata, count_before, error_edge, act_edge));
      if (hit) begin
        if (probe_present && !(probe_snapshot_hit_edge == act_edge && probe_snapshot_register == 3
                               && probe_snapshot_before == count_before))
          fail($sformatf("aim missed: the probes saw no ERRORS increment at the snapshot's edge %0d", act_edge));
        else begin
          hits++;
          $display("snapshot_collision: ERRORS read %0d at the edge of its increment to %0d", transfer.rdata, count_before + 1);
        end
      end
      expect_register(ADDRESS_ERRORS, count_before + 1, "ERRORS after the snapshot");
    end
    if (hits == 0)
      fail($sformatf("aim missed: no ERRORS snapshot in the cycle of its increment after %0d tries", AIM_TRIES));
    write_register(ADDRESS_STATUS, 32'hf);
    expect_quiet_registers(4'b0, "after the snapshots");
  endtask

  // APB reset of one to three pclk edges with the core running and configured, then a core access whose setup phase
  // lies in the cycle in which presetn rises (cycle 1) or in one of the four after it. Each access must complete
  // normally (interface, Resets, First cycle after a reset).
  task automatic run_apb_release();
    int column;
    column = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int setup = 1; setup <= 5; setup++) begin
        tile t;
        apb_transfer transfer;
        bit [31:0] expected;
        int low;
        int waits;
        string action;
        string what;

        // a sticky predictor error and a nonzero TILES
        t = new_tile(column, 0, 1);
        set_predictor(t, $urandom_range(7), 3);
        offer_queue.push_back(t);
        column++;
        wait_drained("predictor error tile");
        expected = kind == 0 ? 32'(accepted_log.size()) : 32'h0000_0101;
        wait_cycles(20);

        // reset, released half a nanosecond after an edge
        low = 1 + (kind + setup) % 3;
        assert_apb_reset();
        repeat (low) @(posedge pclk);
        #(0.5);
        presetn = 1'b1;

        // setup phase driven just after the edge that starts its cycle
        if (setup == 1)
          #(APB_DRIVE_DELAY - 0.5);
        else begin
          repeat (setup - 1) @(posedge pclk);
          #(APB_DRIVE_DELAY);
        end
        case (kind)
          0: transfer = new_transfer(0, ADDRESS_TILES, 0, 1);
          1: transfer = new_transfer(0, ADDRESS_STATUS, 0, 1);
          default: transfer = new_transfer(1, ADDRESS_STATUS, 32'h1, 1);
        endcase
        apb_access(transfer);

        action = transfer.write ? "write of" : "read of";
        what = $sformatf("%s %h set up in cycle %0d after presetn rose, %0d edges low", action, transfer.address,
                         setup, low);
        waits = transfer.abandoned ? -1 : int'((transfer.completed - transfer.sampled) / PCLK_PERIOD) - 1;
        $display("apb_release: %s: %0d wait states, slverr %b, data %h", what, waits, transfer.slverr, transfer.rdata);
        if (transfer.abandoned)
          fail({what, ": abandoned"});
        else if (transfer.slverr !== 1'b0)
          fail($sformatf("%s: apb_slverr, data %h", what, transfer.rdata));
        else if (!transfer.write && transfer.rdata !== expected)
          fail($sformatf("%s: data %h, expected %h", what, transfer.rdata, expected));
        if (transfer.write)
          expect_register(ADDRESS_STATUS, 32'h0000_0100, {what, ": STATUS"});
        wait_desc_ready({what, ": CONTROL refresh"});
      end
    expect_register(ADDRESS_TILES, accepted_log.size(), "TILES after the APB releases");
    expect_register(ADDRESS_ERRORS, errored_since(0), "ERRORS after the APB releases");
    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL after the APB releases");
  endtask

  // The core acts on a request again at the fifth clk edge after a core reset asserted just before an edge: two edges
  // of reset release, then ACT_EDGES.
  localparam int REANSWER_EDGES = 2 + ACT_EDGES;

  // From the first pclk edge at which the acknowledge synchronizer's first stage holds 1 for the waiting access to the
  // edge that loads apb_rdata, counts the clk edges at which the core's read value changed. Both are sampled in the
  // middle of a cycle. Without the probes nothing is watched and both edges come back as -1.
  task automatic watch_answer(output realtime sample_time, output realtime load_time, output int changes,
                              output realtime first_change);
    realtime sample;
    realtime load;
    realtime change_times [$];
    bit [31:0] value;
    sample = -1;
    load = -1;
    changes = 0;
    first_change = -1;
`ifdef BENCH_PROBES
    fork
      begin
        do
          @(negedge pclk);
        while (dut.u_apb.u_acknowledge.first_stage !== 1'b1 && dut.u_apb.ready_register !== 1'b1);
        if (dut.u_apb.ready_register !== 1'b1)
          sample = $realtime - PCLK_PERIOD / 2;
        while (dut.u_apb.ready_register !== 1'b1)
          @(negedge pclk);
        load = $realtime - PCLK_PERIOD / 2;
      end
      begin
        value = dut.u_core.read_value;
        while (load < 0) begin
          @(negedge clk);
          if (dut.u_core.read_value !== value) begin
            change_times.push_back(edge_time);
            value = dut.u_core.read_value;
          end
        end
      end
    join
    foreach (change_times[i])
      if (sample >= 0 && change_times[i] > sample && change_times[i] < load) begin
        if (changes == 0)
          first_change = change_times[i];
        changes++;
      end
`endif
    sample_time = sample;
    load_time = load;
  endtask

  int answer_refusals = 0;

  // One TILES read with a core reset of one clk edge aimed at it, either a number of clk edges after the APB side's
  // first acknowledge sample or, with early set, that many edges after the core's answer. Gives whether the reset
  // landed where it was aimed.
  task automatic aim_answer_reset(int offset, bit early, output bit hit);
    apb_transfer transfer;
    longint predicted;
    longint reset_edge;
    realtime request_time;
    realtime sample_time;
    realtime load_time;
    realtime reset_time;
    realtime first_change;
    int changes;
    int unsigned count_before;
    bit answered;
    bit [31:0] rdata;
    bit slverr;
    bit abandoned;
    string verdict;

    // tiles first, so that the core reset changes TILES
    queue_surface(aim_column, 4, 1, 50, 0);
    aim_column = aim_column >= 196 ? 120 : aim_column + 4;
    wait_drained("tiles before the aim");
    wait_cycles(20);
    count_before = accepted_log.size();

    // the first acknowledge sample is one pclk period after the request edge
    transfer = new_transfer(0, ADDRESS_TILES, 0);
    answered = 0;
    launch_aimed(transfer, -1, predicted, request_time);
    fork
      watch_answer(sample_time, load_time, changes, first_change);
      begin
        if (early) begin
          while (cycle < predicted + offset - 2)
            @(negedge clk);
        end else begin
          #(request_time + PCLK_PERIOD - $realtime);
          repeat (offset - 1) @(posedge clk);
        end
        assert_core_reset();
`ifdef BENCH_PROBES
        answered = dut.u_core.acknowledge === 1'b1;
`endif
        @(posedge clk);
        #(0.01);
        reset_edge = cycle;
        reset_time = edge_time;
        release_core_reset();
      end
    join
    wait (apb_finished == apb_issued);

    // the core's acknowledge was up at the reset edge
    if (early)
      hit = answered && reset_time < request_time + PCLK_PERIOD;
    else
      hit = answered && sample_time >= 0 && reset_time > sample_time
            && reset_time + REANSWER_EDGES * period_ns < load_time;
    verdict = hit ? "hit" : "missed";
    $display("aim: answer at edge %0d, core reset at edge %0d (%0.3f ns), acknowledge sample at %0.3f ns, apb_rdata loaded at %0.3f ns: %s",
             predicted, reset_edge, reset_time, sample_time, load_time, verdict);
    $display("answer_reset: read_value changed %0d times in the window (first at %0.3f ns), slverr %b, data %0d, %0d before the reset",
             changes, first_change, transfer.slverr, transfer.rdata, count_before);
    if (sample_time >= 0 && load_time < 0)
      fail("bench: apb_rdata not seen loaded after the acknowledge sample");
    if (changes > 0)
      fail($sformatf("read_value changed %0d times between the acknowledge sample at %0.3f ns and the load of apb_rdata at %0.3f ns, first at %0.3f ns",
                     changes, sample_time, load_time, first_change));
    if (transfer.abandoned)
      fail("TILES read across the aimed core reset abandoned");
    // A reset before the sample may be answered again after it, with the count cleared. After the sample only the
    // count before the reset will do.
    else if (transfer.slverr ? transfer.rdata !== '0
             : transfer.rdata !== count_before && !(early && transfer.rdata === '0))
      fail($sformatf("TILES read across the aimed core reset: slverr %b, data %0d, %0d before the reset",
                     transfer.slverr, transfer.rdata, count_before));
    if (transfer.slverr)
      answer_refusals++;

    // the handshake goes on: CONTROL again, then a core read
    wait_desc_ready("after the aimed core reset");
    apb_read(ADDRESS_TILES, rdata, slverr, abandoned);
    if (abandoned || slverr || rdata !== '0)
      fail($sformatf("TILES read after the aimed core reset: slverr %b, data %h", slverr, rdata));
  endtask

  // A TILES read that the core has answered meets a core reset of one clk edge. From the APB side's first acknowledge
  // sample to the load of apb_rdata the core's read value must hold, the read ends normally with the count before the
  // reset or with apb_slverr, and the handshake goes on working. The main aims put the reset after that sample, so
  // that a second answer of the core would land before the load; two more put it between the core's answer and the
  // sample.
  task automatic run_answer_reset();
    int offsets [8] = '{2, 5, 8, 11, 14, 17, 19, 21};
    int early_offsets [2] = '{2, 5};
    int hits;

    if (!probe_present) begin
      fail("answer_reset: no probes in this build, the core's read value cannot be watched");
      return;
    end

    hits = 0;
    foreach (offsets[aim]) begin
      bit hit;
      hit = 0;
      for (int attempt = 0; attempt < AIM_TRIES && !hit; attempt++)
        aim_answer_reset(offsets[aim] - 3 * attempt + aim_skew, 0, hit);
      hits += hit;
      if (!hit)
        fail($sformatf("aim missed: no core reset %0d edges after the acknowledge sample in %0d tries", offsets[aim],
                       AIM_TRIES));
    end
    $display("answer_reset: %0d of %0d aims put the core reset between the acknowledge sample and the load", hits,
             $size(offsets));

    hits = 0;
    foreach (early_offsets[aim]) begin
      bit hit;
      hit = 0;
      for (int attempt = 0; attempt < AIM_TRIES && !hit; attempt++)
        aim_answer_reset(early_offsets[aim] + attempt + aim_skew, 1, hit);
      hits += hit;
      if (!hit)
        fail($sformatf("aim missed: no core reset between the answer and the acknowledge sample in %0d tries",
                       AIM_TRIES));
    end
    $display("answer_reset: %0d of %0d aims put the core reset between the answer and the acknowledge sample, %0d reads in all ended with apb_slverr",
             hits, $size(early_offsets), answer_refusals);

    // the block still decodes and counts
    queue_surface(200, 8, 2, 50, 0);
    wait_drained("tiles after the aimed core resets");
    expect_quiet_registers(errors_since(0), "after the aimed core resets");
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (offer_queue.size() > 0 || line_queue.size() > 0 || held_queue.size() > 0)
      fail($sformatf("%0d offered, %0d lines and %0d tiles outstanding at the end", offer_queue.size(),
                     line_queue.size(), held_queue.size()));
    $display("%s: %0d tiles and %0d register accesses checked in %0.0f ns", test, generator.count, apb_accesses, $realtime);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  endtask

  // watchdog
  initial begin
    #200000.0;
    fail("watchdog: the run did not end in 200 us");
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rate_goal=%f", rate_goal));
    void'($value$plusargs("aim_skew=%d", aim_skew));
    void'($urandom(seed));
    power_on_reset();
    case (test)
      "workload": run_workload();
      "odd_width": run_odd_width();
      "latency": run_latency();
      "random": run_random();
      "narrow": run_narrow();
      "backpressure": run_backpressure();
      "format_errors": run_format_errors();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "registers": run_registers();
      "idle": run_idle();
      "scan_enable": run_scan_enable();
      "status_collision": run_status_collision();
      "snapshot_collision": run_snapshot_collision();
      "apb_release": run_apb_release();
      "answer_reset": run_answer_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
