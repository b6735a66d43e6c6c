// ----------------------------------------------------------------------------
// ref_buffer.sv  four-bank reference window with read capture
// ----------------------------------------------------------------------------

module ref_buffer (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         scan_en,

  input  logic         wr_en,
  input  logic [6:0]   wr_row,
  input  logic [2:0]   wr_group,
  input  logic [127:0] wr_data,

  input  logic         rd_en,
  input  logic [6:0]   rd_row,
  input  logic [2:0]   rd_group,
  input  logic [3:0]   rd_offset,

  output logic [255:0] out_pixels,
  output logic [3:0]   out_offset
);

  // --------------------------------------------------------------------------
  // Read request, cycle 0
  // --------------------------------------------------------------------------

  logic [2:0] next_group;
  logic       read_stage1;
  logic [3:0] bank_stage1;
  logic [3:0] offset_stage1;

  assign next_group = rd_group + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      read_stage1 <= 1'b0;
    end else begin
      read_stage1 <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      bank_stage1   <= 4'b0001 << rd_group[1:0];
      offset_stage1 <= rd_offset;
    end
  end

  // --------------------------------------------------------------------------
  // Capture clock
  // --------------------------------------------------------------------------

  logic capture_clock;

  clock_gate u_capture_gate (
    .clk_in      (clk),
    .enable      (read_stage1 | ~rst_core_n),
    .test_enable (scan_en),
    .clk_out     (capture_clock)
  );

  // --------------------------------------------------------------------------
  // Banks, bank b holds groups b and b+4
  // --------------------------------------------------------------------------

  logic [3:0][127:0] captured;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         write_hit;
    logic         read_low;
    logic         read_high;
    logic         ce;
    logic [7:0]   addr;
    logic [127:0] rdata;
    logic [127:0] capture;

    assign write_hit = wr_en & (wr_group[1:0] == 2'(b));
    assign read_low  = rd_group[1:0] == 2'(b);
    assign read_high = next_group[1:0] == 2'(b);

    // Writes win over reads, which never meet in normal use
    assign ce   = write_hit | (~wr_en & rd_en & (read_low | read_high));
    assign addr = wr_en    ? {wr_row, wr_group[2]} :
                  read_low ? {rd_row, rd_group[2]} :
                             {rd_row, next_group[2]};

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (write_hit),
      .addr  (addr),
      .wdata (wr_data),
      .rdata (rdata)
    );

    always_ff @(posedge capture_clock) begin
      capture <= rdata;
    end

    assign captured[b] = capture;
  end

  // --------------------------------------------------------------------------
  // Bank order, cycle 2
  // --------------------------------------------------------------------------

  // One-hot bank selects keep the decode out of the capture-to-align path
  logic [3:0] low_bank;
  logic [3:0] high_bank;

  always_ff @(posedge capture_clock) begin
    low_bank   <= bank_stage1;
    out_offset <= offset_stage1;
  end

  assign high_bank = {low_bank[2:0], low_bank[3]};

  always_comb begin
    out_pixels = '0;
    for (int b = 0; b < 4; b++) begin
      out_pixels[127:0]   |= {128{low_bank[b]}} & captured[b];
      out_pixels[255:128] |= {128{high_bank[b]}} & captured[b];
    end
  end

endmodule
