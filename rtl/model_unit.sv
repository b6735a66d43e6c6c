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

  localparam int LOAD_STAGE  = 1;
  localparam int SCALE_STAGE = 11;
  localparam int RATE_STAGE  = 15;
  localparam int DIST_STAGE  = 16;
  localparam int COST_STAGE  = 17;
  localparam int LATENCY     = 18;
  localparam int MIN_SPACING = 16;

  logic [LATENCY:1] stage;

  // --------------------------------------------------------------------------
  // Clock gate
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

  // These registers hold until the next input is taken, at the earliest at the
  // end of cycle 16, so none of them is read after DIST_STAGE.
  logic [15:0] qstep_sq_dc;
  logic [15:0] qstep_sq_ac;
  logic [27:0] energy_dc;
  logic [27:0] energy_ac;
  logic [3:0]  log2_pixels;
  logic        skip;
  logic [15:0] signal_rate;
  logic [15:0] rdmult;
  logic [5:0]  tag;

  always_ff @(posedge clk_gated) begin
    if (in_valid) begin
      qstep_sq_dc <= {8'd0, in_dc_q[10:3]} * {8'd0, in_dc_q[10:3]};
      qstep_sq_ac <= {8'd0, in_ac_q[10:3]} * {8'd0, in_ac_q[10:3]};
      energy_dc   <= in_sse - in_var;
      energy_ac   <= in_var;
      log2_pixels <= in_n;
      skip        <= in_skip;
      signal_rate <= in_rate;
      rdmult      <= in_rdmult;
      tag         <= in_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Quotients, LOAD_STAGE to SCALE_STAGE
  // --------------------------------------------------------------------------

  logic [5:0]  numerator_shift;
  logic [38:0] numerator_dc;
  logic [38:0] numerator_ac;
  logic [17:0] xsq_dc;
  logic [17:0] xsq_ac;

  assign numerator_shift = 6'd10 + {2'd0, log2_pixels};
  assign numerator_dc    = ({23'd0, qstep_sq_dc} << numerator_shift) + {12'd0, energy_dc[27:1]};
  assign numerator_ac    = ({23'd0, qstep_sq_ac} << numerator_shift) + {12'd0, energy_ac[27:1]};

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
  // Table and scaling, SCALE_STAGE to DIST_STAGE
  // --------------------------------------------------------------------------

  logic [26:0] rate_dc;
  logic [26:0] rate_ac;
  logic [28:0] dist_dc;
  logic [28:0] dist_ac;

  rd_scale u_scale_dc (
    .clk            (clk_gated),
    .rst_core_n     (rst_core_n),
    .in_valid       (stage[SCALE_STAGE]),
    .in_xsq         (xsq_dc),
    .in_energy      (energy_dc),
    .in_n           (log2_pixels),
    .out_rate       (rate_dc),
    .out_distortion (dist_dc)
  );

  rd_scale u_scale_ac (
    .clk            (clk_gated),
    .rst_core_n     (rst_core_n),
    .in_valid       (stage[SCALE_STAGE]),
    .in_xsq         (xsq_ac),
    .in_energy      (energy_ac),
    .in_n           (log2_pixels),
    .out_rate       (rate_ac),
    .out_distortion (dist_ac)
  );

  // --------------------------------------------------------------------------
  // Rate and distortion totals
  // --------------------------------------------------------------------------

  logic [28:0] rate_total;
  logic [29:0] distortion;
  logic [36:0] cost_low;
  logic [36:0] cost_high;
  logic [5:0]  cost_tag;

  always_ff @(posedge clk_gated) begin
    if (stage[RATE_STAGE]) begin
      if (skip) begin
        rate_total <= {13'd0, signal_rate};
      end else begin
        rate_total <= {2'd0, rate_dc} + {2'd0, rate_ac} + {13'd0, signal_rate};
      end
    end
  end

  // A skipped eval takes sse as its distortion, rebuilt here from its two parts.
  always_ff @(posedge clk_gated) begin
    if (stage[DIST_STAGE]) begin
      if (skip) begin
        distortion <= {2'd0, energy_dc} + {2'd0, energy_ac};
      end else begin
        distortion <= {1'd0, dist_dc} + {1'd0, dist_ac};
      end
      cost_low  <= rate_total * rdmult[7:0];
      cost_high <= rate_total * rdmult[15:8];
      cost_tag  <= tag;
    end
  end

  // --------------------------------------------------------------------------
  // Cost
  // --------------------------------------------------------------------------

  // The distortion term is a multiple of 512 before the shift, so it joins the
  // rounded rate sum without changing the rounding.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [46:0] cost_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cost_sum = {10'd0, cost_low} + {2'd0, cost_high, 8'd0} + {1'd0, distortion, 16'd0} + 47'd256;

  always_ff @(posedge clk_gated) begin
    if (stage[COST_STAGE]) begin
      out_cost <= cost_sum[46:9];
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
