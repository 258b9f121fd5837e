// Quad SPI slave in mode 0: it shifts in the command, the word address and write data four bits per
// clock and hands each complete request to the core as a held word and a request toggle. Read words
// come back the same way, as a held word with a response toggle, and are taken at word boundaries
// only if their tag belongs to the running read; other words are acknowledged and dropped. The
// output flops run on the inverted clock so that they launch on the falling edge of spi_sclk.
module spi_slave (
  input  logic        spi_clk,
  input  logic        spi_rst_n,
  input  logic        spi_cs_n,
  input  logic        test_mode,
  input  logic [3:0]  spi_io_in,
  output logic [3:0]  spi_io_out,
  output logic [3:0]  spi_io_oe,
  input  logic        core_in_reset,
  output logic        request_toggle,
  output logic        request_write,
  output logic        request_tag,
  output logic [23:0] request_address,
  output logic [63:0] request_data,
  input  logic        request_ack,
  input  logic        response_toggle,
  input  logic        response_tag,
  input  logic [63:0] response_data,
  output logic        response_ack
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h0B;
  localparam logic [7:0] STATUS_TAKEN  = 8'hA5;
  localparam logic [7:0] STATUS_RESET  = 8'h5A;

  logic        spi_clk_n;
  logic        transaction_rst_n;
  logic        transaction_func_rst_n;
  logic        core_reset_sync;
  logic        request_ack_sync;
  logic        response_sync;
  logic        request_idle;
  logic [4:0]  clock_count;
  logic [3:0]  nibble_count;
  logic        command_write;
  logic        command_read;
  logic        status_ok;
  logic        broken;
  logic        drive;
  logic [59:0] shift;
  logic [23:0] address;
  logic [63:0] tx_word;
  logic [23:0] address_in;
  logic [63:0] word_in;
  logic        data_phase;
  logic        address_done;
  logic        write_done;
  logic        send_write;
  logic        send_read;
  logic        status_load;
  logic        read_boundary;
  logic        tx_shift;
  logic        response_pending;
  logic        response_current;
  logic        response_take;
  logic        response_drop;

  // The kit has no falling-edge flop
  assign spi_clk_n = ~spi_clk;

  // Chip select high clears only the transaction state
  assign transaction_func_rst_n = spi_rst_n && !spi_cs_n;

  reset_mux u_transaction_mux (
    .func_rst_n (transaction_func_rst_n),
    .test_rst_n (spi_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (transaction_rst_n)
  );

  // Synchronizers from the core
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (spi_clk),
    .rst_n    (spi_rst_n),
    .async_in (core_in_reset),
    .sync_out (core_reset_sync)
  );

  synchronizer u_request_ack_sync (
    .clk      (spi_clk),
    .rst_n    (spi_rst_n),
    .async_in (request_ack),
    .sync_out (request_ack_sync)
  );

  synchronizer u_response_sync (
    .clk      (spi_clk),
    .rst_n    (spi_rst_n),
    .async_in (response_toggle),
    .sync_out (response_sync)
  );

  // Frame decode
  assign address_in    = {shift[19:0], spi_io_in};
  assign word_in       = {shift, spi_io_in};
  assign data_phase    = (command_write && (clock_count >= 5'd8)) || (command_read && (clock_count == 5'd24));
  assign address_done  = clock_count == 5'd7;
  assign write_done    = command_write && data_phase && (nibble_count == 4'd15);
  assign status_load   = command_read && (clock_count == 5'd21);
  assign read_boundary = command_read && ((clock_count == 5'd23) || (data_phase && (nibble_count == 4'd15)));
  assign tx_shift      = command_read && ((clock_count == 5'd22) || data_phase) && !read_boundary;

  assign request_idle = request_toggle == request_ack_sync;
  assign send_write   = write_done && !core_reset_sync && request_idle;
  assign send_read    = command_read && address_done && !core_reset_sync && request_idle;

  always_ff @(posedge spi_clk or negedge transaction_rst_n) begin
    if (!transaction_rst_n) begin
      clock_count   <= '0;
      nibble_count  <= '0;
      command_write <= 1'b0;
      command_read  <= 1'b0;
      status_ok     <= 1'b0;
      broken        <= 1'b0;
      drive         <= 1'b0;
    end else begin
      if (clock_count != 5'd24) begin
        clock_count <= clock_count + 5'd1;
      end

      if (data_phase) begin
        nibble_count <= nibble_count + 4'd1;
      end

      if (clock_count == 5'd2) begin
        command_write <= shift[7:0] == COMMAND_WRITE;
        command_read  <= shift[7:0] == COMMAND_READ;
      end

      if (send_read) begin
        status_ok <= 1'b1;
      end

      if (read_boundary && !response_take) begin
        broken <= 1'b1;
      end

      if (status_load) begin
        drive <= 1'b1;
      end
    end
  end

  // Shift in, address and read data out
  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      shift   <= '0;
      address <= '0;
      tx_word <= '0;
    end else begin
      shift <= word_in[59:0];

      if (address_done) begin
        address <= address_in;
      end else if (write_done) begin
        address <= address + 24'd1;
      end

      if (status_load) begin
        tx_word <= {(status_ok ? STATUS_TAKEN : STATUS_RESET), 56'd0};
      end else if (read_boundary) begin
        tx_word <= response_take ? response_data : '0;
      end else if (tx_shift) begin
        tx_word <= {tx_word[59:0], 4'd0};
      end
    end
  end

  // Request to the core, held until the next request
  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      request_toggle  <= 1'b0;
      request_write   <= 1'b0;
      request_tag     <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else if (send_write) begin
      request_toggle  <= !request_toggle;
      request_write   <= 1'b1;
      request_address <= address;
      request_data    <= word_in;
    end else if (send_read) begin
      request_toggle  <= !request_toggle;
      request_write   <= 1'b0;
      request_tag     <= !request_tag;
      request_address <= address_in;
    end
  end

  // Read words from the core; a word whose tag is not the running read's is stale
  assign response_pending = response_sync != response_ack;
  assign response_current = status_ok && !broken && (response_tag == request_tag);
  assign response_take    = read_boundary && response_pending && response_current;
  assign response_drop    = response_pending && !response_current;

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      response_ack <= 1'b0;
    end else if (response_take || response_drop) begin
      response_ack <= response_sync;
    end
  end

  // Output flops, launched on the falling edge
  always_ff @(posedge spi_clk_n or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      spi_io_out <= '0;
    end else begin
      spi_io_out <= tx_word[63:60];
    end
  end

  always_ff @(posedge spi_clk_n or negedge transaction_rst_n) begin
    if (!transaction_rst_n) begin
      spi_io_oe <= '0;
    end else begin
      spi_io_oe <= {4{drive}};
    end
  end

endmodule
