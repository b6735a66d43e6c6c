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
  input  logic [71:0]              in_taps,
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

  // Full adder across three vectors, carry word first
  function automatic logic [33:0] compress(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
    compress = {(a[15:0] & b[15:0]) | (a[15:0] & c[15:0]) | (b[15:0] & c[15:0]), 1'b0, a ^ b ^ c};
  endfunction

  // Tap ranges over every kernel and phase set the multiplier widths. Taps 0
  // and 7 lie in -4..0, taps 1 and 6 in -4..11, taps 2 and 5 in -24..29, and
  // taps 3 and 4 in 0..125. The weight 128 can also reach tap 3 (phase-0
  // identity) and tap 7 (full pixel, newest row), and is taken as a shift.
  function automatic int tap_width(input int j);
    case (j)
      0, 7:    tap_width = 3;
      1, 6:    tap_width = 5;
      2, 5:    tap_width = 6;
      default: tap_width = 8;
    endcase
  endfunction

  function automatic int product_width(input int j);
    case (j)
      3, 7:    product_width = 16;
      default: product_width = tap_width(j) + 8;
    endcase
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
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < LANES; i++) begin : g_lane

    logic [7:0]         pixel;
    logic [7:0]         history [0:6];
    logic [7:0]         column  [0:7];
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

    assign pixel = in_pixels[8*i +: 8];

    // History, oldest row first
    // The rows are reset although they hold only data, because a full-pixel
    // eval weights them by zero and an unknown row would still spoil the sum
    // in a four-state simulation.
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

    // Tap j weights row k-7+j, row k being the current input
    always_comb begin
      for (int j = 0; j < 7; j++) begin
        column[j] = history[j];
      end
      column[7] = pixel;
    end

    // Products, cycle 7
    for (genvar j = 0; j < 8; j++) begin : g_tap

      localparam int TAP_W     = tap_width(j);
      localparam int PRODUCT_W = product_width(j);

      logic signed [TAP_W-1:0]     tap;
      logic signed [PRODUCT_W-1:0] product;

      assign tap = TAP_W'($signed(in_taps[9*j +: 9]));

      if (j == 3 || j == 7) begin : g_shift
        logic shift;

        assign shift = (in_taps[9*j +: 9] == 9'd128);

        always_ff @(posedge clk) begin
          product <= shift ? $signed({1'b0, column[j], 7'd0}) : PRODUCT_W'($signed({1'b0, column[j]}) * tap);
        end
      end else begin : g_outer
        always_ff @(posedge clk) begin
          product <= PRODUCT_W'($signed({1'b0, column[j]}) * tap);
        end
      end

      assign terms[j] = 17'(product);

    end

    // Sum, round and clip, cycle 8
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
