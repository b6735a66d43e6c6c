// ----------------------------------------------------------------------------
// kernel_table.sv  eighth-pel 8-tap interpolation coefficients
// ----------------------------------------------------------------------------

module kernel_table
  import imd_pkg::*;
(
  input  logic [1:0]  kernel,
  input  logic [2:0]  phase,
  output logic [71:0] taps
);

  // Tap 0 in the low bits
  function automatic logic [71:0] pack(
    input logic signed [8:0] t0, input logic signed [8:0] t1,
    input logic signed [8:0] t2, input logic signed [8:0] t3,
    input logic signed [8:0] t4, input logic signed [8:0] t5,
    input logic signed [8:0] t6, input logic signed [8:0] t7
  );
    pack = {t7, t6, t5, t4, t3, t2, t1, t0};
  endfunction

  // Kernel code 3 is never issued and decodes as regular.
  always_comb begin
    case (kernel)
      KERNEL_SMOOTH:
        case (phase)
          3'd0:    taps = pack(  9'sd0,   9'sd0,   9'sd0, 9'sd128,   9'sd0,   9'sd0,   9'sd0,   9'sd0);
          3'd1:    taps = pack( -9'sd2,  -9'sd2,  9'sd29,  9'sd63,  9'sd41,   9'sd2,  -9'sd3,   9'sd0);
          3'd2:    taps = pack( -9'sd2,  -9'sd3,  9'sd24,  9'sd62,  9'sd46,   9'sd5,  -9'sd4,   9'sd0);
          3'd3:    taps = pack( -9'sd1,  -9'sd4,  9'sd18,  9'sd59,  9'sd51,   9'sd9,  -9'sd4,   9'sd0);
          3'd4:    taps = pack( -9'sd1,  -9'sd4,  9'sd14,  9'sd55,  9'sd55,  9'sd14,  -9'sd4,  -9'sd1);
          3'd5:    taps = pack(  9'sd0,  -9'sd4,   9'sd9,  9'sd51,  9'sd59,  9'sd18,  -9'sd4,  -9'sd1);
          3'd6:    taps = pack(  9'sd0,  -9'sd4,   9'sd5,  9'sd46,  9'sd62,  9'sd24,  -9'sd3,  -9'sd2);
          default: taps = pack(  9'sd0,  -9'sd3,   9'sd2,  9'sd41,  9'sd63,  9'sd29,  -9'sd2,  -9'sd2);
        endcase

      KERNEL_SHARP:
        case (phase)
          3'd0:    taps = pack(  9'sd0,   9'sd0,   9'sd0, 9'sd128,   9'sd0,   9'sd0,   9'sd0,   9'sd0);
          3'd1:    taps = pack( -9'sd2,   9'sd5, -9'sd13, 9'sd125,  9'sd17,  -9'sd6,   9'sd3,  -9'sd1);
          3'd2:    taps = pack( -9'sd4,   9'sd9, -9'sd20, 9'sd115,  9'sd37, -9'sd13,   9'sd6,  -9'sd2);
          3'd3:    taps = pack( -9'sd4,  9'sd10, -9'sd24, 9'sd100,  9'sd59, -9'sd19,   9'sd9,  -9'sd3);
          3'd4:    taps = pack( -9'sd4,  9'sd11, -9'sd23,  9'sd80,  9'sd80, -9'sd23,  9'sd11,  -9'sd4);
          3'd5:    taps = pack( -9'sd3,   9'sd9, -9'sd19,  9'sd59, 9'sd100, -9'sd24,  9'sd10,  -9'sd4);
          3'd6:    taps = pack( -9'sd2,   9'sd6, -9'sd13,  9'sd37, 9'sd115, -9'sd20,   9'sd9,  -9'sd4);
          default: taps = pack( -9'sd1,   9'sd3,  -9'sd6,  9'sd17, 9'sd125, -9'sd13,   9'sd5,  -9'sd2);
        endcase

      default:
        case (phase)
          3'd0:    taps = pack(  9'sd0,   9'sd0,   9'sd0, 9'sd128,   9'sd0,   9'sd0,   9'sd0,   9'sd0);
          3'd1:    taps = pack( -9'sd1,   9'sd3, -9'sd10, 9'sd122,  9'sd18,  -9'sd6,   9'sd2,   9'sd0);
          3'd2:    taps = pack( -9'sd1,   9'sd4, -9'sd16, 9'sd112,  9'sd37, -9'sd11,   9'sd4,  -9'sd1);
          3'd3:    taps = pack( -9'sd1,   9'sd5, -9'sd19,  9'sd97,  9'sd58, -9'sd16,   9'sd5,  -9'sd1);
          3'd4:    taps = pack( -9'sd1,   9'sd6, -9'sd19,  9'sd78,  9'sd78, -9'sd19,   9'sd6,  -9'sd1);
          3'd5:    taps = pack( -9'sd1,   9'sd5, -9'sd16,  9'sd58,  9'sd97, -9'sd19,   9'sd5,  -9'sd1);
          3'd6:    taps = pack( -9'sd1,   9'sd4, -9'sd11,  9'sd37, 9'sd112, -9'sd16,   9'sd4,  -9'sd1);
          default: taps = pack(  9'sd0,   9'sd2,  -9'sd6,  9'sd18, 9'sd122, -9'sd10,   9'sd3,  -9'sd1);
        endcase
    endcase
  end

endmodule
