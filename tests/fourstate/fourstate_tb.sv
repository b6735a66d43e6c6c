// ----------------------------------------------------------------------------
// fourstate_tb.sv  unknown-value check after reset, for Icarus
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fourstate_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real    CLK_PERIOD    = 0.909;
  localparam int     RESET_CYCLES  = 16;
  localparam longint CYCLE_LIMIT   = 40000;
  localparam int     ERRORS_SHOWN  = 10;
  localparam int     WINDOW_NUMBER = 1;

  localparam logic [1:0] TILE_SOURCE  = 2'd0;
  localparam logic [1:0] TILE_LAST    = 2'd1;
  localparam logic [1:0] TILE_GOLDEN  = 2'd2;
  localparam logic [1:0] TILE_COMMAND = 2'd3;

  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CONFIG  = 12'h004;
  localparam logic [11:0] REG_STATUS  = 12'h00C;
  localparam logic [11:0] REG_JOBS    = 12'h020;
  localparam logic [11:0] REG_RECORDS = 12'h024;
  localparam logic [11:0] REG_EVALS   = 12'h028;

  // Records of the reference model for this window and these two jobs
  localparam logic [63:0] RECORD_FIRST  = 64'hb400_5ffd_802c_50b3;
  localparam logic [63:0] RECORD_SECOND = 64'hf400_000a_00b8_8d06;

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
  // Clocks
  // ==========================================================================

  // cfg_clk is clk divided by two with rising edges aligned
  longint cycle;

  initial begin
    cycle = 0;
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  logic   checking;
  int     errors;
  int     records;

  // Icarus 13 returns 1 from $isunknown of a concatenation whatever its bits,
  // so the reduction XOR is used instead: it is X for any X or Z bit.
  function automatic logic unknown(input logic [127:0] bits);
    return (^bits) === 1'bx;
  endfunction

  task automatic report(input string text);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // Sampled at the falling edge, away from the register updates
  always @(negedge clk) begin
    if (checking) begin
      if (unknown({job_ready, tile_ready, dec_valid}))
        report($sformatf("job_ready %b tile_ready %b dec_valid %b", job_ready, tile_ready, dec_valid));
      if (unknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        report($sformatf("awready %b wready %b bvalid %b arready %b rvalid %b", s_axi_awready, s_axi_wready,
                         s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      if (unknown({s_axi_bresp, s_axi_rresp}))
        report($sformatf("bresp %b rresp %b", s_axi_bresp, s_axi_rresp));
      if (unknown(scan_out))
        report($sformatf("scan_out %b", scan_out));
      if (dec_valid === 1'b1 && unknown(dec_data))
        report($sformatf("dec_data %h while dec_valid", dec_data));
      if (s_axi_rvalid === 1'b1 && unknown(s_axi_rdata))
        report($sformatf("rdata %h while rvalid", s_axi_rdata));
    end
  end

  // Records
  always @(posedge clk) begin
    if (checking && dec_valid === 1'b1 && dec_ready === 1'b1) begin
      $display("cycle %0d: record %0d: %h", cycle, records, dec_data);
      if (records > 1)
        report("more than two records");
      else if (dec_data !== (records == 0 ? RECORD_FIRST : RECORD_SECOND))
        report($sformatf("record %0d is %h, expected %h", records, dec_data,
                         records == 0 ? RECORD_FIRST : RECORD_SECOND));
      records++;
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      $display("ERROR cycle %0d: watchdog, run did not finish", cycle);
      $display("FOURSTATE FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Port drivers
  // ==========================================================================

  task automatic send_beat(input logic [1:0] kind, input int row, input int group, input logic [127:0] data);
    tile_valid <= 1'b1;
    tile_addr  <= {kind, 7'(row), 3'(group)};
    tile_data  <= data;
    do
      @(posedge clk);
    while (tile_ready !== 1'b1);
    tile_valid <= 1'b0;
  endtask

  task automatic send_command(input int code, input int number);
    send_beat(TILE_COMMAND, 0, 0, 128'({number[3:0], 4'd0, code[3:0]}));
  endtask

  task automatic send_word(input logic [63:0] word);
    job_valid <= 1'b1;
    job_data  <= word;
    do
      @(posedge clk);
    while (job_ready !== 1'b1);
    job_valid <= 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr  <= address;
    s_axi_wvalid  <= 1'b1;
    s_axi_wdata   <= data;
    s_axi_wstrb   <= 4'hF;
    s_axi_bready  <= 1'b1;
    fork
      begin
        do
          @(posedge cfg_clk);
        while (s_axi_awready !== 1'b1);
        s_axi_awvalid <= 1'b0;
      end
      begin
        do
          @(posedge cfg_clk);
        while (s_axi_wready !== 1'b1);
        s_axi_wvalid <= 1'b0;
      end
    join
    do
      @(posedge cfg_clk);
    while (s_axi_bvalid !== 1'b1);
    s_axi_bready <= 1'b0;
    if (s_axi_bresp !== 2'b00)
      report($sformatf("write 0x%03h: bresp %b", address, s_axi_bresp));
  endtask

  // RREADY is raised only three cycles after AR is taken
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge cfg_clk);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr  <= address;
    do
      @(posedge cfg_clk);
    while (s_axi_arready !== 1'b1);
    s_axi_arvalid <= 1'b0;
    repeat (3) @(posedge cfg_clk);
    s_axi_rready <= 1'b1;
    do
      @(posedge cfg_clk);
    while (s_axi_rvalid !== 1'b1);
    s_axi_rready <= 1'b0;
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00)
      report($sformatf("read 0x%03h: rresp %b", address, s_axi_rresp));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    axi_read(address, data);
    $display("cycle %0d: register 0x%03h = %h", cycle, address, data);
    if ((data & mask) !== (expected & mask))
      report($sformatf("register 0x%03h: %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  // ==========================================================================
  // Job words
  // ==========================================================================

  function automatic logic [63:0] header(input logic first, input logic last, input int size, input int block_row,
                                         input int block_col, input logic [7:0] mask);
    return {1'b1, first, last, 4'(WINDOW_NUMBER), 4'(size), 3'(block_row), 3'(block_col), mask, 11'd300, 11'd400,
            1'b0, 16'd1200};
  endfunction

  function automatic logic [63:0] candidate(input int mv_row, input int mv_col, input int rate);
    return {1'b0, 3'd0, 12'(mv_row), 12'(mv_col), 20'd0, 16'(rate)};
  endfunction

  // Pixels of a smooth ramp, distinct per image
  function automatic logic [127:0] pixels(input int image, input int row, input int group);
    logic [127:0] data;
    for (int i = 0; i < 16; i++)
      data[8*i +: 8] = 8'(40 + 3 * row + 2 * (16 * group + i) + 5 * image + ((row * i) % 7));
    return data;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    checking = 1'b0;
    errors = 0;
    records = 0;

    // Every input driven, all state left unknown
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

    // Both resets, released between edges
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;
    repeat (8) @(posedge clk);

    // Registers before any traffic
    expect_register(REG_ID, 32'h0001_0004);
    expect_register(REG_STATUS, 32'h0000_0000);
    axi_write(REG_CONFIG, 32'h0000_0FFF);

    // Small window: the rows that both blocks and their filter taps reach
    send_command(1, WINDOW_NUMBER);
    for (int row = 0; row < 16; row++)
      for (int group = 0; group < 2; group++)
        send_beat(TILE_SOURCE, row, group, pixels(0, row, group));
    for (int row = 24; row < 56; row++)
      for (int group = 1; group < 4; group++) begin
        send_beat(TILE_LAST, row, group, pixels(1, row, group));
        send_beat(TILE_GOLDEN, row, group, pixels(2, row, group));
      end
    send_command(2, 0);

    // 8x8 job with a full-pixel zero vector, then a sub-pixel new vector (three kernels)
    send_word(header(1'b1, 1'b0, 0, 1, 1, 8'h09));
    send_word(candidate(0, 0, 100));
    send_word(candidate(11, -5, 300));

    // 16x16 golden job, sub-pixel in rows only, then in columns only
    send_word(header(1'b0, 1'b1, 3, 0, 0, 8'hA0));
    send_word(candidate(-12, 8, 200));
    send_word(candidate(0, 20, 250));

    // Records held back for a while, then taken
    wait (dec_valid === 1'b1);
    repeat (20) @(posedge clk);
    dec_ready <= 1'b1;
    wait (records == 2);
    repeat (40) @(posedge clk);

    // Two headers, two records, eight evals
    expect_register(REG_JOBS, 32'd2);
    expect_register(REG_RECORDS, 32'd2);
    expect_register(REG_EVALS, 32'd8);

    // Window released and idle, number field not checked
    expect_register(REG_STATUS, 32'h0000_0000, 32'h0000_0303);
    expect_register(REG_CONFIG, 32'h0000_0FFF);
    repeat (20) @(posedge clk);

    $display("fourstate: %0d cycles, %0d records, %0d errors", cycle, records, errors);
    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
