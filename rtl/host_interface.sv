// SPI requests reach the core as a held word with a toggle. Writes are posted into a four-word
// queue, and a read starts a burst that fetches ahead into a three-word queue behind the word
// presented to the SPI domain. Queued writes go out first, one access at a time, on the host
// access bus or to the registers kept here. While the core is in reset every arriving request is
// acknowledged and dropped, and the crossing state itself is reset by rst_n alone.
module host_interface #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_xing_rst_n,
  input  logic        spi_clk,
  input  logic        spi_rst_n,
  input  logic        spi_cs_n,
  input  logic [3:0]  spi_io_in,
  output logic [3:0]  spi_io_out,
  output logic [3:0]  spi_io_oe,
  input  logic        test_mode,
  input  logic        core_in_reset,

  // Host access bus
  output logic        host_write,
  output logic [23:0] host_address,
  output logic [63:0] host_write_data,
  output logic        sb_request,
  input  logic        sb_grant,
  input  logic        sb_read_valid,
  input  logic [63:0] sb_read_data,
  output logic        ctx_request,
  input  logic        ctx_grant,
  input  logic        ctx_read_valid,
  input  logic [63:0] ctx_read_data,
  output logic        accu_request,
  input  logic        accu_grant,
  input  logic        accu_read_valid,
  input  logic [63:0] accu_read_data,

  // Register outputs
  output logic        run,
  output logic        pps_enable,
  output logic [63:0] chan_enable,
  output logic [63:0] chan_aiding,
  output logic [23:0] vel_x,
  output logic [23:0] vel_y,
  output logic [23:0] vel_z,
  output logic [31:0] clock_drift,
  output logic        commit,
  output logic [31:0] carrier_base,
  output logic [31:0] code_base,
  output logic [23:0] carrier_scale,
  output logic [23:0] code_scale,
  output logic [31:0] pps_block,
  output logic [16:0] pps_offset,
  output logic        pps_arm,
  output logic        core_reset_request,
  output logic        fe_reset,
  output logic        irq,

  // Status inputs
  input  logic        overrun,
  input  logic        interval_done,
  input  logic        ins_event,
  input  logic [31:0] ins_block,
  input  logic [16:0] ins_cycle,
  input  logic        commit_overrun,
  input  logic        pass_done,
  input  logic [31:0] pass_cycles,
  input  logic        reload_done,
  input  logic [31:0] reload_cycles,
  input  logic [31:0] now_block,
  input  logic [16:0] now_cycle,
  input  logic        filling_side,
  input  logic        reload_busy,
  input  logic        commit_pending,
  input  logic        passes_busy
);

  import wabash_pkg::*;

  localparam int WRITE_DEPTH = 4;
  localparam int READ_DEPTH  = 3;

  // SPI domain side of the crossing
  logic        spi_request_toggle;
  logic        spi_request_write;
  logic        spi_request_tag;
  logic [23:0] spi_request_address;
  logic [63:0] spi_request_data;
  logic        spi_response_ack;

  // Core side of the crossing
  logic        request_sync;
  logic        request_ack;
  logic        request_pending;
  logic        request_take;
  logic        request_drop;
  logic        response_ack_sync;
  logic        response_toggle;
  logic        response_tag;
  logic [63:0] response_data;
  logic        response_free;

  // Write queue
  logic [23:0] write_address [WRITE_DEPTH];
  logic [63:0] write_data    [WRITE_DEPTH];
  logic [1:0]  write_head;
  logic [1:0]  write_tail;
  logic [2:0]  write_count;
  logic        write_push;
  logic        write_full;

  // Read burst and its queue
  logic        cs_high_sync;
  logic        burst_end;
  logic        read_active;
  logic        read_tag;
  logic [23:0] fetch_address;
  logic        fetch_discard;
  logic [63:0] read_data [READ_DEPTH];
  logic [1:0]  read_head;
  logic [63:0] read_head_data;
  logic [1:0]  read_tail;
  logic [1:0]  read_count;
  logic        read_push;
  logic        read_pop;

  // Access sequencer
  logic        access_busy;
  logic        pick_write;
  logic        pick_read;
  logic        pick;
  logic [23:0] pick_address;
  logic [3:0]  pick_region;
  logic        pick_sb;
  logic        pick_ctx;
  logic        pick_accu;
  logic        local_access;
  logic        local_register;
  logic        write_granted;
  logic        read_done;
  logic        access_done;
  logic [63:0] remote_read_data;
  logic [63:0] local_read_data;
  logic [63:0] done_data;

  // Registers
  logic        local_write;
  logic [4:0]  register_index;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_set;
  logic [3:0]  irq_clear;
  logic        timing_clear;
  logic        pass_done_hold;
  logic [31:0] pass_cycles_hold;
  logic        reload_done_hold;
  logic [31:0] reload_cycles_hold;
  logic [31:0] pass_max;
  logic [31:0] reload_max;

  spi_slave u_spi_slave (
    .spi_clk         (spi_clk),
    .spi_rst_n       (spi_rst_n),
    .spi_cs_n        (spi_cs_n),
    .test_mode       (test_mode),
    .spi_io_in       (spi_io_in),
    .spi_io_out      (spi_io_out),
    .spi_io_oe       (spi_io_oe),
    .core_in_reset   (core_in_reset),
    .request_toggle  (spi_request_toggle),
    .request_write   (spi_request_write),
    .request_tag     (spi_request_tag),
    .request_address (spi_request_address),
    .request_data    (spi_request_data),
    .request_ack     (request_ack),
    .response_toggle (response_toggle),
    .response_tag    (response_tag),
    .response_data   (response_data),
    .response_ack    (spi_response_ack)
  );

  // Requests from the SPI domain
  synchronizer u_request_sync (
    .clk      (clk),
    .rst_n    (core_xing_rst_n),
    .async_in (spi_request_toggle),
    .sync_out (request_sync)
  );

  assign request_pending = request_sync != request_ack;
  assign request_take    = request_pending && !core_in_reset && !(spi_request_write && write_full);
  assign request_drop    = request_pending && core_in_reset;

  always_ff @(posedge clk or negedge core_xing_rst_n) begin
    if (!core_xing_rst_n) begin
      request_ack <= 1'b0;
    end else if (request_take || request_drop) begin
      request_ack <= request_sync;
    end
  end

  // Write queue
  assign write_full = write_count == 3'(WRITE_DEPTH);
  assign write_push = request_take && spi_request_write;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_head  <= '0;
      write_tail  <= '0;
      write_count <= '0;
    end else begin
      if (write_push) begin
        write_tail <= write_tail + 2'd1;
      end
      if (pick_write) begin
        write_head <= write_head + 2'd1;
      end
      write_count <= write_count + 3'(write_push) - 3'(pick_write);
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < WRITE_DEPTH; i++) begin
        write_address[i] <= '0;
        write_data[i]    <= '0;
      end
    end else if (write_push) begin
      write_address[write_tail] <= spi_request_address;
      write_data[write_tail]    <= spi_request_data;
    end
  end

  // Read burst. Chip select high or any new request ends the running burst, so that no fetch is
  // started between transactions to delay the next read.
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_cs_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (spi_cs_n),
    .sync_out (cs_high_sync)
  );

  assign burst_end = request_take || cs_high_sync;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_active   <= 1'b0;
      read_tag      <= 1'b0;
      fetch_address <= '0;
      fetch_discard <= 1'b0;
    end else begin
      if (burst_end) begin
        read_active <= request_take && !spi_request_write;
      end

      if (request_take && !spi_request_write) begin
        read_tag      <= spi_request_tag;
        fetch_address <= spi_request_address;
      end else if (pick_read) begin
        fetch_address <= fetch_address + 24'd1;
      end

      if (access_done) begin
        fetch_discard <= 1'b0;
      end else if (burst_end && access_busy) begin
        fetch_discard <= 1'b1;
      end
    end
  end

  assign read_push = read_done && !fetch_discard && !burst_end;
  assign read_pop  = (read_count != '0) && response_free && !burst_end;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_head  <= '0;
      read_tail  <= '0;
      read_count <= '0;
    end else if (burst_end) begin
      read_head  <= '0;
      read_tail  <= '0;
      read_count <= '0;
    end else begin
      if (read_push) begin
        read_tail <= (read_tail == 2'(READ_DEPTH - 1)) ? '0 : read_tail + 2'd1;
      end
      if (read_pop) begin
        read_head <= (read_head == 2'(READ_DEPTH - 1)) ? '0 : read_head + 2'd1;
      end
      read_count <= read_count + 2'(read_push) - 2'(read_pop);
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < READ_DEPTH; i++) begin
        read_data[i] <= '0;
      end
    end else if (read_push) begin
      read_data[read_tail] <= done_data;
    end
  end

  // Read words to the SPI domain
  synchronizer u_response_ack_sync (
    .clk      (clk),
    .rst_n    (core_xing_rst_n),
    .async_in (spi_response_ack),
    .sync_out (response_ack_sync)
  );

  assign response_free = response_toggle == response_ack_sync;

  always_ff @(posedge clk or negedge core_xing_rst_n) begin
    if (!core_xing_rst_n) begin
      response_toggle <= 1'b0;
      response_tag    <= 1'b0;
      response_data   <= '0;
    end else if (read_pop) begin
      response_toggle <= !response_toggle;
      response_tag    <= read_tag;
      response_data   <= read_head_data;
    end
  end

  // Head of the read queue, three entries
  always_comb begin
    case (read_head)
      2'd1:    read_head_data = read_data[1];
      2'd2:    read_head_data = read_data[2];
      default: read_head_data = read_data[0];
    endcase
  end

  // Access sequencer, writes first
  assign pick_write   = !access_busy && (write_count != '0);
  assign pick_read    = !access_busy && (write_count == '0) && read_active && (read_count != 2'(READ_DEPTH)) && !burst_end;
  assign pick         = pick_write || pick_read;
  assign pick_address = pick_write ? write_address[write_head] : fetch_address;
  assign pick_region  = pick_address[23:20];
  assign pick_sb      = pick_region == REGION_SB;
  assign pick_ctx     = pick_region == REGION_CTX;
  assign pick_accu    = (pick_region == REGION_ACC) || (pick_region == REGION_HIST) || (pick_region == REGION_PRED) ||
                        (pick_address[23:4] == 20'(REG_ACC_VALID >> 4));

  assign write_granted    = host_write && ((sb_request && sb_grant) || (ctx_request && ctx_grant) || (accu_request && accu_grant));
  assign read_done        = (local_access && !host_write) || sb_read_valid || ctx_read_valid || accu_read_valid;
  assign access_done      = (local_access && host_write) || write_granted || read_done;
  assign remote_read_data = ({64{sb_read_valid}} & sb_read_data) | ({64{ctx_read_valid}} & ctx_read_data) |
                            ({64{accu_read_valid}} & accu_read_data);
  assign done_data        = local_access ? local_read_data : remote_read_data;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_busy     <= 1'b0;
      host_write      <= 1'b0;
      host_address    <= '0;
      host_write_data <= '0;
      sb_request      <= 1'b0;
      ctx_request     <= 1'b0;
      accu_request    <= 1'b0;
      local_access    <= 1'b0;
      local_register  <= 1'b0;
    end else if (pick) begin
      access_busy    <= 1'b1;
      host_write     <= pick_write;
      host_address   <= pick_address;
      sb_request     <= pick_sb;
      ctx_request    <= pick_ctx;
      accu_request   <= pick_accu;
      local_access   <= !(pick_sb || pick_ctx || pick_accu);
      local_register <= pick_address[23:5] == '0;
      if (pick_write) begin
        host_write_data <= write_data[write_head];
      end
    end else begin
      if (access_done) begin
        access_busy <= 1'b0;
      end
      if (sb_grant) begin
        sb_request <= 1'b0;
      end
      if (ctx_grant) begin
        ctx_request <= 1'b0;
      end
      if (accu_grant) begin
        accu_request <= 1'b0;
      end
      local_access <= 1'b0;
    end
  end

  // Register file
  assign register_index = host_address[4:0];
  assign local_write    = local_access && host_write && local_register;
  assign timing_clear   = local_write && (register_index == REG_TIMING_MAX[4:0]);
  assign irq_set        = {commit_overrun, ins_event, overrun, interval_done};
  assign irq_clear      = (local_write && (register_index == REG_IRQ_STATUS[4:0])) ? host_write_data[3:0] : 4'd0;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run           <= 1'b0;
      pps_enable    <= 1'b0;
      fe_reset      <= 1'b0;
      chan_enable   <= '0;
      chan_aiding   <= '0;
      vel_x         <= '0;
      vel_y         <= '0;
      vel_z         <= '0;
      clock_drift   <= '0;
      carrier_base  <= '0;
      code_base     <= '0;
      carrier_scale <= '0;
      code_scale    <= '0;
      pps_block     <= '0;
      pps_offset    <= '0;
      irq_enable    <= '0;
    end else if (local_write) begin
      case (register_index)
        REG_CONTROL[4:0]: begin
          run        <= host_write_data[0];
          pps_enable <= host_write_data[1];
        end
        REG_RESET[4:0]: begin
          // A core reset clears this bit a few cycles later, so a write of both bits would only
          // send a runt pulse to the front end; it performs the core reset alone.
          fe_reset <= host_write_data[1] && !host_write_data[0];
        end
        REG_CHAN_ENABLE[4:0]: begin
          chan_enable <= host_write_data;
        end
        REG_CHAN_AIDING[4:0]: begin
          chan_aiding <= host_write_data;
        end
        REG_VEL_XY[4:0]: begin
          vel_x <= host_write_data[23:0];
          vel_y <= host_write_data[55:32];
        end
        REG_VEL_Z_DRIFT[4:0]: begin
          vel_z       <= host_write_data[23:0];
          clock_drift <= host_write_data[63:32];
        end
        REG_RATE_BASE[4:0]: begin
          carrier_base <= host_write_data[31:0];
          code_base    <= host_write_data[63:32];
        end
        REG_RATE_SCALE[4:0]: begin
          carrier_scale <= host_write_data[23:0];
          code_scale    <= host_write_data[55:32];
        end
        REG_PPS_TIME[4:0]: begin
          pps_block  <= host_write_data[31:0];
          pps_offset <= host_write_data[48:32];
        end
        REG_IRQ_ENABLE[4:0]: begin
          irq_enable <= host_write_data[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Strobes
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit             <= 1'b0;
      pps_arm            <= 1'b0;
      core_reset_request <= 1'b0;
    end else begin
      commit             <= local_write && (register_index == REG_COMMIT[4:0]);
      pps_arm            <= local_write && (register_index == REG_PPS_TIME[4:0]);
      core_reset_request <= local_write && (register_index == REG_RESET[4:0]) && host_write_data[0];
    end
  end

  // Interrupt; a new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // Longest pass and reload; a figure that arrives with the clear is kept
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pass_done_hold     <= 1'b0;
      pass_cycles_hold   <= '0;
      reload_done_hold   <= 1'b0;
      reload_cycles_hold <= '0;
      pass_max           <= '0;
      reload_max         <= '0;
    end else begin
      pass_done_hold   <= pass_done;
      reload_done_hold <= reload_done;
      if (pass_done) begin
        pass_cycles_hold <= pass_cycles;
      end
      if (reload_done) begin
        reload_cycles_hold <= reload_cycles;
      end

      if (pass_done_hold && (timing_clear || (pass_cycles_hold > pass_max))) begin
        pass_max <= pass_cycles_hold;
      end else if (timing_clear) begin
        pass_max <= '0;
      end

      if (reload_done_hold && (timing_clear || (reload_cycles_hold > reload_max))) begin
        reload_max <= reload_cycles_hold;
      end else if (timing_clear) begin
        reload_max <= '0;
      end
    end
  end

  // Register read
  always_comb begin
    local_read_data = '0;
    if (local_register) begin
      case (register_index)
        REG_ID[4:0]:          local_read_data = {CHIP_ID, CHIP_VERSION, 16'(LANES)};
        REG_CONTROL[4:0]:     local_read_data = {62'd0, pps_enable, run};
        REG_RESET[4:0]:       local_read_data = {62'd0, fe_reset, 1'b0};
        REG_CHAN_ENABLE[4:0]: local_read_data = chan_enable;
        REG_CHAN_AIDING[4:0]: local_read_data = chan_aiding;
        REG_VEL_XY[4:0]:      local_read_data = {8'd0, vel_y, 8'd0, vel_x};
        REG_VEL_Z_DRIFT[4:0]: local_read_data = {clock_drift, 8'd0, vel_z};
        REG_RATE_BASE[4:0]:   local_read_data = {code_base, carrier_base};
        REG_RATE_SCALE[4:0]:  local_read_data = {8'd0, code_scale, 8'd0, carrier_scale};
        REG_PPS_TIME[4:0]:    local_read_data = {15'd0, pps_offset, pps_block};
        REG_STATUS[4:0]:      local_read_data = {60'd0, commit_pending, passes_busy, reload_busy, filling_side};
        REG_IRQ_STATUS[4:0]:  local_read_data = {60'd0, irq_status};
        REG_IRQ_ENABLE[4:0]:  local_read_data = {60'd0, irq_enable};
        REG_TIMING_MAX[4:0]:  local_read_data = {reload_max, pass_max};
        REG_TIME_NOW[4:0]:    local_read_data = {15'd0, now_cycle, now_block};
        REG_INS_STAMP[4:0]:   local_read_data = {15'd0, ins_cycle, ins_block};
        default:              local_read_data = '0;
      endcase
    end
  end

endmodule
