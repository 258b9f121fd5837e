`timescale 1ns/1ps

// Four-state run of the RTL top: from the assertion of rst_n on, no output of the chip may be
// unknown, and spi_io must float while spi_cs_n is high.

module xprop_tb;

  localparam real CLK_PERIOD = 9.433;
  localparam real FE_PERIOD = 61.09;
  localparam real RESET_LENGTH = 200.0;
  localparam int CYCLES_BEFORE_READ = 300;
  localparam int CYCLES_AFTER_READ = 100;
  localparam int LANES = 6;
  localparam logic [63:0] CHIP_ID = {32'h5741_4253, 16'h0001, 16'(LANES)};
  localparam logic [7:0] COMMAND_READ = 8'h0B;
  localparam logic [7:0] STATUS_TAKEN = 8'hA5;
  localparam int MAX_REPORTS = 10;

  logic       clk = 1'b0;
  logic       fe_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic [1:0] fe_i = 2'b00;
  logic [1:0] fe_q = 2'b00;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       host_oe = 1'b0;
  logic [3:0] host_io = 4'h0;
  wire  [3:0] spi_io;
  wire        irq;
  wire        pps;
  wire  [3:0] scan_out;

  bit checking = 1'b0;
  realtime check_start;
  int unknown_samples;
  int samples;
  int reports;

  assign spi_io = host_oe ? host_io : 4'bzzzz;

  wabash_corr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ins_mark  (1'b0),
    .pps       (pps),
    .fe_clk    (fe_clk),
    .fe_i      (fe_i),
    .fe_q      (fe_q),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_io    (spi_io),
    .irq       (irq),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'h0),
    .scan_out  (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(FE_PERIOD / 2.0) fe_clk = ~fe_clk;

  // Front-end samples 5 ns after each rising edge of fe_clk
  always @(posedge fe_clk) begin
    #5.0;
    {fe_i, fe_q} <= {fe_i, fe_q} * 4'd5 + 4'd3;
  end

  function automatic void unknown(string what);
    unknown_samples++;
    if (reports < MAX_REPORTS) begin
      $display("UNKNOWN at %0.1f ns: %s (irq %b, pps %b, spi_cs_n %b, spi_io %b, scan_out %b)", $realtime, what, irq,
               pps, spi_cs_n, spi_io, scan_out);
    end
    reports++;
  endfunction

  // Outputs sampled every nanosecond
  initial forever begin
    #1.0;
    if (checking) begin
      samples++;
      if ($isunknown(irq)) unknown("irq");
      if ($isunknown(pps)) unknown("pps");
      if ($isunknown(scan_out)) unknown("scan_out");
      if (spi_cs_n === 1'b1 && spi_io !== 4'bzzzz) unknown("spi_io not floating while spi_cs_n is high");
      if (spi_cs_n !== 1'b1) begin
        for (int line = 0; line < 4; line++) begin
          if (spi_io[line] === 1'bx) unknown($sformatf("spi_io[%0d]", line));
        end
      end
    end
  end

  // Quad SPI host in mode 0: data changes 5 ns after the falling edge, sampled on the rising edge.
  task automatic spi_clock(input logic [3:0] out_nibble, input bit drive, output logic [3:0] in_nibble);
    #5.0;
    host_oe = drive;
    host_io = out_nibble;
    #15.0;
    in_nibble = spi_io;
    spi_sclk = 1'b1;
    #20.0;
    spi_sclk = 1'b0;
  endtask

  task automatic spi_read(input logic [23:0] address, output logic [7:0] status, output logic [63:0] word);
    logic [3:0] nibble;
    logic [31:0] header;
    header = {COMMAND_READ, address};
    spi_cs_n = 1'b0;
    for (int k = 7; k >= 0; k--) begin
      spi_clock(header[4 * k +: 4], 1'b1, nibble);
    end
    for (int k = 9; k <= 22; k++) begin
      spi_clock(4'h0, 1'b0, nibble);
    end
    spi_clock(4'h0, 1'b0, nibble);
    status[7:4] = nibble;
    spi_clock(4'h0, 1'b0, nibble);
    status[3:0] = nibble;
    for (int k = 15; k >= 0; k--) begin
      spi_clock(4'h0, 1'b0, nibble);
      word[4 * k +: 4] = nibble;
    end
    #25.0;
    spi_cs_n = 1'b1;
  endtask

  initial begin
    logic [7:0] status;
    logic [63:0] word;
    bit failed;

    // Reset from an unknown state
    #20.0;
    rst_n = 1'b0;
    #20.0;
    checking = 1'b1;
    check_start = $realtime;
    #(RESET_LENGTH - 20.0);
    rst_n = 1'b1;

    repeat (CYCLES_BEFORE_READ) @(posedge clk);
    spi_read(24'h000000, status, word);
    repeat (CYCLES_AFTER_READ) @(posedge clk);
    checking = 1'b0;

    failed = unknown_samples != 0;
    $display("xprop: %0d samples of irq, pps, scan_out and spi_io from %0.1f ns, %0d unknown", samples,
             check_start, unknown_samples);
    if (status !== STATUS_TAKEN || word !== CHIP_ID) begin
      $display("xprop: the ID read gave status %h and word %h, expected %h and %h", status, word, STATUS_TAKEN,
               CHIP_ID);
      failed = 1'b1;
    end
    if (failed) begin
      $error("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  initial begin
    #100_000.0;
    $error("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
