// ----------------------------------------------------------------------------
// src_buffer.sv  source superblock memory and lane alignment
// ----------------------------------------------------------------------------

module src_buffer #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_core_n,
  input  logic               scan_en,

  input  logic               wr_en,
  input  logic [5:0]         wr_row,
  input  logic [1:0]         wr_group,
  input  logic [127:0]       wr_data,

  input  logic               rd_en,
  input  logic [5:0]         rd_row,
  input  logic [1:0]         rd_group,
  input  logic [3:0]         rd_offset,

  output logic [LANES*8-1:0] out_pixels
);

  // --------------------------------------------------------------------------
  // Memory, word = row*4 + group
  // --------------------------------------------------------------------------

  logic [127:0] rdata;

  sram_256x128 u_sram (
    .clk   (clk),
    .ce    (wr_en | rd_en),
    .we    (wr_en),
    .addr  (wr_en ? {wr_row, wr_group} : {rd_row, rd_group}),
    .wdata (wr_data),
    .rdata (rdata)
  );

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  logic       read_stage1;
  logic       read_stage2;
  logic [3:0] offset_stage1;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= rd_en;
      read_stage2 <= read_stage1;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      offset_stage1 <= rd_offset;
    end
  end

  // --------------------------------------------------------------------------
  // Capture and align, cycles 2 and 3
  // --------------------------------------------------------------------------

  logic         capture_clock;
  logic         align_clock;
  logic [127:0] capture;
  logic [3:0]   offset_stage2;

  clock_gate u_capture_gate (
    .clk_in      (clk),
    .enable      (read_stage1 | ~rst_core_n),
    .test_enable (scan_en),
    .clk_out     (capture_clock)
  );

  clock_gate u_align_gate (
    .clk_in      (clk),
    .enable      (read_stage2 | ~rst_core_n),
    .test_enable (scan_en),
    .clk_out     (align_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture       <= rdata;
    offset_stage2 <= offset_stage1;
  end

  align_shifter #(
    .IN_PIX  (16),
    .OUT_PIX (LANES)
  ) u_align (
    .clk        (align_clock),
    .in_pixels  (capture),
    .in_offset  (offset_stage2),
    .out_pixels (out_pixels)
  );

endmodule
