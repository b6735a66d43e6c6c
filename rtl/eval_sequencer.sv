// ----------------------------------------------------------------------------
// eval_sequencer.sv  window gate, eval planning and row issue
// ----------------------------------------------------------------------------

module eval_sequencer
  import imd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst_core_n,

  // Job queue
  input  logic              job_avail,
  input  logic              job_first,
  input  logic              job_last,
  input  logic [3:0]        job_window,
  input  logic [3:0]        job_size,
  input  logic [2:0]        job_brow,
  input  logic [2:0]        job_bcol,
  input  logic [7:0]        job_mask,
  input  logic [10:0]       job_dc_q,
  input  logic [10:0]       job_ac_q,
  input  logic [11:0]       job_config,
  input  logic [3:0]        job_dc_shift,
  input  logic [3:0]        job_ac_shift,
  input  logic [95:0]       cand_mv_row,
  input  logic [95:0]       cand_mv_col,
  input  logic [127:0]      cand_rate,
  output logic              job_pop,
  output logic              job_running,

  // Window state
  input  logic [1:0]        window_state,
  input  logic [3:0]        window_id,
  output logic              window_open,
  output logic              window_drop,

  // Decision control
  input  logic              credit_available,
  input  logic [7:0]        slot_busy,
  input  logic              decision_idle,
  output logic              job_start,
  output logic [1:0]        job_tag,
  output logic [3:0]        job_n,
  output logic [21:0]       job_dc_thr,
  output logic [21:0]       job_ac_thr,
  output logic              slot_write,
  output logic [2:0]        slot_index,
  output logic [1:0]        slot_job_tag,
  output logic              slot_ref,
  output logic [1:0]        slot_mode,
  output logic [1:0]        slot_kernel,
  output logic [11:0]       slot_mv_row,
  output logic [11:0]       slot_mv_col,
  output logic [15:0]       slot_rate,
  output logic              slot_job_last,
  output logic              empty_record,

  // Reference read, cycle 0
  output logic              ref_read_last,
  output logic              ref_read_golden,
  output logic [6:0]        ref_row,
  output logic [2:0]        ref_group,
  output logic [3:0]        ref_offset,

  // Horizontal filter input, cycle 3
  output logic              ref_select,
  output logic              hfilt_valid,
  output logic [1:0]        hfilt_kernel,
  output logic [2:0]        hfilt_phase,
  output logic              hfilt_fullpel_y,
  output logic [2:0]        hfilt_phase_y,
  output logic [SIDE_W-1:0] hfilt_side,

  // Source read, cycle 5
  output logic              src_read,
  output logic [5:0]        src_row,
  output logic [1:0]        src_group,
  output logic [3:0]        src_offset,

  output logic              lanes_enable,

  output logic              ev_eval,
  output logic              ev_out_of_window,
  output logic              ev_framing_discarded,
  output logic              ev_window_dropped
);

  localparam logic [1:0] WINDOW_HELD  = 2'd2;
  localparam int         STRIP_SHIFT  = (LANES == 8) ? 3 : 2;
  localparam int         DRAIN_CYCLES = 21;

  // Evaluation order of candidates: last zero, last nearest, golden zero,
  // last near, last new, golden nearest, golden near, golden new
  function automatic logic [2:0] order_candidate(input logic [2:0] position);
    case (position)
      3'd2:    order_candidate = 3'd4;
      3'd3:    order_candidate = 3'd2;
      3'd4:    order_candidate = 3'd3;
      default: order_candidate = position;
    endcase
  endfunction

  // Window check on one axis, in window coordinates
  function automatic logic axis_inside(input logic [2:0]  block_position,
                                       input logic [1:0]  size_log2,
                                       input logic [11:0] vector);
    logic signed [10:0] base;
    logic signed [10:0] low_limit;
    logic signed [10:0] high_limit;
    logic               fraction;
    base       = $signed({5'd0, block_position, 3'd0}) + 11'sd32 + $signed({{2{vector[11]}}, vector[11:3]});
    fraction   = (vector[2:0] != 3'd0);
    low_limit  = fraction ? 11'sd3 : 11'sd0;
    high_limit = 11'sd128 - $signed({3'd0, 8'd8 << size_log2}) - (fraction ? 11'sd4 : 11'sd0);
    axis_inside = (base >= low_limit) && (base <= high_limit);
  endfunction

  // --------------------------------------------------------------------------
  // Job geometry
  // --------------------------------------------------------------------------

  logic [1:0] width_log2;
  logic [1:0] height_log2;
  logic [3:0] width8;
  logic [3:0] height8;
  logic       block_valid;
  logic [5:0] block_x;
  logic [5:0] block_y;
  logic [5:0] height_last;
  logic [3:0] strips_last;

  assign width_log2  = width8_log2(job_size);
  assign height_log2 = height8_log2(job_size);
  assign width8      = 4'd1 << width_log2;
  assign height8     = 4'd1 << height_log2;
  assign block_valid = (job_size <= 4'd9) &&
                       ({1'b0, job_bcol} + width8 <= 4'd8) &&
                       ({1'b0, job_brow} + height8 <= 4'd8);
  assign block_x     = {job_bcol, 3'd0};
  assign block_y     = {job_brow, 3'd0};
  assign height_last = {height8[2:0], 3'd0} - 6'd1;
  assign strips_last = 4'(({3'd0, width8} << (3 - STRIP_SHIFT)) - 7'd1);

  // --------------------------------------------------------------------------
  // Candidate select
  // --------------------------------------------------------------------------

  // The scan and the eval build never overlap, so they share one candidate
  // multiplexer. Its select is a register, set a cycle ahead by either.
  logic [2:0]  select_candidate;
  logic        select_zero;
  logic [11:0] select_mv_row;
  logic [11:0] select_mv_col;
  logic [15:0] select_rate;
  logic        select_present;
  logic        select_subpel_new;

  assign select_zero       = (select_candidate[1:0] == 2'd0);
  assign select_mv_row     = select_zero ? 12'd0 : cand_mv_row[12*select_candidate +: 12];
  assign select_mv_col     = select_zero ? 12'd0 : cand_mv_col[12*select_candidate +: 12];
  assign select_rate       = cand_rate[16*select_candidate +: 16];
  assign select_present    = job_mask[select_candidate] & job_config[{1'b0, select_candidate}];
  assign select_subpel_new = (select_candidate[1:0] == 2'd3) &&
                             ((select_mv_row[2:0] != 3'd0) || (select_mv_col[2:0] != 3'd0));

  // --------------------------------------------------------------------------
  // Candidate scan
  // --------------------------------------------------------------------------

  // Every job at the queue head is scanned once, before the window gate, so
  // that planning can begin as soon as the job starts.
  logic        scan_started;
  logic        scan_active;
  logic        scan_done;
  logic        scan_begin;
  logic [2:0]  scan_position;
  logic        probe_valid;
  logic [2:0]  probe_position;
  logic [11:0] probe_mv_row;
  logic [11:0] probe_mv_col;
  logic        probe_present;
  logic        probe_subpel_new;
  logic        probe_inside;
  logic [7:0]  eligible;
  logic [7:0]  outside;
  logic [7:0]  subpel_new;

  assign scan_begin   = job_avail & !scan_started;
  assign probe_inside = axis_inside(job_brow, height_log2, probe_mv_row) &
                        axis_inside(job_bcol, width_log2, probe_mv_col);

  always_ff @(posedge clk) begin
    if (!rst_core_n || job_pop) begin
      scan_started <= 1'b0;
      scan_active  <= 1'b0;
      scan_done    <= 1'b0;
      probe_valid  <= 1'b0;
    end else begin
      probe_valid <= scan_active;
      if (scan_begin) begin
        scan_started <= 1'b1;
        scan_active  <= 1'b1;
      end else if (scan_position == 3'd7) begin
        scan_active <= 1'b0;
      end
      if (probe_valid && probe_position == 3'd7)
        scan_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_begin)
      scan_position <= 3'd0;
    else if (scan_active)
      scan_position <= scan_position + 3'd1;
  end

  always_ff @(posedge clk) begin
    probe_position   <= scan_position;
    probe_mv_row     <= select_mv_row;
    probe_mv_col     <= select_mv_col;
    probe_present    <= select_present;
    probe_subpel_new <= select_subpel_new;
  end

  always_ff @(posedge clk) begin
    if (probe_valid) begin
      eligible[probe_position]   <= probe_present & block_valid & probe_inside;
      outside[probe_position]    <= probe_present & block_valid & !probe_inside;
      subpel_new[probe_position] <= probe_subpel_new;
    end
  end

  // Quantizer thresholds, squared over two stages. The scan takes ten
  // cycles, so the squares are ready before the gate can start the job.
  logic [9:0]  dc_high_square;
  logic [10:0] dc_cross;
  logic [11:0] dc_low_square;
  logic [9:0]  ac_high_square;
  logic [10:0] ac_cross;
  logic [11:0] ac_low_square;
  logic [21:0] dc_square;
  logic [21:0] ac_square;

  always_ff @(posedge clk) begin
    dc_high_square <= job_dc_q[10:6] * job_dc_q[10:6];
    dc_cross       <= job_dc_q[10:6] * job_dc_q[5:0];
    dc_low_square  <= job_dc_q[5:0] * job_dc_q[5:0];
    ac_high_square <= job_ac_q[10:6] * job_ac_q[10:6];
    ac_cross       <= job_ac_q[10:6] * job_ac_q[5:0];
    ac_low_square  <= job_ac_q[5:0] * job_ac_q[5:0];
    dc_square      <= {dc_high_square, 12'd0} + {4'd0, dc_cross, 7'd0} + {10'd0, dc_low_square};
    ac_square      <= {ac_high_square, 12'd0} + {4'd0, ac_cross, 7'd0} + {10'd0, ac_low_square};
  end

  assign job_dc_thr = dc_square >> job_dc_shift;
  assign job_ac_thr = ac_square >> job_ac_shift;
  assign job_n      = 4'd6 + {2'd0, width_log2} + {2'd0, height_log2};

  // --------------------------------------------------------------------------
  // Window gate
  // --------------------------------------------------------------------------

  logic       job_started;
  logic       window_used;
  logic       window_closing;
  logic       skipping;
  logic       gate_ready;
  logic       window_fresh;
  logic [3:0] window_distance;
  logic       framing_event;
  logic       action_start;
  logic       action_discard;
  logic       action_drop;
  logic       action_close;
  logic       close_release;
  logic       empty_done;
  logic       build_enable;
  logic       pick_last;

  assign gate_ready      = job_avail & scan_done & !job_started;
  assign window_fresh    = (window_state == WINDOW_HELD) & !window_used;
  assign window_distance = job_window - window_id;
  assign framing_event   = job_first & window_open;

  always_comb begin
    action_start   = 1'b0;
    action_discard = 1'b0;
    action_drop    = 1'b0;
    action_close   = 1'b0;
    if (gate_ready) begin
      if (skipping) begin
        action_discard = 1'b1;
      end else if (window_open) begin
        if (job_first && window_distance != 4'd0)
          action_close = 1'b1;
        else
          action_start = credit_available;
      end else if (!job_first) begin
        action_discard = 1'b1;
      end else if (window_fresh) begin
        if (window_distance == 4'd0)
          action_start = credit_available;
        else if (!window_distance[3])
          action_drop = 1'b1;
        else
          action_discard = 1'b1;
      end
    end
  end

  assign job_start   = action_start;
  assign job_running = job_started;
  assign window_drop = action_drop | close_release;
  assign job_pop     = action_discard | empty_done | (build_enable & pick_last);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      window_open          <= 1'b0;
      window_used          <= 1'b0;
      window_closing       <= 1'b0;
      skipping             <= 1'b0;
      ev_window_dropped    <= 1'b0;
      ev_framing_discarded <= 1'b0;
    end else begin
      ev_window_dropped    <= action_drop | close_release;
      ev_framing_discarded <= action_discard | (action_start & framing_event);

      if (action_start)
        window_open <= !job_last;
      else if (action_close)
        window_open <= 1'b0;

      if (action_close)
        window_closing <= 1'b1;
      else if (close_release)
        window_closing <= 1'b0;

      if (window_state != WINDOW_HELD)
        window_used <= 1'b0;
      else if (action_start || action_drop)
        window_used <= 1'b1;

      if (action_discard)
        skipping <= (skipping | job_first) & !job_last;
    end
  end

  // Out-of-window events, one per cycle
  logic [4:0] outside_pending;
  logic [3:0] outside_count;

  always_comb begin
    outside_count = 4'd0;
    for (int p = 0; p < 8; p++)
      outside_count = outside_count + {3'd0, outside[p]};
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      outside_pending <= 5'd0;
    else
      outside_pending <= outside_pending - {4'd0, ev_out_of_window} +
                         (action_start ? {1'b0, outside_count} : 5'd0);
  end

  assign ev_out_of_window = (outside_pending != 5'd0);

  // --------------------------------------------------------------------------
  // Eval planning
  // --------------------------------------------------------------------------

  logic [7:0] plan_remaining;
  logic [1:0] plan_kernel;
  logic [1:0] plan_tag;
  logic [7:0] remaining_lowest;
  logic [7:0] remaining_after;
  logic [2:0] lowest_position;
  logic [1:0] kernel_next;
  logic       kernel_more;
  logic       pick_enable;
  logic       pick_valid;
  logic [1:0] pick_kernel;
  logic       eval_start;
  logic       desc_valid;
  logic       pipeline_idle;

  assign remaining_lowest = plan_remaining & (~plan_remaining + 8'd1);
  assign remaining_after  = plan_remaining & ~remaining_lowest;

  always_comb begin
    lowest_position = 3'd0;
    for (int p = 7; p >= 0; p--)
      if (remaining_lowest[p])
        lowest_position = 3'(p);
  end

  // Kernel loop of a sub-pixel new candidate
  always_comb begin
    kernel_next = KERNEL_REGULAR;
    kernel_more = 1'b0;
    if (subpel_new[lowest_position]) begin
      if (plan_kernel == KERNEL_REGULAR && job_config[8]) begin
        kernel_next = KERNEL_SMOOTH;
        kernel_more = 1'b1;
      end else if (plan_kernel != KERNEL_SHARP && job_config[9]) begin
        kernel_next = KERNEL_SHARP;
        kernel_more = 1'b1;
      end
    end
  end

  assign pick_enable   = job_started & (plan_remaining != 8'd0) & !pick_valid;
  assign build_enable  = pick_valid & (!desc_valid | eval_start);
  assign pipeline_idle = !pick_valid & !desc_valid & decision_idle;
  assign empty_done    = job_started & (plan_remaining == 8'd0) & pipeline_idle;
  assign empty_record  = empty_done;

  // A window closed by a first-of-window job of another number is released
  // only once every evaluation started in it has ended, because those still
  // read its SRAMs.
  assign close_release = window_closing & !job_started & pipeline_idle;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      job_started    <= 1'b0;
      plan_remaining <= 8'd0;
      plan_kernel    <= KERNEL_REGULAR;
      plan_tag       <= 2'd0;
      job_tag        <= 2'd0;
      pick_valid     <= 1'b0;
    end else begin
      if (action_start) begin
        job_started    <= 1'b1;
        plan_remaining <= eligible;
        plan_kernel    <= KERNEL_REGULAR;
        plan_tag       <= job_tag;
        job_tag        <= job_tag + 2'd1;
      end else if (job_pop) begin
        job_started <= 1'b0;
      end

      if (pick_enable) begin
        pick_valid    <= 1'b1;
        pick_kernel   <= plan_kernel;
        pick_last     <= !kernel_more & (remaining_after == 8'd0);
        plan_kernel   <= kernel_next;
        if (!kernel_more)
          plan_remaining <= remaining_after;
      end else if (build_enable) begin
        pick_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_begin)
      select_candidate <= order_candidate(3'd0);
    else if (scan_active)
      select_candidate <= order_candidate(scan_position + 3'd1);
    else if (pick_enable)
      select_candidate <= order_candidate(lowest_position);
  end

  // --------------------------------------------------------------------------
  // Eval descriptor
  // --------------------------------------------------------------------------

  logic        desc_ref;
  logic [1:0]  desc_mode;
  logic [1:0]  desc_kernel;
  logic [11:0] desc_mv_row;
  logic [11:0] desc_mv_col;
  logic [15:0] desc_rate;
  logic [6:0]  desc_start_row;
  logic [6:0]  desc_start_col;
  logic [5:0]  desc_height_last;
  logic [3:0]  desc_strips_last;
  logic [5:0]  desc_block_x;
  logic [5:0]  desc_block_y;
  logic [4:0]  desc_length;
  logic [1:0]  desc_job_tag;
  logic        desc_job_last;
  logic [6:0]  build_rows;

  assign build_rows = (select_mv_row[2:0] != 3'd0) ? {1'b0, height_last} + 7'd8 : {1'b0, height_last} + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      desc_valid <= 1'b0;
    else if (build_enable)
      desc_valid <= 1'b1;
    else if (eval_start)
      desc_valid <= 1'b0;
  end

  // Start row and column are kept modulo 128. A full-pixel strip that starts
  // left of column 0 then reads columns 125 to 127, which get zero weight.
  always_ff @(posedge clk) begin
    if (build_enable) begin
      desc_ref         <= select_candidate[2];
      desc_mode        <= select_candidate[1:0];
      desc_kernel      <= pick_kernel;
      desc_mv_row      <= select_mv_row;
      desc_mv_col      <= select_mv_col;
      desc_rate        <= select_rate;
      desc_start_row   <= 7'd32 + {1'b0, block_y} + select_mv_row[9:3] -
                          ((select_mv_row[2:0] != 3'd0) ? 7'd3 : 7'd0);
      desc_start_col   <= 7'd32 + {1'b0, block_x} + select_mv_col[9:3] - 7'd3;
      desc_height_last <= height_last;
      desc_strips_last <= strips_last;
      desc_block_x     <= block_x;
      desc_block_y     <= block_y;
      desc_length      <= ((strips_last == 4'd0) && (build_rows < 7'd16)) ? build_rows[4:0] : 5'd16;
      desc_job_tag     <= plan_tag;
      desc_job_last    <= pick_last;
    end
  end

  // --------------------------------------------------------------------------
  // Row generator
  // --------------------------------------------------------------------------

  logic       context_ref;
  logic [1:0] context_kernel;
  logic [2:0] context_phase_x;
  logic [2:0] context_phase_y;
  logic [6:0] context_start_row;
  logic [5:0] context_height_last;
  logic [3:0] context_strips_last;
  logic [5:0] context_block_x;
  logic [5:0] context_block_y;
  logic [2:0] context_slot;

  logic       generate_active;
  logic [6:0] generate_read_row;
  logic [6:0] generate_out_row;
  logic [3:0] generate_strip;
  logic [6:0] generate_column;
  logic [5:0] generate_x;
  logic       strip_end;
  logic       eval_end;
  logic [6:0] out_row_first;

  logic [2:0] next_slot;
  logic [4:0] spacing;
  logic [4:0] spacing_effective;

  assign strip_end = (generate_out_row == {1'b0, context_height_last});
  assign eval_end  = generate_active & strip_end & (generate_strip == context_strips_last);

  // Every eval's last row trails the previous eval's last row by at least 16
  // cycles, so the model unit never sees two inputs closer than that. Only an
  // 8x8 block at 8 lanes is shorter than 16 rows, and it waits here.
  assign spacing_effective = eval_end ? 5'd17 : spacing;
  assign eval_start = desc_valid & !slot_busy[next_slot] & (!generate_active | eval_end) &
                      (spacing_effective <= desc_length + 5'd1);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      generate_active <= 1'b0;
      next_slot       <= 3'd0;
      spacing         <= 5'd0;
      ev_eval         <= 1'b0;
    end else begin
      ev_eval <= eval_start;

      if (eval_start) begin
        generate_active <= 1'b1;
        next_slot       <= next_slot + 3'd1;
      end else if (eval_end) begin
        generate_active <= 1'b0;
      end

      if (eval_end)
        spacing <= 5'd16;
      else if (spacing != 5'd0)
        spacing <= spacing - 5'd1;
    end
  end

  assign out_row_first = (context_phase_y != 3'd0) ? 7'h79 : 7'h00;

  always_ff @(posedge clk) begin
    if (eval_start) begin
      context_ref         <= desc_ref;
      context_kernel      <= desc_kernel;
      context_phase_x     <= desc_mv_col[2:0];
      context_phase_y     <= desc_mv_row[2:0];
      context_start_row   <= desc_start_row;
      context_height_last <= desc_height_last;
      context_strips_last <= desc_strips_last;
      context_block_x     <= desc_block_x;
      context_block_y     <= desc_block_y;
      context_slot        <= next_slot;
      generate_read_row   <= desc_start_row;
      generate_out_row    <= (desc_mv_row[2:0] != 3'd0) ? 7'h79 : 7'h00;
      generate_strip      <= 4'd0;
      generate_column     <= desc_start_col;
      generate_x          <= 6'd0;
    end else if (generate_active) begin
      if (strip_end) begin
        generate_read_row <= context_start_row;
        generate_out_row  <= out_row_first;
        generate_strip    <= generate_strip + 4'd1;
        generate_column   <= generate_column + 7'(LANES);
        generate_x        <= generate_x + 6'(LANES);
      end else begin
        generate_read_row <= generate_read_row + 7'd1;
        generate_out_row  <= generate_out_row + 7'd1;
      end
    end
  end

  // Slot write
  assign slot_write    = eval_start;
  assign slot_index    = next_slot;
  assign slot_job_tag  = desc_job_tag;
  assign slot_ref      = desc_ref;
  assign slot_mode     = desc_mode;
  assign slot_kernel   = desc_kernel;
  assign slot_mv_row   = desc_mv_row;
  assign slot_mv_col   = desc_mv_col;
  assign slot_rate     = desc_rate;
  assign slot_job_last = desc_job_last;

  // --------------------------------------------------------------------------
  // Issue, cycle 0
  // --------------------------------------------------------------------------

  logic              issue_valid;
  logic              issue_ref;
  logic              issue_emit;
  logic [SIDE_W-1:0] issue_side;
  logic [1:0]        issue_kernel;
  logic [2:0]        issue_phase_x;
  logic [2:0]        issue_phase_y;
  logic [5:0]        issue_src_row;
  logic [5:0]        issue_src_column;
  logic [SIDE_W-1:0] row_side;
  logic [5:0]        drain;

  always_comb begin
    row_side                          = '0;
    row_side[SIDE_EMIT]               = !generate_out_row[6];
    row_side[SIDE_BAND +: 3]          = generate_out_row[5:3];
    row_side[SIDE_SEG_FIRST]          = (generate_out_row[2:0] == 3'd0);
    row_side[SIDE_SEG_LAST]           = (generate_out_row[2:0] == 3'd7);
    row_side[SIDE_COL8 +: 3]          = generate_x[5:3];
    row_side[SIDE_STRIP_ODD]          = (LANES == 4) ? generate_strip[0] : 1'b0;
    row_side[SIDE_EVAL_LAST]          = eval_end;
    row_side[SIDE_SLOT +: 3]          = context_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      issue_valid     <= 1'b0;
      ref_read_last   <= 1'b0;
      ref_read_golden <= 1'b0;
      drain           <= 6'd0;
    end else begin
      issue_valid     <= generate_active;
      ref_read_last   <= generate_active & !context_ref;
      ref_read_golden <= generate_active & context_ref;
      if (generate_active)
        drain <= 6'(DRAIN_CYCLES);
      else if (drain != 6'd0)
        drain <= drain - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (generate_active) begin
      ref_row          <= generate_read_row;
      ref_group        <= generate_column[6:4];
      ref_offset       <= generate_column[3:0];
      issue_ref        <= context_ref;
      issue_emit       <= !generate_out_row[6];
      issue_side       <= row_side;
      issue_kernel     <= context_kernel;
      issue_phase_x    <= context_phase_x;
      issue_phase_y    <= context_phase_y;
      issue_src_row    <= context_block_y + generate_out_row[5:0];
      issue_src_column <= context_block_x + generate_x;
    end
  end

  // The lanes clock runs while rows are in flight and throughout reset
  assign lanes_enable = (drain != 6'd0) | !rst_core_n;

  // --------------------------------------------------------------------------
  // Delay to the filter and source read
  // --------------------------------------------------------------------------

  logic              delay_valid  [3];
  logic              delay_ref    [3];
  logic [SIDE_W-1:0] delay_side   [3];
  logic [1:0]        delay_kernel [3];
  logic [2:0]        delay_phase  [3];
  logic [2:0]        delay_phase_y[3];
  logic              delay_src_read   [5];
  logic [5:0]        delay_src_row    [5];
  logic [5:0]        delay_src_column [5];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      for (int d = 0; d < 3; d++)
        delay_valid[d] <= 1'b0;
      for (int d = 0; d < 5; d++)
        delay_src_read[d] <= 1'b0;
    end else begin
      delay_valid[0]    <= issue_valid;
      delay_valid[1]    <= delay_valid[0];
      delay_valid[2]    <= delay_valid[1];
      delay_src_read[0] <= issue_valid & issue_emit;
      delay_src_read[1] <= delay_src_read[0];
      delay_src_read[2] <= delay_src_read[1];
      delay_src_read[3] <= delay_src_read[2];
      delay_src_read[4] <= delay_src_read[3];
    end
  end

  always_ff @(posedge clk) begin
    delay_ref[0]        <= issue_ref;
    delay_side[0]       <= issue_side;
    delay_kernel[0]     <= issue_kernel;
    delay_phase[0]      <= issue_phase_x;
    delay_phase_y[0]    <= issue_phase_y;
    delay_src_row[0]    <= issue_src_row;
    delay_src_column[0] <= issue_src_column;
    for (int d = 1; d < 3; d++) begin
      delay_ref[d]     <= delay_ref[d-1];
      delay_side[d]    <= delay_side[d-1];
      delay_kernel[d]  <= delay_kernel[d-1];
      delay_phase[d]   <= delay_phase[d-1];
      delay_phase_y[d] <= delay_phase_y[d-1];
    end
    for (int d = 1; d < 5; d++) begin
      delay_src_row[d]    <= delay_src_row[d-1];
      delay_src_column[d] <= delay_src_column[d-1];
    end
  end

  assign ref_select      = delay_ref[2];
  assign hfilt_valid     = delay_valid[2];
  assign hfilt_side      = delay_side[2];
  assign hfilt_kernel    = delay_kernel[2];
  assign hfilt_phase     = delay_phase[2];
  assign hfilt_phase_y   = delay_phase_y[2];
  assign hfilt_fullpel_y = (delay_phase_y[2] == 3'd0);

  assign src_read   = delay_src_read[4];
  assign src_row    = delay_src_row[4];
  assign src_group  = delay_src_column[4][5:4];
  assign src_offset = delay_src_column[4][3:0];

endmodule
