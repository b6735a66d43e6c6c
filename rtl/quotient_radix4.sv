// ----------------------------------------------------------------------------
// quotient_radix4.sv  radix-4 restoring quotient, 18 bits, saturating
// ----------------------------------------------------------------------------

module quotient_radix4 (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        load,
  input  logic [38:0] numerator,
  // Held by the parent from load to the last step
  input  logic [27:0] divisor,
  output logic [17:0] quotient
);

  localparam int STEPS = 9;

  logic [3:0]  steps_left;
  logic [29:0] divisor_x3;
  logic [27:0] remainder;
  logic [17:0] work;
  logic        saturate;

  // --------------------------------------------------------------------------
  // Step control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      steps_left <= '0;
    end else if (load) begin
      steps_left <= 4'(STEPS);
    end else if (steps_left != 4'd0) begin
      steps_left <= steps_left - 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Trial subtractions
  // --------------------------------------------------------------------------

  // Borrow and low 28 bits used
  logic [29:0] trial;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0] minus_x1;
  logic [30:0] minus_x2;
  logic [30:0] minus_x3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  digit;
  logic [27:0] remainder_next;

  assign trial    = {remainder, work[17:16]};
  assign minus_x1 = {1'b0, trial} - {3'b0, divisor};
  assign minus_x2 = {1'b0, trial} - {2'b0, divisor, 1'b0};
  assign minus_x3 = {1'b0, trial} - {1'b0, divisor_x3};

  // Digit select, largest multiple that fits
  assign digit = !minus_x3[30] ? 2'd3 :
                 !minus_x2[30] ? 2'd2 :
                 !minus_x1[30] ? 2'd1 :
                                 2'd0;

  assign remainder_next = !minus_x3[30] ? minus_x3[27:0] :
                          !minus_x2[30] ? minus_x2[27:0] :
                          !minus_x1[30] ? minus_x1[27:0] :
                                          trial[27:0];

  // --------------------------------------------------------------------------
  // Remainder and quotient
  // --------------------------------------------------------------------------

  // The low numerator bits shift out of work as the quotient digits shift in.
  always_ff @(posedge clk) begin
    if (load) begin
      divisor_x3 <= {2'b0, divisor} + {1'b0, divisor, 1'b0};
      remainder  <= {7'd0, numerator[38:18]};
      work       <= numerator[17:0];
    end else if (steps_left != 4'd0) begin
      remainder  <= remainder_next;
      work       <= {work[15:0], digit};
    end
  end

  // Saturation is judged on the loaded remainder, in parallel with the first
  // step. A quotient of 2^18 or more leaves the digits meaningless, and the
  // flag then overrides them.
  always_ff @(posedge clk) begin
    if (steps_left == 4'(STEPS)) begin
      saturate <= remainder >= divisor;
    end
  end

  assign quotient = saturate ? 18'h3FFFF : work;

endmodule
