// ----------------------------------------------------------------------------
// align_shifter.sv  registered pixel window select by offset
// ----------------------------------------------------------------------------

module align_shifter #(
  parameter int IN_PIX  = 32,
  parameter int OUT_PIX = 11
) (
  input  logic                       clk,
  input  logic [IN_PIX*8-1:0]        in_pixels,
  input  logic [$clog2(IN_PIX)-1:0]  in_offset,
  output logic [OUT_PIX*8-1:0]       out_pixels
);

  // Offsets that run past the input shift in zero pixels
  logic [(IN_PIX+OUT_PIX)*8-1:0] padded;

  assign padded = {{(OUT_PIX*8){1'b0}}, in_pixels};

  always_ff @(posedge clk) begin
    out_pixels <= padded[in_offset*8 +: OUT_PIX*8];
  end

endmodule
