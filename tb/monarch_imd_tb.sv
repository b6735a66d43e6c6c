// ----------------------------------------------------------------------------
// monarch_imd_tb.sv  self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module monarch_imd_tb;

  // ==========================================================================
  // Case file layout
  // ==========================================================================

  // One entry per line: op[199:192] arg0[191:160] arg1[159:128] data[127:0]
  localparam int OPS_MAX     = 32768;
  localparam int ITEMS_MAX   = 16384;
  localparam int RECORDS_MAX = 4096;
  localparam int FIGURES_MAX = 8;

  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_HEADER       = 8'h01;
  localparam logic [7:0] OP_TILE         = 8'h02;
  localparam logic [7:0] OP_JOB          = 8'h03;
  localparam logic [7:0] OP_RECORD       = 8'h04;
  localparam logic [7:0] OP_AXI_WRITE    = 8'h05;
  localparam logic [7:0] OP_AXI_READ     = 8'h06;
  localparam logic [7:0] OP_WAIT         = 8'h07;
  localparam logic [7:0] OP_CORE_RESET   = 8'h08;
  localparam logic [7:0] OP_CORE_RELEASE = 8'h09;
  localparam logic [7:0] OP_CFG_RESET    = 8'h0a;
  localparam logic [7:0] OP_CFG_RELEASE  = 8'h0b;
  localparam logic [7:0] OP_SET          = 8'h0c;
  localparam logic [7:0] OP_FIGURE       = 8'h0d;
  localparam logic [7:0] OP_LABEL        = 8'h0e;

  localparam int WAIT_CYCLES        = 0;
  localparam int WAIT_JOBS_DRAINED  = 1;
  localparam int WAIT_TILES_DRAINED = 2;
  localparam int WAIT_RECORDS       = 3;
  localparam int WAIT_AXI_IDLE      = 4;
  localparam int WAIT_JOB_COUNT     = 5;
  localparam int WAIT_TILE_COUNT    = 6;

  localparam int SET_DEC_READY = 0;
  localparam int SET_JOB_GAP   = 1;
  localparam int SET_TILE_GAP  = 2;
  localparam int SET_BREADY    = 3;
  localparam int SET_RREADY    = 4;
  localparam int SET_AXI_DELAY = 5;

  localparam int FIGURE_SUBPEL     = 1;
  localparam int FIGURE_FULLPEL    = 2;
  localparam int FIGURE_SUPERBLOCK = 3;

  localparam logic [31:0] CASE_MAGIC  = 32'h4d49_4d44;
  localparam longint      STALL_LIMIT = 50000;

  // Registers that every run reads back at its end
  localparam int FINAL_REGS = 11;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         cfg_clk;
  logic         rst_n;
  logic         cfg_rst_n;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  logic         job_valid;
  logic         job_ready;
  logic [63:0]  job_data;

  logic         tile_valid;
  logic         tile_ready;
  logic [11:0]  tile_addr;
  logic [127:0] tile_data;

  logic         dec_valid;
  logic         dec_ready;
  logic [63:0]  dec_data;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  monarch_imd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_data      (job_data),
    .tile_valid    (tile_valid),
    .tile_ready    (tile_ready),
    .tile_addr     (tile_addr),
    .tile_data     (tile_data),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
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
    .s_axi_rresp   (s_axi_rresp)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  logic [199:0] ops [OPS_MAX];
  string        test_name;
  int unsigned  seed;
  int unsigned  random_state;
  real          period_ns;
  longint       cycle;
  longint       cfg_cycle;
  longint       cycle_limit;

  // Job and tile streams, written by the sequencer and consumed by the drivers
  logic [63:0]  job_words [ITEMS_MAX];
  int           job_tail;
  int           job_flush;
  int           job_head;
  int           job_shown;
  int           job_transfers;
  int           job_gap_pct;

  logic [11:0]  tile_addrs [ITEMS_MAX];
  logic [127:0] tile_beats [ITEMS_MAX];
  longint       tile_cycle [ITEMS_MAX];
  int           tile_tail;
  int           tile_flush;
  int           tile_head;
  int           tile_shown;
  int           tile_transfers;
  int           tile_gap_pct;

  // Decision records
  logic [63:0]  expected_records [RECORDS_MAX];
  longint       record_cycle [RECORDS_MAX];
  int           records_total;
  int           records_due;
  int           records_received;
  int           records_before_reset;
  int           dec_ready_pct;
  logic         dec_pending;
  logic         dec_idle;
  logic [63:0]  dec_saved;

  // AXI commands, written by the sequencer and consumed by the master
  logic [11:0]  write_addr [ITEMS_MAX];
  logic [31:0]  write_data [ITEMS_MAX];
  logic [3:0]   write_strb [ITEMS_MAX];
  logic [1:0]   write_resp [ITEMS_MAX];
  longint       write_launch [ITEMS_MAX];
  logic         write_together [ITEMS_MAX];
  int           write_tail;
  int           write_flush;
  int           write_head;
  logic         write_active;
  logic         aw_sent;
  logic         w_sent;
  int           aw_delay;
  int           w_delay;
  int           writes_done;

  logic [11:0]  read_addr [ITEMS_MAX];
  logic [31:0]  read_expect [ITEMS_MAX];
  logic [31:0]  read_mask [ITEMS_MAX];
  logic [1:0]   read_resp [ITEMS_MAX];
  longint       read_launch [ITEMS_MAX];
  logic         read_together [ITEMS_MAX];
  int           read_op [ITEMS_MAX];
  int           read_tail;
  int           read_flush;
  int           read_head;
  logic         read_active;
  logic         ar_sent;
  int           ar_delay;
  int           reads_done;

  int           bready_pct;
  int           rready_pct;
  int           axi_delay_max;
  logic [31:0]  id_value;
  int           final_read_op [FINAL_REGS];
  logic         b_pending;
  logic         b_idle;
  logic [1:0]   b_saved;
  logic         r_pending;
  logic         r_idle;
  logic [33:0]  r_saved;

  // Reset tracking per domain, as the edge numbers of the last assertion and release
  logic         core_sampled;
  longint       core_low_edge;
  longint       core_high_edge;
  logic         core_reset_acted;
  logic         core_quiet;
  int           core_first_job;
  int           core_first_tile;
  int           core_first_job_before;
  int           core_first_tile_before;
  logic         cfg_sampled;
  longint       cfg_low_edge;
  longint       cfg_high_edge;
  logic         cfg_reset_acted;
  logic         cfg_quiet;
  int           cfg_first_access;
  int           cfg_run_edges;

  // Figures and bookkeeping
  int           figure_kind [FIGURES_MAX];
  int           figure_start [FIGURES_MAX];
  int           figure_end [FIGURES_MAX];
  int           figure_evals [FIGURES_MAX];
  int           figures;
  int           last_traffic_op;
  longint       seq_progress;
  longint       job_progress;
  longint       tile_progress;
  longint       dec_progress;
  longint       write_progress;
  longint       read_progress;

  // Error counts, one per process
  int           errors_seq;
  int           errors_core;
  int           errors_cfg;
  int           errors_dec;
  int           errors_write;
  int           errors_read;

  function automatic int error_total();
    return errors_seq + errors_core + errors_cfg + errors_dec + errors_write + errors_read;
  endfunction

  // xorshift32, so that runs repeat on every simulator
  function automatic int unsigned next_random();
    int unsigned x;
    x = random_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state = x;
    return x;
  endfunction

  function automatic int random_percent();
    return int'(next_random() % 100);
  endfunction

  function automatic string describe_record(input logic [63:0] record);
    return $sformatf("found %0d ref %0d mode %0d filter %0d tx %0d skip %0d mv (%0d,%0d) cost %0d",
                     record[63], record[62], record[61:60], record[59:58], record[57:56], record[55],
                     $signed(record[54:43]), $signed(record[42:31]), record[30:0]);
  endfunction

  function automatic string label_text(input logic [127:0] packed_text);
    string text;
    text = "";
    for (int i = 15; i >= 0; i--)
      if (packed_text[8*i +: 8] != 8'h00)
        text = {text, string'(packed_text[8*i +: 8])};
    return text;
  endfunction

  function automatic int final_index(input logic [11:0] addr);
    case (addr[11:2])
      10'h000: return 0;
      10'h001: return 1;
      10'h002: return 2;
      10'h008: return 3;
      10'h009: return 4;
      10'h00a: return 5;
      10'h00b: return 6;
      10'h00c: return 7;
      10'h00d: return 8;
      10'h00e: return 9;
      10'h00f: return 10;
      default: return -1;
    endcase
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // cfg_clk toggles in the same step as the clk rising edge, so flops of both
  // domains sample pre-edge values and no delta-cycle skew appears between them.
  initial begin
    int period_ps;
    real high_ns;
    real low_ns;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;

    cycle = 0;
    cfg_cycle = 0;
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(low_ns);
      cycle = cycle + 1;
      if (!cfg_clk)
        cfg_cycle = cfg_cycle + 1;
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Core domain: reset windows, handshake checks, watchdog
  // ==========================================================================

  // Edge e1 samples rst_n low and edge e1' samples it high again. The port
  // outputs must read low at every edge from e1 + 3 (e4) through e1' + 2 (e3'),
  // whatever the hold, and a transfer offered at e1' + 3 must be taken.
  always @(posedge clk) begin
    if (rst_n !== core_sampled) begin
      if (!rst_n)
        core_low_edge = cycle;
      else
        core_high_edge = cycle;
    end
    core_sampled = rst_n;

    core_quiet = cycle - core_low_edge >= 3 && (!rst_n || cycle - core_high_edge <= 2);
    if (core_quiet)
      core_reset_acted = 1'b1;

    if (core_quiet) begin
      if (job_ready !== 1'b0 || tile_ready !== 1'b0 || dec_valid !== 1'b0) begin
        errors_core++;
        $display("ERROR cycle %0d: core reset, edge e1%s + %0d: job_ready %b tile_ready %b dec_valid %b (must be 0)",
                 cycle, rst_n ? "'" : "", rst_n ? cycle - core_high_edge : cycle - core_low_edge,
                 job_ready, tile_ready, dec_valid);
      end
    end

    if (core_reset_acted && rst_n && cycle - core_high_edge == 3) begin
      if (job_valid && !job_ready) begin
        errors_core++;
        $display("ERROR cycle %0d: job word offered in the first cycle after core reset was not taken", cycle);
      end
      if (tile_valid && !tile_ready) begin
        errors_core++;
        $display("ERROR cycle %0d: tile beat offered in the first cycle after core reset was not taken", cycle);
      end
      if (job_valid && job_ready)
        core_first_job++;
      if (tile_valid && tile_ready)
        core_first_tile++;
    end

    if (core_reset_acted && !core_quiet) begin
      if (dec_pending && (dec_valid !== 1'b1 || dec_data !== dec_saved)) begin
        errors_core++;
        $display("ERROR cycle %0d: dec_valid fell or dec_data changed before dec_ready", cycle);
      end
      if (dec_idle && !dec_valid && dec_data !== dec_saved) begin
        errors_core++;
        $display("ERROR cycle %0d: dec_data changed while dec_valid was low", cycle);
      end
      if ($isunknown({job_ready, tile_ready, dec_valid})) begin
        errors_core++;
        $display("ERROR cycle %0d: unknown value on job_ready, tile_ready or dec_valid", cycle);
      end
      if (dec_valid && $isunknown(dec_data)) begin
        errors_core++;
        $display("ERROR cycle %0d: unknown bits in dec_data while dec_valid", cycle);
      end
    end

    // The output register loads only with a new record, so its data holds
    // while dec_valid is low as well as while a record waits for dec_ready.
    dec_pending = core_reset_acted && dec_valid && !dec_ready;
    dec_idle = core_reset_acted && !dec_valid;
    dec_saved = dec_data;

    if (cycle > cycle_limit || error_total() > 40) begin
      if (cycle > cycle_limit)
        $display("ERROR cycle %0d: watchdog, the case's cycle limit %0d was passed", cycle, cycle_limit);
      else
        $display("ERROR cycle %0d: too many errors, run stopped", cycle);
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle - seq_progress > STALL_LIMIT && cycle - job_progress > STALL_LIMIT &&
        cycle - tile_progress > STALL_LIMIT && cycle - dec_progress > STALL_LIMIT &&
        cycle - write_progress > STALL_LIMIT && cycle - read_progress > STALL_LIMIT) begin
      $display("ERROR cycle %0d: watchdog, nothing moved for %0d cycles (op %0d)", cycle, STALL_LIMIT, last_traffic_op);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Job port driver
  // ==========================================================================

  // During a core reset the next word is offered without gaps, so that valid
  // is high through the reset and in the first cycle after it.
  always @(posedge clk) begin
    if (job_valid && job_ready) begin
      job_head = job_head + 1;
      job_transfers = job_transfers + 1;
      job_progress = cycle;
    end
    if (job_head < job_flush)
      job_head = job_flush;

    if (job_valid && !job_ready && job_shown == job_head) begin
      job_valid <= 1'b1;
    end else if (job_head < job_tail && (!rst_n || random_percent() >= job_gap_pct)) begin
      job_valid <= 1'b1;
      job_data <= job_words[job_head];
      job_shown = job_head;
    end else begin
      job_valid <= 1'b0;
      job_data <= {next_random(), next_random()};
      job_shown = -1;
    end
  end

  // ==========================================================================
  // Tile port driver
  // ==========================================================================

  always @(posedge clk) begin
    if (tile_valid && tile_ready) begin
      tile_cycle[tile_head] = cycle;
      tile_head = tile_head + 1;
      tile_transfers = tile_transfers + 1;
      tile_progress = cycle;
    end
    if (tile_head < tile_flush)
      tile_head = tile_flush;

    if (tile_valid && !tile_ready && tile_shown == tile_head) begin
      tile_valid <= 1'b1;
    end else if (tile_head < tile_tail && (!rst_n || random_percent() >= tile_gap_pct)) begin
      tile_valid <= 1'b1;
      tile_addr <= tile_addrs[tile_head];
      tile_data <= tile_beats[tile_head];
      tile_shown = tile_head;
    end else begin
      tile_valid <= 1'b0;
      tile_addr <= 12'(next_random());
      tile_data <= {next_random(), next_random(), next_random(), next_random()};
      tile_shown = -1;
    end
  end

  // ==========================================================================
  // Decision port monitor and scoreboard
  // ==========================================================================

  always @(posedge clk) begin
    if (core_reset_acted && dec_valid && dec_ready) begin
      dec_progress = cycle;
      if (records_received >= records_total) begin
        errors_dec++;
        $display("ERROR cycle %0d: unexpected record %0d: %s", cycle, records_received, describe_record(dec_data));
      end else begin
        if (dec_data !== expected_records[records_received]) begin
          errors_dec++;
          $display("ERROR cycle %0d: record %0d mismatch", cycle, records_received);
          $display("  got      %h  %s", dec_data, describe_record(dec_data));
          $display("  expected %h  %s", expected_records[records_received],
                   describe_record(expected_records[records_received]));
        end
        record_cycle[records_received] = cycle;
      end
      records_received = records_received + 1;
    end

    dec_ready <= random_percent() < dec_ready_pct;
  end

  // ==========================================================================
  // Config domain: reset windows and response checks
  // ==========================================================================

  always @(posedge cfg_clk) begin
    if (cfg_rst_n !== cfg_sampled) begin
      if (!cfg_rst_n)
        cfg_low_edge = cfg_cycle;
      else
        cfg_high_edge = cfg_cycle;
    end
    cfg_sampled = cfg_rst_n;

    cfg_quiet = cfg_cycle - cfg_low_edge >= 3 && (!cfg_rst_n || cfg_cycle - cfg_high_edge <= 2);
    if (cfg_quiet)
      cfg_reset_acted = 1'b1;

    if (cfg_quiet) begin
      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0) begin
        errors_cfg++;
        $display("ERROR cycle %0d: config reset, cfg edge e1%s + %0d: awready %b wready %b bvalid %b arready %b rvalid %b (must be 0)",
                 cycle, cfg_rst_n ? "'" : "", cfg_rst_n ? cfg_cycle - cfg_high_edge : cfg_cycle - cfg_low_edge,
                 s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
      end
    end

    if (cfg_reset_acted && cfg_rst_n && cfg_cycle - cfg_high_edge == 3) begin
      if ((s_axi_awvalid && !s_axi_awready) || (s_axi_wvalid && !s_axi_wready) ||
          (s_axi_arvalid && !s_axi_arready)) begin
        errors_cfg++;
        $display("ERROR cycle %0d: AXI request offered in the first cycle after config reset was not taken", cycle);
      end
      if (s_axi_awvalid && s_axi_wvalid && s_axi_arvalid)
        cfg_first_access++;
    end

    if (cfg_reset_acted && !cfg_quiet) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
        errors_cfg++;
        $display("ERROR cycle %0d: unknown value on an AXI ready or valid", cycle);
      end
      if ((s_axi_bvalid && $isunknown(s_axi_bresp)) || (s_axi_rvalid && $isunknown({s_axi_rresp, s_axi_rdata}))) begin
        errors_cfg++;
        $display("ERROR cycle %0d: unknown bits in an AXI response", cycle);
      end

      // A read is pending from AR acceptance until the R transfer, and RVALID
      // is high for all of it after the first cycle. The master never offers
      // AR early, so arready is checked as a level: exactly NOT rvalid.
      if (s_axi_arready !== !s_axi_rvalid) begin
        errors_cfg++;
        $display("ERROR cycle %0d: arready %b with rvalid %b (AR must be taken exactly when no read is pending)",
                 cycle, s_axi_arready, s_axi_rvalid);
      end
      if (s_axi_bvalid && (s_axi_awready || s_axi_wready)) begin
        errors_cfg++;
        $display("ERROR cycle %0d: awready %b wready %b while a write response is pending", cycle,
                 s_axi_awready, s_axi_wready);
      end
      if (b_pending && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_saved)) begin
        errors_cfg++;
        $display("ERROR cycle %0d: bvalid fell or bresp changed before bready", cycle);
      end
      if (r_pending && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_saved)) begin
        errors_cfg++;
        $display("ERROR cycle %0d: rvalid fell or read data changed before rready", cycle);
      end
      if ((b_idle && !s_axi_bvalid && s_axi_bresp !== b_saved) ||
          (r_idle && !s_axi_rvalid && {s_axi_rresp, s_axi_rdata} !== r_saved)) begin
        errors_cfg++;
        $display("ERROR cycle %0d: bresp, rresp or rdata changed while its valid was low", cycle);
      end
    end
    b_pending = cfg_reset_acted && s_axi_bvalid && !s_axi_bready;
    b_idle = cfg_reset_acted && !s_axi_bvalid;
    b_saved = s_axi_bresp;
    r_pending = cfg_reset_acted && s_axi_rvalid && !s_axi_rready;
    r_idle = cfg_reset_acted && !s_axi_rvalid;
    r_saved = {s_axi_rresp, s_axi_rdata};
  end

  // ==========================================================================
  // AXI4-Lite master, write channel
  // ==========================================================================

  // The master shares ARESETn with the slave: everything in flight is dropped
  // at the first cfg_clk edge that samples cfg_rst_n low.
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_active = 1'b0;
      cfg_run_edges = 0;
      if (write_head < write_flush)
        write_head = write_flush;
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b0;
    end else begin
      // AW and W are each taken exactly when the slave holds none of its kind
      // and no response waits, checked here before this edge's transfers are
      // counted. The slave may still hold a dropped write until e4 of a
      // reset, so the check starts at e4 after the release.
      if (cfg_reset_acted && cfg_run_edges >= 3 &&
          (s_axi_awready !== !(write_active && aw_sent) || s_axi_wready !== !(write_active && w_sent))) begin
        errors_write++;
        $display("ERROR cycle %0d: awready %b wready %b, slave holding address %b data %b", cycle,
                 s_axi_awready, s_axi_wready, write_active && aw_sent, write_active && w_sent);
      end
      if (cfg_run_edges < 3)
        cfg_run_edges = cfg_run_edges + 1;

      if (s_axi_bvalid && s_axi_bready && cfg_reset_acted) begin
        write_progress = cycle;
        if (!write_active || !aw_sent || !w_sent) begin
          errors_write++;
          $display("ERROR cycle %0d: write response with no write outstanding", cycle);
        end else begin
          if (s_axi_bresp !== write_resp[write_head]) begin
            errors_write++;
            $display("ERROR cycle %0d: write 0x%03h data %h strb %b: bresp %b, expected %b", cycle,
                     write_addr[write_head], write_data[write_head], write_strb[write_head],
                     s_axi_bresp, write_resp[write_head]);
          end
          write_active = 1'b0;
          write_head = write_head + 1;
          writes_done = writes_done + 1;
        end
      end
      if (write_active && s_axi_awvalid && s_axi_awready) begin
        aw_sent = 1'b1;
        write_progress = cycle;
      end
      if (write_active && s_axi_wvalid && s_axi_wready) begin
        w_sent = 1'b1;
        write_progress = cycle;
      end

      if (!write_active && write_head < write_tail && cfg_cycle >= write_launch[write_head]) begin
        write_active = 1'b1;
        aw_sent = 1'b0;
        w_sent = 1'b0;
        if (write_together[write_head]) begin
          aw_delay = 0;
          w_delay = 0;
        end else begin
          aw_delay = int'(next_random() % 3);
          w_delay = int'(next_random() % 3);
        end
      end

      if (write_active && !aw_sent && aw_delay == 0) begin
        s_axi_awvalid <= 1'b1;
        s_axi_awaddr <= write_addr[write_head];
      end else begin
        if (aw_delay > 0)
          aw_delay = aw_delay - 1;
        s_axi_awvalid <= 1'b0;
        s_axi_awaddr <= 12'(next_random());
      end
      if (write_active && !w_sent && w_delay == 0) begin
        s_axi_wvalid <= 1'b1;
        s_axi_wdata <= write_data[write_head];
        s_axi_wstrb <= write_strb[write_head];
      end else begin
        if (w_delay > 0)
          w_delay = w_delay - 1;
        s_axi_wvalid <= 1'b0;
        s_axi_wdata <= next_random();
        s_axi_wstrb <= 4'(next_random());
      end
      s_axi_bready <= random_percent() < bready_pct;
    end
  end

  // ==========================================================================
  // AXI4-Lite master, read channel
  // ==========================================================================

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      read_active = 1'b0;
      if (read_head < read_flush)
        read_head = read_flush;
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
    end else begin
      if (s_axi_rvalid && s_axi_rready && cfg_reset_acted) begin
        read_progress = cycle;
        if (!read_active || !ar_sent) begin
          errors_read++;
          $display("ERROR cycle %0d: read data with no read outstanding", cycle);
        end else begin
          if (s_axi_rresp !== read_resp[read_head] ||
              (s_axi_rdata & read_mask[read_head]) !== (read_expect[read_head] & read_mask[read_head])) begin
            errors_read++;
            $display("ERROR cycle %0d: read 0x%03h: data %h resp %b, expected %h (mask %h) resp %b", cycle,
                     read_addr[read_head], s_axi_rdata, s_axi_rresp, read_expect[read_head],
                     read_mask[read_head], read_resp[read_head]);
          end else if (read_mask[read_head] == 32'hffff_ffff && final_index(read_addr[read_head]) >= 0) begin
            final_read_op[final_index(read_addr[read_head])] = read_op[read_head];
          end
          if (read_addr[read_head][11:2] == 10'h000)
            id_value = s_axi_rdata;
          read_active = 1'b0;
          read_head = read_head + 1;
          reads_done = reads_done + 1;
        end
      end
      if (read_active && s_axi_arvalid && s_axi_arready) begin
        ar_sent = 1'b1;
        read_progress = cycle;
      end

      if (!read_active && read_head < read_tail && cfg_cycle >= read_launch[read_head]) begin
        read_active = 1'b1;
        ar_sent = 1'b0;
        ar_delay = read_together[read_head] ? 0 : int'(next_random() % 2);
      end

      if (read_active && !ar_sent && ar_delay == 0) begin
        s_axi_arvalid <= 1'b1;
        s_axi_araddr <= read_addr[read_head];
      end else begin
        if (ar_delay > 0)
          ar_delay = ar_delay - 1;
        s_axi_arvalid <= 1'b0;
        s_axi_araddr <= 12'(next_random());
      end
      s_axi_rready <= random_percent() < rready_pct;
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Counts are taken from the start of the wait, because after a reset the
  // number of words that the design took from a dropped stream is not known.
  task automatic wait_condition(input int kind, input int value);
    int start_cycle;
    int start_jobs;
    int start_tiles;
    start_cycle = int'(cycle);
    start_jobs = job_transfers;
    start_tiles = tile_transfers;
    forever begin
      case (kind)
        WAIT_CYCLES:        if (int'(cycle) - start_cycle >= value) return;
        WAIT_JOBS_DRAINED:  if (job_head >= job_tail) return;
        WAIT_TILES_DRAINED: if (tile_head >= tile_tail) return;
        WAIT_RECORDS:       if (records_received >= records_due) return;
        WAIT_AXI_IDLE:      if (write_head >= write_tail && read_head >= read_tail && !write_active && !read_active) return;
        WAIT_JOB_COUNT:     if (job_transfers - start_jobs >= value) return;
        WAIT_TILE_COUNT:    if (tile_transfers - start_tiles >= value) return;
        default: begin
          errors_seq++;
          $display("ERROR: unknown wait kind %0d", kind);
          return;
        end
      endcase
      @(posedge clk);
      if (kind == WAIT_CYCLES)
        seq_progress = cycle;
    end
  endtask

  // Assertion at a fraction of the clock period (per mille) after an edge.
  // A pulse is released pulse_edges edges later, at its own offset, by a
  // separate process, because the streams are only dropped at edge e3.
  task automatic core_reset_assert(input int offset_permille, input int pulse_edges, input int release_permille);
    @(posedge clk);
    #(period_ns * real'(offset_permille) / 1000.0);
    rst_n = 1'b0;
    records_before_reset = records_due;
    core_first_job_before = core_first_job;
    core_first_tile_before = core_first_tile;
    if (pulse_edges > 0) begin
      fork
        begin
          wait_clk(pulse_edges);
          #(period_ns * real'(release_permille) / 1000.0);
          rst_n = 1'b1;
        end
      join_none
    end
    wait_clk(3);
    job_flush = job_tail;
    tile_flush = tile_tail;
  endtask

  // Flags: bit 0 a job word and bit 1 a tile beat must be taken in the first
  // cycle, bit 2 the reset was a pulse and is released already.
  task automatic core_reset_release(input int offset_permille, input logic [2:0] flags);
    if (!flags[2]) begin
      @(posedge clk);
      #(period_ns * real'(offset_permille) / 1000.0);
      rst_n = 1'b1;
    end
    wait_clk(5);
    if (!rst_n || cycle - core_high_edge < 4) begin
      errors_seq++;
      $display("ERROR cycle %0d: core reset release not seen", cycle);
    end
    if ((flags[0] && core_first_job == core_first_job_before) || (flags[1] && core_first_tile == core_first_tile_before)) begin
      errors_seq++;
      $display("ERROR cycle %0d: a transfer due in the first cycle after core reset did not happen", cycle);
    end
    if (records_received != records_before_reset) begin
      errors_seq++;
      $display("ERROR cycle %0d: %0d records received by the end of the core reset, %0d expected",
               cycle, records_received, records_before_reset);
    end
  endtask

  task automatic cfg_reset_assert(input int offset_permille);
    @(posedge cfg_clk);
    write_flush = write_tail;
    read_flush = read_tail;
    #(2.0 * period_ns * real'(offset_permille) / 1000.0);
    cfg_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
  endtask

  task automatic cfg_reset_release(input int offset_permille, input bit access_expected);
    int first_access;
    @(posedge cfg_clk);
    #(2.0 * period_ns * real'(offset_permille) / 1000.0);
    first_access = cfg_first_access;
    cfg_rst_n = 1'b1;
    if (cfg_cycle - cfg_low_edge < 3) begin
      errors_seq++;
      $display("ERROR cycle %0d: config reset released before it acted", cycle);
    end
    repeat (5) @(posedge cfg_clk);
    if (access_expected && cfg_first_access == first_access) begin
      errors_seq++;
      $display("ERROR cycle %0d: no AXI write and read were offered in the first cycle after config reset", cycle);
    end
  endtask

  function automatic longint axi_launch(input bit together);
    int unsigned delay;
    if (!cfg_rst_n)
      return 0;
    if (together)
      return cfg_cycle + 2;
    delay = next_random() % unsigned'(axi_delay_max + 1);
    return cfg_cycle + 1 + longint'(delay);
  endfunction

  task automatic print_figure(input string name, input longint tenths);
    if (tenths % 10 == 0)
      $display("FIGURE %s %0d", name, tenths / 10);
    else
      $display("FIGURE %s %0d.%0d", name, tenths / 10, tenths % 10);
  endtask

  task automatic finish_run();
    longint span;
    longint evals;
    longint tenths;
    bit bad;

    wait_clk(64);

    if (records_received != records_total) begin
      errors_seq++;
      $display("ERROR: %0d records received, %0d expected", records_received, records_total);
    end
    if (job_head < job_tail) begin
      errors_seq++;
      $display("ERROR: %0d job words never taken", job_tail - job_head);
    end
    if (write_head < write_tail || read_head < read_tail || write_active || read_active) begin
      errors_seq++;
      $display("ERROR: AXI transactions left unfinished");
    end
    for (int i = 0; i < FINAL_REGS; i++) begin
      if (final_read_op[i] <= last_traffic_op) begin
        errors_seq++;
        $display("ERROR: register 0x%03h was not read back after the last traffic", i < 3 ? 4 * i : 4 * i + 20);
      end
    end

    for (int i = 0; i < figures; i++) begin
      bad = figure_end[i] >= records_received || figure_start[i] < 0 || figure_evals[i] <= 0;
      if (figure_kind[i] == FIGURE_SUPERBLOCK)
        bad = bad || figure_start[i] >= tile_head;
      else
        bad = bad || figure_start[i] >= records_received;
      if (bad) begin
        errors_seq++;
        $display("ERROR: figure %0d cannot be measured", figure_kind[i]);
        continue;
      end
      if (figure_kind[i] == FIGURE_SUPERBLOCK)
        span = record_cycle[figure_end[i]] - tile_cycle[figure_start[i]];
      else
        span = record_cycle[figure_end[i]] - record_cycle[figure_start[i]];
      evals = longint'(figure_evals[i]);
      tenths = (span * 10 + evals / 2) / evals;
      if (i == 0)
        $display("FIGURE lanes %0d", id_value[7:0]);
      case (figure_kind[i])
        FIGURE_SUBPEL:  print_figure("subpel_cycles", tenths);
        FIGURE_FULLPEL: print_figure("fullpel_cycles", tenths);
        default:        print_figure("superblock_cycles", tenths);
      endcase
    end

    $display("run %s: %0d cycles, %0d job words, %0d tile beats, %0d of %0d records, %0d AXI writes, %0d AXI reads",
             test_name, cycle, job_transfers, tile_transfers, records_received, records_total,
             writes_done, reads_done);
    $display("run %s: taken in the first cycle after a reset: %0d job words, %0d tile beats, %0d AXI write and read pairs",
             test_name, core_first_job, core_first_tile, cfg_first_access);
    if (error_total() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_total());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    logic [7:0]   op;
    logic [31:0]  arg0;
    logic [31:0]  arg1;
    logic [127:0] data;
    int           index;

    // Inputs and bench state
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    job_valid = 1'b0;
    job_data = '0;
    tile_valid = 1'b0;
    tile_addr = '0;
    tile_data = '0;
    dec_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;

    job_tail = 0;
    job_flush = 0;
    job_head = 0;
    job_shown = -1;
    job_transfers = 0;
    job_gap_pct = 0;
    tile_tail = 0;
    tile_flush = 0;
    tile_head = 0;
    tile_shown = -1;
    tile_transfers = 0;
    tile_gap_pct = 0;
    records_total = 0;
    records_due = 0;
    records_received = 0;
    records_before_reset = 0;
    dec_ready_pct = 100;
    dec_pending = 1'b0;
    dec_idle = 1'b0;
    dec_saved = '0;
    write_tail = 0;
    write_flush = 0;
    write_head = 0;
    write_active = 1'b0;
    aw_sent = 1'b0;
    w_sent = 1'b0;
    aw_delay = 0;
    w_delay = 0;
    writes_done = 0;
    read_tail = 0;
    read_flush = 0;
    read_head = 0;
    read_active = 1'b0;
    ar_sent = 1'b0;
    ar_delay = 0;
    reads_done = 0;
    bready_pct = 100;
    rready_pct = 100;
    axi_delay_max = 0;
    id_value = '0;
    b_pending = 1'b0;
    b_idle = 1'b0;
    b_saved = '0;
    r_pending = 1'b0;
    r_idle = 1'b0;
    r_saved = '0;
    core_sampled = 1'b1;
    core_low_edge = 0;
    core_high_edge = 0;
    core_reset_acted = 1'b0;
    core_quiet = 1'b1;
    core_first_job = 0;
    core_first_tile = 0;
    core_first_job_before = 0;
    core_first_tile_before = 0;
    cfg_sampled = 1'b1;
    cfg_low_edge = 0;
    cfg_high_edge = 0;
    cfg_reset_acted = 1'b0;
    cfg_quiet = 1'b1;
    cfg_first_access = 0;
    cfg_run_edges = 0;
    figures = 0;
    last_traffic_op = 0;
    seq_progress = 0;
    job_progress = 0;
    tile_progress = 0;
    dec_progress = 0;
    write_progress = 0;
    read_progress = 0;
    errors_seq = 0;
    errors_core = 0;
    errors_cfg = 0;
    errors_dec = 0;
    errors_write = 0;
    errors_read = 0;
    cycle_limit = 1000;
    for (int i = 0; i < FINAL_REGS; i++)
      final_read_op[i] = -1;
    for (int i = 0; i < OPS_MAX; i++)
      ops[i] = '0;

    // Case file
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed * 32'h9e37_79b9 + 32'h1234_5677;
    if (random_state == 0)
      random_state = 32'h1234_5677;
    $readmemh({"tests/cases/", test_name, ".hex"}, ops);
    if (ops[0][199:192] != OP_HEADER || ops[0][191:160] != CASE_MAGIC) begin
      $display("ERROR: tests/cases/%s.hex is missing or has no header", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    cycle_limit = longint'(ops[0][159:128]);

    // Expected records, in order
    for (int i = 0; i < OPS_MAX && ops[i][199:192] != OP_END; i++) begin
      if (ops[i][199:192] == OP_RECORD) begin
        expected_records[records_total] = ops[i][63:0];
        records_total = records_total + 1;
      end
    end
    $display("run %s: seed %0d, clk period %0.3f ns, %0d records expected", test_name, seed, period_ns,
             records_total);

    // Power-on reset of both domains
    wait_clk(10);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    #(period_ns * 0.4);
    cfg_rst_n = 1'b1;
    wait_clk(10);

    // Case ops
    index = 1;
    forever begin
      op = ops[index][199:192];
      arg0 = ops[index][191:160];
      arg1 = ops[index][159:128];
      data = ops[index][127:0];
      seq_progress = cycle;
      if (op == OP_END)
        break;

      case (op)
        OP_TILE: begin
          tile_addrs[tile_tail] = arg0[11:0];
          tile_beats[tile_tail] = data;
          tile_tail = tile_tail + 1;
          last_traffic_op = index;
        end

        OP_JOB: begin
          job_words[job_tail] = data[63:0];
          job_tail = job_tail + 1;
          last_traffic_op = index;
        end

        OP_RECORD: begin
          records_due = records_due + 1;
        end

        OP_AXI_WRITE: begin
          write_addr[write_tail] = arg0[11:0];
          write_strb[write_tail] = arg0[19:16];
          write_resp[write_tail] = arg0[21:20];
          write_together[write_tail] = arg0[24];
          write_data[write_tail] = arg1;
          write_launch[write_tail] = axi_launch(arg0[24]);
          write_tail = write_tail + 1;
        end

        OP_AXI_READ: begin
          read_addr[read_tail] = arg0[11:0];
          read_resp[read_tail] = arg0[21:20];
          read_expect[read_tail] = arg1;
          read_mask[read_tail] = data[31:0];
          read_op[read_tail] = index;
          read_launch[read_tail] = axi_launch(arg0[24]);
          read_together[read_tail] = arg0[24];
          read_tail = read_tail + 1;
        end

        OP_WAIT: begin
          wait_condition(int'(arg0), int'(arg1));
        end

        OP_CORE_RESET: begin
          core_reset_assert(int'(arg0), int'(arg1[7:0]), int'(arg1[31:16]));
          last_traffic_op = index;
        end

        OP_CORE_RELEASE: begin
          core_reset_release(int'(arg0), arg1[2:0]);
        end

        OP_CFG_RESET: begin
          cfg_reset_assert(int'(arg0));
          last_traffic_op = index;
        end

        OP_CFG_RELEASE: begin
          cfg_reset_release(int'(arg0), arg1[0]);
        end

        OP_SET: begin
          case (int'(arg0))
            SET_DEC_READY: dec_ready_pct = int'(arg1);
            SET_JOB_GAP:   job_gap_pct = int'(arg1);
            SET_TILE_GAP:  tile_gap_pct = int'(arg1);
            SET_BREADY:    bready_pct = int'(arg1);
            SET_RREADY:    rready_pct = int'(arg1);
            SET_AXI_DELAY: axi_delay_max = int'(arg1);
            default: begin
              errors_seq++;
              $display("ERROR: unknown setting %0d", arg0);
            end
          endcase
        end

        OP_FIGURE: begin
          if (figures < FIGURES_MAX) begin
            figure_kind[figures] = int'(arg0);
            figure_start[figures] = int'(arg1);
            figure_end[figures] = int'(data[31:0]);
            figure_evals[figures] = int'(data[63:32]);
            figures = figures + 1;
          end
        end

        OP_LABEL: begin
          $display("cycle %0d: %s", cycle, label_text(data));
        end

        default: begin
          errors_seq++;
          $display("ERROR: unknown op %h at entry %0d", op, index);
        end
      endcase
      index = index + 1;
      if (index >= OPS_MAX) begin
        errors_seq++;
        $display("ERROR: case file has no end entry");
        break;
      end
    end

    finish_run();
  end

endmodule
