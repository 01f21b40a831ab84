// ============================================================================
// testmode_monitor.sv : traffic seen by the top bench in test mode
// ============================================================================

// Bound into csm_top_tb, so that a run proves that its test-mode part took
// place: scan_clk cycles with test_mode high and scan_en low, with requests
// taken and weight beats sent in them.
module testmode_monitor (
  input logic scan_clk,
  input logic test_mode,
  input logic scan_en,
  input logic req_valid,
  input logic req_ready,
  input logic csi_valid,
  input logic csi_ready,
  input wire  wgt_tx [4]
);

  longint cycles       = 0;
  longint shift_cycles = 0;
  longint requests     = 0;
  longint beats_in     = 0;
  longint beats_out    = 0;

  always @(posedge scan_clk) begin
    if (test_mode) begin
      cycles++;
      if (scan_en) shift_cycles++;
      if (req_valid && req_ready) requests++;
      if (csi_valid && csi_ready) beats_in++;
      for (int group = 0; group < 4; group++) begin
        if (wgt_tx[group]) beats_out++;
      end
    end
  end

  final begin
    $display("testmode: %0d scan_clk cycles in test mode, %0d with scan_en, %0d requests, %0d beats in, %0d weight beats",
             cycles, shift_cycles, requests, beats_in, beats_out);
  end

endmodule

bind csm_top_tb testmode_monitor u_testmode_monitor (.*);
