// Reloads the carrier and code rate words of every aided channel slot from the committed velocity.
// A commit copies the velocity and the aiding mask, then the unit reads context word 3 of each aided
// slot in ascending order, maps velocity onto the line of sight through an eight-stage pipeline and
// writes word 0. Reads run ahead of the pipeline by up to eleven slots and the finished rate words
// wait in a six-entry queue, so the port alternates writes and reads without gaps.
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

  // Slots read but not yet written; eleven covers the read latency and the pipeline
  localparam int CREDITS = 11;
  localparam int QUEUE_DEPTH = 6;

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
  logic [31:0]        cycle_count;
  logic [63:0]        read_mask;
  logic [63:0]        write_mask;
  logic [3:0]         outstanding;
  logic               last_was_read;

  logic signed [23:0] velocity_x;
  logic signed [23:0] velocity_y;
  logic signed [23:0] velocity_z;
  logic signed [31:0] drift;

  logic               start;
  logic               start_empty;
  logic [63:0]        read_source;
  logic [5:0]         read_slot;
  logic [5:0]         write_slot;
  logic               request_free;
  logic               can_read;
  logic               do_read;
  logic               do_write;
  logic               last_write_granted;

  logic [63:0]        queue_word [QUEUE_DEPTH];
  logic [2:0]         queue_head;
  logic [2:0]         queue_tail;
  logic [2:0]         queue_count;
  logic [63:0]        queue_head_word;

  // Reload control
  assign start = !busy && (commit || pending);
  assign start_empty = start && (chan_aiding == 64'd0);
  assign last_write_granted = proj_request && proj_write && proj_grant && (write_mask == 64'd0);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      pending <= 1'b0;
      commit_overrun <= 1'b0;
      reload_done <= 1'b0;
      reload_cycles <= 32'd0;
      cycle_count <= 32'd0;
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
        cycle_count <= 32'd2;
        velocity_x <= vel_x;
        velocity_y <= vel_y;
        velocity_z <= vel_z;
        drift <= clock_drift;
      end else if (busy) begin
        cycle_count <= cycle_count + 32'd1;
      end

      if (start_empty) begin
        reload_cycles <= 32'd1;
      end else if (last_write_granted) begin
        reload_cycles <= cycle_count;
      end
    end
  end

  assign reload_busy = busy;
  assign commit_pending = pending;

  // Port scheduling
  assign read_source = start ? chan_aiding : read_mask;
  assign read_slot = first_slot(read_source);
  assign write_slot = first_slot(write_mask);
  assign request_free = !proj_request || proj_grant;
  assign can_read = (start || busy) && (read_source != 64'd0) && (outstanding < 4'(CREDITS));
  assign do_write = request_free && (queue_count != 3'd0) && (last_was_read || !can_read);
  assign do_read = request_free && !do_write && can_read;
  assign queue_head_word = (queue_head < 3'(QUEUE_DEPTH)) ? queue_word[queue_head] : 64'd0;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      proj_request <= 1'b0;
      proj_write <= 1'b0;
      proj_address <= 8'd0;
      proj_write_data <= 64'd0;
      read_mask <= 64'd0;
      write_mask <= 64'd0;
      outstanding <= 4'd0;
      last_was_read <= 1'b0;
    end else begin
      if (start) begin
        write_mask <= chan_aiding;
      end

      if (do_write) begin
        proj_request <= 1'b1;
        proj_write <= 1'b1;
        proj_address <= {2'd0, write_slot};
        proj_write_data <= queue_head_word;
        write_mask[write_slot] <= 1'b0;
        outstanding <= outstanding - 4'd1;
        last_was_read <= 1'b0;
      end else if (do_read) begin
        proj_request <= 1'b1;
        proj_write <= 1'b0;
        proj_address <= {2'd3, read_slot};
        outstanding <= outstanding + 4'd1;
        last_was_read <= 1'b1;
      end else if (request_free) begin
        proj_request <= 1'b0;
      end

      if (do_read) begin
        read_mask <= read_source & ~(64'd1 << read_slot);
      end else if (start) begin
        read_mask <= chan_aiding;
      end
    end
  end

  // Geometry word
  logic               valid_0;
  logic signed [15:0] los_x;
  logic signed [15:0] los_y;
  logic signed [15:0] los_z;
  logic signed [15:0] range_rate_0;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_0 <= 1'b0;
      los_x <= '0;
      los_y <= '0;
      los_z <= '0;
      range_rate_0 <= '0;
    end else begin
      valid_0 <= proj_read_valid;
      los_x <= proj_read_data[15:0];
      los_y <= proj_read_data[31:16];
      los_z <= proj_read_data[47:32];
      range_rate_0 <= proj_read_data[63:48];
    end
  end

  // Stage 1: velocity bytes times line of sight
  logic signed [8:0]  byte_x [3];
  logic signed [8:0]  byte_y [3];
  logic signed [8:0]  byte_z [3];
  logic               valid_1;
  logic signed [23:0] part_x [3];
  logic signed [23:0] part_y [3];
  logic signed [23:0] part_z [3];
  logic signed [15:0] range_rate_1;

  assign byte_x[2] = {velocity_x[23], velocity_x[23:16]};
  assign byte_y[2] = {velocity_y[23], velocity_y[23:16]};
  assign byte_z[2] = {velocity_z[23], velocity_z[23:16]};
  assign byte_x[1] = {1'b0, velocity_x[15:8]};
  assign byte_y[1] = {1'b0, velocity_y[15:8]};
  assign byte_z[1] = {1'b0, velocity_z[15:8]};
  assign byte_x[0] = {1'b0, velocity_x[7:0]};
  assign byte_y[0] = {1'b0, velocity_y[7:0]};
  assign byte_z[0] = {1'b0, velocity_z[7:0]};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_1 <= 1'b0;
      range_rate_1 <= '0;
      for (int d = 0; d < 3; d++) begin
        part_x[d] <= '0;
        part_y[d] <= '0;
        part_z[d] <= '0;
      end
    end else begin
      valid_1 <= valid_0;
      range_rate_1 <= range_rate_0;
      for (int d = 0; d < 3; d++) begin
        part_x[d] <= 24'(byte_x[d] * los_x);
        part_y[d] <= 24'(byte_y[d] * los_y);
        part_z[d] <= 24'(byte_z[d] * los_z);
      end
    end
  end

  // Stage 2: sums by byte weight, range rate plus drift
  logic               valid_2;
  logic signed [25:0] weight_sum [3];
  logic signed [32:0] rate_drift;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_2 <= 1'b0;
      rate_drift <= '0;
      for (int d = 0; d < 3; d++) begin
        weight_sum[d] <= '0;
      end
    end else begin
      valid_2 <= valid_1;
      rate_drift <= 33'(range_rate_1) * 33'sd16 + 33'(drift);
      for (int d = 0; d < 3; d++) begin
        weight_sum[d] <= 26'(part_x[d]) + 26'(part_y[d]) + 26'(part_z[d]);
      end
    end
  end

  // Stage 3: the low bytes shifted down, the high byte added to range rate and drift.
  // The dot product (w2 * 2^16 + w1 * 2^8 + w0) >>> 15 splits exactly into
  // 2 * w2 + ((w1 * 2^8 + w0) >>> 15), because the first term has no bits below 2^16.
  logic               valid_3;
  logic signed [33:0] low_sum;
  logic signed [18:0] low_shifted;
  logic signed [32:0] high_sum;

  assign low_sum = 34'(weight_sum[1]) * 34'sd256 + 34'(weight_sum[0]);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_3 <= 1'b0;
      low_shifted <= '0;
      high_sum <= '0;
    end else begin
      valid_3 <= valid_2;
      low_shifted <= 19'(low_sum >>> 15);
      high_sum <= 33'(weight_sum[2]) * 33'sd2 + rate_drift;
    end
  end

  // Stage 4: speed along the line of sight
  logic               valid_4;
  logic signed [32:0] speed;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_4 <= 1'b0;
      speed <= '0;
    end else begin
      valid_4 <= valid_3;
      speed <= high_sum + 33'(low_shifted);
    end
  end

  // Stage 5: speed halves times scale halves
  logic signed [15:0] speed_high;
  logic signed [17:0] speed_low;
  logic signed [11:0] carrier_scale_high;
  logic signed [12:0] carrier_scale_low;
  logic signed [11:0] code_scale_high;
  logic signed [12:0] code_scale_low;
  logic               valid_5;
  logic signed [27:0] carrier_high_high;
  logic signed [27:0] carrier_high_low;
  logic signed [28:0] carrier_low_high;
  logic signed [29:0] carrier_low_low;
  logic signed [27:0] code_high_high;
  logic signed [27:0] code_high_low;
  logic signed [28:0] code_low_high;
  logic signed [29:0] code_low_low;

  assign speed_high = speed[32:17];
  assign speed_low = {1'b0, speed[16:0]};
  assign carrier_scale_high = carrier_scale[23:12];
  assign carrier_scale_low = {1'b0, carrier_scale[11:0]};
  assign code_scale_high = code_scale[23:12];
  assign code_scale_low = {1'b0, code_scale[11:0]};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_5 <= 1'b0;
      carrier_high_high <= '0;
      carrier_high_low <= '0;
      carrier_low_high <= '0;
      carrier_low_low <= '0;
      code_high_high <= '0;
      code_high_low <= '0;
      code_low_high <= '0;
      code_low_low <= '0;
    end else begin
      valid_5 <= valid_4;
      carrier_high_high <= 28'(speed_high * carrier_scale_high);
      carrier_high_low <= 28'(speed_high * carrier_scale_low);
      carrier_low_high <= 29'(speed_low * carrier_scale_high);
      carrier_low_low <= 30'(speed_low * carrier_scale_low);
      code_high_high <= 28'(speed_high * code_scale_high);
      code_high_low <= 28'(speed_high * code_scale_low);
      code_low_high <= 29'(speed_low * code_scale_high);
      code_low_low <= 30'(speed_low * code_scale_low);
    end
  end

  // Stage 6: products by speed half. With the low-speed sum X = X' * 2^17 + r (0 <= r < 2^17),
  // (X + Y * 2^17) >>> 24 equals (X' + Y) >>> 7, so only X' goes on.
  logic signed [41:0] carrier_low_sum;
  logic signed [41:0] code_low_sum;
  logic               valid_6;
  logic signed [24:0] carrier_low_part;
  logic signed [38:0] carrier_high_part;
  logic signed [24:0] code_low_part;
  logic signed [38:0] code_high_part;

  assign carrier_low_sum = 42'(carrier_low_high) * 42'sd4096 + 42'(carrier_low_low);
  assign code_low_sum = 42'(code_low_high) * 42'sd4096 + 42'(code_low_low);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_6 <= 1'b0;
      carrier_low_part <= '0;
      carrier_high_part <= '0;
      code_low_part <= '0;
      code_high_part <= '0;
    end else begin
      valid_6 <= valid_5;
      carrier_low_part <= 25'(carrier_low_sum >>> 17);
      carrier_high_part <= 39'(carrier_high_high) * 39'sd4096 + 39'(carrier_high_low);
      code_low_part <= 25'(code_low_sum >>> 17);
      code_high_part <= 39'(code_high_high) * 39'sd4096 + 39'(code_high_low);
    end
  end

  // Stage 7: base added, rate words into the queue
  logic [31:0] carrier_rate;
  logic [31:0] code_rate;
  logic [63:0] rate_word;

  assign carrier_rate = 32'((carrier_high_part + 39'(carrier_low_part) + {carrier_base, 7'd0}) >> 7);
  assign code_rate = 32'((code_high_part + 39'(code_low_part) + {code_base, 7'd0}) >> 7);
  assign rate_word = {code_rate, carrier_rate};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 3'd0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_word[i] <= 64'd0;
      end
    end else begin
      if (valid_6) begin
        queue_word[queue_tail] <= rate_word;
        queue_tail <= (queue_tail == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_tail + 3'd1;
      end

      if (do_write) begin
        queue_head <= (queue_head == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_head + 3'd1;
      end

      if (valid_6 && !do_write) begin
        queue_count <= queue_count + 3'd1;
      end else if (do_write && !valid_6) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

endmodule
