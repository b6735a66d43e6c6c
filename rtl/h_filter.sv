// ----------------------------------------------------------------------------
// h_filter.sv  horizontal 8-tap interpolation lanes
// ----------------------------------------------------------------------------

module h_filter
  import imd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_core_n,

  input  logic                     in_valid,
  input  logic [(LANES+7)*8-1:0]   in_pixels,
  input  logic [1:0]               in_kernel,
  input  logic [2:0]               in_phase,
  input  logic                     in_fullpel_y,
  input  logic [2:0]               in_phase_y,
  input  logic [SIDE_W-1:0]        in_side,

  output logic                     out_valid,
  output logic [LANES*8-1:0]       out_pixels,
  output logic [1:0]               out_kernel,
  output logic [2:0]               out_phase_y,
  output logic                     out_fullpel_y,
  output logic [SIDE_W-1:0]        out_side
);

  function automatic logic [7:0] clip_pixel(input logic signed [16:0] value);
    if (value < 0) begin
      clip_pixel = 8'd0;
    end else if (value > 17'sd255) begin
      clip_pixel = 8'd255;
    end else begin
      clip_pixel = value[7:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Row control, two stages
  // --------------------------------------------------------------------------

  logic              valid_s1;
  logic [1:0]        kernel_s1;
  logic [2:0]        phase_y_s1;
  logic              fullpel_y_s1;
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
    kernel_s1     <= in_kernel;
    phase_y_s1    <= in_phase_y;
    fullpel_y_s1  <= in_fullpel_y;
    side_s1       <= in_side;

    out_kernel    <= kernel_s1;
    out_phase_y   <= phase_y_s1;
    out_fullpel_y <= fullpel_y_s1;
    out_side      <= side_s1;
  end

  // --------------------------------------------------------------------------
  // Taps, shared by every lane
  // --------------------------------------------------------------------------

  logic [71:0] taps;

  kernel_table u_taps (
    .kernel (in_kernel),
    .phase  (in_phase),
    .taps   (taps)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < LANES; i++) begin : g_lane

    // Taps lie in -24..128, so every pixel product fits 16 bits.
    logic signed [15:0] product [0:7];
    logic signed [16:0] total;
    logic [7:0]         result;

    // Products, cycle 4
    always_ff @(posedge clk) begin
      for (int j = 0; j < 8; j++) begin
        product[j] <= 16'($signed({1'b0, in_pixels[8*(i+j) +: 8]}) * $signed(taps[9*j +: 9]));
      end
    end

    // Sum, round and clip, cycle 5
    always_comb begin
      total = 17'sd64;
      for (int j = 0; j < 8; j++) begin
        total = total + 17'(product[j]);
      end
    end

    always_ff @(posedge clk) begin
      result <= clip_pixel(total >>> 7);
    end

    assign out_pixels[8*i +: 8] = result;

  end

endmodule
