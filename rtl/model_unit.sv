// ----------------------------------------------------------------------------
// model_unit.sv  rate-distortion model and RD cost per eval
// ----------------------------------------------------------------------------

module model_unit (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [27:0] in_sse,
  input  logic [27:0] in_var,
  input  logic [3:0]  in_n,
  // Step bits 10:3 only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] in_dc_q,
  input  logic [10:0] in_ac_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] in_rdmult,
  input  logic [15:0] in_rate,
  input  logic        in_skip,
  input  logic [5:0]  in_tag,

  output logic        out_valid,
  output logic [37:0] out_cost,
  output logic [5:0]  out_tag
);

  // --------------------------------------------------------------------------
  // Schedule, in cycles after in_valid
  // --------------------------------------------------------------------------

  // DC leads AC by one cycle through the table pipeline and the shared
  // multiplier, and the rate product follows them.
  localparam int LOAD_STAGE    = 1;
  localparam int AC_STAGE      = 12;
  localparam int AC_OPERANDS   = 14;
  localparam int RATE_OPERANDS = 15;
  localparam int COST_STAGE    = 17;
  localparam int LATENCY       = 18;
  localparam int MIN_SPACING   = 16;

  logic [LATENCY:1] stage;

  // --------------------------------------------------------------------------
  // Clock gate and schedule
  // --------------------------------------------------------------------------

  logic clk_gated;

  clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (in_valid | (|stage) | ~rst_core_n),
    .test_enable (scan_en),
    .clk_out     (clk_gated)
  );

  always_ff @(posedge clk_gated) begin
    if (!rst_core_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[LATENCY-1:1], in_valid};
    end
  end

  assign out_valid = stage[LATENCY];

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  // Free-running, read at LOAD_STAGE only
  logic [15:0] qstep_sq_dc;
  logic [15:0] qstep_sq_ac;

  always_ff @(posedge clk_gated) begin
    qstep_sq_dc <= {8'd0, in_dc_q[10:3]} * {8'd0, in_dc_q[10:3]};
    qstep_sq_ac <= {8'd0, in_ac_q[10:3]} * {8'd0, in_ac_q[10:3]};
  end

  // Held until the next input, at the earliest the end of cycle 16. No read
  // may be placed after RATE_OPERANDS. The size is kept as n - 6 (0 to 6).
  logic [27:0] energy_dc;
  logic [27:0] energy_ac;
  logic [2:0]  size_shift;
  logic        skip;
  logic [15:0] signal_rate;
  logic [15:0] rdmult;
  logic [5:0]  tag;

  always_ff @(posedge clk_gated) begin
    if (in_valid) begin
      energy_dc   <= in_sse - in_var;
      energy_ac   <= in_var;
      size_shift  <= 3'(in_n - 4'd6);
      skip        <= in_skip;
      signal_rate <= in_rate;
      rdmult      <= in_rdmult;
      tag         <= in_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Quotients
  // --------------------------------------------------------------------------

  logic [38:0] numerator_dc;
  logic [38:0] numerator_ac;
  logic [17:0] xsq_dc;
  logic [17:0] xsq_ac;

  // Step squared << (n + 10), plus half the energy
  assign numerator_dc = ({7'd0, qstep_sq_dc, 16'd0} << size_shift) + {12'd0, energy_dc[27:1]};
  assign numerator_ac = ({7'd0, qstep_sq_ac, 16'd0} << size_shift) + {12'd0, energy_ac[27:1]};

  quotient_radix4 u_quotient_dc (
    .clk        (clk_gated),
    .rst_core_n (rst_core_n),
    .load       (stage[LOAD_STAGE]),
    .numerator  (numerator_dc),
    .divisor    (energy_dc),
    .quotient   (xsq_dc)
  );

  quotient_radix4 u_quotient_ac (
    .clk        (clk_gated),
    .rst_core_n (rst_core_n),
    .load       (stage[LOAD_STAGE]),
    .numerator  (numerator_ac),
    .divisor    (energy_ac),
    .quotient   (xsq_ac)
  );

  // --------------------------------------------------------------------------
  // Table position
  // --------------------------------------------------------------------------

  logic [17:0] xsq;
  logic [18:0] biased;
  logic [3:0]  leading_offset;
  logic [18:0] position;
  logic [3:0]  exponent;

  assign xsq    = stage[AC_STAGE] ? xsq_ac : xsq_dc;
  assign biased = {1'b0, xsq} + 19'd64;

  // Leading one at bit 6 or above
  always_comb begin
    leading_offset = '0;
    for (int b = 7; b <= 18; b++) begin
      if (biased[b]) begin
        leading_offset = 4'(b - 6);
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    position <= biased;
    exponent <= leading_offset;
  end

  // --------------------------------------------------------------------------
  // Table lookup
  // --------------------------------------------------------------------------

  // The index is formed after the register. Yosys would otherwise merge an
  // index register into the table and pull the lookup into the previous stage.
  logic [5:0]  mantissa;
  logic [5:0]  index;
  logic [15:0] table_rate_low;
  logic [15:0] table_rate_high;
  logic [10:0] table_dist_low;
  logic [10:0] table_dist_high;

  // The six bits below the leading one
  assign mantissa = 6'(position >> exponent);
  assign index    = {exponent, mantissa[5:4]};

  q10_table u_table (
    .index     (index),
    .rate_low  (table_rate_low),
    .rate_high (table_rate_high),
    .dist_low  (table_dist_low),
    .dist_high (table_dist_high)
  );

  // Signed steps between neighbours
  logic [15:0] rate_low;
  logic [16:0] rate_step;
  logic [10:0] dist_low;
  logic [11:0] dist_step;
  logic [3:0]  weight;

  always_ff @(posedge clk_gated) begin
    rate_low  <= table_rate_low;
    rate_step <= {1'b0, table_rate_high} - {1'b0, table_rate_low};
    dist_low  <= table_dist_low;
    dist_step <= {1'b0, table_dist_high} - {1'b0, table_dist_low};
    weight    <= mantissa[3:0];
  end

  // --------------------------------------------------------------------------
  // Interpolation
  // --------------------------------------------------------------------------

  // low*(16-f) + high*f is computed as 16*low + step*f. The true sum is never
  // negative and fits the width, which makes the modular result exact.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] rate_sum;
  logic [14:0] dist_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rate_sum = {rate_low, 4'd0} + {{3{rate_step[16]}}, rate_step} * {16'd0, weight} + 20'd8;
  assign dist_sum = {dist_low, 4'd0} + {{3{dist_step[11]}}, dist_step} * {11'd0, weight} + 15'd8;

  logic [15:0] rate_q10;
  logic [15:0] rate_q10_prev;

  always_ff @(posedge clk_gated) begin
    rate_q10      <= rate_sum[19:4];
    rate_q10_prev <= rate_q10;
  end

  // --------------------------------------------------------------------------
  // Rate total
  // --------------------------------------------------------------------------

  // With n of 6 or more the half-up term of ((rq << n) + 1) >> 1 is lost in
  // the shift. The part rate is therefore rq << (n - 1).
  logic [26:0] rate_dc;
  logic [26:0] rate_ac;
  logic        keep_dc;
  logic        keep_ac;
  logic [28:0] rate_total;

  assign rate_dc = {6'd0, rate_q10_prev, 5'd0} << size_shift;
  assign rate_ac = {6'd0, rate_q10, 5'd0} << size_shift;

  // Empty part or skip drops the part rate
  assign keep_dc = ~skip & (energy_dc != 28'd0);
  assign keep_ac = ~skip & (energy_ac != 28'd0);

  assign rate_total = {2'd0, keep_dc ? rate_dc : 27'd0}
                    + {2'd0, keep_ac ? rate_ac : 27'd0}
                    + {13'd0, signal_rate};

  // --------------------------------------------------------------------------
  // Shared multiplier, operands
  // --------------------------------------------------------------------------

  // Skip forces a factor of 1024 on both parts. The two distortion products
  // then equal the energies and add up to sse.
  logic [28:0] product_a;
  logic [15:0] product_b;
  logic [5:0]  cost_tag;

  always_ff @(posedge clk_gated) begin
    if (stage[RATE_OPERANDS]) begin
      product_a <= rate_total;
      product_b <= rdmult;
    end else begin
      product_a <= stage[AC_OPERANDS] ? {1'b0, energy_ac} : {1'b0, energy_dc};
      product_b <= skip ? 16'd1024 : {5'd0, dist_sum[14:4]};
    end
  end

  // Tag for the output
  always_ff @(posedge clk_gated) begin
    if (stage[RATE_OPERANDS]) begin
      cost_tag <= tag;
    end
  end

  // --------------------------------------------------------------------------
  // Shared multiplier, partial products
  // --------------------------------------------------------------------------

  logic [36:0] product_low;
  logic [36:0] product_high;

  // Two 29x8 halves
  always_ff @(posedge clk_gated) begin
    product_low  <= product_a * product_b[7:0];
    product_high <= product_a * product_b[15:8];
  end

  // --------------------------------------------------------------------------
  // Shared multiplier, final sum
  // --------------------------------------------------------------------------

  // Distortion products round by 10 bits. The cost rounds the rate product
  // by 9 bits, and both part distortions enter at bit 16 to come out as
  // distortion << 7.
  logic        cost_select;
  logic [28:0] distortion;
  logic [28:0] distortion_prev;
  logic [46:0] round_constant;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [46:0] product_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cost_select    = stage[COST_STAGE];
  assign round_constant = cost_select ? 47'd256 : 47'd512;

  assign product_sum = {10'd0, product_low}
                     + {2'd0, product_high, 8'd0}
                     + {2'd0, distortion & {29{cost_select}}, 16'd0}
                     + {2'd0, distortion_prev & {29{cost_select}}, 16'd0}
                     + round_constant;

  // Part distortions, DC then AC
  always_ff @(posedge clk_gated) begin
    distortion      <= product_sum[38:10];
    distortion_prev <= distortion;
  end

  // Output registers
  always_ff @(posedge clk_gated) begin
    if (cost_select) begin
      out_cost <= product_sum[46:9];
      out_tag  <= cost_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Input checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_gated) begin
    if (rst_core_n && in_valid) begin
      assert (stage[MIN_SPACING-1:1] == '0)
        else $error("model_unit: inputs less than %0d cycles apart", MIN_SPACING);
      assert (in_n >= 4'd6 && in_n <= 4'd12)
        else $error("model_unit: in_n %0d outside 6..12", in_n);
      assert (in_var <= in_sse)
        else $error("model_unit: in_var above in_sse");
    end
  end

endmodule
