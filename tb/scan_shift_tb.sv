`timescale 1ns/1ps

// Scan shift of the gate-level netlist through all four chains, with one capture cycle between
// two passes. tb/scan_chains.py writes the two includes from the netlist and the placement log.

module scan_shift_tb;

  `include "scan_chain_sizes.svh"

  localparam int CHAINS = 4;
  localparam int EXTRA_BITS = 64;
  localparam int PASS_CYCLES = MAX_LENGTH + EXTRA_BITS;
  localparam int MAX_REPORTS = 5;

  // Shift clock of 40 ns. Inputs change 30 ns after the rising edge, so that the capture cycle
  // holds one rising edge and then one falling edge: the falling-edge flops at the head of their
  // chains capture last, and the rising-edge flop behind them takes their value one edge later.
  localparam time HALF_PERIOD = 20ns;
  localparam time DRIVE_DELAY = 30ns;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [3:0] scan_in = '0;
  wire  [3:0] scan_out;
  tri0  [3:0] spi_io;
  wire        irq;
  wire        pps;

  logic load_pattern [CHAINS][PASS_CYCLES];
  logic unload_pattern [CHAINS][PASS_CYCLES];
  logic expected_capture [CHAINS][MAX_LENGTH];
  logic clocked_flop [CHAINS][MAX_LENGTH];
  logic falling_flop [CHAINS][MAX_LENGTH];
  logic constant_flop [CHAINS][MAX_LENGTH];
  logic gate_open [CLOCK_GATES];

  int measured_length [CHAINS];
  int load_errors [CHAINS];
  int capture_errors [CHAINS];
  int unload_errors [CHAINS];
  int unknown_captures [CHAINS];
  int held_captures [CHAINS];
  int constants_checked [CHAINS];
  int falling_checked [CHAINS];
  int reports;

  `include "scan_chain_map.svh"

  wabash_corr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ins_mark  (1'b0),
    .pps       (pps),
    .fe_clk    (1'b0),
    .fe_i      (2'b00),
    .fe_q      (2'b00),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_io    (spi_io),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  task automatic wait_drive_point();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // Patterns: a leading 1 marks the length, then a 16-bit LFSR with its own seed for each chain
  task automatic make_pattern(output logic pattern [CHAINS][PASS_CYCLES], input logic [15:0] seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = seed ^ (16'h1357 * (chain + 1));
      pattern[chain][0] = 1'b1;
      for (int bit_index = 1; bit_index < PASS_CYCLES; bit_index++) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endtask

  function automatic void report(string text);
    if (reports < MAX_REPORTS * CHAINS * 3) begin
      $display("MISMATCH %s", text);
    end
    reports++;
  endfunction

  // Load: the chains hold the reset value 0 until the marker arrives after exactly their length.
  task automatic load_pass();
    for (int cycle = 0; cycle < PASS_CYCLES; cycle++) begin
      wait_drive_point();
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        expected = cycle < EXPECTED_LENGTH[chain] ? 1'b0 : load_pattern[chain][cycle - EXPECTED_LENGTH[chain]];
        if (scan_out[chain] === 1'b1 && measured_length[chain] < 0) begin
          measured_length[chain] = cycle;
        end
        if (scan_out[chain] !== expected) begin
          load_errors[chain]++;
          report($sformatf("load: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle,
                           scan_out[chain], expected));
        end
        scan_in[chain] = load_pattern[chain][cycle];
      end
    end
  endtask

  // Capture: scan_en low for one rising and the following falling edge
  task automatic capture();
    wait_drive_point();
    scan_en = 1'b0;
    #(2 * HALF_PERIOD - DRIVE_DELAY - 1ns);
    expect_rising_capture();
    #(HALF_PERIOD);
    expect_falling_capture();
    #(DRIVE_DELAY - HALF_PERIOD + 1ns);
  endtask

  // Unload: the last flop's capture is at scan_out before the first shift edge.
  task automatic unload_pass();
    for (int cycle = 0; cycle < PASS_CYCLES; cycle++) begin
      if (cycle > 0) begin
        wait_drive_point();
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        length = TRACED_LENGTH[chain];
        if (cycle < length) begin
          int position;
          logic expected;
          position = length - 1 - cycle;
          expected = expected_capture[chain][position];
          if (expected !== 1'b0 && expected !== 1'b1) begin
            unknown_captures[chain]++;
          end
          if (clocked_flop[chain][position] !== 1'b1) begin
            held_captures[chain]++;
          end else if (constant_flop[chain][position] && expected === scan_out[chain]) begin
            constants_checked[chain]++;
          end
          if (falling_flop[chain][position] && (expected === 1'b0 || expected === 1'b1)
              && expected === scan_out[chain]) begin
            falling_checked[chain]++;
          end
          if (scan_out[chain] !== expected) begin
            capture_errors[chain]++;
            report($sformatf("capture: chain %0d position %0d (%s) scan_out %b, expected %b", chain, position,
                             flop_name(chain, position), scan_out[chain], expected));
          end
        end else if (scan_out[chain] !== unload_pattern[chain][cycle - length]) begin
          unload_errors[chain]++;
          report($sformatf("unload: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle,
                           scan_out[chain], unload_pattern[chain][cycle - length]));
        end
        scan_in[chain] = unload_pattern[chain][cycle];
      end
      scan_en = 1'b1;
    end
  endtask

  initial begin
    bit failed;
    make_pattern(load_pattern, 16'hACE1);
    make_pattern(unload_pattern, 16'h5A3C);
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured_length[chain] = -1;
      for (int position = 0; position < MAX_LENGTH; position++) begin
        clocked_flop[chain][position] = 1'b1;
      end
    end
    mark_flops();

    // Reset in test mode, which resets every flop directly
    repeat (4) wait_drive_point();
    rst_n = 1'b1;

    load_pass();
    capture();
    unload_pass();

    failed = 1'b0;
    if (EXPECTED_LENGTH[0] + EXPECTED_LENGTH[1] + EXPECTED_LENGTH[2] + EXPECTED_LENGTH[3] != SCAN_FLOPS) begin
      $display("The placement log's chains hold %0d flops, the netlist has %0d scan flops",
               EXPECTED_LENGTH[0] + EXPECTED_LENGTH[1] + EXPECTED_LENGTH[2] + EXPECTED_LENGTH[3], SCAN_FLOPS);
      failed = 1'b1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit chain_failed;
      int leading_falling;
      int falling_total;
      leading_falling = 0;
      falling_total = 0;
      for (int position = 0; position < TRACED_LENGTH[chain]; position++) begin
        if (falling_flop[chain][position]) begin
          falling_total++;
          if (leading_falling == position) begin
            leading_falling++;
          end
        end
      end
      chain_failed = measured_length[chain] != EXPECTED_LENGTH[chain] || load_errors[chain] != 0
                     || capture_errors[chain] != 0 || unload_errors[chain] != 0
                     || falling_total != EXPECTED_FALLING[chain] || leading_falling != falling_total;
      $display("chain %0d: length %0d (placement log %0d, netlist %0d), falling-edge flops %0d, %0d of them first (log %0d), %0d known captures of them seen -- %s",
               chain, measured_length[chain], EXPECTED_LENGTH[chain], TRACED_LENGTH[chain], falling_total,
               leading_falling, EXPECTED_FALLING[chain], falling_checked[chain], chain_failed ? "FAIL" : "ok");
      $display("chain %0d: mismatches load %0d, capture %0d, unload %0d; captures %0d unknown, %0d held by a shut clock gate, %0d tie values seen",
               chain, load_errors[chain], capture_errors[chain], unload_errors[chain], unknown_captures[chain],
               held_captures[chain], constants_checked[chain]);
      failed |= chain_failed;
    end
    if (failed) begin
      $error("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

  initial begin
    #(2 * HALF_PERIOD * (3 * PASS_CYCLES + 100));
    $error("SCAN SHIFT FAIL: watchdog");
    $finish;
  end

endmodule
