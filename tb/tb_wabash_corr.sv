`timescale 1ns/1ps

// Top-level testbench: pins only, model-checked scripts from tests/cases and the reset runs

module tb_wabash_corr;

  // the design's lane count, which the ID register reports and the cases were generated for
  localparam int LANES = 6;
  localparam int RUNNING_SLOTS = 6 * LANES;

  localparam int SAMPLES_PER_BLOCK = 16368;
  localparam int WORDS_PER_BLOCK = 1023;
  localparam int HISTORY = 1 << 18;
  localparam int SCRIPT_WORDS = 1 << 16;
  localparam int STREAM_WORDS = 1 + 1023 * 8;
  localparam int MAX_BURST = 320;
  localparam int MAX_ERRORS = 20;
  localparam logic [63:0] SCRIPT_MAGIC = 64'h5741_4253_5343_0001;
  localparam logic [63:0] RUNNING_MASK = (64'd1 << RUNNING_SLOTS) - 64'd1;
  localparam logic [63:0] CHIP_ID = {32'h5741_4253, 16'h0001, 16'(LANES)};

  localparam real FE_PERIOD = 61.09;
  localparam real SPI_PERIOD = 40.0;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real FE_INPUT_DELAY = 5.0;

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ = 8'h0B;
  localparam logic [7:0] STATUS_TAKEN = 8'hA5;
  localparam logic [7:0] STATUS_IN_RESET = 8'h5A;

  // registers
  localparam logic [23:0] REG_ID = 24'h00;
  localparam logic [23:0] REG_CONTROL = 24'h01;
  localparam logic [23:0] REG_RESET = 24'h02;
  localparam logic [23:0] REG_CHAN_ENABLE = 24'h03;
  localparam logic [23:0] REG_CHAN_AIDING = 24'h04;
  localparam logic [23:0] REG_VEL_XY = 24'h06;
  localparam logic [23:0] REG_VEL_Z_DRIFT = 24'h07;
  localparam logic [23:0] REG_COMMIT = 24'h08;
  localparam logic [23:0] REG_RATE_BASE = 24'h09;
  localparam logic [23:0] REG_RATE_SCALE = 24'h0A;
  localparam logic [23:0] REG_PPS_TIME = 24'h0B;
  localparam logic [23:0] REG_STATUS = 24'h10;
  localparam logic [23:0] REG_IRQ_STATUS = 24'h11;
  localparam logic [23:0] REG_IRQ_ENABLE = 24'h12;
  localparam logic [23:0] REG_TIMING_MAX = 24'h13;
  localparam logic [23:0] REG_TIME_NOW = 24'h14;
  localparam logic [23:0] REG_INS_STAMP = 24'h15;
  localparam logic [23:0] REG_ACC_VALID = 24'h20;
  localparam logic [23:0] REG_ACC_STATUS = 24'h21;
  localparam logic [23:0] REG_ACC_OVERFLOW = 24'h22;
  localparam logic [23:0] REG_ACC_CONFIG = 24'h23;

  localparam logic [23:0] REGION_SB = 24'h10_0000;
  localparam logic [23:0] REGION_CTX = 24'h20_0000;
  localparam logic [23:0] REGION_ACC = 24'h30_0000;
  localparam logic [23:0] REGION_HIST = 24'h40_0000;
  localparam logic [23:0] REGION_PRED = 24'h50_0000;

  // script operations, as model/timeline.py writes them
  localparam int OP_END = 8'h00;
  localparam int OP_WRITE = 8'h01;
  localparam int OP_READ = 8'h02;
  localparam int OP_BURST_WRITE = 8'h03;
  localparam int OP_BURST_READ = 8'h04;
  localparam int OP_WAIT_EDGE = 8'h05;
  localparam int OP_WAIT_NS = 8'h06;
  localparam int OP_CHIP_RESET = 8'h07;
  localparam int OP_ALIGN = 8'h08;
  localparam int OP_LABEL = 8'h09;
  localparam int OP_TIMING = 8'h0A;
  localparam int OP_WRITE_CS = 8'h0B;
  localparam int OP_EXPECT_IRQ = 8'h0C;
  localparam int OP_READ_IN_RESET = 8'h0E;
  localparam int OP_ABORT_WRITE = 8'h0F;
  localparam int OP_ABORT_READ = 8'h10;
  localparam int OP_FE_MARK = 8'h11;
  localparam int OP_RESET_IN_WRITE = 8'h12;
  localparam int OP_CORE_PERIOD = 8'h13;
  localparam int OP_BOUNDARY = 8'h14;

  // Pins

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       ins_mark = 1'b0;
  logic       fe_clk = 1'b0;
  logic [1:0] fe_i = 2'b00;
  logic [1:0] fe_q = 2'b00;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [3:0] scan_in = 4'b0000;
  wire        pps;
  wire        irq;
  wire  [3:0] scan_out;
  wire  [3:0] spi_io;
  logic [3:0] host_io = 4'b0000;
  logic       host_oe = 1'b0;

  assign spi_io = host_oe ? host_io : 4'bzzzz;

  wabash_corr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ins_mark  (ins_mark),
    .pps       (pps),
    .fe_clk    (fe_clk),
    .fe_i      (fe_i),
    .fe_q      (fe_q),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_io    (spi_io),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run state

  string       test_name = "workload";
  int unsigned seed = 1;
  real         clk_period = 9.433;
  real         fe_phase = 7.0;
  int          errors = 0;
  int          checks = 0;
  bit          finished = 1'b0;

  // The test mode run sets clk to the shift period, whatever +period_ns says, and holds fe_clk
  // and spi_sclk still: clk clocks the SPI port and the front end
  bit          clocks_on_clk = 1'b0;

  // Clocks

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    if ($test$plusargs("test=test_mode")) begin
      clocks_on_clk = 1'b1;
      clk_period = SHIFT_PERIOD;
    end
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // the seed moves the front-end clock's phase against the core clock
  initial begin
    void'($value$plusargs("seed=%d", seed));
    fe_phase = 7.0 + (seed - 1) * 17.3;
    while (fe_phase >= FE_PERIOD)
      fe_phase -= FE_PERIOD;
    #(fe_phase);
    if (clocks_on_clk)
      wait (1'b0);
    forever #(FE_PERIOD / 2.0) fe_clk = ~fe_clk;
  end

  // Core cycle counter, for pulse widths and ins_mark placement
  longint unsigned clk_count = 0;
  always @(posedge clk) clk_count <= clk_count + 1;

  // Reporting

  function automatic string now_text();
    return $sformatf("%0.3f us", $realtime / 1000.0);
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %s: %s", now_text(), text);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  task automatic check64(input string what, input logic [63:0] actual, input logic [63:0] expected,
                         input logic [63:0] mask = '1);
    checks++;
    if (((actual ^ expected) & mask) !== 64'd0)
      fail($sformatf("%s: expected %016h, read %016h (mask %016h)", what, expected, actual, mask));
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%0d checks, %0d errors, at %s", checks, errors, now_text());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  // Front-end stream

  // Sample at edge n: the model stream from model_start on, else filler that the bench makes up.
  logic [3:0]  driven [HISTORY];
  real         edge_time [HISTORY];
  logic [63:0] stream_mem [STREAM_WORDS];
  int unsigned stream_blocks = 0;
  longint      fe_edges = 0;
  longint      fe_mark = 0;
  longint      epoch_origin = 0;
  longint      model_start = -1;
  int unsigned model_first = 0;

  function automatic logic [3:0] filler(input longint n);
    logic [31:0] x;
    x = 32'(n) ^ 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x[3:0];
  endfunction

  function automatic logic [3:0] sample_at(input longint n);
    longint index;
    if (model_start >= 0 && n >= model_start) begin
      index = n - model_start + longint'(model_first) * SAMPLES_PER_BLOCK;
      if (index < longint'(stream_blocks) * SAMPLES_PER_BLOCK)
        return stream_mem[1 + index / 16][4 * (index % 16) +: 4];
    end
    return filler(n);
  endfunction

  task automatic drive_sample(input longint n);
    logic [3:0] value;
    value = sample_at(n);
    driven[n % HISTORY] = value;
    fe_i = value[3:2];
    fe_q = value[1:0];
  endtask

  initial begin
    drive_sample(0);
    forever begin
      @(posedge fe_clk);
      fe_edges++;
      edge_time[fe_edges % HISTORY] = $realtime;
      #(FE_INPUT_DELAY);
      drive_sample(fe_edges);
    end
  end

  // test mode: the front end samples on clk
  task automatic drive_samples_on_clk();
    forever begin
      @(posedge clk);
      fe_edges++;
      #(FE_INPUT_DELAY);
      drive_sample(fe_edges);
    end
  endtask

  function automatic logic [63:0] driven_word(input longint first);
    logic [63:0] word;
    for (int k = 0; k < 16; k++)
      word[4 * k +: 4] = driven[(first + k) % HISTORY];
    return word;
  endfunction

  // The wait is on fe_edges itself, a trigger that every call shares. Verilator gives each
  // inlined call of a wait on an expression its own trigger and evaluates them all at every step.
  task automatic wait_edges_from(input longint edge_index);
    while (fe_edges < edge_index)
      @(fe_edges);
  endtask

  // Quad SPI host, mode 0

  logic [63:0] xfer [MAX_BURST];
  logic [7:0]  xfer_status;
  real         cs_free_time = 0.0;
  real         spi_last_rise = 0.0;
  real         spi_address_time = 0.0;

  task automatic spi_begin();
    if (cs_free_time > $realtime)
      #(cs_free_time - $realtime);
    spi_cs_n = 1'b0;
  endtask

  // One clock: data changes 5 ns after the falling edge, both sides sample on the rising edge.
  // In test mode spi_sclk stays low and the clock is clk, whose edges these delays follow.
  task automatic spi_clock(input logic [3:0] out_nibble, input bit drive, output logic [3:0] in_nibble);
    #5.0;
    host_oe = drive;
    host_io = out_nibble;
    #15.0;
    in_nibble = spi_io;
    spi_sclk = !clocks_on_clk;
    spi_last_rise = $realtime;
    #20.0;
    spi_sclk = 1'b0;
  endtask

  task automatic spi_end(input real cs_delay = 25.0, input real high_time = SPI_PERIOD);
    if (cs_delay > 20.0)
      #(cs_delay - 20.0);
    spi_cs_n = 1'b1;
    host_oe = 1'b0;
    cs_free_time = $realtime + high_time;
  endtask

  task automatic spi_header(input logic [7:0] command, input logic [23:0] address);
    logic [3:0] ignored;
    spi_clock(command[7:4], 1'b1, ignored);
    spi_clock(command[3:0], 1'b1, ignored);
    for (int k = 5; k >= 0; k--)
      spi_clock(address[4 * k +: 4], 1'b1, ignored);
    spi_address_time = spi_last_rise;
  endtask

  task automatic spi_send_word(input logic [63:0] word, input int clocks = 16);
    logic [3:0] ignored;
    for (int k = 15; k > 15 - clocks; k--)
      spi_clock(word[4 * k +: 4], 1'b1, ignored);
  endtask

  task automatic spi_dummy(output logic [7:0] status);
    logic [3:0] nibble;
    for (int k = 9; k <= 22; k++)
      spi_clock(4'h0, 1'b0, nibble);
    spi_clock(4'h0, 1'b0, nibble);
    status[7:4] = nibble;
    spi_clock(4'h0, 1'b0, nibble);
    status[3:0] = nibble;
  endtask

  task automatic spi_receive_word(output logic [63:0] word, input int clocks = 16);
    logic [3:0] nibble;
    word = '0;
    for (int k = 15; k > 15 - clocks; k--) begin
      spi_clock(4'h0, 1'b0, nibble);
      word[4 * k +: 4] = nibble;
    end
  endtask

  task automatic spi_write_burst(input logic [23:0] address, input int count, input real cs_delay = 25.0);
    spi_begin();
    spi_header(CMD_WRITE, address);
    for (int w = 0; w < count; w++)
      spi_send_word(xfer[w]);
    spi_end(cs_delay);
  endtask

  task automatic spi_read_burst(input logic [23:0] address, input int count);
    spi_begin();
    spi_header(CMD_READ, address);
    spi_dummy(xfer_status);
    for (int w = 0; w < count; w++)
      spi_receive_word(xfer[w]);
    spi_end();
    if ($isunknown(xfer_status))
      fail($sformatf("read of %06h: status byte has unknown bits", address));
  endtask

  task automatic spi_write(input logic [23:0] address, input logic [63:0] data, input real cs_delay = 25.0);
    xfer[0] = data;
    spi_write_burst(address, 1, cs_delay);
  endtask

  task automatic spi_read(input logic [23:0] address, output logic [63:0] data, output logic [7:0] status);
    spi_read_burst(address, 1);
    data = xfer[0];
    status = xfer_status;
  endtask

  task automatic read_check(input logic [23:0] address, input logic [63:0] expected,
                            input logic [63:0] mask = '1, input string what = "");
    logic [63:0] data;
    logic [7:0] status;
    spi_read(address, data, status);
    checks++;
    if (status !== STATUS_TAKEN)
      fail($sformatf("read %06h %s: status %02h, expected a5", address, what, status));
    else
      check64($sformatf("read %06h %s", address, what), data, expected, mask);
  endtask

  task automatic read_value(input logic [23:0] address, output logic [63:0] data);
    logic [7:0] status;
    spi_read(address, data, status);
    checks++;
    if (status !== STATUS_TAKEN)
      fail($sformatf("read %06h: status %02h, expected a5", address, status));
  endtask

  // The lane count in ID must be the one that the bench and its cases are for
  task automatic check_id(input string what);
    logic [63:0] data;
    read_value(REG_ID, data);
    checks++;
    if (data[15:0] !== 16'(LANES))
      fail($sformatf("%s: ID reports %0d lanes, the bench and tests/cases are for %0d", what, data[15:0], LANES));
    check64({what, ": ID"}, data, CHIP_ID);
  endtask

  task automatic read_in_reset(input logic [23:0] address, input string what);
    logic [63:0] data;
    logic [7:0] status;
    spi_read(address, data, status);
    checks++;
    if (status !== STATUS_IN_RESET)
      fail($sformatf("%s: read %06h gave status %02h, expected 5a (core in reset)", what, address, status));
    check64({what, ": data during core reset"}, data, 64'd0);
  endtask

  // rst_n, with the first transaction allowed 200 ns after release
  task automatic chip_reset(input real low_time);
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    host_oe = 1'b0;
    rst_n = 1'b0;
    #(low_time);
    rst_n = 1'b1;
    fe_mark = fe_edges;
    cs_free_time = $realtime + 200.0;
  endtask

  // Finds where the front end's newest block began: the sample buffer's word 0 of a side is
  // looked up in the samples driven since `from`.
  task automatic find_block_origin(input int side, input longint from, output longint origin, output bit found);
    logic [63:0] word0;
    logic [63:0] word1;
    int match_count;
    wait_edges_from(from + 80);
    read_value(REGION_SB | 24'(side << 10), word0);
    read_value(REGION_SB | 24'(side << 10) | 24'd1, word1);
    match_count = 0;
    origin = -1;
    for (longint d = (from > 4 ? from - 4 : 0); d + 32 <= fe_edges; d++) begin
      if (driven_word(d) == word0 && driven_word(d + 16) == word1) begin
        match_count++;
        origin = d;
      end
    end
    found = (match_count == 1);
    if (match_count != 1) begin
      fail($sformatf("side %0d word 0 %016h word 1 %016h matches %0d places in the samples driven since edge %0d",
                     side, word0, word1, match_count, from));
      for (longint d = (fe_edges > HISTORY - 64 ? fe_edges - HISTORY + 64 : 0); d + 32 <= fe_edges; d++)
        if (driven_word(d) == word0 && driven_word(d + 16) == word1)
          $display("  those words were driven from edge %0d, %0d edges before edge %0d", d, from - d, from);
    end
  endtask

  // Script interpreter

  logic [63:0] script [SCRIPT_WORDS];

  function automatic string label_text(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c);
    string text;
    logic [191:0] raw;
    raw = {a, b, c};
    text = "";
    for (int k = 23; k >= 0; k--)
      text = {text, string'(raw[8 * k +: 8])};
    return text;
  endfunction

  task automatic load_files();
    string script_path;
    string stream_path;
    int stream_file;
    script_path = {"tests/cases/", test_name, ".script.hex"};
    stream_path = {"tests/cases/", test_name, ".stream.hex"};
    script[0] = '0;
    $readmemh(script_path, script);
    if (script[0] !== SCRIPT_MAGIC) begin
      fail({"cannot read ", script_path});
      finish_run();
    end
    stream_mem[0] = '0;
    $readmemh(stream_path, stream_mem);
    stream_blocks = int'(stream_mem[0]);
    if (stream_blocks > (STREAM_WORDS - 1) / WORDS_PER_BLOCK) begin
      fail({"cannot read ", stream_path});
      finish_run();
    end
    $display("%s: %0d stream blocks", test_name, stream_blocks);
  endtask

  task automatic run_script();
    int pc;
    logic [63:0] op_word;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    logic [63:0] data;
    logic [7:0] status;
    longint target;
    longint origin;
    bit found;
    int side;
    pc = 1;
    forever begin
      op_word = script[pc];
      a = script[pc + 1];
      b = script[pc + 2];
      c = script[pc + 3];
      pc += 4;
      case (int'(op_word[7:0]))
        OP_END: begin
          return;
        end
        OP_WRITE: begin
          spi_write(a[23:0], b);
        end
        OP_WRITE_CS: begin
          spi_write(a[23:0], b, real'(c));
        end
        OP_READ: begin
          if (a[23:0] == REG_ID) begin
            if (b !== CHIP_ID)
              fail($sformatf("%s.script.hex expects ID %016h, not %016h: run model/make_cases.py",
                             test_name, b, CHIP_ID));
            check_id("script");
          end else
            read_check(a[23:0], b, c);
        end
        OP_BURST_WRITE: begin
          for (int w = 0; w < int'(b); w++)
            xfer[w] = script[pc + w];
          spi_write_burst(a[23:0], int'(b));
          pc += int'(b);
        end
        OP_BURST_READ: begin
          spi_read_burst(a[23:0], int'(b));
          checks++;
          if (xfer_status !== STATUS_TAKEN)
            fail($sformatf("burst read %06h: status %02h", a[23:0], xfer_status));
          for (int w = 0; w < int'(b); w++)
            check64($sformatf("burst read %06h word %0d (address %06h)", a[23:0], w, 24'(a + w)),
                    xfer[w], script[pc + w], c);
          pc += int'(b);
        end
        OP_WAIT_EDGE: begin
          target = epoch_origin + longint'(a) * SAMPLES_PER_BLOCK + longint'(b);
          if (fe_edges > target + 2)
            fail($sformatf("script is %0d samples late for block %0d sample %0d", fe_edges - target, a, b));
          wait_edges_from(target + 1);
        end
        OP_WAIT_NS: begin
          #(real'(a));
        end
        OP_CHIP_RESET: begin
          chip_reset(real'(a));
        end
        OP_FE_MARK: begin
          fe_mark = fe_edges;
        end
        OP_ALIGN: begin
          side = int'(a);
          if (side == 2) begin
            read_value(REG_STATUS, data);
            side = int'(data[0]);
          end
          find_block_origin(side, fe_mark, origin, found);
          if (!found)
            finish_run();
          epoch_origin = origin;
          model_first = b;
          model_start = origin + SAMPLES_PER_BLOCK;
          $display("%s: block origin at edge %0d (%0d after the reset mark), side %0d", now_text(), origin,
                   origin - fe_mark, side);
          wait_edges_from(fe_mark + 160);
        end
        OP_LABEL: begin
          $display("%s: %s", now_text(), label_text(a, b, c));
        end
        OP_TIMING: begin
          timing_figures(a, b, c);
        end
        OP_EXPECT_IRQ: begin
          #500.0;
          checks++;
          if (irq !== a[0])
            fail($sformatf("irq is %b, expected %b", irq, a[0]));
        end
        OP_READ_IN_RESET: begin
          #160.0;
          read_in_reset(a[23:0], "script");
        end
        OP_ABORT_WRITE: begin
          spi_begin();
          spi_header(CMD_WRITE, a[23:0]);
          spi_send_word(b);
          spi_send_word(script[pc], int'(c));
          spi_end();
          pc += 1;
        end
        OP_ABORT_READ: begin
          spi_begin();
          spi_header(CMD_READ, a[23:0]);
          spi_dummy(status);
          spi_receive_word(data);
          spi_receive_word(xfer[1], int'(c));
          spi_end();
          checks++;
          if (status !== STATUS_TAKEN)
            fail($sformatf("cut read %06h: status %02h", a[23:0], status));
          check64($sformatf("cut read %06h word 0", a[23:0]), data, b, script[pc]);
          pc += 1;
        end
        OP_RESET_IN_WRITE: begin
          reset_in_write(a[23:0], int'(b[31:0]), real'(b[63:32]), int'(c), pc);
          pc += int'(b[31:0]);
        end
        OP_CORE_PERIOD: begin
          core_period_check(real'(a) / 1000.0);
        end
        OP_BOUNDARY: begin
          pass_boundary(int'(a), b[0]);
        end
        default: begin
          fail($sformatf("unknown script operation %02h at word %0d", op_word[7:0], pc - 4));
          finish_run();
        end
      endcase
    end
  endtask

  // A case made for another core clock than the nominal one (the overrun run) names its period,
  // and the run gives that period in its own +period_ns. $value$plusargs takes the first match,
  // so it wins over the nominal one that make tb-run and sign-off append. The check stops a run
  // at any other period, since the case's timing and expected values would not hold there.
  //
  // The overrun run uses 11 ns. A block is 16,368 samples of 61.09 ns, 999.9 us. Six passes take
  // at least 6 x 16,368 = 98,208 cycles, 926 us at 9.433 ns but 1,080 us at 11 ns, so they outlast
  // the next block by 80 us (7,300 cycles) and it is dropped. With six boundaries of 64 cycles
  // and the last store, about 98,700 cycles, they end more than 900 us before the block after it.
  // Five passes take at most about 82,200 cycles, 904 us, so every block is taken again. At 11 ns
  // the worst host read, 39 cycles (429 ns) plus 120 ns back, stays within the 560 ns of dummy
  // clocks.
  task automatic core_period_check(input real period);
    checks++;
    if (clk_period < period - 0.0005 || clk_period > period + 0.0005) begin
      fail($sformatf("%s.script.hex is for a core clock of %0.3f ns, the run has %0.3f ns (+period_ns)",
                     test_name, period, clk_period));
      finish_run();
    end
    $display("%s: core clock %0.3f ns", now_text(), clk_period);
  endtask

  task automatic reset_in_write(input logic [23:0] address, input int count, input real low_time,
                                input int reset_clock, input int pc);
    logic [3:0] ignored;
    spi_begin();
    spi_header(CMD_WRITE, address);
    for (int clock = 9; clock < reset_clock; clock++) begin
      int word;
      int nibble;
      word = (clock - 9) / 16;
      nibble = 15 - (clock - 9) % 16;
      spi_clock(script[pc + word][4 * nibble +: 4], 1'b1, ignored);
    end
    #10.0;
    chip_reset(low_time);
  endtask

  task automatic timing_figures(input logic [63:0] flags, input logic [63:0] pass_expected,
                                input logic [63:0] reload_bound);
    logic [63:0] data;
    int unsigned pass_cycles;
    int unsigned reload_cycles;
    read_value(REG_TIMING_MAX, data);
    pass_cycles = data[31:0];
    reload_cycles = data[63:32];
    if (flags[0]) begin
      $display("FIGURE pass_cycles %0d", pass_cycles);
      checks++;
      if (pass_expected != 0 && pass_cycles != pass_expected)
        fail($sformatf("TIMING_MAX pass %0d cycles, expected %0d (one sample a cycle)", pass_cycles, pass_expected));
    end
    if (flags[1])
      $display("FIGURE reload_cycles %0d", reload_cycles);
    if (flags[2])
      $display("FIGURE reload_cycles_block %0d", reload_cycles);
    if (flags[1] || flags[2]) begin
      checks++;
      if (reload_cycles == 0 || reload_cycles > reload_bound)
        fail($sformatf("TIMING_MAX reload %0d cycles, bound %0d", reload_cycles, reload_bound));
    end
    spi_write(REG_TIMING_MAX, 64'd0);
    read_check(REG_TIMING_MAX, 64'd0, '1, "after clearing");
  endtask

  // Pass boundary

  // The bank swap after a block's last dump raises irq. Two blocks whose passes all have every
  // lane enabled, with no host access at a boundary, differ in time from block completion to irq
  // by their passes and the boundaries between them.
  real irq_rise_cycles = -1.0;
  real boundary_reference = 0.0;
  int  boundary_reference_passes = 0;

  initial forever begin
    longint block_start;
    @(posedge irq);
    block_start = epoch_origin + SAMPLES_PER_BLOCK * ((fe_edges - epoch_origin) / SAMPLES_PER_BLOCK);
    if (block_start > 0 && block_start <= fe_edges)
      irq_rise_cycles = ($realtime - edge_time[block_start % HISTORY]) / clk_period;
  end

  task automatic pass_boundary(input int passes, input bit measure);
    real boundary;
    int count;
    checks++;
    if (irq_rise_cycles < 0.0) begin
      fail($sformatf("pass boundary: irq did not rise after the block of %0d passes", passes));
      return;
    end
    $display("%s: irq rose %0.1f cycles after the completion of a block of %0d passes", now_text(),
             irq_rise_cycles, passes);
    if (measure) begin
      count = passes - boundary_reference_passes;
      boundary = (irq_rise_cycles - boundary_reference - real'(count * SAMPLES_PER_BLOCK)) / real'(count);
      $display("pass boundary: %0.1f cycles, the mean of the %0d boundaries that %0d passes add to %0d (at %0d lanes)",
               boundary, count, passes, boundary_reference_passes, LANES);
      checks++;
      if (count <= 0 || boundary <= 0.0)
        fail($sformatf("pass boundary of %0.1f cycles from %0d and %0d passes", boundary, passes,
                       boundary_reference_passes));
    end else begin
      boundary_reference = irq_rise_cycles;
      boundary_reference_passes = passes;
    end
    irq_rise_cycles = -1.0;
  endtask

  // Shared checks of the reset runs

  localparam int SENTINELS = 24;
  logic [23:0] sentinel_address [SENTINELS];
  logic [63:0] sentinel_value [SENTINELS];
  longint      fe_origin = 0;

  function automatic logic [23:0] ctx(input int word, input int slot);
    return REGION_CTX | 24'((word << 6) | slot);
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  // Words that no chip activity writes: predictions of far epochs, history words past the fifth,
  // accumulator tap 3, geometry and context words of slots that never run, sample buffer word 1023.
  task automatic write_sentinels();
    int n;
    n = 0;
    for (int k = 0; k < 4; k++) sentinel_address[n++] = REGION_PRED | 24'(1000 + k);
    for (int k = 0; k < 4; k++) sentinel_address[n++] = REGION_HIST | 24'(((5 + k % 3) << 6) | (k * 13));
    for (int k = 0; k < 4; k++) sentinel_address[n++] = REGION_ACC | 24'(((k % 2) << 8) | ((k * 11) << 2) | 3);
    for (int k = 0; k < 4; k++) sentinel_address[n++] = ctx(3, 56 + 2 * k);
    for (int k = 0; k < 6; k++) sentinel_address[n++] = ctx(k % 3, 60 + k / 3);
    sentinel_address[n++] = REGION_SB | 24'd1023;
    sentinel_address[n++] = REGION_SB | 24'h400 | 24'd1023;
    for (int k = 0; k < SENTINELS; k++) begin
      sentinel_value[k] = random64();
      spi_write(sentinel_address[k], sentinel_value[k]);
    end
  endtask

  task automatic check_sentinels(input string what);
    for (int k = 0; k < SENTINELS; k++)
      read_check(sentinel_address[k], sentinel_value[k], '1, {what, ", memory kept"});
  endtask

  // Every register after a reset: ID, then zeros; the filling side and TIME_NOW run on
  task automatic check_reset_values(input string what);
    logic [63:0] mask;
    spi_read_burst(24'h0, 36);
    checks++;
    if (xfer_status !== STATUS_TAKEN)
      fail($sformatf("%s: register read status %02h", what, xfer_status));
    for (int r = 0; r < 36; r++) begin
      mask = '1;
      if (r == int'(REG_STATUS))
        mask = 64'hE;
      if (r == int'(REG_TIME_NOW))
        mask = 64'h0;
      check64($sformatf("%s: register %02h", what, r), xfer[r], r == 0 ? CHIP_ID : 64'd0, mask);
    end
  endtask

  // Reads until the core answers, each read either refused with zeros or right
  task automatic wait_core_out_of_reset(input string what, output int refused);
    logic [63:0] data;
    logic [7:0] status;
    refused = 0;
    forever begin
      spi_read(REG_ID, data, status);
      checks++;
      if (status === STATUS_TAKEN) begin
        check64({what, ": ID after the core reset"}, data, CHIP_ID);
        return;
      end
      if (status !== STATUS_IN_RESET)
        fail($sformatf("%s: status %02h", what, status));
      check64({what, ": data while in reset"}, data, 64'd0);
      refused++;
      if (refused > 8) begin
        fail({what, ": the core stays in reset"});
        return;
      end
    end
  endtask

  task automatic check_restart(input int side, input string what, input longint lower, input longint upper);
    longint origin;
    bit found;
    find_block_origin(side, lower, origin, found);
    if (found) begin
      fe_origin = origin;
      $display("%s: %s: block origin %0d edges after the mark", now_text(), what, origin - lower);
      read_check(REGION_SB | 24'(side << 10) | 24'd2, driven_word(origin + 32), '1, {what, ", word 2"});
      checks++;
      if (origin > upper)
        fail($sformatf("%s: the front end restarted at edge %0d, later than %0d", what, origin, upper));
    end
  endtask

  // Traffic for the reset runs: random contexts and registers; epochs 0 to 9 and the running slots
  task automatic random_traffic();
    logic [63:0] code;
    for (int word = 0; word < 3; word++) begin
      for (int slot = 0; slot < RUNNING_SLOTS; slot++) begin
        if (word == 0)
          xfer[slot] = {32'h2000_0000 + 32'($urandom_range(0, 40000)) - 32'd20000, $urandom};
        else if (word == 1)
          xfer[slot] = random64();
        else begin
          code = random64();
          code[29:20] = 10'($urandom_range(0, 1022));
          code[34:30] = 5'($urandom_range(0, 19));
          code[44:35] = 10'($urandom_range(0, 9));
          code[48:45] = 4'($urandom_range(1, 10));
          code[52:49] = 4'($urandom_range(1, 10));
          xfer[slot] = code;
        end
      end
      spi_write_burst(ctx(word, 0), RUNNING_SLOTS);
    end
    for (int slot = 0; slot < RUNNING_SLOTS; slot++)
      xfer[slot] = random64();
    spi_write_burst(ctx(3, 0), RUNNING_SLOTS);
    for (int epoch = 0; epoch < 11; epoch++)
      xfer[epoch] = random64();
    spi_write_burst(REGION_PRED, 11);
    xfer[0] = random64() & RUNNING_MASK;
    xfer[1] = random64() & RUNNING_MASK;
    spi_write_burst(REG_CHAN_ENABLE, 2);
    xfer[0] = random64();
    xfer[1] = random64();
    xfer[2] = 64'd1;
    spi_write_burst(REG_VEL_XY, 3);
    xfer[0] = random64();
    xfer[1] = random64();
    spi_write_burst(REG_RATE_BASE, 2);
    spi_write(REG_ACC_CONFIG, 64'($urandom_range(1, 3)) | 64'($urandom_range(0, 15)) << 16);
    spi_write(REG_IRQ_ENABLE, 64'($urandom_range(0, 15)) & 64'hB);
    spi_write(REG_CONTROL, 64'd1);
  endtask

  task automatic restore_traffic();
    xfer[0] = random64() & RUNNING_MASK;
    xfer[1] = random64() & RUNNING_MASK;
    spi_write_burst(REG_CHAN_ENABLE, 2);
    spi_write(REG_ACC_CONFIG, 64'($urandom_range(1, 3)));
    spi_write(REG_CONTROL, 64'd1);
  endtask

  task automatic random_pause(input int max_ns);
    #(real'($urandom_range(0, max_ns)));
  endtask

  // Resets at their minimum length, alone and together

  task automatic step_rst_min();
    logic [63:0] a;
    logic [63:0] b;
    $display("%s: rst_n for 100 ns", now_text());
    chip_reset(100.0);
    a = random64();
    b = random64();
    xfer[0] = a;
    xfer[1] = b;
    spi_write_burst(REG_VEL_XY, 2);
    read_check(REG_VEL_XY, a, 64'h00FF_FFFF_00FF_FFFF, "first write after rst_n");
    read_check(REG_VEL_Z_DRIFT, b, 64'hFFFF_FFFF_00FF_FFFF, "first write after rst_n");
    xfer[0] = 0;
    xfer[1] = 0;
    spi_write_burst(REG_VEL_XY, 2);
    check_reset_values("after rst_n");
    check_sentinels("after rst_n");
    check_restart(0, "first block after rst_n", fe_mark, fe_mark + 8);
  endtask

  task automatic step_core_min();
    int refused;
    $display("%s: core reset", now_text());
    spi_write(REG_RESET, 64'd1);
    #160.0;
    read_in_reset(REG_ID, "core reset");
    checks++;
    if (irq !== 1'b0)
      fail("irq high during the core reset");
    wait_core_out_of_reset("core reset", refused);
    check_reset_values("after the core reset");
    check_sentinels("after the core reset");
  endtask

  task automatic step_fe_min();
    logic [63:0] values [6];
    logic [23:0] registers [6];
    logic [63:0] masks [6];
    logic [63:0] data;
    int side;
    $display("%s: front-end reset for one write", now_text());
    registers = '{REG_CHAN_AIDING, REG_RATE_BASE, REG_RATE_SCALE, REG_PPS_TIME, REG_VEL_XY, REG_ACC_CONFIG};
    masks = '{64'h0000_FFFF_FFFF_FFFF, '1, 64'h00FF_FFFF_00FF_FFFF, 64'h0001_FFFF_FFFF_FFFF,
              64'h00FF_FFFF_00FF_FFFF, 64'h0000_0000_000F_FFFF};
    for (int k = 0; k < 6; k++) begin
      values[k] = random64() & masks[k];
      spi_write(registers[k], values[k]);
    end
    read_value(REG_STATUS, data);
    side = int'(data[0]);
    spi_write(REG_RESET, 64'd2);
    spi_write(REG_RESET, 64'd0);
    fe_mark = fe_edges;
    read_check(REG_RESET, 64'd0, '1, "after the front-end reset");
    for (int k = 0; k < 6; k++)
      read_check(registers[k], values[k], masks[k], "kept by the front-end reset");
    read_check(REG_STATUS, 64'(side), 64'h1, "filling side kept by the front-end reset");
    check_restart(side, "block after the front-end reset", fe_mark - 20, fe_mark + 12);
  endtask

  task automatic step_cs_min();
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] data;
    logic [7:0] status;
    $display("%s: chip select high for one clock", now_text());
    a = {16'd0, 48'(random64())};
    b = {16'd0, 48'(random64())};
    spi_write(REG_CHAN_AIDING, b);
    spi_begin();
    spi_header(CMD_WRITE, REG_CHAN_ENABLE);
    spi_send_word(a);
    spi_send_word(random64(), $urandom_range(1, 15));
    spi_end(25.0, SPI_PERIOD);
    read_check(REG_CHAN_ENABLE, a, '1, "complete word before chip select rose");
    read_check(REG_CHAN_AIDING, b, '1, "cut word dropped");
    spi_begin();
    spi_header(CMD_READ, REG_ID);
    spi_dummy(status);
    spi_receive_word(data, $urandom_range(1, 15));
    spi_end(25.0, SPI_PERIOD);
    read_check(REG_ID, CHIP_ID, '1, "read after a cut read");
    spi_write(REG_PPS_TIME, a);
    read_check(REG_PPS_TIME, a, 64'h0001_FFFF_FFFF_FFFF, "write then read one clock apart");
    spi_write(REG_PPS_TIME, 64'd0);
  endtask

  // Both bits in one write are the core reset alone: the front end keeps its block phase, so
  // side 0 next fills from the front end's next block start, not from a restart at the write.
  task automatic step_core_fe_together();
    longint write_edge;
    longint start;
    int refused;
    write_edge = fe_edges + $urandom_range(0, 1000);
    start = next_block_start(write_edge + 700);
    wait_edges_from(write_edge);
    $display("%s: core and front-end reset in one write, %0d edges before a block start", now_text(),
             start - fe_edges);
    spi_write(REG_RESET, 64'd3);
    fe_mark = fe_edges;
    wait_core_out_of_reset("core and front-end reset", refused);
    read_check(REG_RESET, 64'd0, '1, "a write of both bits leaves FE_RESET clear");
    check_reset_values("after the core and front-end reset");
    check_next_block(start, "after a write of both reset bits");
  endtask

  task automatic step_core_in_fe_held();
    int refused;
    $display("%s: core reset while FE_RESET is held", now_text());
    spi_write(REG_RESET, 64'd2);
    random_pause(2000);
    spi_write(REG_RESET, 64'd1);
    fe_mark = fe_edges;
    wait_core_out_of_reset("core reset while FE_RESET is held", refused);
    read_check(REG_RESET, 64'd0, '1, "the core reset clears a held FE_RESET");
    check_reset_values("after a core reset with FE_RESET held");
    check_restart(0, "front end released with the core", fe_mark - 4, fe_mark + 30);
  endtask

  task automatic step_rst_in_core();
    $display("%s: rst_n during a core reset", now_text());
    spi_write(REG_RESET, 64'd1);
    random_pause(500);
    chip_reset(100.0);
    read_check(REG_ID, CHIP_ID, '1, "first read after rst_n in a core reset");
    check_reset_values("after rst_n in a core reset");
    check_sentinels("after rst_n in a core reset");
    check_restart(0, "after rst_n in a core reset", fe_mark, fe_mark + 8);
  endtask

  task automatic step_rst_in_fe();
    $display("%s: rst_n during a front-end reset", now_text());
    spi_write(REG_RESET, 64'd2);
    random_pause(300);
    chip_reset(100.0);
    read_check(REG_RESET, 64'd0, '1, "first read after rst_n in a front-end reset");
    check_reset_values("after rst_n in a front-end reset");
    check_restart(0, "after rst_n in a front-end reset", fe_mark, fe_mark + 8);
  endtask

  task automatic step_cs_in_core();
    logic [63:0] data;
    logic [7:0] status;
    int refused;
    $display("%s: chip select high for one clock during a core reset", now_text());
    spi_write(REG_RESET, 64'd1);
    spi_begin();
    spi_header(CMD_READ, REG_ID);
    spi_end(25.0, SPI_PERIOD);
    wait_core_out_of_reset("chip select in a core reset", refused);
    checks++;
    if (refused == 0)
      fail("a read started one clock after a cut read, inside the core reset, was taken");
    check_reset_values("after chip select in a core reset");
  endtask

  // First block start of the front end at or after edge `from`, in its current block phase
  function automatic longint next_block_start(input longint from);
    return fe_origin + SAMPLES_PER_BLOCK * ((from - fe_origin + SAMPLES_PER_BLOCK - 1) / SAMPLES_PER_BLOCK);
  endfunction

  // The first complete block after a core reset fills side 0 from `start`, its first word
  task automatic check_next_block(input longint start, input string what);
    logic [63:0] word0;
    longint origin;
    bit found;
    wait_edges_from(start + 16 * 41);
    read_check(REG_STATUS, 64'd0, 64'h1, {what, ", the first complete block fills side 0"});
    read_value(REGION_SB, word0);
    check64({what, ", first word"}, word0, driven_word(start));
    if (word0 !== driven_word(start)) begin
      find_block_origin(0, fe_mark - 20, origin, found);
      if (found)
        fail($sformatf("%s: side 0 holds a block from edge %0d, %0d edges after the reset mark, not the block from edge %0d",
                       what, origin, origin - fe_mark, start));
    end
    spi_read_burst(REGION_SB | 24'd1, 40);
    checks++;
    if (xfer_status !== STATUS_TAKEN)
      fail($sformatf("%s: burst read of side 0, status %02h", what, xfer_status));
    for (int w = 1; w <= 40; w++)
      check64($sformatf("%s, word %0d", what, w), xfer[w - 1], driven_word(start + 16 * w));
  endtask

  task automatic step_final_core_block();
    longint start;
    int refused;
    start = next_block_start(fe_edges + 1400);
    wait_edges_from(start - 1200);
    $display("%s: core reset, then the next block", now_text());
    spi_write(REG_RESET, 64'd1);
    wait_core_out_of_reset("core reset before a block", refused);
    check_next_block(start, "after a core reset");
  endtask

  task automatic test_reset_min();
    int order [9];
    $display("random start: seed %0d", seed);
    chip_reset(100.0);
    check_id("first read after power-up rst_n");
    check_restart(0, "first block", fe_mark, fe_mark + 8);
    write_sentinels();
    random_traffic();
    wait_edges_from(fe_origin + SAMPLES_PER_BLOCK + 300 + $urandom_range(0, 3000));
    for (int k = 0; k < 9; k++)
      order[k] = k;
    order.shuffle();
    foreach (order[k]) begin
      case (order[k])
        0: step_rst_min();
        1: step_core_min();
        2: step_fe_min();
        3: step_cs_min();
        4: step_core_fe_together();
        5: step_rst_in_core();
        6: step_rst_in_fe();
        7: step_cs_in_core();
        8: step_core_in_fe_held();
      endcase
      restore_traffic();
      random_pause(20000);
    end
    step_final_core_block();
  endtask

  // Resets swept across the cycles of one transfer between clocks

  // A single-word write whose last clock is followed `offset` ns later by rst_n
  task automatic write_then_rst(input logic [23:0] address, input logic [63:0] data, input real offset);
    logic [3:0] ignored;
    spi_begin();
    spi_header(CMD_WRITE, address);
    spi_send_word(data, 15);
    #5.0;
    host_io = data[3:0];
    #15.0;
    spi_sclk = 1'b1;
    spi_last_rise = $realtime;
    fork
      begin
        #20.0;
        spi_sclk = 1'b0;
        #5.0;
        spi_cs_n = 1'b1;
        host_oe = 1'b0;
      end
      begin
        #(offset);
        rst_n = 1'b0;
        #100.0;
        rst_n = 1'b1;
        fe_mark = fe_edges;
      end
    join
    cs_free_time = $realtime + 200.0;
  endtask

  task automatic sweep_rst_write();
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] value;
    logic [63:0] again;
    logic [63:0] neighbour;
    int first_landed;
    first_landed = -1;
    neighbour = random64();
    spi_write(ctx(3, 45), neighbour);
    for (int j = 0; j < 16; j++) begin
      old_value = random64();
      new_value = ~old_value;
      spi_write(ctx(3, 44), old_value);
      read_check(ctx(3, 44), old_value, '1, "before the write");
      write_then_rst(ctx(3, 44), new_value, 7.3 * j);
      read_value(ctx(3, 44), value);
      checks++;
      if (value === new_value) begin
        if (first_landed < 0)
          first_landed = j;
      end else if (value !== old_value)
        fail($sformatf("rst_n %0.1f ns after a write: word %016h is neither old %016h nor new %016h",
                       7.3 * j, value, old_value, new_value));
      else if (first_landed >= 0)
        fail($sformatf("rst_n %0.1f ns after the write lost it, though %0.1f ns kept it", 7.3 * j, 7.3 * first_landed));
      #2000.0;
      read_check(ctx(3, 44), value, '1, "no late write after rst_n");
      read_check(ctx(3, 45), neighbour, '1, "neighbour of the crossing write");
      value = random64();
      spi_write(ctx(3, 44), value);
      read_check(ctx(3, 44), value, '1, "write after rst_n");
    end
    $display("rst_n after a write: the write stayed from %0.1f ns after its last clock", 7.3 * first_landed);
  endtask

  // rst_n at each core cycle after a front-end word is complete
  task automatic sweep_rst_fe_word();
    longint edge_index;
    for (int j = 0; j < 14; j++) begin
      edge_index = fe_origin + 16 * ((fe_edges - fe_origin + 40) / 16) + 15;
      wait_edges_from(edge_index + 1);
      #(1.0 + clk_period * j);
      chip_reset(100.0);
      check_restart(0, $sformatf("rst_n %0d cycles after a front-end word", j), fe_mark, fe_mark + 8);
    end
  endtask

  // rst_n at each clock of a read, from its address to its data
  task automatic sweep_rst_read();
    logic [3:0] ignored;
    logic [63:0] value;
    value = random64();
    spi_write(ctx(3, 44), value);
    for (int j = 0; j < 15; j++) begin
      spi_begin();
      spi_header(CMD_READ, ctx(3, 44));
      for (int clock = 9; clock < 9 + j; clock++)
        spi_clock(4'h0, 1'b0, ignored);
      #5.0;
      chip_reset(100.0);
      read_check(ctx(3, 44), value, '1, $sformatf("read after rst_n at read clock %0d", 9 + j));
      read_check(REG_ID, CHIP_ID, '1, "second read after rst_n in a read");
    end
    check_restart(0, "after the resets in a read", fe_mark, fe_mark + 8);
  endtask

  // rst_n inside one chip-select window: the SPI domain leaves reset only while chip select is
  // high, so a whole write frame clocked in after rst_n, in the same window, is ignored.
  task automatic sweep_rst_in_window();
    logic [63:0] value;
    for (int j = 0; j < 6; j++) begin
      value = random64() | 64'd1;
      spi_begin();
      spi_header(CMD_WRITE, REG_CHAN_AIDING);
      spi_send_word(random64(), 3 * j + 1);
      #10.0;
      rst_n = 1'b0;
      #100.0;
      rst_n = 1'b1;
      fe_mark = fe_edges;
      #300.0;
      spi_header(CMD_WRITE, REG_CHAN_AIDING);
      spi_send_word(value);
      spi_end();
      read_check(REG_CHAN_AIDING, 64'd0, '1, $sformatf("write frame after rst_n at data clock %0d, same chip select", 3 * j + 1));
      read_check(REG_ID, CHIP_ID, '1, "read after rst_n in a chip-select window");
      spi_write(REG_CHAN_AIDING, value);
      read_check(REG_CHAN_AIDING, value, '1, "write in the next window");
    end
    check_restart(0, "after the resets in a chip-select window", fe_mark, fe_mark + 8);
  endtask

  // Chip select raised at each clock of a burst read, with a reload holding the context port in
  // every other try, then a burst read of other words at once: the cut read's complete words are
  // right, and the next read gets its own words, never one fetched ahead for the cut read.
  task automatic sweep_cs_read();
    logic [63:0] geometry [64];
    logic [63:0] words [2];
    logic [7:0] status;
    logic [3:0] nibble;
    int first;
    int second;
    int cut;
    for (int slot = 0; slot < 64; slot++) begin
      geometry[slot] = random64();
      xfer[slot] = geometry[slot];
    end
    spi_write_burst(ctx(3, 0), 64);
    spi_write(REG_CHAN_AIDING, (64'd1 << 54) - 64'd1);
    for (int j = 0; j < 40; j++) begin
      cut = 9 + j;
      first = $urandom_range(0, 61);
      second = (first + 2 + $urandom_range(0, 59)) % 63;
      if (j % 2 == 0)
        spi_write(REG_COMMIT, 64'd1);
      spi_begin();
      spi_header(CMD_READ, ctx(3, first));
      status = '0;
      words = '{default: '0};
      for (int clock = 9; clock <= cut; clock++) begin
        spi_clock(4'h0, 1'b0, nibble);
        if (clock == 23)
          status[7:4] = nibble;
        else if (clock == 24)
          status[3:0] = nibble;
        else if (clock >= 25)
          words[(clock - 25) / 16][4 * (15 - (clock - 25) % 16) +: 4] = nibble;
      end
      spi_end();
      if (cut >= 24) begin
        checks++;
        if (status !== STATUS_TAKEN)
          fail($sformatf("read cut after clock %0d: status %02h", cut, status));
      end
      if (cut >= 40)
        check64($sformatf("read cut after clock %0d, word 0", cut), words[0], geometry[first]);
      spi_read_burst(ctx(3, second), 2);
      checks++;
      if (xfer_status !== STATUS_TAKEN)
        fail($sformatf("read after a read cut at clock %0d: status %02h", cut, xfer_status));
      check64($sformatf("read after a read cut at clock %0d, word 0", cut), xfer[0], geometry[second]);
      check64($sformatf("read after a read cut at clock %0d, word 1", cut), xfer[1], geometry[second + 1]);
    end
  endtask

  // Posted writes to the context memory, with a reload holding its port in every other try, each
  // burst read back at once: a read returns the writes that came before it.
  task automatic sweep_write_read();
    logic [63:0] values [4];
    int slot;
    int count;
    for (int j = 0; j < 24; j++) begin
      slot = $urandom_range(0, 60);
      count = 1 + j % 4;
      if (j % 2 == 0)
        spi_write(REG_COMMIT, 64'd1);
      for (int w = 0; w < count; w++) begin
        values[w] = random64();
        xfer[w] = values[w];
      end
      spi_write_burst(ctx(3, slot), count);
      spi_read_burst(ctx(3, slot), count);
      checks++;
      if (xfer_status !== STATUS_TAKEN)
        fail($sformatf("read after a write of %0d words: status %02h", count, xfer_status));
      for (int w = 0; w < count; w++)
        check64($sformatf("read at once after a write of %0d words, word %0d", count, w), xfer[w], values[w]);
    end
  endtask

  // FE_RESET reaching the front end at each core cycle around a word's hand-over
  task automatic sweep_fe_reset_word();
    longint edge_index;
    logic [63:0] data;
    int side;
    for (int j = 0; j < 18; j++) begin
      read_value(REG_STATUS, data);
      side = int'(data[0]);
      edge_index = fe_origin + 16 * ((fe_edges - fe_origin + 60) / 16) + 15;
      wait_edges_from(edge_index - 17 + 1);
      #(78.5 + 7.0 * j);
      spi_write(REG_RESET, 64'd2);
      spi_write(REG_RESET, 64'd0);
      fe_mark = fe_edges;
      check_restart(side, $sformatf("front-end reset %0d ns after a word", 7 * j - 20), fe_mark - 20, fe_mark + 12);
    end
  endtask

  // Core reset starting at each core cycle around a front-end word's hand-over; the front end's
  // handshake must survive, which the first block after a restart shows.
  task automatic sweep_core_fe_word();
    longint edge_index;
    int refused;
    for (int j = 0; j < 17; j++) begin
      edge_index = fe_origin + 16 * ((fe_edges - fe_origin + 60) / 16) + 15;
      wait_edges_from(edge_index - 17 + 1);
      #(78.5 - 30.0 + clk_period * j);
      spi_write(REG_RESET, 64'd1);
      wait_core_out_of_reset($sformatf("core reset %0d cycles around a front-end word", j), refused);
    end
    spi_write(REG_RESET, 64'd2);
    spi_write(REG_RESET, 64'd0);
    fe_mark = fe_edges;
    check_restart(0, "first block after the core resets", fe_mark - 20, fe_mark + 12);
    wait_edges_from(fe_origin + 16 * 41);
    read_check(REGION_SB | 24'd40, driven_word(fe_origin + 640), '1, "word 40 after the core resets");
  endtask

  // The core reset's end against a write that follows the reset word after a pause
  task automatic sweep_core_end_write();
    logic [63:0] value;
    logic [63:0] data;
    int refused;
    int first_landed;
    first_landed = -1;
    for (int j = 0; j < 16; j++) begin
      value = {16'($urandom | 1), 48'd0};
      spi_begin();
      spi_header(CMD_WRITE, REG_RESET);
      spi_send_word(64'd1);
      #(clk_period * j);
      spi_send_word(value);
      spi_end();
      wait_core_out_of_reset("core reset ended by a pause", refused);
      read_value(REG_CHAN_ENABLE, data);
      checks++;
      if (data === value) begin
        if (first_landed < 0)
          first_landed = j;
      end else if (data !== 64'd0)
        fail($sformatf("write after the reset word: CHAN_ENABLE %016h, neither 0 nor %016h", data, value));
      else if (first_landed >= 0)
        fail($sformatf("write %0d cycles after the reset word dropped, though %0d cycles was taken", j, first_landed));
      spi_write(REG_CHAN_ENABLE, 64'd0);
    end
    $display("core reset: the next word was taken from a pause of %0d cycles", first_landed);
  endtask

  // Reads starting at each step across the core reset's end: refused with zeros, or right
  task automatic sweep_core_end_read();
    logic [63:0] data;
    logic [7:0] status;
    real reset_edge;
    bit taken_seen;
    int refused;
    taken_seen = 1'b0;
    for (int j = 0; j < 20; j++) begin
      spi_write(REG_RESET, 64'd1);
      reset_edge = spi_last_rise;
      cs_free_time = $realtime + 40.0 + 20.0 * j;
      spi_read(REG_ID, data, status);
      checks++;
      if (status === STATUS_TAKEN) begin
        taken_seen = 1'b1;
        check64("read at the core reset's end", data, CHIP_ID);
        if (spi_address_time < reset_edge + 64.0 * clk_period - 60.0)
          fail($sformatf("read taken %0.1f ns after the reset word, inside the 64-cycle reset",
                         spi_address_time - reset_edge));
      end else begin
        if (status !== STATUS_IN_RESET)
          fail($sformatf("read at the core reset's end: status %02h", status));
        check64("read refused at the core reset's end", data, 64'd0);
        if (taken_seen)
          fail("read refused after an earlier one was taken");
        if (spi_address_time > reset_edge + 104.0 * clk_period)
          fail($sformatf("read refused with its address %0.1f ns after the reset word, more than 104 cycles",
                         spi_address_time - reset_edge));
      end
      wait_core_out_of_reset("core reset end", refused);
    end
    checks++;
    if (!taken_seen)
      fail("no read was taken at the core reset's end");
  endtask

  task automatic test_reset_sweep();
    chip_reset(100.0);
    check_id("first read");
    check_restart(0, "first block", fe_mark, fe_mark + 8);
    $display("%s: rst_n across a write's crossing", now_text());
    sweep_rst_write();
    $display("%s: rst_n across a front-end word", now_text());
    sweep_rst_fe_word();
    $display("%s: rst_n across a read", now_text());
    sweep_rst_read();
    $display("%s: rst_n inside a chip-select window", now_text());
    sweep_rst_in_window();
    $display("%s: chip select high across a read", now_text());
    sweep_cs_read();
    $display("%s: reads at once after writes", now_text());
    sweep_write_read();
    $display("%s: front-end reset across a front-end word", now_text());
    sweep_fe_reset_word();
    $display("%s: core reset end against a write", now_text());
    sweep_core_end_write();
    $display("%s: core reset end against a read", now_text());
    sweep_core_end_read();
    $display("%s: core reset across a front-end word", now_text());
    sweep_core_fe_word();
  endtask

  // Random host traffic with passes and reloads running

  // Context words 0 to 2 and history words past the fifth of the slots that never run. 64 - 6 x LANES
  // is never a multiple of 3, so entry k's word (k % 3) and slot (k % IDLE_SLOTS) differ for every k
  // below 3 x IDLE_SLOTS.
  localparam int IDLE_SLOTS = 64 - RUNNING_SLOTS;
  localparam int IDLE_WORDS = 3 * IDLE_SLOTS < 64 ? 3 * IDLE_SLOTS : 64;
  localparam int POOL = 3 * 64 + 2 * IDLE_WORDS;
  logic [63:0] shadow [POOL];

  // Entry groups: geometry, idle context words, predictions, idle history words, accumulator tap 3
  function automatic int pool_size(input int group);
    return (group == 1 || group == 3) ? IDLE_WORDS : 64;
  endfunction

  function automatic int pool_group(input int index);
    int group;
    int first;
    group = 0;
    first = 0;
    while (index >= first + pool_size(group)) begin
      first += pool_size(group);
      group++;
    end
    return group;
  endfunction

  function automatic int pool_first(input int group);
    int first;
    first = 0;
    for (int g = 0; g < group; g++)
      first += pool_size(g);
    return first;
  endfunction

  // Words that no chip activity writes
  function automatic logic [23:0] pool_address(input int index);
    int group;
    int k;
    group = pool_group(index);
    k = index - pool_first(group);
    case (group)
      0: return ctx(3, k);
      1: return ctx(k % 3, RUNNING_SLOTS + k % IDLE_SLOTS);
      2: return REGION_PRED | 24'(600 + k);
      3: return REGION_HIST | 24'(((5 + k % 3) << 6) | (RUNNING_SLOTS + k % IDLE_SLOTS));
      default: return REGION_ACC | 24'(((k % 2) << 8) | ((k / 2) << 2) | 3);
    endcase
  endfunction

  // geometry and predictions are contiguous and take bursts
  function automatic bit pool_contiguous(input int index, input int count);
    int group;
    group = pool_group(index);
    return (group == 0 || group == 2) && index + count <= pool_first(group) + pool_size(group);
  endfunction

  // Two entries on one address would make the host's copy wrong
  task automatic check_pool();
    checks++;
    for (int a = 0; a < POOL; a++)
      for (int b = a + 1; b < POOL; b++)
        if (pool_address(a) == pool_address(b))
          fail($sformatf("host pool entries %0d and %0d share address %06h", a, b, pool_address(a)));
  endtask

  // A burst write, cut `cut_clocks` into one more word when that is not 0
  task automatic pool_write(input int index, input int count, input int cut_clocks);
    for (int w = 0; w < count; w++)
      xfer[w] = random64();
    spi_begin();
    spi_header(CMD_WRITE, pool_address(index));
    for (int w = 0; w < count; w++)
      spi_send_word(xfer[w]);
    if (cut_clocks > 0)
      spi_send_word(random64(), cut_clocks);
    spi_end();
    for (int w = 0; w < count; w++)
      shadow[index + w] = xfer[w];
  endtask

  // A burst read, cut `cut_clocks` into one more word when that is not 0
  task automatic pool_read(input int index, input int count, input int cut_clocks);
    logic [63:0] words [4];
    logic [7:0] status;
    logic [3:0] nibble;
    status = '0;
    spi_begin();
    spi_header(CMD_READ, pool_address(index));
    for (int clock = 9; clock <= 24 + 16 * count + cut_clocks; clock++) begin
      spi_clock(4'h0, 1'b0, nibble);
      if (clock == 23)
        status[7:4] = nibble;
      else if (clock == 24)
        status[3:0] = nibble;
      else if (clock >= 25 && clock <= 24 + 16 * count)
        words[(clock - 25) / 16][4 * (15 - (clock - 25) % 16) +: 4] = nibble;
    end
    spi_end();
    checks++;
    if (status !== STATUS_TAKEN)
      fail($sformatf("read of %06h: status %02h", pool_address(index), status));
    for (int w = 0; w < count; w++)
      check64($sformatf("read of %06h, word %0d of %0d", pool_address(index), w, count), words[w],
              shadow[index + w]);
  endtask

  task automatic test_host();
    int index;
    int count;
    int first;
    chip_reset(100.0);
    check_id("first read");
    check_restart(0, "first block", fe_mark, fe_mark + 8);
    check_pool();
    random_traffic();
    spi_write(REG_CHAN_AIDING, RUNNING_MASK);
    for (int group = 0; group < 5; group++) begin
      first = pool_first(group);
      for (int w = 0; w < pool_size(group); w++)
        shadow[first + w] = random64();
      if (pool_contiguous(first, pool_size(group))) begin
        for (int w = 0; w < pool_size(group); w++)
          xfer[w] = shadow[first + w];
        spi_write_burst(pool_address(first), pool_size(group));
      end else begin
        for (int w = 0; w < pool_size(group); w++)
          spi_write(pool_address(first + w), shadow[first + w]);
      end
    end
    for (int step = 0; step < 400; step++) begin
      index = $urandom_range(0, POOL - 1);
      count = $urandom_range(1, 4);
      if (!pool_contiguous(index, count))
        count = 1;
      case ($urandom_range(0, 9))
        0, 1: pool_write(index, count, 0);
        2: pool_write(index, count, $urandom_range(1, 15));
        3, 4, 5: pool_read(index, count, 0);
        6: pool_read(index, count, $urandom_range(1, 15));
        7: spi_write(REG_COMMIT, 64'd1);
        8: random_pause(3000);
        default: begin
          pool_write(index, count, 0);
          pool_read(index, count, 0);
        end
      endcase
    end
  endtask

  // A commit during a reload

  // Commit B reaches the core while commit A's reload of 54 slots runs, so it is kept and its
  // reload follows. From the pins B can come at the earliest one SPI write after A, 24 clocks and
  // the chip select gap (1,005 ns, about 106 cycles), against 2 x 54 + 7 = 115 cycles of reload, and
  // both writes cross the same path. The burst that commits B also changes RATE_BASE,
  // which lands during B's reload and before it reaches the last aided slot, so that slot's rate
  // word tells B's write from A's. Velocity, drift and range rate are 0, so a rate word equals
  // RATE_BASE.
  localparam int KEPT_AIDED = 54;
  localparam int RELOAD_BOUND = 2 * KEPT_AIDED + 11;
  localparam int KEPT_BOUND = 4 * KEPT_AIDED + 21;
  localparam int READ_CYCLES = 36;
  localparam int KEPT_TRIES = 16;

  task automatic test_commit_during_reload();
    logic [63:0] first_base;
    logic [63:0] second_base;
    logic [63:0] data;
    logic [7:0] status;
    real b_time;
    real irq_time;
    real address_time;
    real seen_after;
    real unseen_after;
    int waits;
    int timing_max;
    bit overrun_flag;

    chip_reset(100.0);
    check_id("first read");
    spi_write(REG_RESET, 64'd2);
    for (int slot = 0; slot < KEPT_AIDED; slot++)
      xfer[slot] = {16'd0, random64() & 64'h0000_FFFF_FFFF_FFFF};
    spi_write_burst(ctx(3, 0), KEPT_AIDED);
    spi_write(REG_CHAN_AIDING, (64'd1 << KEPT_AIDED) - 64'd1);
    spi_write(REG_RATE_SCALE, {8'd0, 24'(-458), 8'd0, 24'(-353016)});
    spi_write(REG_IRQ_ENABLE, 64'h8);

    seen_after = 1.0e9;
    unseen_after = -1.0e9;
    for (int attempt = 0; attempt < KEPT_TRIES; attempt++) begin
      first_base = random64();
      second_base = ~first_base;
      spi_write(REG_RATE_BASE, first_base);
      spi_write(REG_IRQ_STATUS, 64'hF);
      spi_write(REG_TIMING_MAX, 64'd0);
      checks++;
      if (irq !== 1'b0)
        fail($sformatf("try %0d: irq high before the commits", attempt));

      // commits A and B
      irq_time = -1.0;
      fork
        begin
          @(posedge irq);
          irq_time = $realtime;
        end
      join_none
      spi_write(REG_COMMIT, 64'd1);
      spi_begin();
      spi_header(CMD_WRITE, REG_COMMIT);
      spi_send_word(64'd1);
      b_time = spi_last_rise;
      spi_send_word(second_base);
      spi_end();

      // the last aided slot's rate word, 4 cycles later at each try
      #(4 * attempt * clk_period);
      spi_read(ctx(0, KEPT_AIDED - 1), data, status);
      address_time = spi_address_time;
      checks++;
      if (status !== STATUS_TAKEN)
        fail($sformatf("try %0d: rate word read status %02h", attempt, status));
      else if (data === second_base)
        seen_after = (address_time - b_time) / clk_period + READ_CYCLES < seen_after
                     ? (address_time - b_time) / clk_period + READ_CYCLES : seen_after;
      else if (data === first_base)
        unseen_after = (address_time - irq_time) / clk_period > unseen_after
                       ? (address_time - irq_time) / clk_period : unseen_after;
      else
        fail($sformatf("try %0d: rate word %016h is neither reload's (%016h, %016h)", attempt, data,
                       first_base, second_base));
      disable fork;

      // both reloads done
      waits = 0;
      do begin
        read_value(REG_STATUS, data);
        waits++;
      end while (data[3:1] != 3'b000 && waits < 8);
      checks++;
      if (data[3:1] != 3'b000)
        fail($sformatf("try %0d: STATUS %016h, reload still busy or a commit pending", attempt, data));
      read_check(ctx(0, KEPT_AIDED - 1), second_base, '1, "rate word after the kept reload");

      // COMMIT_OVERRUN and TIMING_MAX
      checks++;
      if (irq_time < 0.0)
        fail($sformatf("try %0d: irq not raised by COMMIT_OVERRUN", attempt));
      read_value(REG_IRQ_STATUS, data);
      check64("IRQ_STATUS after a commit during a reload", data, 64'h8);
      overrun_flag = data[3];
      read_value(REG_TIMING_MAX, data);
      timing_max = int'(data[63:32]);
      checks++;
      if (timing_max == 0 || timing_max > RELOAD_BOUND)
        fail($sformatf("try %0d: TIMING_MAX reload %0d cycles, bound %0d", attempt, timing_max, RELOAD_BOUND));
      if (attempt == 0)
        $display("%s: commit during a reload: COMMIT_OVERRUN %0d, TIMING_MAX reload %0d cycles, bound %0d",
                 now_text(), overrun_flag, timing_max, RELOAD_BOUND);
    end

    // B's last rate word lies after the latest read that missed it and before the earliest that saw it
    checks++;
    if (seen_after > 1.0e8)
      fail("no read saw the kept reload's last rate word");
    else if (seen_after > real'(KEPT_BOUND))
      fail($sformatf("kept reload's last rate word up to %0.0f cycles after commit B, bound %0d", seen_after,
                     KEPT_BOUND));
    $display("%s: commit during a reload: last rate word of the kept reload %0.0f to %0.0f cycles after commit B, bound %0d",
             now_text(), unseen_after, seen_after, KEPT_BOUND);
  endtask

  // Commits in every SPI transaction

  // One SPI write a commit comes about every 106 cycles at 25 MHz, and a reload of 54 aided slots
  // takes 115, so the reloads run back to back and hold the context port ahead of the lanes. A block
  // of commits every 2 us comes first, then one of commits in every transaction, then a lone commit.
  // Velocity and range rate are 0, so every rate word equals RATE_BASE. INTERVAL is 1, so the bank
  // swap after each block raises irq once the block's last dump is in, which times the passes
  // without a read between the commits.
  localparam real SPARSE_COMMIT_NS = 2000.0;
  localparam int  STREAM_AIDED = 54;

  real last_irq_rise = -1.0;

  initial forever begin
    @(posedge irq);
    last_irq_rise = $realtime;
  end

  task automatic commit_until(input longint last_edge, input real spacing, output int count);
    real next;
    count = 0;
    next = $realtime;
    while (fe_edges < last_edge) begin
      if (next > $realtime)
        #(next - $realtime);
      next = $realtime + spacing;
      spi_write(REG_COMMIT, 64'd1);
      count++;
    end
  endtask

  // Cycles from the completion of block `block` (from fe_origin) to irq's rise after it
  task automatic passes_cycles(input int block, output real cycles);
    real completion;
    completion = edge_time[(fe_origin + longint'(block + 1) * SAMPLES_PER_BLOCK) % HISTORY];
    while (last_irq_rise < completion && $realtime < completion + 2.0e6)
      #1000.0;
    cycles = (last_irq_rise - completion) / clk_period;
    checks++;
    if (last_irq_rise < completion)
      fail($sformatf("irq did not rise after the passes of block %0d", block));
  endtask

  task automatic check_reload_timing(input string what, input bit pass_expected);
    logic [63:0] data;
    read_value(REG_TIMING_MAX, data);
    checks++;
    if (data[63:32] == 0 || data[63:32] > RELOAD_BOUND)
      fail($sformatf("%s: TIMING_MAX reload %0d cycles, bound %0d", what, data[63:32], RELOAD_BOUND));
    if (pass_expected)
      check64({what, ": TIMING_MAX pass"}, data, 64'(SAMPLES_PER_BLOCK), 64'hFFFF_FFFF);
    spi_write(REG_TIMING_MAX, 64'd0);
  endtask

  task automatic test_back_to_back_commits();
    logic [63:0] base;
    logic [63:0] data;
    logic [63:0] irq_status;
    int count;
    real sparse;
    real stream;
    bit dropped;

    chip_reset(100.0);
    check_id("back-to-back commits");
    check_restart(0, "back-to-back commits", fe_mark, fe_mark + 8);

    // set-up
    for (int slot = 0; slot < STREAM_AIDED; slot++)
      xfer[slot] = {16'd0, random64() & 64'h0000_FFFF_FFFF_FFFF};
    spi_write_burst(ctx(3, 0), STREAM_AIDED);
    for (int word = 0; word < 3; word++) begin
      for (int slot = 0; slot < RUNNING_SLOTS; slot++)
        xfer[slot] = random64();
      spi_write_burst(ctx(word, 0), RUNNING_SLOTS);
    end
    base = random64();
    spi_write(REG_RATE_BASE, base);
    spi_write(REG_RATE_SCALE, {8'd0, 24'(-458), 8'd0, 24'(-353016)});
    spi_write(REG_CHAN_AIDING, (64'd1 << STREAM_AIDED) - 64'd1);
    spi_write(REG_ACC_CONFIG, 64'd1);
    spi_write(REG_CONTROL, 64'd1);
    spi_write(REG_IRQ_ENABLE, 64'd1);
    spi_write(REG_CHAN_ENABLE, RUNNING_MASK);
    spi_write(REG_IRQ_STATUS, 64'hF);
    spi_write(REG_TIMING_MAX, 64'd0);

    // a commit every 2 us through the passes of block 0: no commit meets a reload and both blocks are taken
    wait_edges_from(fe_origin + SAMPLES_PER_BLOCK - 300);
    commit_until(fe_origin + 2 * SAMPLES_PER_BLOCK + 300, SPARSE_COMMIT_NS, count);
    passes_cycles(0, sparse);
    read_check(REG_IRQ_STATUS, 64'h1, 64'hF, "after commits every 2 us");
    read_check(REG_STATUS, 64'h4, 64'h5, "after commits every 2 us, block 1 taken");
    check_reload_timing("commits every 2 us", 1'b1);
    $display("%s: %0d commits every %0.0f ns: block 0's passes took %0.1f cycles", now_text(), count,
             SPARSE_COMMIT_NS, sparse);
    spi_write(REG_IRQ_STATUS, 64'hF);

    // a commit in every transaction through the passes of block 1
    commit_until(fe_origin + 3 * SAMPLES_PER_BLOCK + 300, 0.0, count);
    passes_cycles(1, stream);
    read_value(REG_IRQ_STATUS, irq_status);
    read_value(REG_STATUS, data);
    dropped = irq_status[1];
    check64("after commits in every transaction, COMMIT_OVERRUN", irq_status, 64'h8, 64'h8);
    check_reload_timing("commits in every transaction", 1'b0);
    $display("%s: %0d commits in every transaction: block 1's passes took %0.1f cycles, %0.1f more, OVERRUN %0d",
             now_text(), count, stream, stream - sparse, dropped);
    checks++;
    if (stream < sparse + 6.0 * STREAM_AIDED)
      fail($sformatf("block 1's passes took %0.1f cycles under the commits, only %0.1f more than block 0's",
                     stream, stream - sparse));
    // a block that completes while the passes run is dropped with OVERRUN and its side fills again
    checks++;
    if (dropped != (stream > real'(SAMPLES_PER_BLOCK) * FE_PERIOD / clk_period) || dropped != !data[0])
      fail($sformatf("OVERRUN %0d, filling side %0d, block 1's passes %0.1f cycles against a block of %0.1f",
                     dropped, data[0], stream, real'(SAMPLES_PER_BLOCK) * FE_PERIOD / clk_period));
    read_check(ctx(0, STREAM_AIDED - 1), base, '1, "rate word after the commits");

    // the commits stop: a whole pass at one sample a cycle, and a lone commit's reload within 120 cycles
    #(real'(SAMPLES_PER_BLOCK + 200) * clk_period);
    spi_write(REG_COMMIT, 64'd1);
    #3000.0;
    read_value(REG_TIMING_MAX, data);
    check64("after the commits stop: TIMING_MAX pass", data, 64'(SAMPLES_PER_BLOCK), 64'hFFFF_FFFF);
    checks++;
    if (data[63:32] == 0 || data[63:32] > 120)
      fail($sformatf("after the commits stop: TIMING_MAX reload %0d cycles, bound 120", data[63:32]));
  endtask

  // A bench-built run may play a script from tests/cases after its own steps (+script=NAME)
  task automatic play_script();
    string name;
    if (!$value$plusargs("script=%s", name))
      return;
    $display("%s: script %s", now_text(), name);
    test_name = name;
    model_start = -1;
    load_files();
    run_script();
  endtask

  // Time base, pps and ins_mark

  task automatic pulse_ins_mark(output longint unsigned edge_count);
    @(posedge clk);
    edge_count = clk_count;
    #2.0;
    ins_mark = 1'b1;
    #200.0;
    ins_mark = 1'b0;
  endtask

  task automatic test_time();
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] data;
    longint unsigned rise_count;
    longint unsigned mark_count;
    longint unsigned width;
    longint block1_last;
    real block0_end;
    real rise_time;
    real cycles;
    chip_reset(200.0);
    check_id("first read");
    check_restart(0, "first block", fe_mark, fe_mark + 8);
    spi_write(REG_IRQ_ENABLE, 64'h4);
    spi_write(REG_PPS_TIME, {15'd0, 17'd105899, 32'd1});
    spi_write(REG_CONTROL, 64'h2);
    read_check(REG_PPS_TIME, {15'd0, 17'd105899, 32'd1}, '1, "largest allowed offset");

    // ins_mark stamps, 12,345 cycles apart
    pulse_ins_mark(mark_count);
    #100.0;
    checks++;
    if (irq !== 1'b1)
      fail("irq not raised by ins_mark");
    read_value(REG_INS_STAMP, first);
    read_check(REG_IRQ_STATUS, 64'h4, '1, "INS_MARK");
    spi_write(REG_IRQ_STATUS, 64'h4);
    #500.0;
    checks++;
    if (irq !== 1'b0)
      fail("irq stays high after INS_MARK is cleared");
    wait (clk_count == mark_count + 12345);
    pulse_ins_mark(mark_count);
    read_value(REG_INS_STAMP, second);
    check64("block of the second ins_mark", second[31:0], first[31:0]);
    check64("cycles between two ins_marks", 64'(second[48:32] - first[48:32]), 64'd12345);

    // TIME_NOW runs with the core clock
    read_value(REG_TIME_NOW, first);
    rise_time = spi_address_time;
    #20000.0;
    read_value(REG_TIME_NOW, second);
    rise_time = spi_address_time - rise_time;
    cycles = real'(second[48:32]) - real'(first[48:32]);
    checks++;
    if (second[31:0] != first[31:0] || cycles < rise_time / clk_period - 8 || cycles > rise_time / clk_period + 8)
      fail($sformatf("TIME_NOW moved %0.0f cycles in %0.1f ns", cycles, rise_time));

    // pps at block 1, offset 105,899: about 104 cycles before block 1 ends at the nominal clocks
    block0_end = $realtime + (real'(fe_origin + SAMPLES_PER_BLOCK - 1 - fe_edges)) * FE_PERIOD;
    wait (pps === 1'b1);
    rise_time = $realtime;
    rise_count = clk_count;
    $display("%s: pps", now_text());
    cycles = (rise_time - block0_end) / clk_period;
    checks++;
    if (cycles < 105899.0 - 5 || cycles > 105899.0 + 120)
      fail($sformatf("pps rose %0.1f cycles after block 0 ended, expected 105,899 plus the hand-over", cycles));
    pulse_ins_mark(mark_count);
    read_value(REG_INS_STAMP, data);
    check64("block of the ins_mark at pps", data[31:0], 64'd1);
    checks++;
    if (data[48:32] < 105899 + 3 || data[48:32] > 105899 + 8)
      fail($sformatf("ins_mark one cycle after pps stamped cycle %0d, expected about 105,903", data[48:32]));
    wait (pps === 1'b0);
    width = clk_count - rise_count;
    checks++;
    if (width < 10599 || width > 10601)
      fail($sformatf("pps high for %0d cycles, expected 10,600", width));
    read_value(REG_TIME_NOW, data);
    check64("block count after block 1", data[31:0], 64'd2);

    // no pulse with PPS_ENABLE low, then one when it is set again
    spi_write(REG_PPS_TIME, {15'd0, 17'd20000, 32'd2});
    spi_write(REG_CONTROL, 64'h0);
    block1_last = fe_origin + 2 * SAMPLES_PER_BLOCK + 20000 / 6 + 200;
    fork
      begin
        wait_edges_from(block1_last);
      end
      begin
        wait (pps === 1'b1);
        fail("pps with PPS_ENABLE low");
      end
    join_any
    disable fork;
    spi_write(REG_CONTROL, 64'h2);
    spi_write(REG_PPS_TIME, {15'd0, 17'd30000, 32'd2});
    fork
      begin
        wait_edges_from(fe_origin + 2 * SAMPLES_PER_BLOCK + 30000 / 6 + 200);
        fail("no pps for a time armed again");
      end
      begin
        wait (pps === 1'b1);
      end
    join_any
    disable fork;

    check_core_reset_length();
  endtask

  // The core reset lasts 64 cycles. irq falls on the edge that starts it and the cycle count is 0
  // in the first cycle after it, so a stamp gives the edge that ended it: the stamp holds the count
  // of the cycle before the third edge after the one at which the first synchronizer stage took
  // the mark.
  task automatic check_core_reset_length();
    logic [63:0] data;
    real fall_time;
    real mark_time;
    longint edges;
    longint length;
    int refused;
    spi_write(REG_IRQ_ENABLE, 64'h4);
    @(posedge clk);
    #2.0;
    ins_mark = 1'b1;
    #200.0;
    ins_mark = 1'b0;
    #100.0;
    checks++;
    if (irq !== 1'b1) begin
      fail("irq not raised by ins_mark before the core reset");
      return;
    end

    fall_time = -1.0;
    fork
      begin
        @(negedge irq);
        fall_time = $realtime;
      end
    join_none
    spi_write(REG_RESET, 64'd1);
    wait_core_out_of_reset("core reset length", refused);
    checks++;
    if (fall_time < 0.0) begin
      fail("irq did not fall at the core reset");
      return;
    end

    @(posedge clk);
    mark_time = $realtime;
    #2.0;
    ins_mark = 1'b1;
    #200.0;
    ins_mark = 1'b0;
    read_value(REG_INS_STAMP, data);
    check64("block of the stamp after the core reset", data[31:0], 64'd0);
    edges = longint'($rtoi((mark_time - fall_time) / clk_period + 0.5));
    length = edges + 3 - longint'(data[48:32]);
    $display("%s: core reset of %0d cycles, from irq falling to the stamp's restart", now_text(), length);
    checks++;
    if (length != 64)
      fail($sformatf("core reset held %0d cycles, expected 64 (stamp %0d, %0d edges after irq fell)",
                     length, data[48:32], edges));
  endtask

  // Test mode with scan_en at 0: spi_sclk and fe_clk stand still and clk, at the shift period,
  // clocks the SPI port and the front end

  // In test mode rst_n, not chip select, clears the SPI transaction state: a transaction starts
  // with chip select low as rst_n rises, 10 ns before a falling edge of clk.
  task automatic test_mode_begin();
    if (cs_free_time > $realtime)
      #(cs_free_time - $realtime);
    @(negedge clk);
    spi_cs_n = 1'b0;
    rst_n = 1'b0;
    #(3.0 * SHIFT_PERIOD - 10.0);
    rst_n = 1'b1;
    fe_mark = fe_edges;
    #10.0;
  endtask

  task automatic test_mode_read(input logic [23:0] address, input int count);
    test_mode_begin();
    spi_header(CMD_READ, address);
    spi_dummy(xfer_status);
    for (int w = 0; w < count; w++)
      spi_receive_word(xfer[w]);
    spi_end();
    checks++;
    if (xfer_status !== STATUS_TAKEN)
      fail($sformatf("test mode: read of %06h, status %02h", address, xfer_status));
  endtask

  // the words are in xfer; the writes have taken effect 16 clocks after the last
  task automatic test_mode_write(input logic [23:0] address, input int count);
    test_mode_begin();
    spi_header(CMD_WRITE, address);
    for (int w = 0; w < count; w++)
      spi_send_word(xfer[w]);
    spi_end();
    #(16.0 * SHIFT_PERIOD);
  endtask

  task automatic test_test_mode();
    logic [63:0] values [4];
    longint mark;
    longint origin;
    int match_count;
    test_mode = 1'b1;
    fork
      drive_samples_on_clk();
    join_none
    #(4.0 * SHIFT_PERIOD);
    test_mode_read(REG_ID, 1);
    check64("test mode: ID", xfer[0], CHIP_ID);

    for (int w = 0; w < 4; w++) begin
      values[w] = random64();
      xfer[w] = values[w];
    end
    test_mode_write(ctx(3, 20), 4);
    test_mode_read(ctx(3, 20), 4);
    for (int w = 0; w < 4; w++)
      check64($sformatf("test mode: geometry of slot %0d, written on clk", 20 + w), xfer[w], values[w]);

    // Words 8 to 11 of side 0 hold samples captured on clk since the last rst_n. The next
    // rst_n restarts the front end at word 0, so the read gets them before they are written again.
    mark = fe_mark;
    wait_edges_from(mark + 16 * 12 + 8);
    test_mode_read(REGION_SB | 24'd8, 4);
    match_count = 0;
    origin = -1;
    for (longint d = (mark > 4 ? mark - 4 : 0); d <= mark + 8; d++) begin
      bit agree;
      agree = 1'b1;
      for (int w = 0; w < 4; w++)
        if (xfer[w] !== driven_word(d + 16 * (8 + w)))
          agree = 1'b0;
      if (agree) begin
        match_count++;
        origin = d;
      end
    end
    checks++;
    if (match_count != 1)
      fail($sformatf("test mode: side 0 words 8 to 11 match the samples driven on clk at %0d places near edge %0d",
                     match_count, mark));
    else
      $display("%s: test mode: block origin %0d edges after the rst_n mark", now_text(), origin - mark);
  endtask

  // Run selection

  initial begin
    real watchdog;
    watchdog = 8.0e6;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "workload", "review", "context", "accum", "resets", "overrun": begin
        load_files();
        run_script();
      end
      "reset_min": begin
        void'($urandom(seed));
        test_reset_min();
      end
      "reset_sweep": begin
        void'($urandom(seed));
        test_reset_sweep();
      end
      "host": begin
        void'($urandom(seed));
        test_host();
        if ($test$plusargs("commit_during_reload"))
          test_commit_during_reload();
        if ($test$plusargs("back_to_back_commits"))
          test_back_to_back_commits();
      end
      "commit_during_reload": begin
        void'($urandom(seed));
        test_commit_during_reload();
      end
      "time": begin
        test_time();
        play_script();
      end
      "test_mode": begin
        void'($urandom(seed));
        test_test_mode();
      end
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase
    finish_run();
  end

  initial begin
    real limit;
    limit = 8.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    $display("ERROR at %s: watchdog, the run did not end", now_text());
    errors++;
    finish_run();
  end

endmodule
