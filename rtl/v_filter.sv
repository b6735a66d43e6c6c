// ----------------------------------------------------------------------------
// v_filter.sv  vertical 8-tap interpolation lanes
// ----------------------------------------------------------------------------

module v_filter
  import imd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_core_n,

  input  logic                     in_valid,
  input  logic [LANES*8-1:0]       in_pixels,
  input  logic [1:0]               in_kernel,
  input  logic [2:0]               in_phase_y,
  input  logic                     in_fullpel_y,
  input  logic [SIDE_W-1:0]        in_side,

  output logic                     out_valid,
  output logic [LANES*8-1:0]       out_pixels,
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
  logic [SIDE_W-1:0] side_s1;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      valid_s1  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_s1  <= in_valid & in_side[SIDE_EMIT];
      out_valid <= valid_s1;
    end
  end

  always_ff @(posedge clk) begin
    side_s1  <= in_side;
    out_side <= side_s1;
  end

  // --------------------------------------------------------------------------
  // Taps, shared by every lane
  // --------------------------------------------------------------------------

  // Full pixel puts the whole weight on the newest row (tap 7), not the centre tap.
  localparam logic [71:0] NEWEST_ROW = {9'sd128, 63'd0};

  logic [71:0] table_taps;
  logic [71:0] taps;

  kernel_table u_taps (
    .kernel (in_kernel),
    .phase  (in_phase_y),
    .taps   (table_taps)
  );

  assign taps = in_fullpel_y ? NEWEST_ROW : table_taps;

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < LANES; i++) begin : g_lane

    logic [7:0]         pixel;
    logic [7:0]         history [0:6];
    logic [7:0]         column  [0:7];
    logic signed [15:0] product [0:7];
    logic signed [16:0] total;
    logic [7:0]         result;

    assign pixel = in_pixels[8*i +: 8];

    // History, oldest row first
    // The rows are reset although they hold only data. A full-pixel eval
    // multiplies them by zero taps, and an unknown row would still turn the
    // sum unknown in a four-state simulation.
    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        for (int j = 0; j < 7; j++) begin
          history[j] <= 8'd0;
        end
      end else if (in_valid) begin
        for (int j = 0; j < 6; j++) begin
          history[j] <= history[j+1];
        end
        history[6] <= pixel;
      end
    end

    always_comb begin
      for (int j = 0; j < 7; j++) begin
        column[j] = history[j];
      end
      column[7] = pixel;
    end

    // Products, cycle 6
    always_ff @(posedge clk) begin
      for (int j = 0; j < 8; j++) begin
        product[j] <= 16'($signed({1'b0, column[j]}) * $signed(taps[9*j +: 9]));
      end
    end

    // Sum, round and clip, cycle 7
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
