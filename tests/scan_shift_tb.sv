`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 64;
  localparam real SHIFT_PERIOD = 10.0;

  logic          clk = 1'b0;
  logic          pclk;
  logic          rst_n = 1'b1;
  logic          presetn = 1'b1;
  logic          desc_valid = 1'b0;
  logic          desc_ready;
  logic [63:0]   desc_data = '0;
  logic          line_valid = 1'b0;
  logic          line_ready;
  logic [511:0]  line_data = '0;
  logic          line_last = 1'b0;
  logic          smp_valid;
  logic          smp_ready = 1'b0;
  logic [1023:0] smp_data;
  logic [3:0]    smp_pixel_valid;
  logic          smp_last;
  logic [15:0]   smp_tag;
  logic          apb_sel = 1'b0;
  logic          apb_enable = 1'b0;
  logic          apb_write = 1'b0;
  logic [11:0]   apb_addr = '0;
  logic [31:0]   apb_wdata = '0;
  logic [31:0]   apb_rdata;
  logic          apb_ready;
  logic          apb_slverr;
  logic          scan_en = 1'b1;
  logic          test_mode = 1'b1;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  color_decoder dut (.*);

  // both clocks shift at 100 MHz from one source
  always #(SHIFT_PERIOD / 2) clk = ~clk;
  assign pclk = clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];

  // 0011 repeated, then a walking one in a field of zeros, both placed apart on every chain
  function automatic bit pattern(int chain, int position);
    if (position < PATTERN_BITS / 2)
      return ((position + chain) >> 1) & 1;
    return position - PATTERN_BITS / 2 == chain;
  endfunction

  initial begin
    int cycles;
    int failed;
    bit expected;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted[chain]))
        $fatal(1, "no polarity for chain %0d", chain);
      if (length[chain] + PATTERN_BITS > cycles)
        cycles = length[chain] + PATTERN_BITS;
    end

    // sample before each rising edge, then drive the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN_BITS) begin
          expected = pattern(chain, cycle - length[chain]) ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 4)
              $display("chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern(chain, cycle) : 1'b0;
      end
      @(posedge clk);
      @(negedge clk);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain],
               errors[chain]);
      if (errors[chain] != 0 || checked[chain] != PATTERN_BITS)
        failed++;
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d of %0d chains failed", failed, CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
