// ----------------------------------------------------------------------------
// var_accum.sv  residual sums and squares per 8x8 block
// ----------------------------------------------------------------------------

module var_accum
  import imd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_core_n,

  input  logic                     in_valid,
  input  logic [LANES*9-1:0]       in_diff,
  input  logic [LANES*16-1:0]      in_square,
  input  logic [SIDE_W-1:0]        in_side,

  output logic                     out_valid,
  output logic signed [14:0]       out_sum,
  output logic [21:0]              out_sse,
  output logic [2:0]               out_row8,
  output logic [2:0]               out_col8,
  output logic                     out_last,
  output logic [2:0]               out_slot
);

  // --------------------------------------------------------------------------
  // Lane sums over the segment, cycle 11
  // --------------------------------------------------------------------------

  logic                   row_valid;
  logic                   row_seg_last;
  logic [2:0]             row_band;
  logic [2:0]             row_col8;
  logic                   row_eval_last;
  logic [2:0]             row_slot;
  logic [LANES-1:0][11:0] lane_sums;
  logic [LANES-1:0][18:0] lane_sses;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_seg_last  <= in_side[SIDE_SEG_LAST];
    row_band      <= in_side[SIDE_BAND +: 3];
    row_col8      <= in_side[SIDE_COL8 +: 3];
    row_eval_last <= in_side[SIDE_EVAL_LAST];
    row_slot      <= in_side[SIDE_SLOT +: 3];
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane

    logic signed [11:0] diff;
    logic [18:0]        square;
    logic signed [11:0] lane_sum;
    logic [18:0]        lane_sse;

    assign diff   = 12'($signed(in_diff[9*i +: 9]));
    assign square = 19'(in_square[16*i +: 16]);

    // Single-cycle loop, reloaded by the first row of each segment
    always_ff @(posedge clk) begin
      if (in_valid) begin
        lane_sum <= in_side[SIDE_SEG_FIRST] ? diff   : lane_sum + diff;
        lane_sse <= in_side[SIDE_SEG_FIRST] ? square : lane_sse + square;
      end
    end

    assign lane_sums[i] = lane_sum;
    assign lane_sses[i] = lane_sse;

  end

  // --------------------------------------------------------------------------
  // Segment totals across the lanes, cycle 12
  // --------------------------------------------------------------------------

  logic signed [14:0] seg_sum_next;
  logic [21:0]        seg_sse_next;

  logic               seg_done;
  logic signed [14:0] seg_sum;
  logic [21:0]        seg_sse;
  logic [2:0]         seg_band;
  logic [2:0]         seg_col8;
  logic               seg_eval_last;
  logic [2:0]         seg_slot;

  always_comb begin
    seg_sum_next = '0;
    seg_sse_next = '0;
    for (int i = 0; i < LANES; i++) begin
      seg_sum_next = seg_sum_next + 15'($signed(lane_sums[i]));
      seg_sse_next = seg_sse_next + 22'(lane_sses[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      seg_done <= 1'b0;
    end else begin
      seg_done <= row_valid & row_seg_last;
    end
  end

  always_ff @(posedge clk) begin
    seg_sum       <= seg_sum_next;
    seg_sse       <= seg_sse_next;
    seg_band      <= row_band;
    seg_col8      <= row_col8;
    seg_eval_last <= row_eval_last;
    seg_slot      <= row_slot;
  end

  // --------------------------------------------------------------------------
  // 8x8 result, cycle 13
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    out_row8 <= seg_band;
    out_col8 <= seg_col8;
    out_last <= seg_eval_last;
    out_slot <= seg_slot;
  end

  if (LANES == 4) begin : g_pair

    // Even strip holds its half of each band until the odd strip completes it
    logic               row_strip_odd;
    logic               seg_strip_odd;
    logic signed [14:0] pair_sum [0:7];
    logic [21:0]        pair_sse [0:7];

    always_ff @(posedge clk) begin
      row_strip_odd <= in_side[SIDE_STRIP_ODD];
      seg_strip_odd <= row_strip_odd;
    end

    always_ff @(posedge clk) begin
      if (seg_done && !seg_strip_odd) begin
        pair_sum[seg_band] <= seg_sum;
        pair_sse[seg_band] <= seg_sse;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= seg_done & seg_strip_odd;
      end
    end

    always_ff @(posedge clk) begin
      out_sum <= pair_sum[seg_band] + seg_sum;
      out_sse <= pair_sse[seg_band] + seg_sse;
    end

  end else begin : g_whole

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= seg_done;
      end
    end

    always_ff @(posedge clk) begin
      out_sum <= seg_sum;
      out_sse <= seg_sse;
    end

  end

endmodule
