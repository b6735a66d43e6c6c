// ----------------------------------------------------------------------------
// model_latency_check.sv  model unit latency per evaluation
// ----------------------------------------------------------------------------

module model_latency_check
  import imd_pkg::*;
(
  input logic              clk,
  input logic              rst_core_n,
  input logic              slot_write,
  input logic [2:0]        slot_index,
  input logic [1:0]        slot_kernel,
  input logic              resid_valid,
  input logic [SIDE_W-1:0] resid_side,
  input logic              model_valid,
  input logic [5:0]        model_tag,
  input logic              result_valid,
  input logic [5:0]        result_tag
);

  // Budgets
  int budget;
  int unit_budget;

  initial begin
    if (!$value$plusargs("model_budget=%d", budget))
      budget = 32;
    if (!$value$plusargs("model_unit_budget=%d", unit_budget))
      unit_budget = 22;
  end

  // Stamps by slot
  longint cycle;
  longint row_stamp [8];
  longint input_stamp [8];
  bit     row_armed [8];
  bit     input_armed [8];
  bit     regular [8];

  int evaluations;
  int candidates;
  int violations;
  int latency_min;
  int latency_max;
  int unit_min;
  int unit_max;

  initial begin
    cycle       = 0;
    evaluations = 0;
    candidates  = 0;
    violations  = 0;
    latency_min = 1 << 30;
    latency_max = -1;
    unit_min    = 1 << 30;
    unit_max    = -1;
    for (int s = 0; s < 8; s++) begin
      row_armed[s]   = 0;
      input_armed[s] = 0;
      regular[s]     = 0;
    end
  end

  // Checks at each result
  // A core reset drops evaluations in flight, so their stamps are dropped too.
  always @(posedge clk) begin
    int slot;
    int latency;
    int unit_latency;

    cycle <= cycle + 1;
    if (!rst_core_n) begin
      for (int s = 0; s < 8; s++) begin
        row_armed[s]   = 0;
        input_armed[s] = 0;
      end
    end else begin
      if (result_valid) begin
        slot = int'(result_tag[2:0]);
        latency      = int'(cycle - row_stamp[slot]);
        unit_latency = int'(cycle - input_stamp[slot]);
        evaluations++;
        if (regular[slot])
          candidates++;

        assert (row_armed[slot] && input_armed[slot]) else begin
          violations++;
          $error("model latency: cost of slot %0d at cycle %0d without its last residual row or model input",
                 slot, cycle);
        end
        assert (latency <= budget) else begin
          violations++;
          $error("model latency: cost of slot %0d at cycle %0d is %0d cycles after its last residual row, budget %0d",
                 slot, cycle, latency, budget);
        end
        assert (unit_latency <= unit_budget) else begin
          violations++;
          $error("model latency: cost of slot %0d at cycle %0d is %0d cycles after the model input, budget %0d",
                 slot, cycle, unit_latency, unit_budget);
        end

        latency_min = (latency < latency_min) ? latency : latency_min;
        latency_max = (latency > latency_max) ? latency : latency_max;
        unit_min    = (unit_latency < unit_min) ? unit_latency : unit_min;
        unit_max    = (unit_latency > unit_max) ? unit_latency : unit_max;
        row_armed[slot]   = 0;
        input_armed[slot] = 0;
      end

      if (resid_valid && resid_side[SIDE_EVAL_LAST]) begin
        row_stamp[resid_side[SIDE_SLOT +: 3]] = cycle;
        row_armed[resid_side[SIDE_SLOT +: 3]] = 1;
      end
      if (model_valid) begin
        input_stamp[model_tag[2:0]] = cycle;
        input_armed[model_tag[2:0]] = 1;
      end
      if (slot_write)
        regular[slot_index] = (slot_kernel == KERNEL_REGULAR);
    end
  end

  // Summary
  final begin
    $display("model latency: %0d evaluations of %0d candidates", evaluations, candidates);
    if (evaluations > 0) begin
      $display("model latency: last residual row to cost %0d to %0d cycles, budget %0d",
               latency_min, latency_max, budget);
      $display("model latency: model input to cost %0d to %0d cycles, budget %0d",
               unit_min, unit_max, unit_budget);
      $display("FIGURE model_latency_max %0d", latency_max);
    end
    if (evaluations == 0)
      $display("MODEL LATENCY FAIL  no evaluation reached the model unit");
    else if (violations > 0)
      $display("MODEL LATENCY FAIL  %0d violations", violations);
    else
      $display("MODEL LATENCY PASS");
  end

endmodule

bind decision_ctrl model_latency_check u_model_latency (
  .clk          (clk),
  .rst_core_n   (rst_core_n),
  .slot_write   (slot_write),
  .slot_index   (slot_index),
  .slot_kernel  (slot_kernel),
  .resid_valid  (resid_valid),
  .resid_side   (resid_side),
  .model_valid  (model_valid),
  .model_tag    (model_tag),
  .result_valid (result_valid),
  .result_tag   (result_tag)
);
