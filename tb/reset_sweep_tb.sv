`timescale 1ns/1ps

// Routed-netlist bench: rst_n falls d_ps ahead of the clk edge of one SRAM access

`ifndef DUT_TOP
`define DUT_TOP wabash_corr
`endif

// The kit's SRAM models under the routed netlist's flat instance names
`define RAM_SB0 dut.\u_core.u_sb0.u_ram .i_SRAM_1P_behavioral_bm_bist
`define RAM_SB1 dut.\u_core.u_sb1.u_ram .i_SRAM_1P_behavioral_bm_bist
`define RAM_CTX dut.\u_core.u_ctx.u_ram .i_SRAM_1P_behavioral_bm_bist
`define RAM_ACC dut.\u_core.u_acc.u_ram .i_SRAM_1P_behavioral_bm_bist
`define RAM_HIST dut.\u_core.u_hist.u_ram .i_SRAM_1P_behavioral_bm_bist
`define RAM_PRED dut.\u_core.u_pred.u_ram .i_SRAM_1P_behavioral_bm_bist

module reset_sweep_tb;

  localparam real CLK_PERIOD = 9.433;
  localparam real FE_PERIOD = 61.09;
  localparam real FE_INPUT_DELAY = 10.0;
  localparam real FIRST_RESET = 300.0;
  localparam real HOST_START = 200.0;
  localparam int TAIL_CYCLES = 24;

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [23:0] REG_CONTROL = 24'h01;
  localparam logic [23:0] REG_CHAN_ENABLE = 24'h03;
  localparam logic [23:0] REGION_CTX = 24'h20_0000;

  // u_ctx word 3 (geometry) of slot 44, which no lane writes
  localparam logic [23:0] CONTEXT_ADDRESS = REGION_CTX | 24'((3 << 6) | 44);
  localparam logic [63:0] CONTEXT_WORD = 64'h3C5A_96E1_0F1E_2D4B;

  // Pass end: one channel in each of six lanes, after one block of samples
  localparam logic [63:0] PASS_CHANNELS = 64'h3F;

  // Pins

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       fe_clk = 1'b0;
  logic [1:0] fe_i = 2'b00;
  logic [1:0] fe_q = 2'b00;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic [3:0] host_io = 4'b0000;
  logic       host_oe = 1'b0;
  wire  [3:0] spi_io;
  wire        pps;
  wire        irq;
  wire  [3:0] scan_out;

  assign spi_io = host_oe ? host_io : 4'bzzzz;

  `DUT_TOP dut (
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
    .scan_in   (4'b0000),
    .scan_out  (scan_out)
  );

  // Run settings

  string  scenario = "fe_word";
  longint target_edge = -1;
  int     d_ps = 0;
  string  dump_name = "memories.txt";
  bit     second_reset = 1'b0;
  bit     run_passes = 1'b0;

  // Clocks, both from time 0, each edge at its own fixed time so that no rounding adds up

  function automatic real clk_rise(input longint k);
    return (k + 0.5) * CLK_PERIOD;
  endfunction

  function automatic real fe_rise(input longint k);
    return (k + 0.5) * FE_PERIOD;
  endfunction

  longint clk_edges = 0;

  initial forever begin
    #(clk_rise(clk_edges) - $realtime);
    clk = 1'b1;
    clk_edges++;
    #(clk_rise(clk_edges - 1) + CLK_PERIOD / 2.0 - $realtime);
    clk = 1'b0;
  end

  // Front end: a new sample 10 ns after each rising edge

  longint fe_edges = 0;

  function automatic logic [3:0] sample_at(input longint n);
    logic [31:0] x;
    x = 32'(n) ^ 32'h9E37_79B9;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x[3:0];
  endfunction

  initial begin
    {fe_i, fe_q} = sample_at(0);
    forever begin
      #(fe_rise(fe_edges) - $realtime);
      fe_clk = 1'b1;
      fe_edges++;
      #(FE_INPUT_DELAY);
      {fe_i, fe_q} = sample_at(fe_edges);
      #(fe_rise(fe_edges - 1) + FE_PERIOD / 2.0 - $realtime);
      fe_clk = 1'b0;
    end
  end

  // Quad SPI host, mode 0: data 5 ns after the falling edge, sampled on the rising edge

  task automatic spi_clock(input logic [3:0] nibble);
    #5.0;
    host_oe = 1'b1;
    host_io = nibble;
    #15.0;
    spi_sclk = 1'b1;
    #20.0;
    spi_sclk = 1'b0;
  endtask

  task automatic spi_write(input logic [23:0] address, input logic [63:0] data);
    spi_cs_n = 1'b0;
    spi_clock(CMD_WRITE[7:4]);
    spi_clock(CMD_WRITE[3:0]);
    for (int k = 5; k >= 0; k--)
      spi_clock(address[4 * k +: 4]);
    for (int k = 15; k >= 0; k--)
      spi_clock(data[4 * k +: 4]);
    #5.0;
    spi_cs_n = 1'b1;
    host_oe = 1'b0;
    #40.0;
  endtask

  // Known contents before time 0

  function automatic logic [63:0] preload(input int sram, input int address);
    logic [31:0] x;
    x = 32'((sram << 16) | address) ^ 32'h5bd1_e995;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return {8'hA0 | 8'(sram), 8'h5A, 16'(address), x};
  endfunction

  initial begin
    for (int a = 0; a < 1024; a++) `RAM_SB0.memory[a] = preload(0, a);
    for (int a = 0; a < 1024; a++) `RAM_SB1.memory[a] = preload(1, a);
    for (int a = 0; a < 256; a++) `RAM_CTX.memory[a] = preload(2, a);
    for (int a = 0; a < 512; a++) `RAM_ACC.memory[a] = preload(3, a);
    for (int a = 0; a < 512; a++) `RAM_HIST.memory[a] = preload(4, a);
    for (int a = 0; a < 1024; a++) `RAM_PRED.memory[a] = preload(5, a);
  end

  // Accesses as each model takes them, at its own delayed clock and inputs

  bit     watching = 1'b0;
  longint end_edge = -1;

  task automatic note_access(input string sram, input logic enable, input logic write, input logic read,
                             input logic [63:0] address, input logic [63:0] data, input logic [63:0] mask);
    string kind;
    if (!watching || enable === 1'b0)
      return;
    // With write low, even an unknown enable or address cannot change a word
    if (write === 1'b0)
      kind = read === 1'b1 ? "read" : "none";
    else if ($isunknown({enable, write, address, data & mask}))
      kind = "x";
    else
      kind = "write";
    if (kind == "none")
      return;
    $display("ACCESS sram=%s edge=%0d kind=%s address=%h data=%h mask=%h time_ps=%0d", sram, clk_edges - 1, kind,
             address, data, mask, longint'($realtime * 1000.0));
    if (!second_reset && kind == "write")
      find_target(sram, address, data);
  endtask

  // Reference run: the target is the first edge at which every SRAM of the scenario takes a write,
  // after target_skip such edges. The edge that registers those writes is the one before.
  string       target_srams [$];
  int          target_skip = 0;
  longint      written_edge [string];
  logic [63:0] written_address [string];
  logic [63:0] written_data [string];

  task automatic find_target(input string sram, input logic [63:0] address, input logic [63:0] data);
    longint k;
    k = clk_edges - 1;
    written_edge[sram] = k;
    written_address[sram] = address;
    written_data[sram] = data;
    if (target_edge >= 0)
      return;
    foreach (target_srams[n])
      if (!written_edge.exists(target_srams[n]) || written_edge[target_srams[n]] != k)
        return;
    if (target_skip > 0) begin
      target_skip--;
      return;
    end
    target_edge = k - 1;
    end_edge = target_edge + TAIL_CYCLES;
    foreach (target_srams[n])
      $display("TARGET sram=%s edge=%0d address=%h data=%h", target_srams[n], target_edge,
               written_address[target_srams[n]], written_data[target_srams[n]]);
  endtask

  always @(posedge `RAM_SB0.CLK_MUX)
    note_access("sb0", `RAM_SB0.MEN_MUX, `RAM_SB0.WEN_MUX, `RAM_SB0.REN_MUX, 64'(`RAM_SB0.ADDR_MUX),
                `RAM_SB0.DIN_MUX, `RAM_SB0.BM_MUX);
  always @(posedge `RAM_SB1.CLK_MUX)
    note_access("sb1", `RAM_SB1.MEN_MUX, `RAM_SB1.WEN_MUX, `RAM_SB1.REN_MUX, 64'(`RAM_SB1.ADDR_MUX),
                `RAM_SB1.DIN_MUX, `RAM_SB1.BM_MUX);
  always @(posedge `RAM_CTX.CLK_MUX)
    note_access("ctx", `RAM_CTX.MEN_MUX, `RAM_CTX.WEN_MUX, `RAM_CTX.REN_MUX, 64'(`RAM_CTX.ADDR_MUX),
                `RAM_CTX.DIN_MUX, `RAM_CTX.BM_MUX);
  always @(posedge `RAM_ACC.CLK_MUX)
    note_access("acc", `RAM_ACC.MEN_MUX, `RAM_ACC.WEN_MUX, `RAM_ACC.REN_MUX, 64'(`RAM_ACC.ADDR_MUX),
                `RAM_ACC.DIN_MUX, `RAM_ACC.BM_MUX);
  always @(posedge `RAM_HIST.CLK_MUX)
    note_access("hist", `RAM_HIST.MEN_MUX, `RAM_HIST.WEN_MUX, `RAM_HIST.REN_MUX, 64'(`RAM_HIST.ADDR_MUX),
                `RAM_HIST.DIN_MUX, `RAM_HIST.BM_MUX);
  always @(posedge `RAM_PRED.CLK_MUX)
    note_access("pred", `RAM_PRED.MEN_MUX, `RAM_PRED.WEN_MUX, `RAM_PRED.REN_MUX, 64'(`RAM_PRED.ADDR_MUX),
                `RAM_PRED.DIN_MUX, `RAM_PRED.BM_MUX);

  // Timing faults at the SRAM pins. The models' notifiers move on a violation, though their
  // memories do not see it.
  longint sram_faults = 0;

  always @(dut.\u_core.u_sb0.u_ram .notifier) if (watching) sram_faults++;
  always @(dut.\u_core.u_sb1.u_ram .notifier) if (watching) sram_faults++;
  always @(dut.\u_core.u_ctx.u_ram .notifier) if (watching) sram_faults++;
  always @(dut.\u_core.u_acc.u_ram .notifier) if (watching) sram_faults++;
  always @(dut.\u_core.u_hist.u_ram .notifier) if (watching) sram_faults++;
  always @(dut.\u_core.u_pred.u_ram .notifier) if (watching) sram_faults++;

  // Insertion delay from the clk pin to each SRAM clock pin. Without annotated delays it is zero,
  // and the run must not pass.
  localparam real LEAST_INSERTION = 0.2;
  real insertion [string];

  always @(posedge dut.\u_core.u_sb0.u_ram .A_CLK) insertion["sb0"] = $realtime - clk_rise(clk_edges - 1);
  always @(posedge dut.\u_core.u_sb1.u_ram .A_CLK) insertion["sb1"] = $realtime - clk_rise(clk_edges - 1);
  always @(posedge dut.\u_core.u_ctx.u_ram .A_CLK) insertion["ctx"] = $realtime - clk_rise(clk_edges - 1);
  always @(posedge dut.\u_core.u_acc.u_ram .A_CLK) insertion["acc"] = $realtime - clk_rise(clk_edges - 1);
  always @(posedge dut.\u_core.u_hist.u_ram .A_CLK) insertion["hist"] = $realtime - clk_rise(clk_edges - 1);
  always @(posedge dut.\u_core.u_pred.u_ram .A_CLK) insertion["pred"] = $realtime - clk_rise(clk_edges - 1);

  task automatic check_insertion();
    if (insertion.size() != 6)
      $display("SWEEP ERROR only %0d SRAM clock pins toggled", insertion.size());
    foreach (insertion[sram]) begin
      $display("SWEEP insertion %s %0.3f ns", sram, insertion[sram]);
      if (insertion[sram] < LEAST_INSERTION)
        $display("SWEEP ERROR clock insertion of %s is %0.3f ns: no delays annotated", sram, insertion[sram]);
    end
  endtask

  // Dump: each word with its preloaded value

  task automatic dump_memories();
    int file;
    file = $fopen(dump_name, "w");
    if (file == 0) begin
      $display("SWEEP ERROR cannot write %s", dump_name);
      return;
    end
    for (int a = 0; a < 1024; a++) $fdisplay(file, "sb0 %0d %h %h", a, preload(0, a), `RAM_SB0.memory[a]);
    for (int a = 0; a < 1024; a++) $fdisplay(file, "sb1 %0d %h %h", a, preload(1, a), `RAM_SB1.memory[a]);
    for (int a = 0; a < 256; a++) $fdisplay(file, "ctx %0d %h %h", a, preload(2, a), `RAM_CTX.memory[a]);
    for (int a = 0; a < 512; a++) $fdisplay(file, "acc %0d %h %h", a, preload(3, a), `RAM_ACC.memory[a]);
    for (int a = 0; a < 512; a++) $fdisplay(file, "hist %0d %h %h", a, preload(4, a), `RAM_HIST.memory[a]);
    for (int a = 0; a < 1024; a++) $fdisplay(file, "pred %0d %h %h", a, preload(5, a), `RAM_PRED.memory[a]);
    $fclose(file);
  endtask

  task automatic start_passes();
    spi_write(REG_CHAN_ENABLE, PASS_CHANNELS);
    spi_write(REG_CONTROL, 64'd1);
  endtask

  // Sequence

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("dump=%s", dump_name));
    second_reset = $value$plusargs("edge=%d", target_edge);
    void'($value$plusargs("d_ps=%d", d_ps));
    case (scenario)
      // the front end's third word after the reset
      "fe_word": begin
        target_srams = {"sb0"};
        target_skip = 2;
      end
      "host_context": target_srams = {"ctx"};
      // a lane's context store together with a history write, or with an accumulator write
      "pass_history": begin
        target_srams = {"hist", "ctx"};
        run_passes = 1'b1;
      end
      "pass_accumulator": begin
        target_srams = {"acc", "ctx"};
        run_passes = 1'b1;
      end
      default: begin
        $display("SWEEP ERROR unknown scenario %s", scenario);
        $finish;
      end
    endcase
    fork
      begin
        #(run_passes ? 1_400_000.0 : 50_000.0);
        $display("SWEEP ERROR no end by %0.1f us", $realtime / 1000.0);
        $finish;
      end
    join_none

    #(FIRST_RESET);
    rst_n = 1'b1;
    watching = 1'b1;
    $display("SWEEP scenario=%s second_reset=%0d edge=%0d d_ps=%0d", scenario, second_reset, target_edge, d_ps);

    if (second_reset) begin
      end_edge = target_edge + TAIL_CYCLES;
      fork
        begin
          #(clk_rise(target_edge) - d_ps / 1000.0 - $realtime);
          rst_n = 1'b0;
        end
      join_none
    end

    #(HOST_START);
    if (scenario == "host_context")
      spi_write(CONTEXT_ADDRESS, CONTEXT_WORD);
    else if (run_passes)
      start_passes();
  end

  // End at a fixed edge after the target, the same in every run of a scenario
  initial begin
    wait (end_edge >= 0 && clk_edges > end_edge);
    $display("SWEEP SRAM timing faults %0d", sram_faults);
    check_insertion();
    dump_memories();
    $display("SWEEP END edge=%0d", end_edge);
    $finish;
  end

endmodule
