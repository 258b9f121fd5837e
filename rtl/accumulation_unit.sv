// Strips the predicted navigation bit from each lane dump and adds it into the live accumulator bank.
// A dump takes ten cycles: two prediction reads, the history byte write, then the three tap words
// are read, summed and written back, so each read-modify-write is atomic against the host. Between
// dumps the unit counts finished blocks, swaps the banks after each interval and serves the host,
// which therefore waits at most a dump and a block count for its grant.
module accumulation_unit
  import wabash_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_rst_n,
  input  logic        dump_valid,
  input  dump_t       dump_record,
  output logic        dump_take,
  input  logic        block_done,
  input  logic        run,
  output logic        interval_done,
  output logic        acc_enable,
  output logic        acc_write,
  output logic [8:0]  acc_address,
  output logic [63:0] acc_write_data,
  output logic [63:0] acc_write_mask,
  input  logic [63:0] acc_read_data,
  output logic        hist_enable,
  output logic        hist_write,
  output logic [8:0]  hist_address,
  output logic [63:0] hist_write_data,
  output logic [63:0] hist_write_mask,
  input  logic [63:0] hist_read_data,
  output logic        pred_enable,
  output logic        pred_write,
  output logic [9:0]  pred_address,
  output logic [63:0] pred_write_data,
  output logic [63:0] pred_write_mask,
  input  logic [63:0] pred_read_data,
  input  logic        accu_request,
  output logic        accu_grant,
  output logic        accu_read_valid,
  output logic [63:0] accu_read_data,
  input  logic        host_write,
  input  logic [23:0] host_address,
  input  logic [63:0] host_write_data
);

  localparam int LAST_STEP = 8;

  function automatic logic signed [21:0] signed_part(input logic signed [19:0] value, input logic invert);
    return invert ? -22'(value) : 22'(value);
  endfunction

  function automatic logic [7:0] history_byte(input logic signed [20:0] value, input logic [3:0] shift);
    logic signed [20:0] shifted;
    shifted = value >>> shift;
    if (shifted > 21'sd127) begin
      return 8'h7F;
    end else if (shifted < -21'sd128) begin
      return 8'h80;
    end
    return shifted[7:0];
  endfunction

  logic        dump_busy;
  logic [3:0]  step;
  logic [5:0]  channel;
  logic [4:0]  ms_start;
  logic signed [19:0] part_a_i [3];
  logic signed [19:0] part_a_q [3];
  logic signed [19:0] part_b_i [3];
  logic signed [19:0] part_b_q [3];
  logic        block_pending;
  logic [15:0] block_count;
  logic [15:0] interval_blocks;
  logic [3:0]  hist_shift;
  logic        live_bank;
  logic [31:0] intervals_completed;
  logic [63:0] working_valid;
  logic [63:0] finished_valid;

  logic        idle;
  logic        host_waiting;
  logic        take_block;
  logic        take_host;
  logic        take_dump;
  logic [16:0] next_block_count;
  logic        swap;

  logic        was_valid;
  logic        bit_a;
  logic        bit_b;
  logic signed [21:0] sum_i [3];
  logic signed [21:0] sum_q [3];
  logic signed [20:0] raw_prompt_i;
  logic signed [20:0] raw_prompt_q;
  logic [3:0]  hist_lanes;

  logic        acc_capture;
  logic        hist_capture;
  logic        pred_capture;
  logic [63:0] acc_word;
  logic [63:0] hist_word;
  logic [63:0] pred_word;

  logic [3:0]  host_region;
  logic        host_memory;
  logic [1:0]  host_source;
  logic        host_register;
  logic        host_config;
  logic        host_read_register;
  logic        host_read_memory [3];
  logic [1:0]  host_read_source [3];
  logic [63:0] register_value;

  // Arbitration between dumps
  assign idle = !dump_busy;
  assign host_waiting = accu_request && !accu_grant;
  assign take_block = idle && block_pending;
  assign take_host = idle && !block_pending && host_waiting;
  assign take_dump = idle && !block_pending && !host_waiting && dump_valid;

  assign host_region = host_address[23:20];
  assign host_memory = host_region inside {REGION_ACC, REGION_HIST, REGION_PRED};
  assign host_source = (host_region == REGION_ACC) ? 2'd0 : (host_region == REGION_HIST) ? 2'd1 : 2'd2;
  assign host_register = (host_region == REGION_REGS) && (host_address[19:8] == 12'd0);
  assign host_config = host_register && (host_address[7:0] == REG_ACC_CONFIG);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dump_busy <= 1'b0;
      step <= 4'd0;
      dump_take <= 1'b0;
      channel <= 6'd0;
      ms_start <= 5'd0;
      for (int t = 0; t < 3; t++) begin
        part_a_i[t] <= '0;
        part_a_q[t] <= '0;
        part_b_i[t] <= '0;
        part_b_q[t] <= '0;
      end
    end else begin
      dump_take <= take_dump;

      if (take_dump) begin
        dump_busy <= 1'b1;
        step <= 4'd0;
      end else if (dump_busy) begin
        step <= step + 4'd1;
        if (step == 4'(LAST_STEP)) begin
          dump_busy <= 1'b0;
        end
      end

      if (dump_take) begin
        channel <= dump_record.channel;
        ms_start <= dump_record.ms_start;
        part_a_i[0] <= dump_record.a_early_i;
        part_a_q[0] <= dump_record.a_early_q;
        part_a_i[1] <= dump_record.a_prompt_i;
        part_a_q[1] <= dump_record.a_prompt_q;
        part_a_i[2] <= dump_record.a_late_i;
        part_a_q[2] <= dump_record.a_late_q;
        part_b_i[0] <= dump_record.b_early_i;
        part_b_q[0] <= dump_record.b_early_q;
        part_b_i[1] <= dump_record.b_prompt_i;
        part_b_q[1] <= dump_record.b_prompt_q;
        part_b_i[2] <= dump_record.b_late_i;
        part_b_q[2] <= dump_record.b_late_q;
      end
    end
  end

  // Block count and bank swap
  assign next_block_count = 17'(block_count) + 17'd1;
  assign swap = take_block && (next_block_count >= 17'(interval_blocks));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      block_pending <= 1'b0;
      block_count <= 16'd0;
      live_bank <= 1'b0;
      intervals_completed <= 32'd0;
      working_valid <= 64'd0;
      finished_valid <= 64'd0;
      interval_done <= 1'b0;
      interval_blocks <= 16'd0;
      hist_shift <= 4'd0;
    end else begin
      interval_done <= swap;

      if (block_done && run) begin
        block_pending <= 1'b1;
      end else if (take_block) begin
        block_pending <= 1'b0;
      end

      if (swap) begin
        block_count <= 16'd0;
        live_bank <= !live_bank;
        intervals_completed <= intervals_completed + 32'd1;
        finished_valid <= working_valid;
        working_valid <= 64'd0;
      end else if (take_block) begin
        block_count <= next_block_count[15:0];
      end else if (dump_busy && step == 4'(LAST_STEP)) begin
        working_valid[channel] <= 1'b1;
      end

      if (take_host && host_write && host_config) begin
        interval_blocks <= host_write_data[15:0];
        hist_shift <= host_write_data[19:16];
      end
    end
  end

  // Predicted bits, tap sums and history values
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      was_valid <= 1'b0;
      bit_a <= 1'b0;
      bit_b <= 1'b0;
      raw_prompt_i <= '0;
      raw_prompt_q <= '0;
      for (int t = 0; t < 3; t++) begin
        sum_i[t] <= '0;
        sum_q[t] <= '0;
      end
    end else begin
      if (step == 4'd1) begin
        was_valid <= working_valid[channel];
        raw_prompt_i <= 21'(part_a_i[1]) + 21'(part_b_i[1]);
        raw_prompt_q <= 21'(part_a_q[1]) + 21'(part_b_q[1]);
      end

      if (step == 4'd2) begin
        bit_a <= pred_word[channel];
      end

      if (step == 4'd3) begin
        bit_b <= pred_word[channel];
      end

      if (step == 4'd4) begin
        for (int t = 0; t < 3; t++) begin
          sum_i[t] <= signed_part(part_a_i[t], bit_a) + signed_part(part_b_i[t], bit_b);
          sum_q[t] <= signed_part(part_a_q[t], bit_a) + signed_part(part_b_q[t], bit_b);
        end
      end
    end
  end

  // Macro output registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acc_capture <= 1'b0;
      hist_capture <= 1'b0;
      pred_capture <= 1'b0;
      acc_word <= 64'd0;
      hist_word <= 64'd0;
      pred_word <= 64'd0;
    end else begin
      acc_capture <= acc_enable && !acc_write;
      hist_capture <= hist_enable && !hist_write;
      pred_capture <= pred_enable && !pred_write;

      if (acc_capture) begin
        acc_word <= acc_read_data;
      end

      if (hist_capture) begin
        hist_word <= hist_read_data;
      end

      if (pred_capture) begin
        pred_word <= pred_read_data;
      end
    end
  end

  // Accumulator port: three reads, then three writes of the sums
  logic [1:0]  write_tap;
  logic [63:0] old_word;
  logic signed [21:0] tap_sum_i;
  logic signed [21:0] tap_sum_q;
  logic [31:0] new_i;
  logic [31:0] new_q;

  assign write_tap = 2'(step - 4'd5);
  assign old_word = was_valid ? acc_word : 64'd0;
  assign tap_sum_i = (write_tap == 2'd0) ? sum_i[0] : (write_tap == 2'd1) ? sum_i[1] : sum_i[2];
  assign tap_sum_q = (write_tap == 2'd0) ? sum_q[0] : (write_tap == 2'd1) ? sum_q[1] : sum_q[2];
  assign new_i = old_word[31:0] + 32'(tap_sum_i);
  assign new_q = old_word[63:32] + 32'(tap_sum_q);
  assign acc_write_mask = {64{1'b1}};

  // The registers at the inputs of the three macros take the reset in operation at a rising edge of
  // clk, as the macros sample them, and not at once: a macro's inputs change only at its clock
  // edge, and an access in flight completes. In test mode rst_n clears them at once, as every flop.
  always_ff @(posedge clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      acc_enable <= 1'b0;
      acc_write <= 1'b0;
      acc_address <= 9'd0;
      acc_write_data <= 64'd0;
    end else if (!core_rst_n) begin
      acc_enable <= 1'b0;
      acc_write <= 1'b0;
      acc_address <= 9'd0;
      acc_write_data <= 64'd0;
    end else begin
      if (take_host) begin
        acc_enable <= host_region == REGION_ACC;
        acc_write <= host_write;
        acc_address <= host_address[8:0];
        acc_write_data <= host_write_data;
      end else if (dump_busy && step >= 4'd2 && step <= 4'd4) begin
        acc_enable <= was_valid;
        acc_write <= 1'b0;
        acc_address <= {live_bank, channel, 2'(step - 4'd2)};
      end else if (dump_busy && step >= 4'd5 && step <= 4'd7) begin
        acc_enable <= 1'b1;
        acc_write <= 1'b1;
        acc_address <= {live_bank, channel, write_tap};
        acc_write_data <= {new_q, new_i};
      end else begin
        acc_enable <= 1'b0;
      end
    end
  end

  // History port: one masked write of the raw prompt per dump
  always_ff @(posedge clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      hist_enable <= 1'b0;
      hist_write <= 1'b0;
      hist_address <= 9'd0;
      hist_write_data <= 64'd0;
      hist_lanes <= 4'd0;
    end else if (!core_rst_n) begin
      hist_enable <= 1'b0;
      hist_write <= 1'b0;
      hist_address <= 9'd0;
      hist_write_data <= 64'd0;
      hist_lanes <= 4'd0;
    end else begin
      if (take_host) begin
        hist_enable <= host_region == REGION_HIST;
        hist_write <= host_write;
        hist_address <= host_address[8:0];
        hist_write_data <= host_write_data;
        hist_lanes <= 4'b1111;
      end else if (dump_busy && step == 4'd2) begin
        hist_enable <= 1'b1;
        hist_write <= 1'b1;
        hist_address <= {ms_start[4:2], channel};
        hist_write_data <= {4{history_byte(raw_prompt_q, hist_shift), history_byte(raw_prompt_i, hist_shift)}};
        hist_lanes <= 4'b0001 << ms_start[1:0];
      end else begin
        hist_enable <= 1'b0;
      end
    end
  end

  assign hist_write_mask = {{16{hist_lanes[3]}}, {16{hist_lanes[2]}}, {16{hist_lanes[1]}}, {16{hist_lanes[0]}}};

  // Prediction port: words epoch_a and epoch_b, the second only if it differs
  assign pred_write_mask = {64{1'b1}};

  always_ff @(posedge clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      pred_enable <= 1'b0;
      pred_write <= 1'b0;
      pred_address <= 10'd0;
      pred_write_data <= 64'd0;
    end else if (!core_rst_n) begin
      pred_enable <= 1'b0;
      pred_write <= 1'b0;
      pred_address <= 10'd0;
      pred_write_data <= 64'd0;
    end else begin
      if (take_host) begin
        pred_enable <= host_region == REGION_PRED;
        pred_write <= host_write;
        pred_address <= host_address[9:0];
        pred_write_data <= host_write_data;
      end else if (take_dump) begin
        pred_enable <= 1'b1;
        pred_write <= 1'b0;
        pred_address <= dump_record.epoch_a;
      end else if (dump_take) begin
        pred_enable <= dump_record.epoch_b != dump_record.epoch_a;
        pred_address <= dump_record.epoch_b;
      end else begin
        pred_enable <= 1'b0;
      end
    end
  end

  // Host target: registers answer in the cycle after the grant, memories two cycles later.
  // ACC_OVERFLOW is decoded here so that the overflow flags can sit beside the accumulators.
  always_comb begin
    register_value = 64'd0;
    if (host_register) begin
      case (host_address[7:0])
        REG_ACC_VALID: register_value = finished_valid;
        REG_ACC_STATUS: register_value = {16'd0, intervals_completed, 15'd0, live_bank};
        REG_ACC_OVERFLOW: register_value = 64'd0;
        REG_ACC_CONFIG: register_value = {44'd0, hist_shift, interval_blocks};
        default: register_value = 64'd0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accu_grant <= 1'b0;
      accu_read_valid <= 1'b0;
      accu_read_data <= 64'd0;
      host_read_register <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        host_read_memory[i] <= 1'b0;
        host_read_source[i] <= 2'd0;
      end
    end else begin
      accu_grant <= take_host;
      host_read_register <= take_host && !host_write && !host_memory;
      host_read_memory[0] <= take_host && !host_write && host_memory;
      host_read_source[0] <= host_source;
      for (int i = 1; i < 3; i++) begin
        host_read_memory[i] <= host_read_memory[i - 1];
        host_read_source[i] <= host_read_source[i - 1];
      end

      accu_read_valid <= host_read_register || host_read_memory[2];
      if (host_read_register) begin
        accu_read_data <= register_value;
      end else if (host_read_memory[2]) begin
        case (host_read_source[2])
          2'd0: accu_read_data <= acc_word;
          2'd1: accu_read_data <= hist_word;
          default: accu_read_data <= pred_word;
        endcase
      end
    end
  end

endmodule
