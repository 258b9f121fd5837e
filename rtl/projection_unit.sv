// Reloads the carrier and code rate words of every aided channel slot from the committed velocity.
// A commit copies the velocity and the aiding mask, then the unit reads context word 3 of each aided
// slot in ascending order and writes word 0. The arithmetic takes a slot every second cycle and
// shares its multipliers: the velocity times the low bytes of the line of sight, then times the high
// bytes, then the speed times the carrier scale and then the code scale. The port alternates writes
// and reads at that rate, so one word waits in front of the arithmetic and one rate word for the port.
module projection_unit (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        commit,
  input  logic [23:0] vel_x,
  input  logic [23:0] vel_y,
  input  logic [23:0] vel_z,
  input  logic [31:0] clock_drift,
  input  logic [31:0] carrier_base,
  input  logic [31:0] code_base,
  input  logic [23:0] carrier_scale,
  input  logic [23:0] code_scale,
  input  logic [63:0] chan_aiding,
  output logic        proj_request,
  output logic        proj_write,
  output logic [7:0]  proj_address,
  output logic [63:0] proj_write_data,
  input  logic        proj_grant,
  input  logic        proj_read_valid,
  input  logic [63:0] proj_read_data,
  output logic        reload_busy,
  output logic        commit_pending,
  output logic        reload_done,
  output logic [31:0] reload_cycles,
  output logic        commit_overrun
);

  // Reads issued and not yet taken by the arithmetic. Three cover the read latency.
  localparam int CREDITS = 3;

  // Lowest set bit of a slot mask, as a two-level priority tree
  function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [5:0] first_slot(input logic [63:0] mask);
    logic [7:0] group_any;
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |mask[8*g +: 8];
    end
    group = first_of_eight(group_any);
    return {group, first_of_eight(mask[8*group +: 8])};
  endfunction

  logic               busy;
  logic               pending;
  logic [7:0]         cycle_count;
  logic [7:0]         reload_length;
  logic [63:0]        read_mask;
  logic [1:0]         outstanding;

  logic signed [23:0] velocity_x;
  logic signed [23:0] velocity_y;
  logic signed [23:0] velocity_z;
  logic signed [31:0] drift;

  logic               start;
  logic               start_empty;
  logic [63:0]        read_source;
  logic [5:0]         read_slot;
  logic               request_free;
  logic               can_read;
  logic               write_ready;
  logic               do_read;
  logic               do_write;
  logic               last_write_granted;

  logic               take;
  logic               high_valid;
  logic               carrier_valid;
  logic               code_valid;
  logic               write_waiting;
  logic [5:0]         write_slot;
  logic [5:0]         code_slot;

  // Reload control
  assign start = !busy && (commit || pending);
  assign start_empty = start && (chan_aiding == 64'd0);
  assign last_write_granted = proj_request && proj_write && proj_grant && (read_mask == 64'd0)
                              && (outstanding == 2'd0) && !high_valid && !carrier_valid && !code_valid
                              && !write_waiting;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      pending <= 1'b0;
      commit_overrun <= 1'b0;
      reload_done <= 1'b0;
      reload_length <= 8'd0;
      cycle_count <= 8'd0;
      velocity_x <= '0;
      velocity_y <= '0;
      velocity_z <= '0;
      drift <= '0;
    end else begin
      commit_overrun <= commit && busy;
      reload_done <= start_empty || last_write_granted;

      if (busy) begin
        pending <= pending || commit;
      end else begin
        pending <= 1'b0;
      end

      if (start && !start_empty) begin
        busy <= 1'b1;
      end else if (last_write_granted) begin
        busy <= 1'b0;
      end

      if (start) begin
        cycle_count <= 8'd2;
        velocity_x <= vel_x;
        velocity_y <= vel_y;
        velocity_z <= vel_z;
        drift <= clock_drift;
      end else if (busy && cycle_count != 8'hFF) begin
        cycle_count <= cycle_count + 8'd1;
      end

      if (start_empty) begin
        reload_length <= 8'd1;
      end else if (last_write_granted) begin
        reload_length <= cycle_count;
      end
    end
  end

  // A reload of 64 slots with every host slot stays far below 255 cycles, where the count stops
  assign reload_cycles = {24'd0, reload_length};
  assign reload_busy = busy;
  assign commit_pending = pending;

  // Port scheduling. A rate word is written as soon as the port is free: the port gives away at
  // most one cycle in 32, so the word is granted before the next one replaces it.
  assign read_source = start ? chan_aiding : read_mask;
  assign read_slot = first_slot(read_source);
  assign request_free = !proj_request || proj_grant;
  assign can_read = (start || busy) && (read_source != 64'd0)
                    && ({1'b0, outstanding} < 3'(CREDITS) + 3'(take));
  assign write_ready = code_valid || write_waiting;
  assign do_write = request_free && write_ready;
  assign do_read = request_free && !write_ready && can_read;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      proj_request <= 1'b0;
      proj_write <= 1'b0;
      proj_address <= 8'd0;
      read_mask <= 64'd0;
      outstanding <= 2'd0;
      write_waiting <= 1'b0;
      write_slot <= 6'd0;
    end else begin
      if (do_write) begin
        proj_request <= 1'b1;
        proj_write <= 1'b1;
        proj_address <= {2'd0, code_valid ? code_slot : write_slot};
      end else if (do_read) begin
        proj_request <= 1'b1;
        proj_write <= 1'b0;
        proj_address <= {2'd3, read_slot};
      end else if (request_free) begin
        proj_request <= 1'b0;
      end

      if (do_read) begin
        read_mask <= read_source & ~(64'd1 << read_slot);
      end else if (start) begin
        read_mask <= chan_aiding;
      end

      outstanding <= outstanding + 2'(do_read) - 2'(take);

      write_waiting <= write_ready && !do_write;
      if (code_valid) begin
        write_slot <= code_slot;
      end
    end
  end

  // Read words. A word that arrives in the second cycle of a slot waits for the next one.
  logic [5:0]  arrival_slot [3];
  logic        word_waiting;
  logic [63:0] waiting_word;
  logic [5:0]  waiting_slot;
  logic [63:0] geometry;
  logic [5:0]  geometry_slot;

  assign take = !high_valid && (word_waiting || proj_read_valid);
  assign geometry = word_waiting ? waiting_word : proj_read_data;
  assign geometry_slot = word_waiting ? waiting_slot : arrival_slot[2];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 3; i++) begin
        arrival_slot[i] <= 6'd0;
      end
      word_waiting <= 1'b0;
      waiting_word <= 64'd0;
      waiting_slot <= 6'd0;
    end else begin
      arrival_slot[0] <= proj_address[5:0];
      arrival_slot[1] <= arrival_slot[0];
      arrival_slot[2] <= arrival_slot[1];

      word_waiting <= proj_read_valid ? (word_waiting || !take) : (word_waiting && !take);
      if (proj_read_valid) begin
        waiting_word <= proj_read_data;
        waiting_slot <= arrival_slot[2];
      end
    end
  end

  // Speed along the line of sight, over two cycles. Each line-of-sight component is split as
  // high * 2^8 + low, low unsigned. The first cycle sums velocity * low and the range rate and keeps
  // the sum over 2^8. The second sums velocity * high, that low sum and the drift, all in units of
  // 2^8, and the speed is this sum over 2^7. The bits dropped after the first cycle are below 2^8,
  // so they never carry into 2^15 and the result is exact.
  logic signed [8:0]  byte_x;
  logic signed [8:0]  byte_y;
  logic signed [8:0]  byte_z;
  logic signed [15:0] range_rate;
  logic signed [34:0] range_term;
  logic signed [38:0] drift_term;
  logic signed [39:0] first_term;
  logic signed [39:0] second_term;
  logic signed [39:0] speed_sum;
  logic [23:0]        held_high;
  logic signed [27:0] low_sum;
  logic [5:0]         high_slot;
  logic [5:0]         carrier_slot;
  logic signed [32:0] speed;

  assign byte_x = high_valid ? {held_high[7], held_high[7:0]} : {1'b0, geometry[7:0]};
  assign byte_y = high_valid ? {held_high[15], held_high[15:8]} : {1'b0, geometry[23:16]};
  assign byte_z = high_valid ? {held_high[23], held_high[23:16]} : {1'b0, geometry[39:32]};
  assign range_rate = geometry[63:48];
  assign range_term = {range_rate, 19'd0};
  assign drift_term = {drift, 7'd0};
  assign first_term = high_valid ? 40'(low_sum) : 40'(range_term);
  assign second_term = high_valid ? 40'(drift_term) : 40'd0;
  assign speed_sum = 40'(velocity_x * byte_x) + 40'(velocity_y * byte_y) + 40'(velocity_z * byte_z)
                     + first_term + second_term;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      high_valid <= 1'b0;
      held_high <= '0;
      low_sum <= '0;
      high_slot <= 6'd0;
      speed <= '0;
      carrier_slot <= 6'd0;
      carrier_valid <= 1'b0;
    end else begin
      high_valid <= take;
      held_high <= {geometry[47:40], geometry[31:24], geometry[15:8]};
      low_sum <= 28'(speed_sum >>> 8);
      high_slot <= geometry_slot;

      carrier_valid <= high_valid;
      carrier_slot <= high_slot;
      if (high_valid) begin
        speed <= 33'(speed_sum >>> 7);
      end
    end
  end

  // Rate words, the carrier in one cycle and the code in the next
  logic signed [23:0] scale;
  logic [31:0]        base;
  logic [47:0]        scaled;
  logic [31:0]        rate;
  logic [31:0]        carrier_rate;

  assign scale = code_valid ? code_scale : carrier_scale;
  assign base = code_valid ? code_base : carrier_base;
  assign scaled = 48'(speed * scale) + {base, 16'd0};
  assign rate = 32'(scaled >> 16);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      code_valid <= 1'b0;
      code_slot <= 6'd0;
      carrier_rate <= 32'd0;
      proj_write_data <= 64'd0;
    end else begin
      code_valid <= carrier_valid;
      code_slot <= carrier_slot;
      carrier_rate <= rate;
      if (code_valid) begin
        proj_write_data <= {rate, carrier_rate};
      end
    end
  end

endmodule
