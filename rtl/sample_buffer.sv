// Front-end words are written into the filling side. The word is a qualified crossing: it is
// stable from before its toggle flips until the next flip, about 104 cycles later, so it is taken
// straight into the memory input register once the synchronized toggle has moved. The full side
// is read every 16 cycles during a pass and shifted out one sample per cycle.
module sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_rst_n,
  input  logic        xing_rst_n,

  input  logic [63:0] fe_word,
  input  logic        fe_first,
  input  logic        fe_toggle,

  input  logic        passes_busy,
  input  logic        stream_start,
  output logic        block_ready,
  output logic        block_tick,
  output logic        overrun,
  output logic        filling_side,

  output logic        sample_valid,
  output logic [3:0]  sample,
  output logic        sample_first,
  output logic        sample_last,

  input  logic        sb_request,
  input  logic        host_write,
  input  logic [23:0] host_address,
  input  logic [63:0] host_write_data,
  output logic        sb_grant,
  output logic        sb_read_valid,
  output logic [63:0] sb_read_data,

  output logic        sb0_enable,
  output logic        sb0_write,
  output logic [9:0]  sb0_address,
  output logic [63:0] sb0_write_data,
  input  logic [63:0] sb0_read_data,
  output logic        sb1_enable,
  output logic        sb1_write,
  output logic [9:0]  sb1_address,
  output logic [63:0] sb1_write_data,
  input  logic [63:0] sb1_read_data
);

  localparam logic [9:0] LAST_WORD = 10'd1022;

  // Toggle crossing
  logic toggle_sync;
  logic toggle_seen;
  logic word_arrived;

  synchronizer u_toggle_sync (
    .clk      (clk),
    .rst_n    (xing_rst_n),
    .async_in (fe_toggle),
    .sync_out (toggle_sync)
  );

  always_ff @(posedge clk or negedge xing_rst_n) begin
    if (!xing_rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign word_arrived = toggle_sync ^ toggle_seen;

  // Filling side
  logic       in_block;
  logic [9:0] write_address;
  logic       fe_write;
  logic [9:0] fe_address;
  logic       block_complete;

  assign fe_write       = word_arrived && (fe_first || in_block);
  assign fe_address     = fe_first ? 10'd0 : write_address;
  assign block_complete = fe_write && fe_address == LAST_WORD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block      <= 1'b0;
      write_address <= '0;
      filling_side  <= 1'b0;
      block_ready   <= 1'b0;
      block_tick    <= 1'b0;
      overrun       <= 1'b0;
    end else begin
      block_ready <= 1'b0;
      block_tick  <= 1'b0;
      overrun     <= 1'b0;
      if (fe_write) begin
        write_address <= fe_address + 10'd1;
        in_block      <= !block_complete;
      end
      if (block_complete) begin
        block_tick <= 1'b1;
        if (passes_busy) begin
          overrun <= 1'b1;
        end else begin
          filling_side <= ~filling_side;
          block_ready  <= 1'b1;
        end
      end
    end
  end

  // Stream reads of the full side, one word every 16 cycles
  logic       streaming;
  logic [9:0] read_word;
  logic [3:0] read_phase;
  logic       stream_read;

  assign stream_read = streaming && read_phase == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming  <= 1'b0;
      read_word  <= '0;
      read_phase <= '0;
    end else if (stream_start) begin
      streaming  <= 1'b1;
      read_word  <= '0;
      read_phase <= '0;
    end else if (streaming) begin
      read_phase <= read_phase + 4'd1;
      if (read_phase == 4'd15) begin
        read_word <= read_word + 10'd1;
      end
      if (stream_read && read_word == LAST_WORD) begin
        streaming <= 1'b0;
      end
    end
  end

  // Port use per side: stream read, then front-end write, then host
  logic host_side;
  logic side0_busy;
  logic side1_busy;
  logic host_go;

  assign host_side  = host_address[10];
  assign side0_busy = filling_side ? stream_read : fe_write;
  assign side1_busy = filling_side ? fe_write : stream_read;
  assign host_go    = sb_request && !(host_side ? side1_busy : side0_busy);
  assign sb_grant   = host_go;

  // Memory inputs of both sides. In operation the reset clears them at a rising edge of clk, as the
  // macros sample them, and not at once: a macro's inputs change only at its clock edge, and an
  // access completes. In test mode rst_n clears them at once, as every flop.
  always_ff @(posedge clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      sb0_enable     <= 1'b0;
      sb0_write      <= 1'b0;
      sb0_address    <= '0;
      sb0_write_data <= '0;
    end else if (!rst_n) begin
      sb0_enable     <= 1'b0;
      sb0_write      <= 1'b0;
      sb0_address    <= '0;
      sb0_write_data <= '0;
    end else if (side0_busy) begin
      sb0_enable     <= 1'b1;
      sb0_write      <= filling_side == 1'b0;
      sb0_address    <= filling_side == 1'b0 ? fe_address : read_word;
      sb0_write_data <= fe_word;
    end else if (host_go && !host_side) begin
      sb0_enable     <= 1'b1;
      sb0_write      <= host_write;
      sb0_address    <= host_address[9:0];
      sb0_write_data <= host_write_data;
    end else begin
      sb0_enable     <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      sb1_enable     <= 1'b0;
      sb1_write      <= 1'b0;
      sb1_address    <= '0;
      sb1_write_data <= '0;
    end else if (!rst_n) begin
      sb1_enable     <= 1'b0;
      sb1_write      <= 1'b0;
      sb1_address    <= '0;
      sb1_write_data <= '0;
    end else if (side1_busy) begin
      sb1_enable     <= 1'b1;
      sb1_write      <= filling_side == 1'b1;
      sb1_address    <= filling_side == 1'b1 ? fe_address : read_word;
      sb1_write_data <= fe_word;
    end else if (host_go && host_side) begin
      sb1_enable     <= 1'b1;
      sb1_write      <= host_write;
      sb1_address    <= host_address[9:0];
      sb1_write_data <= host_write_data;
    end else begin
      sb1_enable     <= 1'b0;
    end
  end

  // Output registers at the macro pins, no logic in front
  logic [63:0] read_register0;
  logic [63:0] read_register1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_register0 <= '0;
      read_register1 <= '0;
    end else begin
      read_register0 <= sb0_read_data;
      read_register1 <= sb1_read_data;
    end
  end

  // Read return three cycles after the access
  logic [2:0] stream_pending;
  logic [2:0] stream_first_pending;
  logic [2:0] stream_last_pending;
  logic [2:0] host_pending;
  logic [2:0] host_side_pending;
  logic       stream_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_pending       <= '0;
      stream_first_pending <= '0;
      stream_last_pending  <= '0;
      host_pending         <= '0;
      host_side_pending    <= '0;
    end else begin
      stream_pending       <= {stream_pending[1:0], stream_read};
      stream_first_pending <= {stream_first_pending[1:0], stream_read && read_word == 10'd0};
      stream_last_pending  <= {stream_last_pending[1:0], stream_read && read_word == LAST_WORD};
      host_pending         <= {host_pending[1:0], host_go && !host_write};
      host_side_pending    <= {host_side_pending[1:0], host_side};
    end
  end

  // The reading side cannot change while a pass streams
  assign stream_side   = ~filling_side;
  assign sb_read_valid = host_pending[2];
  assign sb_read_data  = host_side_pending[2] ? read_register1 : read_register0;

  // Sample shift register
  logic [63:0] shift_data;
  logic [4:0]  shift_count;
  logic        shift_first;
  logic        shift_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_data  <= '0;
      shift_count <= '0;
      shift_first <= 1'b0;
      shift_last  <= 1'b0;
    end else if (stream_pending[2]) begin
      shift_data  <= stream_side ? read_register1 : read_register0;
      shift_count <= 5'd16;
      shift_first <= stream_first_pending[2];
      shift_last  <= stream_last_pending[2];
    end else if (shift_count != 5'd0) begin
      shift_data  <= {4'd0, shift_data[63:4]};
      shift_count <= shift_count - 5'd1;
    end
  end

  assign sample_valid = shift_count != 5'd0;
  assign sample       = shift_data[3:0];
  assign sample_first = shift_first && shift_count == 5'd16;
  assign sample_last  = shift_last && shift_count == 5'd1;

endmodule
