module sram_1024x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  // An access keeps the macro's inputs from one rising edge of clk to the next: while an access is at
  // the pins or begins, no input changes at another time
  always @(enable or write or address or write_data or write_mask) begin
    inputs_held: assert (!($sampled(enable) === 1'b1 || enable === 1'b1) || (clk && !$sampled(clk)))
      else $error("%m: inputs changed away from a rising edge of clk, during an access");
  end

  // BIST port unused; A_DLY high as the datasheet asks
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
