// One channel per pass. Stage A advances both phase accumulators and wipes the carrier off the
// sample, stage B runs the code generator one cycle behind the code phase carry, and stage C adds
// into the integrators. The context chain register carries loads east and stores west, and the
// dump register is one stage of the eastward dump chain.
module corr_lane
  import wabash_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sample_valid,
  input  logic [3:0]  sample,

  input  logic        dump_capture,
  input  logic [5:0]  slot_base,

  input  logic        load_mode,
  input  logic        store_capture,
  input  logic        store_word,
  input  logic        store_shift,

  input  logic        west_valid,
  input  logic [3:0]  west_lane,
  input  logic [1:0]  west_word,
  input  logic [63:0] west_data,
  input  logic        east_valid,
  input  logic [3:0]  east_lane,
  input  logic [1:0]  east_word,
  input  logic [63:0] east_data,
  output logic        chain_valid,
  output logic [3:0]  chain_lane,
  output logic [1:0]  chain_word,
  output logic [63:0] chain_data,

  input  logic        dump_shift,
  input  logic        dump_west_valid,
  input  dump_t       dump_west,
  output logic        dump_valid,
  output dump_t       dump_record
);

  localparam logic [3:0] LANE_TAG = 4'(INDEX);

  logic lane_clk;
  logic active;
  logic busy;

  assign busy = active | dump_capture | dump_shift | load_mode | store_capture | store_shift;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Channel state
  logic [31:0] carrier_rate;
  logic [31:0] code_rate;
  logic [31:0] carrier_phase;
  logic [31:0] code_phase;
  logic [9:0]  g1;
  logic [9:0]  g2;
  logic [9:0]  chip;
  logic [4:0]  ms;
  logic [9:0]  bit_epoch;
  logic [3:0]  tap_a;
  logic [3:0]  tap_b;
  logic        half_chip;
  logic        prompt_bit;
  logic        late_bit;
  logic [4:0]  ms_start;
  logic [9:0]  epoch_a;
  logic [1:0]  epochs;

  logic load_hit;
  assign load_hit = load_mode & chain_valid & (chain_lane == LANE_TAG);

  // Stage A: carrier wipeoff and phase accumulators
  logic               advance;
  logic signed [4:0]  cosine;
  logic signed [4:0]  sine;
  logic signed [4:0]  sample_i;
  logic signed [4:0]  sample_q;
  logic signed [4:0]  wipe_i;
  logic signed [4:0]  wipe_q;
  logic [32:0]        code_sum;

  assign advance = sample_valid & active;

  always_comb begin
    case (carrier_phase[31:29])
      3'd0:    {cosine, sine} = {5'sd2, 5'sd1};
      3'd1:    {cosine, sine} = {5'sd1, 5'sd2};
      3'd2:    {cosine, sine} = {-5'sd1, 5'sd2};
      3'd3:    {cosine, sine} = {-5'sd2, 5'sd1};
      3'd4:    {cosine, sine} = {-5'sd2, -5'sd1};
      3'd5:    {cosine, sine} = {-5'sd1, -5'sd2};
      3'd6:    {cosine, sine} = {5'sd1, -5'sd2};
      default: {cosine, sine} = {5'sd2, -5'sd1};
    endcase
  end

  // Sign and magnitude: bit 1 negative, bit 0 selects 3 over 1
  assign sample_i = sample[3] ? (sample[2] ? -5'sd3 : -5'sd1) : (sample[2] ? 5'sd3 : 5'sd1);
  assign sample_q = sample[1] ? (sample[0] ? -5'sd3 : -5'sd1) : (sample[0] ? 5'sd3 : 5'sd1);

  assign wipe_i = sample_i * cosine + sample_q * sine;
  assign wipe_q = sample_q * cosine - sample_i * sine;

  assign code_sum = {1'b0, code_phase} + {1'b0, code_rate};

  logic              valid_b;
  logic              tick_b;
  logic signed [4:0] wipe_i_b;
  logic signed [4:0] wipe_q_b;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_phase <= '0;
      code_phase    <= '0;
      valid_b       <= 1'b0;
      tick_b        <= 1'b0;
      wipe_i_b      <= '0;
      wipe_q_b      <= '0;
    end else begin
      valid_b  <= advance;
      tick_b   <= advance & code_sum[32];
      wipe_i_b <= wipe_i;
      wipe_q_b <= wipe_q;
      if (load_hit && chain_word == 2'd1) begin
        carrier_phase <= chain_data[31:0];
        code_phase    <= chain_data[63:32];
      end else if (advance) begin
        carrier_phase <= carrier_phase + carrier_rate;
        code_phase    <= code_sum[31:0];
      end
    end
  end

  // Stage B: code generator
  // Taps 0 and 11 to 15 select a zero
  function automatic logic tap_bit(input logic [9:0] state, input logic [3:0] tap);
    logic [15:0] padded;
    padded = {5'd0, state, 1'b0};
    return padded[tap];
  endfunction

  logic early_bit;
  logic chip_wrap;
  logic epoch_event;
  logic first_epoch;
  logic g1_feedback;
  logic g2_feedback;

  assign early_bit   = g1[9] ^ tap_bit(g2, tap_a) ^ tap_bit(g2, tap_b);
  assign g1_feedback = g1[2] ^ g1[9];
  assign g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9];
  assign chip_wrap   = chip >= 10'd1022;
  assign epoch_event = tick_b & half_chip & chip_wrap;
  assign first_epoch = epoch_event & (epochs == 2'd0);

  logic              valid_c;
  logic              split_c;
  logic              early_c;
  logic              prompt_c;
  logic              late_c;
  logic signed [4:0] wipe_i_c;
  logic signed [4:0] wipe_q_c;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      g1         <= '0;
      g2         <= '0;
      chip       <= '0;
      ms         <= '0;
      bit_epoch  <= '0;
      tap_a      <= '0;
      tap_b      <= '0;
      half_chip  <= 1'b0;
      prompt_bit <= 1'b0;
      late_bit   <= 1'b0;
      ms_start   <= '0;
      epoch_a    <= '0;
      epochs     <= '0;
    end else if (load_hit && chain_word == 2'd2) begin
      g1         <= chain_data[CODE_G1_LSB +: 10];
      g2         <= chain_data[CODE_G2_LSB +: 10];
      chip       <= chain_data[CODE_CHIP_LSB +: 10];
      ms         <= chain_data[CODE_MS_LSB +: 5];
      bit_epoch  <= chain_data[CODE_EPOCH_LSB +: 10];
      tap_a      <= chain_data[CODE_TAP_A_LSB +: 4];
      tap_b      <= chain_data[CODE_TAP_B_LSB +: 4];
      half_chip  <= chain_data[CODE_HALF_BIT];
      prompt_bit <= chain_data[CODE_PROMPT_BIT];
      late_bit   <= chain_data[CODE_LATE_BIT];
      ms_start   <= chain_data[CODE_MS_LSB +: 5];
      epoch_a    <= chain_data[CODE_EPOCH_LSB +: 10];
    end else if (dump_capture) begin
      epochs <= '0;
    end else if (tick_b) begin
      late_bit   <= prompt_bit;
      prompt_bit <= early_bit;
      half_chip  <= ~half_chip;
      if (half_chip) begin
        g1   <= {g1[8:0], g1_feedback};
        g2   <= {g2[8:0], g2_feedback};
        chip <= chip_wrap ? 10'd0 : chip + 10'd1;
      end
      if (epoch_event) begin
        ms        <= (ms >= 5'd19) ? 5'd0 : ms + 5'd1;
        bit_epoch <= (ms >= 5'd19) ? bit_epoch + 10'd1 : bit_epoch;
        if (epochs != 2'd2) begin
          epochs <= epochs + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c  <= 1'b0;
      split_c  <= 1'b0;
      early_c  <= 1'b0;
      prompt_c <= 1'b0;
      late_c   <= 1'b0;
      wipe_i_c <= '0;
      wipe_q_c <= '0;
    end else begin
      valid_c  <= valid_b;
      split_c  <= first_epoch;
      early_c  <= early_bit;
      prompt_c <= prompt_bit;
      late_c   <= late_bit;
      wipe_i_c <= wipe_i_b;
      wipe_q_c <= wipe_q_b;
    end
  end

  // Stage C: integrators, part B running and part A held from the first epoch
  logic signed [19:0] integrator [6];
  logic signed [19:0] part_a [6];
  logic signed [19:0] term [6];
  logic signed [19:0] total [6];
  logic        [2:0]  replica;

  // Code bit 1 is the replica value -1
  assign replica = {late_c, prompt_c, early_c};

  always_comb begin
    for (int tap = 0; tap < 3; tap++) begin
      term[2 * tap]     = replica[tap] ? -20'(wipe_i_c) : 20'(wipe_i_c);
      term[2 * tap + 1] = replica[tap] ? -20'(wipe_q_c) : 20'(wipe_q_c);
    end
    for (int index = 0; index < 6; index++) begin
      total[index] = integrator[index] + term[index];
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 6; index++) begin
        integrator[index] <= '0;
        part_a[index]     <= '0;
      end
    end else if (dump_capture) begin
      for (int index = 0; index < 6; index++) begin
        integrator[index] <= '0;
        part_a[index]     <= '0;
      end
    end else if (valid_c) begin
      for (int index = 0; index < 6; index++) begin
        integrator[index] <= split_c ? 20'sd0 : total[index];
        if (split_c) begin
          part_a[index] <= total[index];
        end
      end
    end
  end

  // Rates load from word 0
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_rate <= '0;
      code_rate    <= '0;
    end else if (load_hit && chain_word == 2'd0) begin
      carrier_rate <= chain_data[31:0];
      code_rate    <= chain_data[63:32];
    end
  end

  // A load makes the lane active until its word 2 store is captured
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (load_hit) begin
      active <= 1'b1;
    end else if (store_capture && store_word) begin
      active <= 1'b0;
    end
  end

  // Context chain: loads move east in load mode, stores shift west on the port's enable
  logic [63:0] store_data;

  assign store_data = store_word
                    ? {8'd0, late_bit, prompt_bit, half_chip, tap_b, tap_a, bit_epoch, ms, chip, g2, g1}
                    : {code_phase, carrier_phase};

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
      chain_lane  <= '0;
      chain_word  <= '0;
      chain_data  <= '0;
    end else if (store_capture) begin
      chain_valid <= active;
      chain_lane  <= LANE_TAG;
      chain_word  <= store_word ? 2'd2 : 2'd1;
      chain_data  <= store_data;
    end else if (store_shift) begin
      chain_valid <= east_valid;
      chain_lane  <= east_lane;
      chain_word  <= east_word;
      chain_data  <= east_data;
    end else if (load_mode) begin
      chain_valid <= west_valid;
      chain_lane  <= west_lane;
      chain_word  <= west_word;
      chain_data  <= west_data;
    end
  end

  // Dump chain stage
  logic [5:0] channel;
  logic [9:0] epoch_b;

  assign channel = slot_base + 6'(INDEX);
  assign epoch_b = (epochs != 2'd0 && ms_start >= 5'd19) ? epoch_a + 10'd1 : epoch_a;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid  <= 1'b0;
      dump_record <= '0;
    end else if (dump_capture) begin
      dump_valid              <= active;
      dump_record.channel     <= channel;
      dump_record.epochs      <= epochs;
      dump_record.epoch_a     <= epoch_a;
      dump_record.epoch_b     <= epoch_b;
      dump_record.ms_start    <= ms_start;
      dump_record.a_early_i   <= part_a[0];
      dump_record.a_early_q   <= part_a[1];
      dump_record.a_prompt_i  <= part_a[2];
      dump_record.a_prompt_q  <= part_a[3];
      dump_record.a_late_i    <= part_a[4];
      dump_record.a_late_q    <= part_a[5];
      dump_record.b_early_i   <= integrator[0];
      dump_record.b_early_q   <= integrator[1];
      dump_record.b_prompt_i  <= integrator[2];
      dump_record.b_prompt_q  <= integrator[3];
      dump_record.b_late_i    <= integrator[4];
      dump_record.b_late_q    <= integrator[5];
    end else if (dump_shift) begin
      dump_valid  <= dump_west_valid;
      dump_record <= dump_west;
    end
  end

endmodule
