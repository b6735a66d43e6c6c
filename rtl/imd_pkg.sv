// ----------------------------------------------------------------------------
// imd_pkg.sv  shared side-band layout and size decode
// ----------------------------------------------------------------------------

package imd_pkg;

  // Side-band tag carried with each row through the lanes
  localparam int SIDE_EMIT      = 0;
  localparam int SIDE_BAND      = 1;
  localparam int SIDE_SEG_FIRST = 4;
  localparam int SIDE_SEG_LAST  = 5;
  localparam int SIDE_COL8      = 6;
  localparam int SIDE_STRIP_ODD = 9;
  localparam int SIDE_EVAL_LAST = 10;
  localparam int SIDE_SLOT      = 11;
  localparam int SIDE_W         = 14;

  // Kernel codes
  localparam logic [1:0] KERNEL_REGULAR = 2'd0;
  localparam logic [1:0] KERNEL_SMOOTH  = 2'd1;
  localparam logic [1:0] KERNEL_SHARP   = 2'd2;

  // Transform size codes
  localparam logic [1:0] TX_8X8   = 2'd0;
  localparam logic [1:0] TX_16X16 = 2'd1;
  localparam logic [1:0] TX_32X32 = 2'd2;

  // Block width in 8-pixel units, log2, by size code
  function automatic logic [1:0] width8_log2(input logic [3:0] size);
    case (size)
      4'd0, 4'd1:       width8_log2 = 2'd0;
      4'd2, 4'd3, 4'd4: width8_log2 = 2'd1;
      4'd5, 4'd6, 4'd7: width8_log2 = 2'd2;
      default:          width8_log2 = 2'd3;
    endcase
  endfunction

  // Block height in 8-pixel units, log2, by size code
  function automatic logic [1:0] height8_log2(input logic [3:0] size);
    case (size)
      4'd0, 4'd2:       height8_log2 = 2'd0;
      4'd1, 4'd3, 4'd5: height8_log2 = 2'd1;
      4'd4, 4'd6, 4'd8: height8_log2 = 2'd2;
      default:          height8_log2 = 2'd3;
    endcase
  endfunction

  // Largest transform by size code
  function automatic logic [1:0] max_tx(input logic [3:0] size);
    case (size)
      4'd0, 4'd1, 4'd2: max_tx = TX_8X8;
      4'd3, 4'd4, 4'd5: max_tx = TX_16X16;
      default:          max_tx = TX_32X32;
    endcase
  endfunction

endpackage
