// ----------------------------------------------------------------------------
// monarch_imd.sv  VP9 inter mode decision unit, top level
// ----------------------------------------------------------------------------

module monarch_imd
  import imd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [63:0]  job_data,

  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [11:0]  tile_addr,
  input  logic [127:0] tile_data,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [63:0]  dec_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  localparam int WIN = LANES + 7;

  // Chains are stitched by the flow
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst_port_n;
  logic rst_core_n;
  logic cfg_port_n;
  logic cfg_core_n;

  reset_sync u_rst_core (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .scan_mode  (scan_mode),
    .rst_port_n (rst_port_n),
    .rst_core_n (rst_core_n)
  );

  reset_sync u_rst_cfg (
    .clk        (cfg_clk),
    .rst_in_n   (cfg_rst_n),
    .scan_mode  (scan_mode),
    .rst_port_n (cfg_port_n),
    .rst_core_n (cfg_core_n)
  );

  // --------------------------------------------------------------------------
  // Tile port and window buffers
  // --------------------------------------------------------------------------

  logic         window_release;
  logic         wr_last_en;
  logic         wr_golden_en;
  logic         wr_src_en;
  logic [6:0]   wr_row;
  logic [2:0]   wr_group;
  logic [127:0] wr_data;
  logic [1:0]   window_state;
  logic [3:0]   window_id;
  logic         ev_beat_dropped;
  logic         ev_beat_discarded;

  tile_write u_tile (
    .clk               (clk),
    .rst_port_n        (rst_port_n),
    .rst_core_n        (rst_core_n),
    .tile_valid        (tile_valid),
    .tile_ready        (tile_ready),
    .tile_addr         (tile_addr),
    .tile_data         (tile_data),
    .window_release    (window_release),
    .wr_last_en        (wr_last_en),
    .wr_golden_en      (wr_golden_en),
    .wr_src_en         (wr_src_en),
    .wr_row            (wr_row),
    .wr_group          (wr_group),
    .wr_data           (wr_data),
    .window_state      (window_state),
    .window_id         (window_id),
    .ev_beat_dropped   (ev_beat_dropped),
    .ev_beat_discarded (ev_beat_discarded)
  );

  logic         ref_read_last;
  logic         ref_read_golden;
  logic [6:0]   ref_row;
  logic [2:0]   ref_group;
  logic [3:0]   ref_offset;
  logic [255:0] last_pixels;
  logic [3:0]   last_offset;
  logic [255:0] golden_pixels;
  logic [3:0]   golden_offset;

  ref_buffer u_ref_last (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .wr_en      (wr_last_en),
    .wr_row     (wr_row),
    .wr_group   (wr_group),
    .wr_data    (wr_data),
    .rd_en      (ref_read_last),
    .rd_row     (ref_row),
    .rd_group   (ref_group),
    .rd_offset  (ref_offset),
    .out_pixels (last_pixels),
    .out_offset (last_offset)
  );

  ref_buffer u_ref_golden (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .wr_en      (wr_golden_en),
    .wr_row     (wr_row),
    .wr_group   (wr_group),
    .wr_data    (wr_data),
    .rd_en      (ref_read_golden),
    .rd_row     (ref_row),
    .rd_group   (ref_group),
    .rd_offset  (ref_offset),
    .out_pixels (golden_pixels),
    .out_offset (golden_offset)
  );

  logic [WIN*8-1:0] last_window;
  logic [WIN*8-1:0] golden_window;

  align_shifter #(
    .IN_PIX  (32),
    .OUT_PIX (WIN)
  ) u_align_last (
    .clk        (clk),
    .in_pixels  (last_pixels),
    .in_offset  ({1'b0, last_offset}),
    .out_pixels (last_window)
  );

  align_shifter #(
    .IN_PIX  (32),
    .OUT_PIX (WIN)
  ) u_align_golden (
    .clk        (clk),
    .in_pixels  (golden_pixels),
    .in_offset  ({1'b0, golden_offset}),
    .out_pixels (golden_window)
  );

  logic             src_read;
  logic [5:0]       src_row;
  logic [1:0]       src_group;
  logic [3:0]       src_offset;
  logic [LANES*8-1:0] src_pixels;

  src_buffer #(
    .LANES (LANES)
  ) u_src (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .wr_en      (wr_src_en),
    .wr_row     (wr_row[5:0]),
    .wr_group   (wr_group[1:0]),
    .wr_data    (wr_data),
    .rd_en      (src_read),
    .rd_row     (src_row),
    .rd_group   (src_group),
    .rd_offset  (src_offset),
    .out_pixels (src_pixels)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic lanes_enable;
  logic lanes_clock;

  clock_gate u_lanes_gate (
    .clk_in      (clk),
    .enable      (lanes_enable),
    .test_enable (scan_en),
    .clk_out     (lanes_clock)
  );

  logic              ref_select;
  logic              hfilt_valid;
  logic [1:0]        hfilt_kernel;
  logic [2:0]        hfilt_phase;
  logic              hfilt_fullpel_y;
  logic [2:0]        hfilt_phase_y;
  logic [SIDE_W-1:0] hfilt_side;

  logic               horizontal_valid;
  logic [LANES*8-1:0] horizontal_pixels;
  logic [71:0]        horizontal_vtaps;
  logic [SIDE_W-1:0]  horizontal_side;

  h_filter #(
    .LANES (LANES)
  ) u_hfilt (
    .clk              (lanes_clock),
    .rst_core_n       (rst_core_n),
    .in_valid         (hfilt_valid),
    .in_pixels_last   (last_window),
    .in_pixels_golden (golden_window),
    .in_select_golden (ref_select),
    .in_kernel        (hfilt_kernel),
    .in_phase         (hfilt_phase),
    .in_fullpel_y     (hfilt_fullpel_y),
    .in_phase_y       (hfilt_phase_y),
    .in_side          (hfilt_side),
    .out_valid        (horizontal_valid),
    .out_pixels       (horizontal_pixels),
    .out_vtaps        (horizontal_vtaps),
    .out_side         (horizontal_side)
  );

  logic               predict_valid;
  logic [LANES*8-1:0] predict_pixels;
  logic [SIDE_W-1:0]  predict_side;

  v_filter #(
    .LANES (LANES)
  ) u_vfilt (
    .clk          (lanes_clock),
    .rst_core_n   (rst_core_n),
    .in_valid     (horizontal_valid),
    .in_pixels    (horizontal_pixels),
    .in_taps      (horizontal_vtaps),
    .in_side      (horizontal_side),
    .out_valid    (predict_valid),
    .out_pixels   (predict_pixels),
    .out_side     (predict_side)
  );

  logic                resid_valid;
  logic [LANES*9-1:0]  resid_diff;
  logic [LANES*16-1:0] resid_square;
  logic [SIDE_W-1:0]   resid_side;

  resid_lane #(
    .LANES (LANES)
  ) u_resid (
    .clk        (lanes_clock),
    .rst_core_n (rst_core_n),
    .in_valid   (predict_valid),
    .in_pred    (predict_pixels),
    .in_src     (src_pixels),
    .in_side    (predict_side),
    .out_valid  (resid_valid),
    .out_diff   (resid_diff),
    .out_square (resid_square),
    .out_side   (resid_side)
  );

  logic               block8_valid;
  logic signed [14:0] block8_sum;
  logic [21:0]        block8_sse;
  logic [2:0]         block8_row8;
  logic [2:0]         block8_col8;
  logic               block8_last;
  logic [2:0]         block8_slot;

  var_accum #(
    .LANES (LANES)
  ) u_var (
    .clk        (lanes_clock),
    .rst_core_n (rst_core_n),
    .in_valid   (resid_valid),
    .in_diff    (resid_diff),
    .in_square  (resid_square),
    .in_side    (resid_side),
    .out_valid  (block8_valid),
    .out_sum    (block8_sum),
    .out_sse    (block8_sse),
    .out_row8   (block8_row8),
    .out_col8   (block8_col8),
    .out_last   (block8_last),
    .out_slot   (block8_slot)
  );

  // --------------------------------------------------------------------------
  // Block statistics and model unit
  // --------------------------------------------------------------------------

  logic [3:0]  p_size;
  logic [21:0] p_dc_thr;
  logic [21:0] p_ac_thr;
  logic [3:0]  p_tx_shift;
  logic        p_skip_en;
  logic        p_txsel_en;

  logic        stats_valid;
  logic [2:0]  stats_slot;
  logic [27:0] stats_sse;
  logic [27:0] stats_var;
  logic [1:0]  stats_tx;
  logic        stats_skip;

  block_stats u_stats (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .in_valid   (block8_valid),
    .in_sum     (block8_sum),
    .in_sse     (block8_sse),
    .in_row8    (block8_row8),
    .in_col8    (block8_col8),
    .in_last    (block8_last),
    .in_slot    (block8_slot),
    .p_size     (p_size),
    .p_dc_thr   (p_dc_thr),
    .p_ac_thr   (p_ac_thr),
    .p_tx_shift (p_tx_shift),
    .p_skip_en  (p_skip_en),
    .p_txsel_en (p_txsel_en),
    .out_valid  (stats_valid),
    .out_slot   (stats_slot),
    .out_sse    (stats_sse),
    .out_var    (stats_var),
    .out_tx     (stats_tx),
    .out_skip   (stats_skip)
  );

  logic        model_valid;
  logic [27:0] model_sse;
  logic [27:0] model_var;
  logic [3:0]  model_n;
  logic [10:0] model_dc_q;
  logic [10:0] model_ac_q;
  logic [15:0] model_rdmult;
  logic [15:0] model_rate;
  logic        model_skip;
  logic [5:0]  model_tag;
  logic        result_valid;
  logic [37:0] result_cost;
  logic [5:0]  result_tag;

  model_unit u_model (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .in_valid   (model_valid),
    .in_sse     (model_sse),
    .in_var     (model_var),
    .in_n       (model_n),
    .in_dc_q    (model_dc_q),
    .in_ac_q    (model_ac_q),
    .in_rdmult  (model_rdmult),
    .in_rate    (model_rate),
    .in_skip    (model_skip),
    .in_tag     (model_tag),
    .out_valid  (result_valid),
    .out_cost   (result_cost),
    .out_tag    (result_tag)
  );

  // --------------------------------------------------------------------------
  // Job queue, sequencer and decision control
  // --------------------------------------------------------------------------

  logic [11:0]  cfg_config;
  logic [11:0]  cfg_thresh;

  logic         job_pop;
  logic         job_running;
  logic         job_avail;
  logic         job_queued;
  logic         job_first;
  logic         job_last;
  logic [3:0]   job_window;
  logic [3:0]   job_size;
  logic [2:0]   job_brow;
  logic [2:0]   job_bcol;
  logic [7:0]   job_mask;
  logic [10:0]  job_dc_q;
  logic [10:0]  job_ac_q;
  logic [15:0]  job_rdmult;
  logic [11:0]  job_config;
  logic [11:0]  job_thresh;
  logic [95:0]  cand_mv_row;
  logic [95:0]  cand_mv_col;
  logic [127:0] cand_rate;
  logic         ev_job_accepted;
  logic         ev_job_discarded;

  job_queue u_jobs (
    .clk              (clk),
    .rst_port_n       (rst_port_n),
    .rst_core_n       (rst_core_n),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_data         (job_data),
    .cfg_config       (cfg_config),
    .cfg_thresh       (cfg_thresh),
    .pop              (job_pop),
    .job_running      (job_running),
    .job_avail        (job_avail),
    .job_queued       (job_queued),
    .job_first        (job_first),
    .job_last         (job_last),
    .job_window       (job_window),
    .job_size         (job_size),
    .job_brow         (job_brow),
    .job_bcol         (job_bcol),
    .job_mask         (job_mask),
    .job_dc_q         (job_dc_q),
    .job_ac_q         (job_ac_q),
    .job_rdmult       (job_rdmult),
    .job_config       (job_config),
    .job_thresh       (job_thresh),
    .cand_mv_row      (cand_mv_row),
    .cand_mv_col      (cand_mv_col),
    .cand_rate        (cand_rate),
    .ev_job_accepted  (ev_job_accepted),
    .ev_job_discarded (ev_job_discarded)
  );

  logic         window_open;
  logic         window_drop;
  logic         credit_available;
  logic [7:0]   slot_busy;
  logic         decision_idle;
  logic         job_start;
  logic [1:0]   job_tag;
  logic [3:0]   job_n;
  logic [21:0]  job_dc_thr;
  logic [21:0]  job_ac_thr;
  logic         slot_write;
  logic [2:0]   slot_index;
  logic [1:0]   slot_job_tag;
  logic         slot_ref;
  logic [1:0]   slot_mode;
  logic [1:0]   slot_kernel;
  logic [11:0]  slot_mv_row;
  logic [11:0]  slot_mv_col;
  logic [15:0]  slot_rate;
  logic         slot_job_last;
  logic         empty_record;
  logic         ev_eval;
  logic         ev_out_of_window;
  logic         ev_framing_discarded;
  logic         ev_window_dropped;
  logic         ev_record;

  eval_sequencer #(
    .LANES (LANES)
  ) u_seq (
    .clk                  (clk),
    .rst_core_n           (rst_core_n),
    .job_avail            (job_avail),
    .job_first            (job_first),
    .job_last             (job_last),
    .job_window           (job_window),
    .job_size             (job_size),
    .job_brow             (job_brow),
    .job_bcol             (job_bcol),
    .job_mask             (job_mask),
    .job_dc_q             (job_dc_q),
    .job_ac_q             (job_ac_q),
    .job_config           (job_config),
    .job_dc_shift         (job_thresh[3:0]),
    .job_ac_shift         (job_thresh[7:4]),
    .cand_mv_row          (cand_mv_row),
    .cand_mv_col          (cand_mv_col),
    .cand_rate            (cand_rate),
    .job_pop              (job_pop),
    .job_running          (job_running),
    .window_state         (window_state),
    .window_id            (window_id),
    .window_open          (window_open),
    .window_drop          (window_drop),
    .credit_available     (credit_available),
    .slot_busy            (slot_busy),
    .decision_idle        (decision_idle),
    .job_start            (job_start),
    .job_tag              (job_tag),
    .job_n                (job_n),
    .job_dc_thr           (job_dc_thr),
    .job_ac_thr           (job_ac_thr),
    .slot_write           (slot_write),
    .slot_index           (slot_index),
    .slot_job_tag         (slot_job_tag),
    .slot_ref             (slot_ref),
    .slot_mode            (slot_mode),
    .slot_kernel          (slot_kernel),
    .slot_mv_row          (slot_mv_row),
    .slot_mv_col          (slot_mv_col),
    .slot_rate            (slot_rate),
    .slot_job_last        (slot_job_last),
    .empty_record         (empty_record),
    .ref_read_last        (ref_read_last),
    .ref_read_golden      (ref_read_golden),
    .ref_row              (ref_row),
    .ref_group            (ref_group),
    .ref_offset           (ref_offset),
    .ref_select           (ref_select),
    .hfilt_valid          (hfilt_valid),
    .hfilt_kernel         (hfilt_kernel),
    .hfilt_phase          (hfilt_phase),
    .hfilt_fullpel_y      (hfilt_fullpel_y),
    .hfilt_phase_y        (hfilt_phase_y),
    .hfilt_side           (hfilt_side),
    .src_read             (src_read),
    .src_row              (src_row),
    .src_group            (src_group),
    .src_offset           (src_offset),
    .lanes_enable         (lanes_enable),
    .ev_eval              (ev_eval),
    .ev_out_of_window     (ev_out_of_window),
    .ev_framing_discarded (ev_framing_discarded),
    .ev_window_dropped    (ev_window_dropped)
  );

  decision_ctrl u_decide (
    .clk               (clk),
    .rst_port_n        (rst_port_n),
    .rst_core_n        (rst_core_n),
    .job_start         (job_start),
    .job_tag           (job_tag),
    .job_size          (job_size),
    .job_n             (job_n),
    .job_dc_thr        (job_dc_thr),
    .job_ac_thr        (job_ac_thr),
    .job_tx_shift      (job_thresh[11:8]),
    .job_skip_en       (job_config[10]),
    .job_txsel_en      (job_config[11]),
    .job_dc_q          (job_dc_q),
    .job_ac_q          (job_ac_q),
    .job_rdmult        (job_rdmult),
    .job_window_last   (job_last),
    .credit_available  (credit_available),
    .slot_write        (slot_write),
    .slot_index        (slot_index),
    .slot_job_tag      (slot_job_tag),
    .slot_ref          (slot_ref),
    .slot_mode         (slot_mode),
    .slot_kernel       (slot_kernel),
    .slot_mv_row       (slot_mv_row),
    .slot_mv_col       (slot_mv_col),
    .slot_rate         (slot_rate),
    .slot_job_last     (slot_job_last),
    .slot_busy         (slot_busy),
    .decision_idle     (decision_idle),
    .empty_record      (empty_record),
    .empty_window_last (job_last),
    .window_drop       (window_drop),
    .window_release    (window_release),
    .stats_read_slot   (block8_slot),
    .p_size            (p_size),
    .p_dc_thr          (p_dc_thr),
    .p_ac_thr          (p_ac_thr),
    .p_tx_shift        (p_tx_shift),
    .p_skip_en         (p_skip_en),
    .p_txsel_en        (p_txsel_en),
    .stats_valid       (stats_valid),
    .stats_slot        (stats_slot),
    .stats_sse         (stats_sse),
    .stats_var         (stats_var),
    .stats_tx          (stats_tx),
    .stats_skip        (stats_skip),
    .model_valid       (model_valid),
    .model_sse         (model_sse),
    .model_var         (model_var),
    .model_n           (model_n),
    .model_dc_q        (model_dc_q),
    .model_ac_q        (model_ac_q),
    .model_rdmult      (model_rdmult),
    .model_rate        (model_rate),
    .model_skip        (model_skip),
    .model_tag         (model_tag),
    .result_valid      (result_valid),
    .result_cost       (result_cost),
    .result_tag        (result_tag),
    .resid_valid       (resid_valid),
    .resid_side        (resid_side),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_data          (dec_data),
    .ev_record         (ev_record)
  );

  // --------------------------------------------------------------------------
  // Counters and register bank
  // --------------------------------------------------------------------------

  logic [7:0][31:0] counts;

  event_counters u_counters (
    .clk                  (clk),
    .rst_core_n           (rst_core_n),
    .ev_job_accepted      (ev_job_accepted),
    .ev_record            (ev_record),
    .ev_eval              (ev_eval),
    .ev_out_of_window     (ev_out_of_window),
    .ev_beat_dropped      (ev_beat_dropped),
    .ev_beat_discarded    (ev_beat_discarded),
    .ev_job_discarded     (ev_job_discarded),
    .ev_framing_discarded (ev_framing_discarded),
    .ev_window_dropped    (ev_window_dropped),
    .counts               (counts)
  );

  axi_regs #(
    .LANES (LANES)
  ) u_regs (
    .cfg_clk       (cfg_clk),
    .rst_port_n    (cfg_port_n),
    .rst_core_n    (cfg_core_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .counts        (counts),
    .window_state  (window_state),
    .window_id     (window_id),
    .window_open   (window_open),
    .job_queued    (job_queued),
    .cfg_config    (cfg_config),
    .cfg_thresh    (cfg_thresh)
  );

endmodule
