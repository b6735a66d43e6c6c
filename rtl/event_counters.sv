// ----------------------------------------------------------------------------
// event_counters.sv  wrapping event counters of the core
// ----------------------------------------------------------------------------

module event_counters (
  input  logic             clk,
  input  logic             rst_core_n,

  input  logic             ev_job_accepted,
  input  logic             ev_record,
  input  logic             ev_eval,
  input  logic             ev_out_of_window,
  input  logic             ev_beat_dropped,
  input  logic             ev_beat_discarded,
  input  logic             ev_job_discarded,
  input  logic             ev_framing_discarded,
  input  logic             ev_window_dropped,

  output logic [7:0][31:0] counts
);

  // --------------------------------------------------------------------------
  // Increments in register order, JOBS first
  // --------------------------------------------------------------------------

  // Framing events come from the job queue and the sequencer, which can
  // both fire in one cycle, so that counter may step by two.
  logic [7:0][1:0] step;

  assign step[0] = {1'b0, ev_job_accepted};
  assign step[1] = {1'b0, ev_record};
  assign step[2] = {1'b0, ev_eval};
  assign step[3] = {1'b0, ev_out_of_window};
  assign step[4] = {1'b0, ev_beat_dropped};
  assign step[5] = {1'b0, ev_beat_discarded};
  assign step[6] = 2'(ev_job_discarded) + 2'(ev_framing_discarded);
  assign step[7] = {1'b0, ev_window_dropped};

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      counts <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        counts[index] <= counts[index] + 32'(step[index]);
      end
    end
  end

endmodule
