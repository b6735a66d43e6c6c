// ----------------------------------------------------------------------------
// rd_scale.sv  Q10 table lookup and rate, distortion scaling
// ----------------------------------------------------------------------------

module rd_scale (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        in_valid,
  input  logic [17:0] in_xsq,
  input  logic [27:0] in_energy,
  input  logic [3:0]  in_n,
  output logic [26:0] out_rate,
  output logic [28:0] out_distortion
);

  // Stage enables, out_rate is ready after stage 4 and out_distortion after stage 5
  logic [4:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:1], in_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1, table position
  // --------------------------------------------------------------------------

  logic [18:0] position;
  logic [3:0]  exponent_offset;
  logic [5:0]  mantissa;

  assign position = {1'b0, in_xsq} + 19'd64;

  // Leading one, never below bit 6 because of the offset of 64
  always_comb begin
    exponent_offset = '0;
    for (int b = 7; b <= 18; b++) begin
      if (position[b]) begin
        exponent_offset = 4'(b - 6);
      end
    end
  end

  // The six bits below the leading one
  assign mantissa = 6'(position >> exponent_offset);

  logic [5:0]  index;
  logic [3:0]  fraction;
  logic [27:0] energy;
  logic [3:0]  log2_pixels;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      index       <= {exponent_offset, mantissa[5:4]};
      fraction    <= mantissa[3:0];
      energy      <= in_energy;
      log2_pixels <= in_n;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2, table lookup
  // --------------------------------------------------------------------------

  logic [15:0] table_rate_low;
  logic [15:0] table_rate_high;
  logic [10:0] table_dist_low;
  logic [10:0] table_dist_high;

  q10_table u_table (
    .index     (index),
    .rate_low  (table_rate_low),
    .rate_high (table_rate_high),
    .dist_low  (table_dist_low),
    .dist_high (table_dist_high)
  );

  logic [15:0] rate_low;
  logic [15:0] rate_high;
  logic [10:0] dist_low;
  logic [10:0] dist_high;
  logic [3:0]  weight_high;

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      rate_low    <= table_rate_low;
      rate_high   <= table_rate_high;
      dist_low    <= table_dist_low;
      dist_high   <= table_dist_high;
      weight_high <= fraction;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3, interpolation
  // --------------------------------------------------------------------------

  logic [4:0]  weight_low;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] rate_sum;
  logic [14:0] dist_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] rate_q10;
  logic [10:0] dist_q10;

  assign weight_low = 5'd16 - {1'b0, weight_high};
  assign rate_sum   = rate_low * weight_low + rate_high * weight_high + 20'd8;
  assign dist_sum   = dist_low * weight_low + dist_high * weight_high + 15'd8;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      rate_q10 <= rate_sum[19:4];
      dist_q10 <= dist_sum[14:4];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4, rate scale and distortion partial products
  // --------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] rate_shifted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [33:0] product_low;
  logic [32:0] product_high;

  assign rate_shifted = ({12'd0, rate_q10} << log2_pixels) + 28'd1;

  // An empty part gives no rate, while its distortion product is already zero.
  always_ff @(posedge clk) begin
    if (valid[3]) begin
      out_rate     <= (energy == 28'd0) ? 27'd0 : rate_shifted[27:1];
      product_low  <= energy * dist_q10[5:0];
      product_high <= energy * dist_q10[10:6];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5, distortion
  // --------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] dist_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign dist_product = {5'd0, product_low} + {product_high, 6'd0} + 39'd512;

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      out_distortion <= dist_product[38:10];
    end
  end

endmodule
