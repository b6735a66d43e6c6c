// ----------------------------------------------------------------------------
// fakeram_256x128.sv  simulation model of the 256x128 SRAM macro
// ----------------------------------------------------------------------------

module fakeram_256x128 #(
  parameter int BITS       = 128,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  logic [BITS-1:0] memory [WORD_DEPTH];

  // Power-up contents
  initial begin
    for (int word = 0; word < WORD_DEPTH; word++) begin
      memory[word] = '0;
    end
    rd_out = '0;
  end

  // A write replaces the word and still returns the old one, and rd_out holds
  // while ce_in is low. The kit model ORs writes and drives X when idle.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
