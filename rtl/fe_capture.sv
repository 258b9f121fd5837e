// Registers the front-end samples on fe_clk and packs sixteen of them into a 64-bit word, the first
// sample in bits 3:0. Each finished word goes into a held register together with its first-of-block
// flag, and fe_toggle flips one fe_clk edge later so the core can take the word when the synchronized
// toggle arrives. Blocks of 1,023 words count from the end of fe_rst_n.
module fe_capture (
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        fe_xing_rst_n,
  input  logic        test_rst_n,
  input  logic [1:0]  fe_i,
  input  logic [1:0]  fe_q,
  output logic [63:0] fe_word,
  output logic        fe_first,
  output logic        fe_toggle
);

  import wabash_pkg::*;

  localparam logic [9:0] LAST_WORD = 10'(WORDS_PER_BLOCK - 1);

  logic [3:0]  sample;
  logic        sample_valid;
  logic [59:0] packed_samples;
  logic [3:0]  sample_index;
  logic [9:0]  word_index;
  logic        word_done;
  logic        word_ready;

  // Input register
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      sample       <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample       <= {fe_i, fe_q};
      sample_valid <= 1'b1;
    end
  end

  // Packing counters
  assign word_done = sample_valid && (sample_index == 4'd15);

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      packed_samples <= '0;
      sample_index   <= '0;
      word_index     <= '0;
    end else if (sample_valid) begin
      packed_samples <= {sample, packed_samples[59:4]};
      sample_index   <= sample_index + 4'd1;
      if (word_done) begin
        word_index <= (word_index == LAST_WORD) ? '0 : word_index + 10'd1;
      end
    end
  end

  // Held word. In operation no reset clears it, because rst_n clears this domain at once and the
  // core may be taking the word into an SRAM write at that moment. The core reads it only after a
  // toggle.
  always_ff @(posedge fe_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      fe_word  <= '0;
      fe_first <= 1'b0;
    end else if (word_done) begin
      fe_word  <= {sample, packed_samples};
      fe_first <= (word_index == '0);
    end
  end

  // Toggle
  always_ff @(posedge fe_clk or negedge fe_xing_rst_n) begin
    if (!fe_xing_rst_n) begin
      word_ready <= 1'b0;
      fe_toggle  <= 1'b0;
    end else begin
      word_ready <= word_done;
      if (word_ready) begin
        fe_toggle <= !fe_toggle;
      end
    end
  end

endmodule
