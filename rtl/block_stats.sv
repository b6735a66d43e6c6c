// ----------------------------------------------------------------------------
// block_stats.sv  block variance, transform size and skip
// ----------------------------------------------------------------------------

module block_stats
  import imd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_core_n,

  input  logic               in_valid,
  input  logic signed [14:0] in_sum,
  input  logic [21:0]        in_sse,
  input  logic [2:0]         in_row8,
  input  logic [2:0]         in_col8,
  input  logic               in_last,
  input  logic [2:0]         in_slot,

  input  logic [3:0]         p_size,
  input  logic [21:0]        p_dc_thr,
  input  logic [21:0]        p_ac_thr,
  input  logic [3:0]         p_tx_shift,
  input  logic               p_skip_en,
  input  logic               p_txsel_en,

  output logic               out_valid,
  output logic [2:0]         out_slot,
  output logic [27:0]        out_sse,
  output logic [27:0]        out_var,
  output logic [1:0]         out_tx,
  output logic               out_skip
);

  // --------------------------------------------------------------------------
  // Stage 1: accumulate
  // --------------------------------------------------------------------------

  // Results arrive column by column, so a 16x16 or 32x32 block starts at its
  // top-left 8x8 and completes at its bottom-right one.
  logic first;
  logic start16;
  logic start32;

  assign first   = (in_row8 == 3'd0) && (in_col8 == 3'd0);
  assign start16 = !in_row8[0] && !in_col8[0];
  assign start32 = (in_row8[1:0] == 2'd0) && (in_col8[1:0] == 2'd0);

  logic               valid_s1;
  logic               first_s1;
  logic               last_s1;
  logic [2:0]         slot_s1;
  logic               complete16_s1;
  logic               complete32_s1;
  logic signed [14:0] sum8_s1;
  logic [21:0]        sse8_s1;
  logic signed [16:0] sum16_s1;
  logic [23:0]        sse16_s1;
  logic signed [18:0] sum32_s1;
  logic [25:0]        sse32_s1;

  logic [3:0]         size_s1;
  logic [21:0]        dc_thr_s1;
  logic [21:0]        ac_thr_s1;
  logic [3:0]         tx_shift_s1;
  logic               skip_en_s1;
  logic               txsel_en_s1;

  logic signed [16:0] part16_sum [0:3];
  logic [23:0]        part16_sse [0:3];
  logic signed [18:0] part32_sum [0:1];
  logic [25:0]        part32_sse [0:1];
  logic signed [16:0] next16_sum;
  logic [23:0]        next16_sse;
  logic signed [18:0] next32_sum;
  logic [25:0]        next32_sse;
  logic signed [20:0] total_sum;
  logic [27:0]        total_sse;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      valid_s1 <= 1'b0;
    end else begin
      valid_s1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_s1      <= first;
    last_s1       <= in_last;
    slot_s1       <= in_slot;
    complete16_s1 <= in_row8[0] && in_col8[0];
    complete32_s1 <= (in_row8[1:0] == 2'd3) && (in_col8[1:0] == 2'd3);
    sum8_s1       <= in_sum;
    sse8_s1       <= in_sse;

    // Parameters of the result's slot travel with it
    size_s1       <= p_size;
    dc_thr_s1     <= p_dc_thr;
    ac_thr_s1     <= p_ac_thr;
    tx_shift_s1   <= p_tx_shift;
    skip_en_s1    <= p_skip_en;
    txsel_en_s1   <= p_txsel_en;
  end

  // Partial and block sums
  // The updated partial is also registered on its own, so that the squares
  // start from a flop and not from the partial select.
  assign next16_sum = start16 ? 17'(in_sum) : part16_sum[in_row8[2:1]] + 17'(in_sum);
  assign next16_sse = start16 ? 24'(in_sse) : part16_sse[in_row8[2:1]] + 24'(in_sse);
  assign next32_sum = start32 ? 19'(in_sum) : part32_sum[in_row8[2]]   + 19'(in_sum);
  assign next32_sse = start32 ? 26'(in_sse) : part32_sse[in_row8[2]]   + 26'(in_sse);

  always_ff @(posedge clk) begin
    if (in_valid) begin
      part16_sum[in_row8[2:1]] <= next16_sum;
      part16_sse[in_row8[2:1]] <= next16_sse;
      part32_sum[in_row8[2]]   <= next32_sum;
      part32_sse[in_row8[2]]   <= next32_sse;
      total_sum                <= first ? 21'(in_sum) : total_sum + 21'(in_sum);
      total_sse                <= first ? 28'(in_sse) : total_sse + 28'(in_sse);
    end
  end

  always_ff @(posedge clk) begin
    sum16_s1 <= next16_sum;
    sse16_s1 <= next16_sse;
    sum32_s1 <= next32_sum;
    sse32_s1 <= next32_sse;
  end

  // --------------------------------------------------------------------------
  // Stages 2 and 3: squares of the sums
  // --------------------------------------------------------------------------

  // Level t is the 8x8, 16x16 or 32x32 transform block, or the whole block at
  // t = 3. Each sum is squared in halves as {hi*hi, lo*lo} + 2*hi*lo over two
  // stages, and the square is kept shifted right by 6 + 2t (by 6 for the whole
  // block), which makes it e_dc directly.
  for (genvar t = 0; t < 4; t++) begin : g_level

    localparam int SUM_W   = 15 + 2 * t;
    localparam int LOW_W   = (SUM_W + 1) / 2;
    localparam int HIGH_W  = SUM_W - LOW_W;
    localparam int HSQ_W   = 2 * HIGH_W - 2;
    localparam int LSQ_W   = 2 * LOW_W;
    localparam int SQ_W    = 2 * SUM_W - 2;
    localparam int DROP    = (t < 3) ? 6 + 2 * t : 6;
    localparam int KEEP_W  = SQ_W - DROP;

    logic signed [SUM_W-1:0]  sum;
    logic signed [HIGH_W-1:0] high;
    logic [LOW_W-1:0]         low;
    logic [HSQ_W-1:0]         high_sq;
    logic [LSQ_W-1:0]         low_sq;
    logic signed [SUM_W-1:0]  high_low;
    logic [KEEP_W-1:0]        square;

    if (t == 0) begin : g_source
      assign sum = sum8_s1;
    end else if (t == 1) begin : g_source
      assign sum = sum16_s1;
    end else if (t == 2) begin : g_source
      assign sum = sum32_s1;
    end else begin : g_source
      assign sum = total_sum;
    end

    assign high = sum[SUM_W-1:LOW_W];
    assign low  = sum[LOW_W-1:0];

    always_ff @(posedge clk) begin
      high_sq  <= HSQ_W'(high * high);
      low_sq   <= LSQ_W'(low * low);
      high_low <= SUM_W'(high * $signed({1'b0, low}));
    end

    always_ff @(posedge clk) begin
      square <= KEEP_W'((SQ_W'({high_sq, low_sq}) + (SQ_W'(high_low) << (LOW_W + 1))) >> DROP);
    end

  end

  // --------------------------------------------------------------------------
  // Stage 2: thresholds and block shape
  // --------------------------------------------------------------------------

  // var_t < ac_thr is tested as sse_t - ac_thr < e_dc_t to keep the subtract
  // out of the cycle that compares.
  logic               valid_s2;
  logic               first_s2;
  logic               last_s2;
  logic [2:0]         slot_s2;
  logic               complete16_s2;
  logic               complete32_s2;
  logic signed [22:0] margin8_s2;
  logic signed [24:0] margin16_s2;
  logic signed [26:0] margin32_s2;
  logic [27:0]        sse_s2;
  logic [2:0]         block_shift_s2;
  logic [1:0]         max_tx_s2;
  logic [21:0]        dc_thr_s2;
  logic [3:0]         tx_shift_s2;
  logic               skip_en_s2;
  logic               txsel_en_s2;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      valid_s2 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1;
    end
  end

  always_ff @(posedge clk) begin
    first_s2       <= first_s1;
    last_s2        <= last_s1;
    slot_s2        <= slot_s1;
    complete16_s2  <= complete16_s1;
    complete32_s2  <= complete32_s1;
    margin8_s2     <= $signed({1'b0, sse8_s1})  - $signed({1'b0, ac_thr_s1});
    margin16_s2    <= $signed({1'b0, sse16_s1}) - $signed({1'b0, 24'(ac_thr_s1)});
    margin32_s2    <= $signed({1'b0, sse32_s1}) - $signed({1'b0, 26'(ac_thr_s1)});
    sse_s2         <= total_sse;
    block_shift_s2 <= 3'(width8_log2(size_s1)) + 3'(height8_log2(size_s1));
    max_tx_s2      <= max_tx(size_s1);
    dc_thr_s2      <= dc_thr_s1;
    tx_shift_s2    <= tx_shift_s1;
    skip_en_s2     <= skip_en_s1;
    txsel_en_s2    <= txsel_en_s1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: align with the squares
  // --------------------------------------------------------------------------

  logic               valid_s3;
  logic               first_s3;
  logic               last_s3;
  logic [2:0]         slot_s3;
  logic               complete16_s3;
  logic               complete32_s3;
  logic signed [22:0] margin8_s3;
  logic signed [24:0] margin16_s3;
  logic signed [26:0] margin32_s3;
  logic [27:0]        sse_s3;
  logic [2:0]         block_shift_s3;
  logic [1:0]         max_tx_s3;
  logic [21:0]        dc_thr_s3;
  logic [3:0]         tx_shift_s3;
  logic               skip_en_s3;
  logic               txsel_en_s3;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      valid_s3 <= 1'b0;
    end else begin
      valid_s3 <= valid_s2;
    end
  end

  always_ff @(posedge clk) begin
    first_s3       <= first_s2;
    last_s3        <= last_s2;
    slot_s3        <= slot_s2;
    complete16_s3  <= complete16_s2;
    complete32_s3  <= complete32_s2;
    margin8_s3     <= margin8_s2;
    margin16_s3    <= margin16_s2;
    margin32_s3    <= margin32_s2;
    sse_s3         <= sse_s2;
    block_shift_s3 <= block_shift_s2;
    max_tx_s3      <= max_tx_s2;
    dc_thr_s3      <= dc_thr_s2;
    tx_shift_s3    <= tx_shift_s2;
    skip_en_s3     <= skip_en_s2;
    txsel_en_s3    <= txsel_en_s2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: transform block checks and block variance
  // --------------------------------------------------------------------------

  logic        valid_s4;
  logic        first_s4;
  logic        last_s4;
  logic [2:0]  slot_s4;
  logic        ok8_s4;
  logic        ok16_s4;
  logic        ok32_s4;
  logic [27:0] sse_s4;
  logic [27:0] var_s4;
  logic [1:0]  max_tx_s4;
  logic [3:0]  tx_shift_s4;
  logic        skip_en_s4;
  logic        txsel_en_s4;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      valid_s4 <= 1'b0;
    end else begin
      valid_s4 <= valid_s3;
    end
  end

  always_ff @(posedge clk) begin
    first_s4    <= first_s3;
    last_s4     <= last_s3;
    slot_s4     <= slot_s3;

    ok8_s4      <= (margin8_s3 < $signed({1'b0, g_level[0].square}))
                   && (g_level[0].square < dc_thr_s3);
    ok16_s4     <= !complete16_s3
                   || ((margin16_s3 < $signed({1'b0, g_level[1].square}))
                       && (g_level[1].square < 24'(dc_thr_s3)));
    ok32_s4     <= !complete32_s3
                   || ((margin32_s3 < $signed({1'b0, g_level[2].square}))
                       && (g_level[2].square < 26'(dc_thr_s3)));

    sse_s4      <= sse_s3;
    var_s4      <= sse_s3 - 28'(g_level[3].square >> block_shift_s3);
    max_tx_s4   <= max_tx_s3;
    tx_shift_s4 <= tx_shift_s3;
    skip_en_s4  <= skip_en_s3;
    txsel_en_s4 <= txsel_en_s3;
  end

  // --------------------------------------------------------------------------
  // Stage 5: pass flags and transform size
  // --------------------------------------------------------------------------

  logic        valid_s5;
  logic        last_s5;
  logic [2:0]  slot_s5;
  logic        pass8_s5;
  logic        pass16_s5;
  logic        pass32_s5;
  logic [27:0] sse_s5;
  logic [27:0] var_s5;
  logic [1:0]  tx_s5;
  logic        skip_en_s5;
  logic        energy_high;

  assign energy_high = {15'd0, sse_s4} > ({15'd0, var_s4} << tx_shift_s4);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      valid_s5 <= 1'b0;
    end else begin
      valid_s5 <= valid_s4;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s4) begin
      pass8_s5  <= (first_s4 || pass8_s5)  && ok8_s4;
      pass16_s5 <= (first_s4 || pass16_s5) && ok16_s4;
      pass32_s5 <= (first_s4 || pass32_s5) && ok32_s4;
    end
  end

  always_ff @(posedge clk) begin
    last_s5    <= last_s4;
    slot_s5    <= slot_s4;
    sse_s5     <= sse_s4;
    var_s5     <= var_s4;
    tx_s5      <= (txsel_en_s4 && energy_high) ? max_tx_s4 : TX_8X8;
    skip_en_s5 <= skip_en_s4;
  end

  // --------------------------------------------------------------------------
  // Output, six cycles after the last 8x8 result
  // --------------------------------------------------------------------------

  logic pass_selected;

  always_comb begin
    case (tx_s5)
      TX_32X32: pass_selected = pass32_s5;
      TX_16X16: pass_selected = pass16_s5;
      default:  pass_selected = pass8_s5;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_s5 && last_s5;
    end
  end

  always_ff @(posedge clk) begin
    out_slot <= slot_s5;
    out_sse  <= sse_s5;
    out_var  <= var_s5;
    out_tx   <= tx_s5;
    out_skip <= skip_en_s5 && pass_selected;
  end

endmodule
