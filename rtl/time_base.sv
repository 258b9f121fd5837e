// Counts blocks and the core cycles within the current block, stamps the rising edge of ins_mark and
// drives pps. The stamp registers take the counts at the third clock edge after the one at which the
// first synchronizer stage takes the mark. pps rises on the edge that ends an armed match of PPS_TIME
// and stays high for 10,600 cycles.
module time_base (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        ins_mark,
  input  logic        block_tick,
  input  logic        pps_enable,
  input  logic [31:0] pps_block,
  input  logic [16:0] pps_offset,
  input  logic        pps_arm,
  output logic        pps,
  output logic [31:0] now_block,
  output logic [16:0] now_cycle,
  output logic        ins_event,
  output logic [31:0] ins_block,
  output logic [16:0] ins_cycle
);

  localparam logic [13:0] PPS_CYCLES = 14'd10600;

  logic        mark_sync;
  logic        mark_last;
  logic        mark_rise;
  logic        mark_stamp;
  logic        pps_armed;
  logic        pps_match;
  logic [13:0] pps_remaining;

  // Block and cycle counters; the cycle count stops at its maximum if blocks stop arriving
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      now_block <= '0;
      now_cycle <= '0;
    end else if (block_tick) begin
      now_block <= now_block + 32'd1;
      now_cycle <= '0;
    end else if (now_cycle != '1) begin
      now_cycle <= now_cycle + 17'd1;
    end
  end

  // INS time mark; reset high so a mark held high through reset is not counted
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_mark_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (ins_mark),
    .sync_out (mark_sync)
  );

  assign mark_rise = mark_sync && !mark_last;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mark_last  <= 1'b1;
      mark_stamp <= 1'b0;
      ins_event  <= 1'b0;
      ins_block  <= '0;
      ins_cycle  <= '0;
    end else begin
      mark_last  <= mark_sync;
      mark_stamp <= mark_rise;
      ins_event  <= mark_stamp;
      if (mark_stamp) begin
        ins_block <= now_block;
        ins_cycle <= now_cycle;
      end
    end
  end

  // One pulse per second
  assign pps_match = pps_armed && pps_enable && (now_block == pps_block) && (now_cycle == pps_offset);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pps_armed     <= 1'b0;
      pps           <= 1'b0;
      pps_remaining <= '0;
    end else begin
      if (pps_arm) begin
        pps_armed <= 1'b1;
      end else if (pps_match) begin
        pps_armed <= 1'b0;
      end

      if (pps_match) begin
        pps           <= 1'b1;
        pps_remaining <= PPS_CYCLES - 14'd1;
      end else if (pps_remaining != '0) begin
        pps_remaining <= pps_remaining - 14'd1;
      end else begin
        pps <= 1'b0;
      end
    end
  end

endmodule
