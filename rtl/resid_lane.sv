// ----------------------------------------------------------------------------
// resid_lane.sv  residual and squared residual per lane
// ----------------------------------------------------------------------------

module resid_lane
  import imd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_core_n,

  input  logic                     in_valid,
  input  logic [LANES*8-1:0]       in_pred,
  input  logic [LANES*8-1:0]       in_src,
  input  logic [SIDE_W-1:0]        in_side,

  output logic                     out_valid,
  output logic [LANES*9-1:0]       out_diff,
  output logic [LANES*16-1:0]      out_square,
  output logic [SIDE_W-1:0]        out_side
);

  // --------------------------------------------------------------------------
  // Row control, two stages
  // --------------------------------------------------------------------------

  logic              valid_s1;
  logic [SIDE_W-1:0] side_s1;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      valid_s1  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_s1  <= in_valid;
      out_valid <= valid_s1;
    end
  end

  always_ff @(posedge clk) begin
    side_s1  <= in_side;
    out_side <= side_s1;
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < LANES; i++) begin : g_lane

    logic signed [8:0]  diff;
    logic signed [8:0]  diff_s2;
    logic [15:0]        square;

    // Difference, cycle 9
    always_ff @(posedge clk) begin
      diff <= $signed({1'b0, in_src[8*i +: 8]}) - $signed({1'b0, in_pred[8*i +: 8]});
    end

    // Square, cycle 10
    always_ff @(posedge clk) begin
      diff_s2 <= diff;
      square  <= 16'(diff * diff);
    end

    assign out_diff[9*i +: 9]     = diff_s2;
    assign out_square[16*i +: 16] = square;

  end

endmodule
