// ----------------------------------------------------------------------------
// job_queue.sv  job word framing and complete-job buffer
// ----------------------------------------------------------------------------

module job_queue (
  input  logic         clk,
  input  logic         rst_port_n,
  input  logic         rst_core_n,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [63:0]  job_data,

  input  logic [11:0]  cfg_config,
  input  logic [11:0]  cfg_thresh,

  input  logic         pop,
  input  logic         job_running,
  output logic         job_avail,
  output logic         job_queued,
  output logic         job_first,
  output logic         job_last,
  output logic [3:0]   job_window,
  output logic [3:0]   job_size,
  output logic [2:0]   job_brow,
  output logic [2:0]   job_bcol,
  output logic [7:0]   job_mask,
  output logic [10:0]  job_dc_q,
  output logic [10:0]  job_ac_q,
  output logic [15:0]  job_rdmult,
  output logic [11:0]  job_config,
  output logic [11:0]  job_thresh,
  output logic [95:0]  cand_mv_row,
  output logic [95:0]  cand_mv_col,
  output logic [127:0] cand_rate,

  output logic         ev_job_accepted,
  output logic         ev_job_discarded
);

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------

  // Each entry keeps CONFIG and THRESH as they were when its word transferred,
  // so a header takes the values of its own acceptance cycle.
  logic [1:0]  buffer_count;
  logic [63:0] buffer_word   [2];
  logic [23:0] buffer_config [2];

  logic        port_take;
  logic        parse_take;
  logic [1:0]  buffer_count_next;

  assign port_take = job_valid & job_ready;

  always_comb begin
    buffer_count_next = buffer_count;
    if (port_take && !parse_take)
      buffer_count_next = buffer_count + 2'd1;
    else if (!port_take && parse_take)
      buffer_count_next = buffer_count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      buffer_count <= 2'd0;
    else
      buffer_count <= buffer_count_next;
  end

  always_ff @(posedge clk) begin
    if (parse_take) begin
      buffer_word[0]   <= buffer_word[1];
      buffer_config[0] <= buffer_config[1];
    end
    if (port_take) begin
      if (buffer_count_next == 2'd2) begin
        buffer_word[1]   <= job_data;
        buffer_config[1] <= {cfg_thresh, cfg_config};
      end else begin
        buffer_word[0]   <= job_data;
        buffer_config[0] <= {cfg_thresh, cfg_config};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_port_n)
      job_ready <= 1'b0;
    else
      job_ready <= (buffer_count_next != 2'd2);
  end

  // --------------------------------------------------------------------------
  // Word decode
  // --------------------------------------------------------------------------

  logic [63:0] word;
  logic        word_header;
  logic [7:0]  word_mask;

  assign word        = buffer_word[0];
  assign word_header = word[63];
  assign word_mask   = word[46:39];

  // --------------------------------------------------------------------------
  // Assembly
  // --------------------------------------------------------------------------

  logic        synced;
  logic        assembly_open;
  logic        assembly_complete;
  logic [7:0]  assembly_remaining;
  logic [7:0]  remaining_lowest;
  logic        transfer;

  logic        assembly_first;
  logic        assembly_last;
  logic [3:0]  assembly_window;
  logic [3:0]  assembly_size;
  logic [2:0]  assembly_brow;
  logic [2:0]  assembly_bcol;
  logic [7:0]  assembly_mask;
  logic [10:0] assembly_dc_q;
  logic [10:0] assembly_ac_q;
  logic [15:0] assembly_rdmult;
  logic [11:0] assembly_config;
  logic [11:0] assembly_thresh;
  logic [11:0] assembly_mv_row [8];
  logic [11:0] assembly_mv_col [8];
  logic [15:0] assembly_rate   [8];

  assign transfer         = assembly_complete & (!job_avail | pop);
  assign parse_take       = (buffer_count != 2'd0) & (!assembly_complete | transfer);
  assign remaining_lowest = assembly_remaining & (~assembly_remaining + 8'd1);

  // Framing state
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      synced             <= 1'b0;
      assembly_open      <= 1'b0;
      assembly_complete  <= 1'b0;
      assembly_remaining <= 8'd0;
      ev_job_accepted    <= 1'b0;
      ev_job_discarded   <= 1'b0;
    end else begin
      ev_job_accepted  <= 1'b0;
      ev_job_discarded <= 1'b0;

      if (transfer)
        assembly_complete <= 1'b0;

      if (parse_take) begin
        if (word_header) begin
          ev_job_accepted <= 1'b1;
          if (!synced && !word[62]) begin
            ev_job_discarded <= 1'b1;
          end else begin
            synced             <= 1'b1;
            ev_job_discarded   <= assembly_open;
            assembly_remaining <= word_mask;
            assembly_open      <= (word_mask != 8'd0);
            assembly_complete  <= (word_mask == 8'd0);
          end
        end else if (assembly_open) begin
          assembly_remaining <= assembly_remaining & ~remaining_lowest;
          if ((assembly_remaining & ~remaining_lowest) == 8'd0) begin
            assembly_open     <= 1'b0;
            assembly_complete <= 1'b1;
          end
        end else begin
          ev_job_discarded <= 1'b1;
        end
      end
    end
  end

  // Header fields
  always_ff @(posedge clk) begin
    if (parse_take && word_header && (synced || word[62])) begin
      assembly_first  <= word[62];
      assembly_last   <= word[61];
      assembly_window <= word[60:57];
      assembly_size   <= word[56:53];
      assembly_brow   <= word[52:50];
      assembly_bcol   <= word[49:47];
      assembly_mask   <= word_mask;
      assembly_dc_q   <= word[38:28];
      assembly_ac_q   <= word[27:17];
      assembly_rdmult <= word[15:0];
      assembly_config <= buffer_config[0][11:0];
      assembly_thresh <= buffer_config[0][23:12];
    end
  end

  // Candidate words, stored by candidate index
  for (genvar c = 0; c < 8; c++) begin : g_candidate
    always_ff @(posedge clk) begin
      if (parse_take && !word_header && remaining_lowest[c]) begin
        assembly_mv_row[c] <= word[59:48];
        assembly_mv_col[c] <= word[47:36];
        assembly_rate[c]   <= word[15:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Complete job
  // --------------------------------------------------------------------------

  logic [11:0] complete_mv_row [8];
  logic [11:0] complete_mv_col [8];
  logic [15:0] complete_rate   [8];

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      job_avail <= 1'b0;
    else if (transfer)
      job_avail <= 1'b1;
    else if (pop)
      job_avail <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      job_first  <= assembly_first;
      job_last   <= assembly_last;
      job_window <= assembly_window;
      job_size   <= assembly_size;
      job_brow   <= assembly_brow;
      job_bcol   <= assembly_bcol;
      job_mask   <= assembly_mask;
      job_dc_q   <= assembly_dc_q;
      job_ac_q   <= assembly_ac_q;
      job_rdmult <= assembly_rdmult;
      job_config <= assembly_config;
      job_thresh <= assembly_thresh;
    end
  end

  // The queued flag of STATUS is registered, because the register bank
  // samples it on cfg_clk.
  always_ff @(posedge clk) begin
    if (!rst_core_n)
      job_queued <= 1'b0;
    else
      job_queued <= (job_avail & !job_running) | assembly_complete;
  end

  for (genvar c = 0; c < 8; c++) begin : g_complete
    always_ff @(posedge clk) begin
      if (transfer) begin
        complete_mv_row[c] <= assembly_mv_row[c];
        complete_mv_col[c] <= assembly_mv_col[c];
        complete_rate[c]   <= assembly_rate[c];
      end
    end

    assign cand_mv_row[12*c +: 12] = complete_mv_row[c];
    assign cand_mv_col[12*c +: 12] = complete_mv_col[c];
    assign cand_rate[16*c +: 16]   = complete_rate[c];
  end

endmodule
