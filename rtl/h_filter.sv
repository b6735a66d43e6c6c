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
  input  logic [(LANES+7)*8-1:0]   in_pixels_last,
  input  logic [(LANES+7)*8-1:0]   in_pixels_golden,
  input  logic                     in_select_golden,
  input  logic [1:0]               in_kernel,
  input  logic [2:0]               in_phase,
  input  logic                     in_fullpel_y,
  input  logic [2:0]               in_phase_y,
  input  logic [SIDE_W-1:0]        in_side,

  output logic                     out_valid,
  output logic [LANES*8-1:0]       out_pixels,
  output logic [71:0]              out_vtaps,
  output logic [SIDE_W-1:0]        out_side
);

  localparam int WIN = LANES + 7;

  function automatic logic [7:0] clip_pixel(input logic signed [16:0] value);
    if (value < 0) begin
      clip_pixel = 8'd0;
    end else if (value > 17'sd255) begin
      clip_pixel = 8'd255;
    end else begin
      clip_pixel = value[7:0];
    end
  endfunction

  // Full adder across three vectors, carry word first
  function automatic logic [33:0] compress(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
    compress = {(a[15:0] & b[15:0]) | (a[15:0] & c[15:0]) | (b[15:0] & c[15:0]), 1'b0, a ^ b ^ c};
  endfunction

  // Tap ranges over every kernel and phase set the product widths. Taps 0
  // and 7 lie in -4..0, taps 1 and 6 in -4..11, taps 2 and 5 in -24..29, and
  // taps 3 and 4 in 0..125 apart from the 128 of the phase-0 identity.
  function automatic int tap_width(input int j);
    case (j)
      0, 7:    tap_width = 3;
      1, 6:    tap_width = 5;
      2, 5:    tap_width = 6;
      default: tap_width = 8;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Stage 0, cycle 4
  // --------------------------------------------------------------------------

  // The reference select and the tap lookup get a stage of their own, so
  // that the multipliers start from registers.
  logic              valid_s0;
  logic [SIDE_W-1:0] side_s0;
  logic [WIN*8-1:0]  pixels_s0;
  logic [71:0]       taps_s0;
  logic              identity_s0;
  logic [1:0]        kernel_s0;
  logic [2:0]        phase_y_s0;
  logic              fullpel_y_s0;
  logic [71:0]       taps;

  kernel_table u_taps (
    .kernel (in_kernel),
    .phase  (in_phase),
    .taps   (taps)
  );

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      valid_s0 <= 1'b0;
    else
      valid_s0 <= in_valid;
  end

  always_ff @(posedge clk) begin
    side_s0      <= in_side;
    pixels_s0    <= in_select_golden ? in_pixels_golden : in_pixels_last;
    taps_s0      <= taps;
    identity_s0  <= (in_phase == 3'd0);
    kernel_s0    <= in_kernel;
    phase_y_s0   <= in_phase_y;
    fullpel_y_s0 <= in_fullpel_y;
  end

  // --------------------------------------------------------------------------
  // Row control and vertical taps
  // --------------------------------------------------------------------------

  logic              valid_s1;
  logic [SIDE_W-1:0] side_s1;
  logic [71:0]       vtaps_kernel;
  logic [71:0]       vtaps_s1;

  kernel_table u_vtaps (
    .kernel (kernel_s0),
    .phase  (phase_y_s0),
    .taps   (vtaps_kernel)
  );

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      valid_s1  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_s1  <= valid_s0;
      out_valid <= valid_s1;
    end
  end

  // A full-pixel row passes the vertical filter as weight 128 on the newest row
  always_ff @(posedge clk) begin
    side_s1   <= side_s0;
    vtaps_s1  <= fullpel_y_s0 ? {9'sd128, 63'd0} : vtaps_kernel;

    out_side  <= side_s1;
    out_vtaps <= vtaps_s1;
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < LANES; i++) begin : g_lane

    logic [7:0][16:0]   terms;
    logic [16:0]        sum1a;
    logic [16:0]        carry1a;
    logic [16:0]        sum1b;
    logic [16:0]        carry1b;
    logic [16:0]        sum1c;
    logic [16:0]        carry1c;
    logic [16:0]        sum2a;
    logic [16:0]        carry2a;
    logic [16:0]        sum2b;
    logic [16:0]        carry2b;
    logic [16:0]        sum3;
    logic [16:0]        carry3;
    logic [16:0]        sum4;
    logic [16:0]        carry4;
    logic signed [16:0] total;
    logic [7:0]         result;

    // Products, cycle 5
    for (genvar j = 0; j < 8; j++) begin : g_tap

      localparam int TAP_W     = tap_width(j);
      localparam int PRODUCT_W = TAP_W + 8;

      logic [7:0]                  pixel;
      logic signed [TAP_W-1:0]     tap;
      logic signed [PRODUCT_W-1:0] product;

      assign pixel = pixels_s0[8*(i+j) +: 8];
      assign tap   = TAP_W'($signed(taps_s0[9*j +: 9]));

      // The identity weight 128 does not fit the centre tap width and is taken as a shift.
      if (j == 3) begin : g_centre
        always_ff @(posedge clk) begin
          product <= identity_s0 ? $signed({1'b0, pixel, 7'd0}) : PRODUCT_W'($signed({1'b0, pixel}) * tap);
        end
      end else begin : g_outer
        always_ff @(posedge clk) begin
          product <= PRODUCT_W'($signed({1'b0, pixel}) * tap);
        end
      end

      assign terms[j] = 17'(product);

    end

    // Sum, round and clip, cycle 6
    // The nine terms are reduced in carry-save form ahead of one carry-propagate add.
    assign {carry1a, sum1a} = compress(terms[0], terms[1], terms[2]);
    assign {carry1b, sum1b} = compress(terms[3], terms[4], terms[5]);
    assign {carry1c, sum1c} = compress(terms[6], terms[7], 17'd64);
    assign {carry2a, sum2a} = compress(sum1a, carry1a, sum1b);
    assign {carry2b, sum2b} = compress(carry1b, sum1c, carry1c);
    assign {carry3, sum3}   = compress(sum2a, carry2a, sum2b);
    assign {carry4, sum4}   = compress(sum3, carry3, carry2b);
    assign total            = $signed(sum4 + carry4);

    always_ff @(posedge clk) begin
      result <= clip_pixel(total >>> 7);
    end

    assign out_pixels[8*i +: 8] = result;

  end

endmodule
