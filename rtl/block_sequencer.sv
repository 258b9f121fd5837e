// Runs the passes of one block. Each pass with an enabled slot is preceded by a boundary that
// dumps and stores the previous pass's channels and loads the next ones, and the block ends with
// a boundary that only stores. The block is done once every dump has left the lanes.
module block_sequencer #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             run,
  input  logic [63:0]      chan_enable,
  input  logic             block_ready,
  output logic             passes_busy,

  output logic             boundary_start,
  output logic             store_enable,
  output logic [5:0]       store_slot_base,
  output logic             load_enable,
  output logic [5:0]       load_slot_base,
  output logic [LANES-1:0] load_lanes,
  input  logic             boundary_done,

  output logic             stream_start,
  input  logic             sample_first,
  input  logic             sample_last,

  output logic             dump_capture,
  output logic [5:0]       dump_slot_base,
  input  logic             dumps_pending,
  output logic             block_done,

  output logic             pass_done,
  output logic [31:0]      pass_cycles
);

  // Samples leave the buffer, cross the broadcast register and pass three lane stages
  localparam int LANE_LATENCY = 4;
  localparam int PASSES       = 6;

  typedef enum logic [2:0] {
    IDLE,
    FIND,
    DUMP,
    BOUNDARY,
    WAIT_BOUNDARY,
    STREAM,
    DRAIN,
    FINISH
  } state_t;

  state_t     state;
  logic [2:0] pass;
  logic [2:0] previous_pass;
  logic       have_previous;
  logic       found;
  logic [2:0] drain_count;
  logic [15:0] cycle_count;

  logic [LANES-1:0] pass_enable;
  logic [5:0]       pass_base;
  logic [5:0]       previous_base;

  assign pass_base     = 6'(pass) * 6'(LANES);
  assign previous_base = 6'(previous_pass) * 6'(LANES);
  assign pass_enable   = pass < 3'(PASSES) ? chan_enable[pass_base +: LANES] : '0;
  assign passes_busy   = state != IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      pass            <= '0;
      previous_pass   <= '0;
      have_previous   <= 1'b0;
      found           <= 1'b0;
      drain_count     <= '0;
      boundary_start  <= 1'b0;
      store_enable    <= 1'b0;
      store_slot_base <= '0;
      load_enable     <= 1'b0;
      load_slot_base  <= '0;
      load_lanes      <= '0;
      stream_start    <= 1'b0;
      dump_capture    <= 1'b0;
      dump_slot_base  <= '0;
      block_done      <= 1'b0;
    end else begin
      boundary_start <= 1'b0;
      stream_start   <= 1'b0;
      dump_capture   <= 1'b0;
      block_done     <= 1'b0;
      case (state)
        IDLE: begin
          if (block_ready) begin
            state         <= FIND;
            pass          <= '0;
            have_previous <= 1'b0;
          end
        end

        // One pass index per cycle; enables are taken here, at the start of each pass
        FIND: begin
          if (pass == 3'(PASSES) || pass_enable != '0) begin
            found      <= pass != 3'(PASSES);
            load_lanes <= pass_enable;
            if (have_previous) begin
              state <= DUMP;
            end else if (pass != 3'(PASSES)) begin
              state <= BOUNDARY;
            end else begin
              state <= FINISH;
            end
          end else begin
            pass <= pass + 3'd1;
          end
        end

        DUMP: begin
          if (!dumps_pending) begin
            dump_capture   <= 1'b1;
            dump_slot_base <= previous_base;
            state          <= BOUNDARY;
          end
        end

        BOUNDARY: begin
          boundary_start  <= 1'b1;
          store_enable    <= have_previous;
          store_slot_base <= previous_base;
          load_enable     <= found;
          load_slot_base  <= pass_base;
          state           <= WAIT_BOUNDARY;
        end

        WAIT_BOUNDARY: begin
          if (boundary_done) begin
            if (found) begin
              stream_start <= 1'b1;
              state        <= STREAM;
            end else begin
              state <= FINISH;
            end
          end
        end

        STREAM: begin
          if (sample_last) begin
            state       <= DRAIN;
            drain_count <= 3'(LANE_LATENCY);
          end
        end

        DRAIN: begin
          if (drain_count == 3'd0) begin
            have_previous <= 1'b1;
            previous_pass <= pass;
            pass          <= pass + 3'd1;
            state         <= FIND;
          end else begin
            drain_count <= drain_count - 3'd1;
          end
        end

        // The last dump was captured before the final stores, so the chain already holds it
        FINISH: begin
          if (!dumps_pending) begin
            block_done <= run;
            state      <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Pass length, first sample to last inclusive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      pass_done   <= 1'b0;
      pass_cycles <= '0;
    end else begin
      pass_done <= 1'b0;
      if (sample_first) begin
        cycle_count <= 16'd1;
      end else if (sample_last) begin
        cycle_count <= 16'd0;
      end else if (cycle_count != 16'd0) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (sample_last) begin
        pass_done   <= 1'b1;
        pass_cycles <= 32'(cycle_count) + 32'd1;
      end
    end
  end

endmodule
