// The core: front-end capture, the ping-pong sample buffer, LANES correlator lanes between the
// context chain (entering from the west at u_ctx) and the dump chain (leaving east to the
// accumulation unit), the projection unit, the host port and the time base.
module corr_core
  import wabash_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ins_mark,
  output logic       pps,
  input  logic       fe_clk,
  input  logic [1:0] fe_i,
  input  logic [1:0] fe_q,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic [3:0] spi_io_in,
  output logic [3:0] spi_io_out,
  output logic [3:0] spi_io_oe,
  output logic       irq,
  input  logic       test_mode,
  input  logic       scan_en,
  // Chains are stitched after placement
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  assign scan_out = 4'd0;

  // Clocks for scan shift
  logic fe_clk_muxed;
  logic spi_clk_muxed;

  clock_mux u_fe_clk_mux (
    .func_clk  (fe_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (fe_clk_muxed)
  );

  clock_mux u_spi_clk_mux (
    .func_clk  (spi_sclk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (spi_clk_muxed)
  );

  // Resets
  logic core_rst_n;
  logic core_xing_rst_n;
  logic test_rst_n;
  logic fe_rst_n;
  logic fe_xing_rst_n;
  logic spi_rst_n;
  logic core_in_reset;
  logic core_reset_request;
  logic fe_reset;

  reset_ctrl u_reset_ctrl (
    .clk                (clk),
    .fe_clk             (fe_clk_muxed),
    .spi_clk            (spi_clk_muxed),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .spi_cs_n           (spi_cs_n),
    .core_reset_request (core_reset_request),
    .fe_reset           (fe_reset),
    .core_rst_n         (core_rst_n),
    .test_rst_n         (test_rst_n),
    .core_xing_rst_n    (core_xing_rst_n),
    .fe_rst_n           (fe_rst_n),
    .fe_xing_rst_n      (fe_xing_rst_n),
    .spi_rst_n          (spi_rst_n),
    .core_in_reset      (core_in_reset)
  );

  // Front end
  logic [63:0] fe_word;
  logic        fe_first;
  logic        fe_toggle;

  fe_capture u_fe_capture (
    .fe_clk        (fe_clk_muxed),
    .fe_rst_n      (fe_rst_n),
    .fe_xing_rst_n (fe_xing_rst_n),
    .test_rst_n    (test_rst_n),
    .fe_i          (fe_i),
    .fe_q          (fe_q),
    .fe_word       (fe_word),
    .fe_first      (fe_first),
    .fe_toggle     (fe_toggle)
  );

  // Host port and registers
  logic        host_write;
  logic [23:0] host_address;
  logic [63:0] host_write_data;
  logic        sb_request;
  logic        sb_grant;
  logic        sb_read_valid;
  logic [63:0] sb_read_data;
  logic        ctx_request;
  logic        ctx_grant;
  logic        ctx_read_valid;
  logic [63:0] ctx_read_data;
  logic        accu_request;
  logic        accu_grant;
  logic        accu_read_valid;
  logic [63:0] accu_read_data;

  logic        run;
  logic        pps_enable;
  logic [63:0] chan_enable;
  logic [63:0] chan_aiding;
  logic [23:0] vel_x;
  logic [23:0] vel_y;
  logic [23:0] vel_z;
  logic [31:0] clock_drift;
  logic        commit;
  logic [31:0] carrier_base;
  logic [31:0] code_base;
  logic [23:0] carrier_scale;
  logic [23:0] code_scale;
  logic [31:0] pps_block;
  logic [16:0] pps_offset;
  logic        pps_arm;

  logic        overrun;
  logic        interval_done;
  logic        ins_event;
  logic [31:0] ins_block;
  logic [16:0] ins_cycle;
  logic        commit_overrun;
  logic        pass_done;
  logic [31:0] pass_cycles;
  logic        reload_done;
  logic [31:0] reload_cycles;
  logic [31:0] now_block;
  logic [16:0] now_cycle;
  logic        filling_side;
  logic        reload_busy;
  logic        commit_pending;
  logic        passes_busy;

  host_interface #(.LANES(LANES)) u_host_interface (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .core_xing_rst_n    (core_xing_rst_n),
    .spi_clk            (spi_clk_muxed),
    .spi_rst_n          (spi_rst_n),
    .spi_cs_n           (spi_cs_n),
    .spi_io_in          (spi_io_in),
    .spi_io_out         (spi_io_out),
    .spi_io_oe          (spi_io_oe),
    .test_mode          (test_mode),
    .core_in_reset      (core_in_reset),
    .host_write         (host_write),
    .host_address       (host_address),
    .host_write_data    (host_write_data),
    .sb_request         (sb_request),
    .sb_grant           (sb_grant),
    .sb_read_valid      (sb_read_valid),
    .sb_read_data       (sb_read_data),
    .ctx_request        (ctx_request),
    .ctx_grant          (ctx_grant),
    .ctx_read_valid     (ctx_read_valid),
    .ctx_read_data      (ctx_read_data),
    .accu_request       (accu_request),
    .accu_grant         (accu_grant),
    .accu_read_valid    (accu_read_valid),
    .accu_read_data     (accu_read_data),
    .run                (run),
    .pps_enable         (pps_enable),
    .chan_enable        (chan_enable),
    .chan_aiding        (chan_aiding),
    .vel_x              (vel_x),
    .vel_y              (vel_y),
    .vel_z              (vel_z),
    .clock_drift        (clock_drift),
    .commit             (commit),
    .carrier_base       (carrier_base),
    .code_base          (code_base),
    .carrier_scale      (carrier_scale),
    .code_scale         (code_scale),
    .pps_block          (pps_block),
    .pps_offset         (pps_offset),
    .pps_arm            (pps_arm),
    .core_reset_request (core_reset_request),
    .fe_reset           (fe_reset),
    .irq                (irq),
    .overrun            (overrun),
    .interval_done      (interval_done),
    .ins_event          (ins_event),
    .ins_block          (ins_block),
    .ins_cycle          (ins_cycle),
    .commit_overrun     (commit_overrun),
    .pass_done          (pass_done),
    .pass_cycles        (pass_cycles),
    .reload_done        (reload_done),
    .reload_cycles      (reload_cycles),
    .now_block          (now_block),
    .now_cycle          (now_cycle),
    .filling_side       (filling_side),
    .reload_busy        (reload_busy),
    .commit_pending     (commit_pending),
    .passes_busy        (passes_busy)
  );

  // Time base
  logic block_tick;

  time_base u_time_base (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .ins_mark   (ins_mark),
    .block_tick (block_tick),
    .pps_enable (pps_enable),
    .pps_block  (pps_block),
    .pps_offset (pps_offset),
    .pps_arm    (pps_arm),
    .pps        (pps),
    .now_block  (now_block),
    .now_cycle  (now_cycle),
    .ins_event  (ins_event),
    .ins_block  (ins_block),
    .ins_cycle  (ins_cycle)
  );

  // Sample buffer
  logic        block_ready;
  logic        stream_start;
  logic        sample_valid;
  logic [3:0]  sample;
  logic        sample_first;
  logic        sample_last;
  logic        sb0_enable;
  logic        sb0_write;
  logic [9:0]  sb0_address;
  logic [63:0] sb0_write_data;
  logic [63:0] sb0_read_data;
  logic        sb1_enable;
  logic        sb1_write;
  logic [9:0]  sb1_address;
  logic [63:0] sb1_write_data;
  logic [63:0] sb1_read_data;

  sample_buffer u_sample_buffer (
    .clk             (clk),
    .test_rst_n      (test_rst_n),
    .rst_n           (core_rst_n),
    .xing_rst_n      (core_xing_rst_n),
    .fe_word         (fe_word),
    .fe_first        (fe_first),
    .fe_toggle       (fe_toggle),
    .passes_busy     (passes_busy),
    .stream_start    (stream_start),
    .block_ready     (block_ready),
    .block_tick      (block_tick),
    .overrun         (overrun),
    .filling_side    (filling_side),
    .sample_valid    (sample_valid),
    .sample          (sample),
    .sample_first    (sample_first),
    .sample_last     (sample_last),
    .sb_request      (sb_request),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .sb_grant        (sb_grant),
    .sb_read_valid   (sb_read_valid),
    .sb_read_data    (sb_read_data),
    .sb0_enable      (sb0_enable),
    .sb0_write       (sb0_write),
    .sb0_address     (sb0_address),
    .sb0_write_data  (sb0_write_data),
    .sb0_read_data   (sb0_read_data),
    .sb1_enable      (sb1_enable),
    .sb1_write       (sb1_write),
    .sb1_address     (sb1_address),
    .sb1_write_data  (sb1_write_data),
    .sb1_read_data   (sb1_read_data)
  );

  sram_1024x64 u_sb0 (
    .clk        (clk),
    .enable     (sb0_enable),
    .write      (sb0_write),
    .address    (sb0_address),
    .write_data (sb0_write_data),
    .write_mask ('1),
    .read_data  (sb0_read_data)
  );

  sram_1024x64 u_sb1 (
    .clk        (clk),
    .enable     (sb1_enable),
    .write      (sb1_write),
    .address    (sb1_address),
    .write_data (sb1_write_data),
    .write_mask ('1),
    .read_data  (sb1_read_data)
  );

  // Block sequencer
  logic             boundary_start;
  logic             store_enable;
  logic [5:0]       store_slot_base;
  logic             load_enable;
  logic [5:0]       load_slot_base;
  logic [LANES-1:0] load_lanes;
  logic             boundary_done;
  logic             dump_capture;
  logic [5:0]       dump_slot_base;
  logic             dumps_pending;
  logic             block_done;

  block_sequencer #(.LANES(LANES)) u_block_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .run             (run),
    .chan_enable     (chan_enable),
    .block_ready     (block_ready),
    .passes_busy     (passes_busy),
    .boundary_start  (boundary_start),
    .store_enable    (store_enable),
    .store_slot_base (store_slot_base),
    .load_enable     (load_enable),
    .load_slot_base  (load_slot_base),
    .load_lanes      (load_lanes),
    .boundary_done   (boundary_done),
    .stream_start    (stream_start),
    .sample_first    (sample_first),
    .sample_last     (sample_last),
    .dump_capture    (dump_capture),
    .dump_slot_base  (dump_slot_base),
    .dumps_pending   (dumps_pending),
    .block_done      (block_done),
    .pass_done       (pass_done),
    .pass_cycles     (pass_cycles)
  );

  // Context memory and chain head
  logic        proj_request;
  logic        proj_write;
  logic [7:0]  proj_address;
  logic [63:0] proj_write_data;
  logic        proj_grant;
  logic        proj_read_valid;
  logic [63:0] proj_read_data;

  logic        store_capture;
  logic        store_word;
  logic        store_shift;
  logic        load_mode;
  logic        entry_valid;
  logic [3:0]  entry_lane;
  logic [1:0]  entry_word;
  logic [63:0] entry_data;

  logic        ctx_enable;
  logic        ctx_write;
  logic [7:0]  ctx_address;
  logic [63:0] ctx_write_data;
  logic [63:0] ctx_write_mask;
  logic [63:0] ctx_sram_read_data;

  logic        chain_valid [LANES];
  logic [3:0]  chain_lane [LANES];
  logic [1:0]  chain_word [LANES];
  logic [63:0] chain_data [LANES];

  context_port #(.LANES(LANES)) u_context_port (
    .clk             (clk),
    .test_rst_n      (test_rst_n),
    .rst_n           (core_rst_n),
    .ctx_request     (ctx_request),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .ctx_grant       (ctx_grant),
    .ctx_read_valid  (ctx_read_valid),
    .ctx_read_data   (ctx_read_data),
    .proj_request    (proj_request),
    .proj_write      (proj_write),
    .proj_address    (proj_address),
    .proj_write_data (proj_write_data),
    .proj_grant      (proj_grant),
    .proj_read_valid (proj_read_valid),
    .proj_read_data  (proj_read_data),
    .boundary_start  (boundary_start),
    .store_enable    (store_enable),
    .store_slot_base (store_slot_base),
    .load_enable     (load_enable),
    .load_slot_base  (load_slot_base),
    .load_lanes      (load_lanes),
    .boundary_done   (boundary_done),
    .store_capture   (store_capture),
    .store_word      (store_word),
    .store_shift     (store_shift),
    .load_mode       (load_mode),
    .entry_valid     (entry_valid),
    .entry_lane      (entry_lane),
    .entry_word      (entry_word),
    .entry_data      (entry_data),
    .head_valid      (chain_valid[0]),
    .head_lane       (chain_lane[0]),
    .head_word       (chain_word[0]),
    .head_data       (chain_data[0]),
    .sram_enable     (ctx_enable),
    .sram_write      (ctx_write),
    .sram_address    (ctx_address),
    .sram_write_data (ctx_write_data),
    .sram_write_mask (ctx_write_mask),
    .sram_read_data  (ctx_sram_read_data)
  );

  sram_256x64 u_ctx (
    .clk        (clk),
    .enable     (ctx_enable),
    .write      (ctx_write),
    .address    (ctx_address),
    .write_data (ctx_write_data),
    .write_mask (ctx_write_mask),
    .read_data  (ctx_sram_read_data)
  );

  // Projection
  projection_unit u_projection_unit (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .commit          (commit),
    .vel_x           (vel_x),
    .vel_y           (vel_y),
    .vel_z           (vel_z),
    .clock_drift     (clock_drift),
    .carrier_base    (carrier_base),
    .code_base       (code_base),
    .carrier_scale   (carrier_scale),
    .code_scale      (code_scale),
    .chan_aiding     (chan_aiding),
    .proj_request    (proj_request),
    .proj_write      (proj_write),
    .proj_address    (proj_address),
    .proj_write_data (proj_write_data),
    .proj_grant      (proj_grant),
    .proj_read_valid (proj_read_valid),
    .proj_read_data  (proj_read_data),
    .reload_busy     (reload_busy),
    .commit_pending  (commit_pending),
    .reload_done     (reload_done),
    .reload_cycles   (reload_cycles),
    .commit_overrun  (commit_overrun)
  );

  // Sample broadcast, one register per lane so every lane sees a sample at the same depth
  logic       lane_sample_valid [LANES];
  logic [3:0] lane_sample [LANES];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_sample_valid[lane] <= 1'b0;
        lane_sample[lane]       <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_sample_valid[lane] <= sample_valid;
        lane_sample[lane]       <= sample;
      end
    end
  end

  // Lanes, west to east
  logic  dump_take;
  logic  dump_skip;
  logic  dump_shift;
  logic  lane_dump_valid [LANES];
  dump_t lane_dump [LANES];
  logic  [LANES-1:0] dump_valid_set;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic        west_valid;
    logic [3:0]  west_lane;
    logic [1:0]  west_word;
    logic [63:0] west_data;
    logic        east_valid;
    logic [3:0]  east_lane;
    logic [1:0]  east_word;
    logic [63:0] east_data;
    logic        dump_west_valid;
    dump_t       dump_west;

    if (lane == 0) begin : gen_west_end
      assign west_valid      = entry_valid;
      assign west_lane       = entry_lane;
      assign west_word       = entry_word;
      assign west_data       = entry_data;
      assign dump_west_valid = 1'b0;
      assign dump_west       = '0;
    end else begin : gen_west_neighbour
      assign west_valid      = chain_valid[lane - 1];
      assign west_lane       = chain_lane[lane - 1];
      assign west_word       = chain_word[lane - 1];
      assign west_data       = chain_data[lane - 1];
      assign dump_west_valid = lane_dump_valid[lane - 1];
      assign dump_west       = lane_dump[lane - 1];
    end

    if (lane == LANES - 1) begin : gen_east_end
      assign east_valid = 1'b0;
      assign east_lane  = '0;
      assign east_word  = '0;
      assign east_data  = '0;
    end else begin : gen_east_neighbour
      assign east_valid = chain_valid[lane + 1];
      assign east_lane  = chain_lane[lane + 1];
      assign east_word  = chain_word[lane + 1];
      assign east_data  = chain_data[lane + 1];
    end

    corr_lane #(.INDEX(lane)) u_lane (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .sample_valid    (lane_sample_valid[lane]),
      .sample          (lane_sample[lane]),
      .dump_capture    (dump_capture),
      .slot_base       (dump_slot_base),
      .load_mode       (load_mode),
      .store_capture   (store_capture),
      .store_word      (store_word),
      .store_shift     (store_shift),
      .west_valid      (west_valid),
      .west_lane       (west_lane),
      .west_word       (west_word),
      .west_data       (west_data),
      .east_valid      (east_valid),
      .east_lane       (east_lane),
      .east_word       (east_word),
      .east_data       (east_data),
      .chain_valid     (chain_valid[lane]),
      .chain_lane      (chain_lane[lane]),
      .chain_word      (chain_word[lane]),
      .chain_data      (chain_data[lane]),
      .dump_shift      (dump_shift),
      .dump_west_valid (dump_west_valid),
      .dump_west       (dump_west),
      .dump_valid      (lane_dump_valid[lane]),
      .dump_record     (lane_dump[lane])
    );

    assign dump_valid_set[lane] = lane_dump_valid[lane];
  end

  assign dumps_pending = |dump_valid_set;

  // An idle lane leaves a hole in the dump chain. The accumulation unit only takes a valid head,
  // so a hole at the head is shifted out here, in a cycle in which nothing is taken.
  assign dump_shift = dump_take | dump_skip;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dump_skip <= 1'b0;
    end else begin
      dump_skip <= !lane_dump_valid[LANES - 1] && dumps_pending && !dump_shift;
    end
  end

  // Accumulation, at the east end of the dump chain
  logic        acc_enable;
  logic        acc_write;
  logic [8:0]  acc_address;
  logic [63:0] acc_write_data;
  logic [63:0] acc_write_mask;
  logic [63:0] acc_read_data;
  logic        hist_enable;
  logic        hist_write;
  logic [8:0]  hist_address;
  logic [63:0] hist_write_data;
  logic [63:0] hist_write_mask;
  logic [63:0] hist_read_data;
  logic        pred_enable;
  logic        pred_write;
  logic [9:0]  pred_address;
  logic [63:0] pred_write_data;
  logic [63:0] pred_write_mask;
  logic [63:0] pred_read_data;

  accumulation_unit u_accumulation_unit (
    .clk             (clk),
    .test_rst_n      (test_rst_n),
    .core_rst_n      (core_rst_n),
    .dump_valid      (lane_dump_valid[LANES - 1]),
    .dump_record     (lane_dump[LANES - 1]),
    .dump_take       (dump_take),
    .block_done      (block_done),
    .run             (run),
    .interval_done   (interval_done),
    .acc_enable      (acc_enable),
    .acc_write       (acc_write),
    .acc_address     (acc_address),
    .acc_write_data  (acc_write_data),
    .acc_write_mask  (acc_write_mask),
    .acc_read_data   (acc_read_data),
    .hist_enable     (hist_enable),
    .hist_write      (hist_write),
    .hist_address    (hist_address),
    .hist_write_data (hist_write_data),
    .hist_write_mask (hist_write_mask),
    .hist_read_data  (hist_read_data),
    .pred_enable     (pred_enable),
    .pred_write      (pred_write),
    .pred_address    (pred_address),
    .pred_write_data (pred_write_data),
    .pred_write_mask (pred_write_mask),
    .pred_read_data  (pred_read_data),
    .accu_request    (accu_request),
    .accu_grant      (accu_grant),
    .accu_read_valid (accu_read_valid),
    .accu_read_data  (accu_read_data),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data)
  );

  sram_512x64 u_acc (
    .clk        (clk),
    .enable     (acc_enable),
    .write      (acc_write),
    .address    (acc_address),
    .write_data (acc_write_data),
    .write_mask (acc_write_mask),
    .read_data  (acc_read_data)
  );

  sram_512x64 u_hist (
    .clk        (clk),
    .enable     (hist_enable),
    .write      (hist_write),
    .address    (hist_address),
    .write_data (hist_write_data),
    .write_mask (hist_write_mask),
    .read_data  (hist_read_data)
  );

  sram_1024x64 u_pred (
    .clk        (clk),
    .enable     (pred_enable),
    .write      (pred_write),
    .address    (pred_address),
    .write_data (pred_write_data),
    .write_mask (pred_write_mask),
    .read_data  (pred_read_data)
  );

endmodule
