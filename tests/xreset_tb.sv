`timescale 1ns/1ps

module xreset_tb;

  localparam real CLK_PERIOD = 0.7407;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE = 3.3;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int CHECK_PCLK_CYCLES = 12;

  logic          clk = 1'b0;
  logic          rst_n;
  logic          desc_valid;
  logic          desc_ready;
  logic [63:0]   desc_data;
  logic          line_valid;
  logic          line_ready;
  logic [511:0]  line_data;
  logic          line_last;
  logic          smp_valid;
  logic          smp_ready;
  logic [1023:0] smp_data;
  logic [3:0]    smp_pixel_valid;
  logic          smp_last;
  logic [15:0]   smp_tag;
  logic          pclk = 1'b0;
  logic          presetn;
  logic          apb_sel;
  logic          apb_enable;
  logic          apb_write;
  logic [11:0]   apb_addr;
  logic [31:0]   apb_wdata;
  logic [31:0]   apb_rdata;
  logic          apb_ready;
  logic          apb_slverr;
  logic          scan_en;
  logic          test_mode;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  int failures = 0;
  bit checking = 0;

  color_decoder dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // control outputs, sampled between the edges of both clocks
  task automatic check_outputs(string clock_name);
    if ($isunknown({desc_ready, line_ready, smp_valid, smp_last, smp_pixel_valid, apb_ready, apb_slverr})) begin
      failures++;
      if (failures <= 20)
        $display("%0.3f ns, %s low: desc_ready %b line_ready %b smp_valid %b smp_last %b smp_pixel_valid %b apb_ready %b apb_slverr %b",
                 $realtime, clock_name, desc_ready, line_ready, smp_valid, smp_last, smp_pixel_valid, apb_ready,
                 apb_slverr);
    end
  endtask

  always @(negedge clk)
    if (checking)
      check_outputs("clk");

  always @(negedge pclk)
    if (checking)
      check_outputs("pclk");

  initial begin
    // every input unknown while the clocks start
    {rst_n, presetn, desc_valid, desc_data, line_valid, line_data, line_last, smp_ready} = 'x;
    {apb_sel, apb_enable, apb_write, apb_addr, apb_wdata, scan_en, test_mode, scan_in} = 'x;
    repeat (2) @(posedge pclk);

    // both resets, ports at rest
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    {desc_valid, desc_data, line_valid, line_data, line_last, smp_ready} = '0;
    {apb_sel, apb_enable, apb_write, apb_addr, apb_wdata, scan_en, test_mode, scan_in} = '0;
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);

    // release, each on its own clock
    @(posedge clk);
    #0.1 rst_n = 1'b1;
    @(posedge pclk);
    #0.1 presetn = 1'b1;
    checking = 1;
    repeat (CHECK_PCLK_CYCLES) @(posedge pclk);
    checking = 0;

    if (failures == 0) begin
      $display("XRESET PASS");
    end else begin
      $error("%0d samples with an unknown control output", failures);
      $display("XRESET FAIL");
    end
    $finish;
  end

endmodule
