// Owner of the context memory. One access per cycle goes to a host that has waited 31 cycles,
// else to the projection, else to the lanes' boundary traffic, else to a waiting host. At a pass
// boundary the lanes' words 1 and 2 shift west off the chain into a two-entry buffer and are
// written unless the host has written that word since, then words 0 to 2 of the next channels
// are read and sent east.
module context_port #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_rst_n,

  input  logic             ctx_request,
  input  logic             host_write,
  input  logic [23:0]      host_address,
  input  logic [63:0]      host_write_data,
  output logic             ctx_grant,
  output logic             ctx_read_valid,
  output logic [63:0]      ctx_read_data,

  input  logic             proj_request,
  input  logic             proj_write,
  input  logic [7:0]       proj_address,
  input  logic [63:0]      proj_write_data,
  output logic             proj_grant,
  output logic             proj_read_valid,
  output logic [63:0]      proj_read_data,

  input  logic             boundary_start,
  input  logic             store_enable,
  input  logic [5:0]       store_slot_base,
  input  logic             load_enable,
  input  logic [5:0]       load_slot_base,
  input  logic [LANES-1:0] load_lanes,
  output logic             boundary_done,

  output logic             store_capture,
  output logic             store_word,
  output logic             store_shift,
  output logic             load_mode,
  output logic             entry_valid,
  output logic [3:0]       entry_lane,
  output logic [1:0]       entry_word,
  output logic [63:0]      entry_data,
  input  logic             head_valid,
  input  logic [3:0]       head_lane,
  input  logic [1:0]       head_word,
  input  logic [63:0]      head_data,

  output logic             sram_enable,
  output logic             sram_write,
  output logic [7:0]       sram_address,
  output logic [63:0]      sram_write_data,
  output logic [63:0]      sram_write_mask,
  input  logic [63:0]      sram_read_data
);

  localparam logic [63:0] CODE_WORD_MASK = {8'h00, {56{1'b1}}};
  localparam int          LAND_DELAY     = 3;

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    SHIFT,
    DRAIN,
    LOAD,
    LAND
  } phase_t;

  phase_t           phase;
  logic             second_word;
  logic [3:0]       shifts_left;
  logic [5:0]       store_base;
  logic [5:0]       load_base;
  logic [LANES-1:0] load_set;
  logic             load_pending;
  logic [1:0]       load_word;
  logic [3:0]       load_lane;
  logic [3:0]       land_count;

  // Store buffer
  logic        buffer_valid [2];
  logic [7:0]  buffer_address [2];
  logic [63:0] buffer_data [2];
  logic [1:0]  buffer_count;
  logic        buffer_push;
  logic        buffer_pop;
  logic [1:0]  buffer_count_next;

  // Host write mask, one bit per slot for words 1 and 2
  logic [63:0] mask_phase;
  logic [63:0] mask_code;
  logic        head_masked;

  assign head_masked = buffer_address[0][7:6] == 2'd2 ? mask_code[buffer_address[0][5:0]]
                                                      : mask_phase[buffer_address[0][5:0]];

  // Arbitration
  logic [4:0] host_wait;
  logic       load_active;
  logic       load_request;
  logic       lane_request;
  logic       host_go;
  logic       proj_go;
  logic       store_go;
  logic       load_go;
  logic [5:0] load_slot;
  logic [15:0] load_set_wide;

  assign load_set_wide = 16'(load_set);
  assign load_active  = load_set_wide[load_lane];
  assign load_request = phase == LOAD && load_active;
  assign lane_request = buffer_valid[0] || load_request;
  assign host_go      = ctx_request && (host_wait == 5'd31 || !(proj_request || lane_request));
  assign proj_go      = proj_request && !host_go;
  assign store_go     = buffer_valid[0] && !host_go && !proj_request;
  assign load_go      = load_request && !buffer_valid[0] && !host_go && !proj_request;
  assign load_slot    = load_base + 6'(load_lane);

  assign ctx_grant  = host_go;
  assign proj_grant = proj_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait <= '0;
    end else if (ctx_request && !host_go) begin
      host_wait <= host_wait + 5'd1;
    end else begin
      host_wait <= '0;
    end
  end

  // Memory inputs. In operation the reset clears them at a rising edge of clk, as the macro samples
  // them, and not at once: the macro's inputs change only at its clock edge, and an access in
  // flight completes. In test mode rst_n clears them at once, as every flop.
  always_ff @(posedge clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      sram_enable     <= 1'b0;
      sram_write      <= 1'b0;
      sram_address    <= '0;
      sram_write_data <= '0;
      sram_write_mask <= '0;
    end else if (!rst_n) begin
      sram_enable     <= 1'b0;
      sram_write      <= 1'b0;
      sram_address    <= '0;
      sram_write_data <= '0;
      sram_write_mask <= '0;
    end else if (host_go) begin
      sram_enable     <= 1'b1;
      sram_write      <= host_write;
      sram_address    <= host_address[7:0];
      sram_write_data <= host_write_data;
      sram_write_mask <= '1;
    end else if (proj_go) begin
      sram_enable     <= 1'b1;
      sram_write      <= proj_write;
      sram_address    <= proj_address;
      sram_write_data <= proj_write_data;
      sram_write_mask <= '1;
    end else if (store_go) begin
      sram_enable     <= !head_masked;
      sram_write      <= 1'b1;
      sram_address    <= buffer_address[0];
      sram_write_data <= buffer_data[0];
      sram_write_mask <= buffer_address[0][7:6] == 2'd2 ? CODE_WORD_MASK : '1;
    end else if (load_go) begin
      sram_enable     <= 1'b1;
      sram_write      <= 1'b0;
      sram_address    <= {load_word, load_slot};
    end else begin
      sram_enable     <= 1'b0;
    end
  end

  // Mask: set by host writes, cleared by the lanes' load reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_phase <= '0;
      mask_code  <= '0;
    end else if (host_go && host_write) begin
      if (host_address[7:6] == 2'd1) begin
        mask_phase[host_address[5:0]] <= 1'b1;
      end
      if (host_address[7:6] == 2'd2) begin
        mask_code[host_address[5:0]] <= 1'b1;
      end
    end else if (load_go) begin
      if (load_word == 2'd1) begin
        mask_phase[load_slot] <= 1'b0;
      end
      if (load_word == 2'd2) begin
        mask_code[load_slot] <= 1'b0;
      end
    end
  end

  // Read return, fixed three cycles after the grant
  typedef enum logic [1:0] {
    TO_NONE,
    TO_HOST,
    TO_PROJECTION,
    TO_LANE
  } target_t;

  target_t     target [3];
  logic [3:0]  tag_lane [3];
  logic [1:0]  tag_word [3];
  logic [63:0] read_register;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        target[stage]   <= TO_NONE;
        tag_lane[stage] <= '0;
        tag_word[stage] <= '0;
      end
    end else begin
      if (host_go && !host_write) begin
        target[0] <= TO_HOST;
      end else if (proj_go && !proj_write) begin
        target[0] <= TO_PROJECTION;
      end else if (load_go) begin
        target[0] <= TO_LANE;
      end else begin
        target[0] <= TO_NONE;
      end
      tag_lane[0] <= load_lane;
      tag_word[0] <= load_word;
      for (int stage = 1; stage < 3; stage++) begin
        target[stage]   <= target[stage - 1];
        tag_lane[stage] <= tag_lane[stage - 1];
        tag_word[stage] <= tag_word[stage - 1];
      end
    end
  end

  // Output register at the macro pins, no logic in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_register <= '0;
    end else begin
      read_register <= sram_read_data;
    end
  end

  assign ctx_read_valid  = target[2] == TO_HOST;
  assign ctx_read_data   = read_register;
  assign proj_read_valid = target[2] == TO_PROJECTION;
  assign proj_read_data  = read_register;
  assign entry_valid     = target[2] == TO_LANE;
  assign entry_lane      = tag_lane[2];
  assign entry_word      = tag_word[2];
  assign entry_data      = read_register;

  // Store buffer fed by the chain head
  assign buffer_push       = store_shift && head_valid;
  assign buffer_pop        = store_go;
  assign buffer_count_next = buffer_count + 2'(buffer_push) - 2'(buffer_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
      for (int entry = 0; entry < 2; entry++) begin
        buffer_valid[entry]   <= 1'b0;
        buffer_address[entry] <= '0;
        buffer_data[entry]    <= '0;
      end
    end else begin
      buffer_count <= buffer_count_next;
      if (buffer_pop) begin
        buffer_valid[0]   <= buffer_valid[1];
        buffer_address[0] <= buffer_address[1];
        buffer_data[0]    <= buffer_data[1];
        buffer_valid[1]   <= 1'b0;
      end
      if (buffer_push) begin
        if (!buffer_valid[0] || (buffer_pop && !buffer_valid[1])) begin
          buffer_valid[0]   <= 1'b1;
          buffer_address[0] <= {head_word, store_base + 6'(head_lane)};
          buffer_data[0]    <= head_data;
        end else begin
          buffer_valid[1]   <= 1'b1;
          buffer_address[1] <= {head_word, store_base + 6'(head_lane)};
          buffer_data[1]    <= head_data;
        end
      end
    end
  end

  // Boundary sequence
  logic shift_next;
  logic last_load;

  assign shift_next = phase == SHIFT && shifts_left != 4'd0 && buffer_count_next <= 2'd1;
  assign last_load  = load_word == 2'd2 && load_lane == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase              <= IDLE;
      second_word        <= 1'b0;
      shifts_left        <= '0;
      store_base         <= '0;
      load_base          <= '0;
      load_set           <= '0;
      load_pending <= 1'b0;
      load_word          <= '0;
      load_lane          <= '0;
      land_count         <= '0;
      store_capture      <= 1'b0;
      store_word         <= 1'b0;
      store_shift        <= 1'b0;
      load_mode          <= 1'b0;
      boundary_done      <= 1'b0;
    end else begin
      store_capture <= 1'b0;
      store_shift   <= shift_next;
      boundary_done <= 1'b0;
      case (phase)
        IDLE: begin
          if (boundary_start) begin
            store_base         <= store_slot_base;
            load_base          <= load_slot_base;
            load_set           <= load_enable ? load_lanes : '0;
            load_pending <= load_enable;
            second_word        <= 1'b0;
            if (store_enable) begin
              phase <= CAPTURE;
            end else if (load_enable) begin
              phase <= LOAD;
              load_mode <= 1'b1;
              load_word <= 2'd0;
              load_lane <= 4'(LANES - 1);
            end else begin
              boundary_done <= 1'b1;
            end
          end
        end

        CAPTURE: begin
          store_capture <= 1'b1;
          store_word    <= second_word;
          shifts_left   <= 4'(LANES);
          phase         <= SHIFT;
        end

        // The first shift waits a cycle so that the chain holds the captured words
        SHIFT: begin
          if (shift_next) begin
            shifts_left <= shifts_left - 4'd1;
          end
          if (shifts_left == 4'd0 && !store_shift) begin
            if (!second_word) begin
              second_word <= 1'b1;
              phase       <= CAPTURE;
            end else begin
              phase <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (buffer_count == 2'd0) begin
            if (load_pending) begin
              phase     <= LOAD;
              load_mode <= 1'b1;
              load_word <= 2'd0;
              load_lane <= 4'(LANES - 1);
            end else begin
              phase         <= IDLE;
              boundary_done <= 1'b1;
            end
          end
        end

        // Farthest lane first, so the last read lands at lane 0
        LOAD: begin
          if (load_go || !load_active) begin
            if (last_load) begin
              phase         <= LAND;
              land_count    <= 4'(LAND_DELAY);
              boundary_done <= 1'b1;
            end else if (load_lane == 4'd0) begin
              load_lane <= 4'(LANES - 1);
              load_word <= load_word + 2'd1;
            end else begin
              load_lane <= load_lane - 4'd1;
            end
          end
        end

        // Loads still travelling east; the samples of the pass reach the lanes later than these
        LAND: begin
          if (land_count == 4'd0) begin
            phase     <= IDLE;
            load_mode <= 1'b0;
          end else begin
            land_count <= land_count - 4'd1;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

endmodule
