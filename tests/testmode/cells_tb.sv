// ============================================================================
// cells_tb.sv : sequential cell models against the kit's
// ============================================================================

`timescale 1ns/1ps

module cells_tb;

  localparam int STEPS = 40_000;

  logic clk    = 1'b0;
  logic d      = 1'b0;
  logic se     = 1'b0;
  logic si     = 1'b0;
  logic ena    = 1'b0;
  logic resetn = 1'b0;
  logic setn   = 1'b1;

  // ==========================================================================
  // Cells
  // ==========================================================================

  wire [36:0] out;

  `define ONE_D(name, pin, index) \
    name u_``index (.pin(out[index]), .D(d), .CLK(clk));
  `define SCAN(name, index) \
    name u_``index (.QN(out[index]), .D(d), .SE(se), .SI(si), .CLK(clk));
  `define GATE(name, index) \
    name u_``index (.GCLK(out[index]), .ENA(ena), .SE(se), .CLK(clk));

  `ONE_D(DFFHQNx1_ASAP7_75t_R, QN, 0)
  `ONE_D(DFFHQNx2_ASAP7_75t_R, QN, 1)
  `ONE_D(DFFHQNx3_ASAP7_75t_R, QN, 2)
  `ONE_D(DFFLQNx1_ASAP7_75t_R, QN, 3)
  `ONE_D(DFFLQNx2_ASAP7_75t_R, QN, 4)
  `ONE_D(DFFLQNx3_ASAP7_75t_R, QN, 5)
  `ONE_D(DFFHQx4_ASAP7_75t_R,  Q,  6)
  `ONE_D(DFFLQx4_ASAP7_75t_R,  Q,  7)
  `SCAN(SDFHx1_ASAP7_75t_R, 8)
  `SCAN(SDFHx2_ASAP7_75t_R, 9)
  `SCAN(SDFHx3_ASAP7_75t_R, 10)
  `SCAN(SDFHx4_ASAP7_75t_R, 11)
  `SCAN(SDFLx1_ASAP7_75t_R, 12)
  `SCAN(SDFLx2_ASAP7_75t_R, 13)
  `SCAN(SDFLx3_ASAP7_75t_R, 14)
  `SCAN(SDFLx4_ASAP7_75t_R, 15)
  `ONE_D(DHLx1_ASAP7_75t_R, Q, 16)
  `ONE_D(DHLx2_ASAP7_75t_R, Q, 17)
  `ONE_D(DHLx3_ASAP7_75t_R, Q, 18)
  `ONE_D(DLLx1_ASAP7_75t_R, Q, 19)
  `ONE_D(DLLx2_ASAP7_75t_R, Q, 20)
  `ONE_D(DLLx3_ASAP7_75t_R, Q, 21)
  `GATE(ICGx1_ASAP7_75t_R,      22)
  `GATE(ICGx2_ASAP7_75t_R,      23)
  `GATE(ICGx2p67DC_ASAP7_75t_R, 24)
  `GATE(ICGx3_ASAP7_75t_R,      25)
  `GATE(ICGx4DC_ASAP7_75t_R,    26)
  `GATE(ICGx4_ASAP7_75t_R,      27)
  `GATE(ICGx5_ASAP7_75t_R,      28)
  `GATE(ICGx5p33DC_ASAP7_75t_R, 29)
  `GATE(ICGx6p67DC_ASAP7_75t_R, 30)
  `GATE(ICGx8DC_ASAP7_75t_R,    31)

  DFFASRHQNx1_ASAP7_75t_R u_32 (.QN(out[32]), .D(d), .RESETN(resetn), .SETN(setn), .CLK(clk));

  // A counter, and a copy of it behind a clock gate that the count opens:
  // the copy must take the count from before the edge. Run by Verilator,
  // the kit's models let it take the new count.
  wire [2:0] count_n;
  wire [2:0] count = ~count_n;
  wire [2:0] count_next = resetn ? count + 3'd1 : 3'd0;
  wire [2:0] copy_n;
  wire       gated_clk;

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_count
    DFFHQNx1_ASAP7_75t_R u_count (.QN(count_n[bit_index]), .D(count_next[bit_index]), .CLK(clk));
    DFFHQNx1_ASAP7_75t_R u_copy  (.QN(copy_n[bit_index]),  .D(count[bit_index]),      .CLK(gated_clk));
  end
  ICGx1_ASAP7_75t_R u_copy_gate (.GCLK(gated_clk), .ENA(count[0] ^ count[2]), .SE(1'b0), .CLK(clk));

  assign out[35:33] = copy_n;
  assign out[36]    = count_n[2];

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // An own generator gives both simulators the same sequence. A step moves
  // either the clock or the other inputs, never both, so that no result
  // depends on the order of events within one time step.
  logic [31:0] state = 32'h1234_5678;

  function automatic logic [31:0] next_word(logic [31:0] word);
    word ^= word << 13;
    word ^= word >> 17;
    word ^= word << 5;
    return word;
  endfunction

  initial begin
    for (int step = 0; step < STEPS; step++) begin
      state = next_word(state);
      if (state[0]) begin
        clk = !clk;
      end else begin
        d      = state[1];
        se     = state[2];
        si     = state[3];
        ena    = state[4];
        resetn = state[7:5] != 3'd0;
        setn   = state[10:8] != 3'd0;
      end
      #0.5;
      $display("cells %0d %b", step, out);
      #0.5;
    end
    $finish;
  end

endmodule
