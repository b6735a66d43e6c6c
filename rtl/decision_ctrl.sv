// ----------------------------------------------------------------------------
// decision_ctrl.sv  eval metadata, best tracking and record port
// ----------------------------------------------------------------------------

module decision_ctrl
  import imd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_port_n,
  input  logic              rst_core_n,

  // Job table write, at job start
  input  logic              job_start,
  input  logic [1:0]        job_tag,
  input  logic [3:0]        job_size,
  input  logic [3:0]        job_n,
  input  logic [21:0]       job_dc_thr,
  input  logic [21:0]       job_ac_thr,
  input  logic [3:0]        job_tx_shift,
  input  logic              job_skip_en,
  input  logic              job_txsel_en,
  input  logic [10:0]       job_dc_q,
  input  logic [10:0]       job_ac_q,
  input  logic [15:0]       job_rdmult,
  input  logic              job_window_last,
  output logic              credit_available,

  // Slot write, at eval start
  input  logic              slot_write,
  input  logic [2:0]        slot_index,
  input  logic [1:0]        slot_job_tag,
  input  logic              slot_ref,
  input  logic [1:0]        slot_mode,
  input  logic [1:0]        slot_kernel,
  input  logic [11:0]       slot_mv_row,
  input  logic [11:0]       slot_mv_col,
  input  logic [15:0]       slot_rate,
  input  logic              slot_job_last,
  output logic [7:0]        slot_busy,
  output logic              decision_idle,

  // Job without evals
  input  logic              empty_record,
  input  logic              empty_window_last,

  // Window
  input  logic              window_drop,
  output logic              window_release,

  // Block statistics parameter port
  input  logic [2:0]        stats_read_slot,
  output logic [3:0]        p_size,
  output logic [21:0]       p_dc_thr,
  output logic [21:0]       p_ac_thr,
  output logic [3:0]        p_tx_shift,
  output logic              p_skip_en,
  output logic              p_txsel_en,

  // Block statistics result to model unit
  input  logic              stats_valid,
  input  logic [2:0]        stats_slot,
  input  logic [27:0]       stats_sse,
  input  logic [27:0]       stats_var,
  input  logic [1:0]        stats_tx,
  input  logic              stats_skip,
  output logic              model_valid,
  output logic [27:0]       model_sse,
  output logic [27:0]       model_var,
  output logic [3:0]        model_n,
  output logic [10:0]       model_dc_q,
  output logic [10:0]       model_ac_q,
  output logic [15:0]       model_rdmult,
  output logic [15:0]       model_rate,
  output logic              model_skip,
  output logic [5:0]        model_tag,

  // Model unit result
  input  logic              result_valid,
  input  logic [37:0]       result_cost,
  input  logic [5:0]        result_tag,

  // Residual rows entering var_accum
  input  logic              resid_valid,
  input  logic [SIDE_W-1:0] resid_side,

  // Decision port
  output logic              dec_valid,
  input  logic              dec_ready,
  output logic [63:0]       dec_data,

  output logic              ev_record
);

  // --------------------------------------------------------------------------
  // Job table
  // --------------------------------------------------------------------------

  // Four entries are enough because a job takes a tag only with a credit, and
  // the job that held the same tag four starts earlier has sent its record.
  logic [3:0]  table_size         [4];
  logic [3:0]  table_n            [4];
  logic [21:0] table_dc_thr       [4];
  logic [21:0] table_ac_thr       [4];
  logic [3:0]  table_tx_shift     [4];
  logic        table_skip_en      [4];
  logic        table_txsel_en     [4];
  logic [10:0] table_dc_q         [4];
  logic [10:0] table_ac_q         [4];
  logic [15:0] table_rdmult       [4];
  logic        table_window_last  [4];

  always_ff @(posedge clk) begin
    if (job_start) begin
      table_size[job_tag]        <= job_size;
      table_n[job_tag]           <= job_n;
      table_dc_thr[job_tag]      <= job_dc_thr;
      table_ac_thr[job_tag]      <= job_ac_thr;
      table_tx_shift[job_tag]    <= job_tx_shift;
      table_skip_en[job_tag]     <= job_skip_en;
      table_txsel_en[job_tag]    <= job_txsel_en;
      table_dc_q[job_tag]        <= job_dc_q;
      table_ac_q[job_tag]        <= job_ac_q;
      table_rdmult[job_tag]      <= job_rdmult;
      table_window_last[job_tag] <= job_window_last;
    end
  end

  // --------------------------------------------------------------------------
  // Eval slots
  // --------------------------------------------------------------------------

  logic [1:0]  meta_job_tag  [8];
  logic        meta_ref      [8];
  logic [1:0]  meta_mode     [8];
  logic [1:0]  meta_kernel   [8];
  logic [11:0] meta_mv_row   [8];
  logic [11:0] meta_mv_col   [8];
  logic [15:0] meta_rate     [8];
  logic        meta_job_last [8];

  always_ff @(posedge clk) begin
    if (slot_write) begin
      meta_job_tag[slot_index]  <= slot_job_tag;
      meta_ref[slot_index]      <= slot_ref;
      meta_mode[slot_index]     <= slot_mode;
      meta_kernel[slot_index]   <= slot_kernel;
      meta_mv_row[slot_index]   <= slot_mv_row;
      meta_mv_col[slot_index]   <= slot_mv_col;
      meta_rate[slot_index]     <= slot_rate;
      meta_job_last[slot_index] <= slot_job_last;
    end
  end

  logic [2:0] result_slot;
  logic       compare_valid;
  logic [2:0] compare_slot;
  logic       record_push;

  assign result_slot = result_tag[2:0];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      slot_busy <= 8'd0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (slot_write && slot_index == 3'(s))
          slot_busy[s] <= 1'b1;
        else if (compare_valid && compare_slot == 3'(s))
          slot_busy[s] <= 1'b0;
      end
    end
  end

  assign decision_idle = (slot_busy == 8'd0) & !record_push;

  // --------------------------------------------------------------------------
  // Block statistics parameters
  // --------------------------------------------------------------------------

  logic [1:0] stats_read_tag;

  assign stats_read_tag = meta_job_tag[stats_read_slot];
  assign p_size         = table_size[stats_read_tag];
  assign p_dc_thr       = table_dc_thr[stats_read_tag];
  assign p_ac_thr       = table_ac_thr[stats_read_tag];
  assign p_tx_shift     = table_tx_shift[stats_read_tag];
  assign p_skip_en      = table_skip_en[stats_read_tag];
  assign p_txsel_en     = table_txsel_en[stats_read_tag];

  // --------------------------------------------------------------------------
  // Model unit input
  // --------------------------------------------------------------------------

  // Results leave block_stats in slot order, so the parameters of the next
  // one are looked up ahead and registered. This keeps the slot multiplexers
  // out of the model unit's input stage.
  logic [2:0] model_pointer;
  logic [1:0] model_pointer_tag;

  assign model_pointer_tag = meta_job_tag[model_pointer];

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      model_pointer <= 3'd0;
    else if (stats_valid)
      model_pointer <= model_pointer + 3'd1;
  end

  always_ff @(posedge clk) begin
    model_n      <= table_n[model_pointer_tag];
    model_dc_q   <= table_dc_q[model_pointer_tag];
    model_ac_q   <= table_ac_q[model_pointer_tag];
    model_rdmult <= table_rdmult[model_pointer_tag];
    model_rate   <= meta_rate[model_pointer];
  end

  assign model_valid = stats_valid;
  assign model_sse   = stats_sse;
  assign model_var   = stats_var;
  assign model_skip  = stats_skip;
  assign model_tag   = {stats_skip, stats_tx, stats_slot};

  // --------------------------------------------------------------------------
  // Best tracking
  // --------------------------------------------------------------------------

  // The cost compare is registered on its own, and best and record update a
  // cycle later. Results are at least 16 cycles apart, so best is stable in
  // between.
  logic        best_valid;
  logic [37:0] best_cost;
  logic [63:0] best_record;
  logic        compare_better;
  logic [37:0] compare_cost;
  logic [5:0]  compare_tag;
  logic [30:0] compare_cost_saturated;
  logic        compare_job_last;
  logic [63:0] compare_record;
  logic [63:0] record_data;
  logic        record_window_last;

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= result_valid;
  end

  always_ff @(posedge clk) begin
    compare_better <= !best_valid | (result_cost < best_cost);
    compare_cost   <= result_cost;
    compare_tag    <= result_tag;
  end

  assign compare_slot           = compare_tag[2:0];
  assign compare_cost_saturated = (compare_cost[37:31] != 7'd0) ? 31'h7FFFFFFF : compare_cost[30:0];
  assign compare_job_last       = meta_job_last[compare_slot];

  assign compare_record = {1'b1,
                           meta_ref[compare_slot],
                           meta_mode[compare_slot],
                           meta_kernel[compare_slot],
                           compare_tag[4:3],
                           compare_tag[5],
                           meta_mv_row[compare_slot],
                           meta_mv_col[compare_slot],
                           compare_cost_saturated};

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      best_valid  <= 1'b0;
      record_push <= 1'b0;
    end else begin
      record_push <= 1'b0;
      if (compare_valid) begin
        best_valid  <= !compare_job_last;
        record_push <= compare_job_last;
      end else if (empty_record) begin
        record_push <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid && compare_better) begin
      best_cost   <= compare_cost;
      best_record <= compare_record;
    end
    if (compare_valid) begin
      record_data        <= compare_better ? compare_record : best_record;
      record_window_last <= table_window_last[meta_job_tag[compare_slot]];
    end else if (empty_record) begin
      record_data        <= 64'd0;
      record_window_last <= empty_window_last;
    end
  end

  // --------------------------------------------------------------------------
  // Record FIFO and decision port
  // --------------------------------------------------------------------------

  logic [63:0] fifo_data        [3];
  logic        fifo_window_last [3];
  logic [1:0]  fifo_count;
  logic        output_load;
  logic        fifo_pop;
  logic        fifo_push;
  logic        bypass;
  logic [1:0]  fifo_write_index;
  logic        dec_window_last;
  logic        dec_transfer;

  assign output_load      = !dec_valid | dec_ready;
  assign fifo_pop         = output_load & (fifo_count != 2'd0);
  assign bypass           = output_load & (fifo_count == 2'd0) & record_push;
  assign fifo_push        = record_push & !bypass;
  assign fifo_write_index = fifo_count - {1'b0, fifo_pop};
  assign dec_transfer     = dec_valid & dec_ready;

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      fifo_count <= 2'd0;
    else
      fifo_count <= fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      fifo_data[0]        <= fifo_data[1];
      fifo_data[1]        <= fifo_data[2];
      fifo_window_last[0] <= fifo_window_last[1];
      fifo_window_last[1] <= fifo_window_last[2];
    end
    if (fifo_push) begin
      fifo_data[fifo_write_index]        <= record_data;
      fifo_window_last[fifo_write_index] <= record_window_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_port_n)
      dec_valid <= 1'b0;
    else if (output_load)
      dec_valid <= (fifo_count != 2'd0) | record_push;
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      dec_data        <= fifo_data[0];
      dec_window_last <= fifo_window_last[0];
    end else if (bypass) begin
      dec_data        <= record_data;
      dec_window_last <= record_window_last;
    end
  end

  // --------------------------------------------------------------------------
  // Credits, release and events
  // --------------------------------------------------------------------------

  logic [2:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      outstanding <= 3'd0;
    else
      outstanding <= outstanding + {2'd0, job_start} - {2'd0, dec_transfer};
  end

  assign credit_available = (outstanding < 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      window_release <= 1'b0;
      ev_record      <= 1'b0;
    end else begin
      window_release <= (dec_transfer & dec_window_last) | window_drop;
      ev_record      <= dec_transfer;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // These stamps serve only the assertions below.
  localparam int MODEL_BUDGET = 32;

  logic [5:0] check_cycle;
  logic [5:0] check_stamp [8];
  logic [7:0] check_armed;
  logic [2:0] resid_slot;

  assign resid_slot = resid_side[SIDE_SLOT +: 3];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      check_cycle <= 6'd0;
      check_armed <= 8'd0;
    end else begin
      check_cycle <= check_cycle + 6'd1;
      if (resid_valid && resid_side[SIDE_EVAL_LAST]) begin
        check_stamp[resid_slot] <= check_cycle;
        check_armed[resid_slot] <= 1'b1;
      end
      if (result_valid)
        check_armed[result_slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core_n && result_valid) begin
      assert (check_armed[result_slot] && (check_cycle - check_stamp[result_slot]) <= 6'(MODEL_BUDGET))
        else $error("decision_ctrl: cost of slot %0d later than %0d cycles after its last residual row",
                    result_slot, MODEL_BUDGET);
    end
    if (rst_core_n && stats_valid) begin
      assert (stats_slot == model_pointer)
        else $error("decision_ctrl: statistics of slot %0d out of order", stats_slot);
    end
    if (rst_core_n && fifo_push) begin
      assert (fifo_count != 2'd3 || fifo_pop)
        else $error("decision_ctrl: record FIFO overflow");
    end
    if (rst_core_n && window_drop) begin
      assert (!window_release && !(dec_transfer && dec_window_last))
        else $error("decision_ctrl: window released twice");
    end
  end

endmodule
