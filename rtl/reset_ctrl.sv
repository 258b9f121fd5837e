// Makes the reset of each clock domain from the rst_n pad and the two host reset bits. The clk
// domain takes rst_n through a two-flop synchronizer both ways, so that its reset starts and ends
// just after a rising edge of clk; the front-end domain asserts its reset as soon as rst_n falls and
// releases it through a synchronizer.
// The core soft reset runs exactly 64 clk cycles from a counter that only rst_n clears, and the SPI
// reset is released from the clk domain while spi_cs_n is high, because spi_sclk is not running then.
module reset_ctrl (
  input  logic clk,
  input  logic fe_clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic spi_clk,
  // verilator lint_on UNUSEDSIGNAL
  input  logic rst_n,
  input  logic test_mode,
  input  logic spi_cs_n,
  input  logic core_reset_request,
  input  logic fe_reset,
  output logic core_rst_n,
  output logic test_rst_n,
  output logic core_xing_rst_n,
  output logic fe_rst_n,
  output logic fe_xing_rst_n,
  output logic spi_rst_n,
  output logic core_in_reset
);

  localparam logic [6:0] SOFT_RESET_CYCLES = 7'd64;

  logic       core_sync_rst_n;
  logic [6:0] soft_count;
  logic       soft_active;
  logic       core_release;
  logic       cs_high_sync;
  logic       spi_release;
  logic       fe_sync_rst_n;
  logic       fe_reset_sync;
  logic       fe_release;

  // Core domain. rst_n is sampled, not applied as a clear: a clear at an arbitrary time would reach
  // the registers in front of the SRAM inputs at other times than the core reset, and one clock edge
  // could then register part of an access and part of the reset.
  synchronizer u_core_reset_sync (
    .clk      (clk),
    .rst_n    (test_rst_n),
    .async_in (rst_n),
    .sync_out (core_sync_rst_n)
  );

  reset_mux u_core_xing_mux (
    .func_rst_n (core_sync_rst_n),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_xing_rst_n)
  );

  // Soft reset of exactly 64 cycles
  assign soft_active = core_reset_request || (soft_count > 7'd1);

  always_ff @(posedge clk or negedge core_xing_rst_n) begin
    if (!core_xing_rst_n) begin
      soft_count <= '0;
    end else if (core_reset_request) begin
      soft_count <= SOFT_RESET_CYCLES;
    end else if (soft_count != '0) begin
      soft_count <= soft_count - 7'd1;
    end
  end

  always_ff @(posedge clk or negedge core_xing_rst_n) begin
    if (!core_xing_rst_n) begin
      core_release  <= 1'b0;
      core_in_reset <= 1'b1;
    end else begin
      core_release  <= !soft_active;
      core_in_reset <= soft_active;
    end
  end

  reset_mux u_core_mux (
    .func_rst_n (core_release),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_n)
  );

  // Clear of test mode alone, high in operation. It serves the flops that no reset may clear at
  // once in operation: the registers at the SRAM inputs, the core reset synchronizer and the front
  // end's held word. In test mode rst_n clears them as every flop.
  reset_mux u_test_mux (
    .func_rst_n (1'b1),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (test_rst_n)
  );

  // SPI domain, released while no transaction runs
  synchronizer u_cs_sync (
    .clk      (clk),
    .rst_n    (core_xing_rst_n),
    .async_in (spi_cs_n),
    .sync_out (cs_high_sync)
  );

  always_ff @(posedge clk or negedge core_xing_rst_n) begin
    if (!core_xing_rst_n) begin
      spi_release <= 1'b0;
    end else if (cs_high_sync) begin
      spi_release <= 1'b1;
    end
  end

  reset_mux u_spi_mux (
    .func_rst_n (spi_release),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (spi_rst_n)
  );

  // Front-end domain
  synchronizer u_fe_reset_sync (
    .clk      (fe_clk),
    .rst_n    (rst_n),
    .async_in (1'b1),
    .sync_out (fe_sync_rst_n)
  );

  reset_mux u_fe_xing_mux (
    .func_rst_n (fe_sync_rst_n),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (fe_xing_rst_n)
  );

  synchronizer u_fe_level_sync (
    .clk      (fe_clk),
    .rst_n    (fe_xing_rst_n),
    .async_in (fe_reset),
    .sync_out (fe_reset_sync)
  );

  always_ff @(posedge fe_clk or negedge fe_xing_rst_n) begin
    if (!fe_xing_rst_n) begin
      fe_release <= 1'b0;
    end else begin
      fe_release <= !fe_reset_sync;
    end
  end

  reset_mux u_fe_mux (
    .func_rst_n (fe_release),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (fe_rst_n)
  );

endmodule
