// ----------------------------------------------------------------------------
// reset_sync.sv  reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_port_n,
  output logic rst_core_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // These flops have no reset and are left out of the scan chains.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Handshake outputs clear one edge ahead of the rest of the domain
  assign rst_port_n = scan_mode ? rst_in_n : stage2;
  assign rst_core_n = scan_mode ? rst_in_n : stage3;

endmodule
