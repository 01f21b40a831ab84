// ============================================================================
// seq_cells.sv : ASAP7 sequential cells for Verilator netlist runs
// ============================================================================

// The kit's sequential UDP tables are evaluated by Verilator 5 as
// combinational processes, so a flop behind a clock gate can take the value
// that another flop loads on the same edge. These models replace the kit's
// sequential file in netlist runs, and cells_tb.sv holds them to the kit's
// models under Icarus. The threshold flavours (_L, _SL) are wrappers around
// these _R cells.

`define DFF_QN(name, edge_kind)                                    \
  module name (QN, D, CLK);                                        \
    output logic QN;                                               \
    input  logic D, CLK;                                           \
    always_ff @(edge_kind CLK) QN <= !D;                           \
  endmodule

`define DFF_Q(name, edge_kind)                                     \
  module name (Q, D, CLK);                                         \
    output logic Q;                                                \
    input  logic D, CLK;                                           \
    always_ff @(edge_kind CLK) Q <= D;                             \
  endmodule

`define SCAN_DFF(name, edge_kind)                                  \
  module name (QN, D, SE, SI, CLK);                                \
    output logic QN;                                               \
    input  logic D, SE, SI, CLK;                                   \
    always_ff @(edge_kind CLK) QN <= !(SE ? SI : D);               \
  endmodule

`define LATCH(name, open_level)                                    \
  module name (Q, D, CLK);                                         \
    output logic Q;                                                \
    input  logic D, CLK;                                           \
    always_latch if (CLK == open_level) Q <= D;                    \
  endmodule

`define CLOCK_GATE(name)                                           \
  module name (GCLK, ENA, SE, CLK);                                \
    output logic GCLK;                                             \
    input  logic ENA, SE, CLK;                                     \
    logic enable_latched;                                          \
    always_latch if (!CLK) enable_latched <= ENA | SE;             \
    assign GCLK = CLK & enable_latched;                            \
  endmodule

// ----------------------------------------------------------------------------
// Flip-flops
// ----------------------------------------------------------------------------

`DFF_QN(DFFHQNx1_ASAP7_75t_R, posedge)
`DFF_QN(DFFHQNx2_ASAP7_75t_R, posedge)
`DFF_QN(DFFHQNx3_ASAP7_75t_R, posedge)
`DFF_QN(DFFLQNx1_ASAP7_75t_R, negedge)
`DFF_QN(DFFLQNx2_ASAP7_75t_R, negedge)
`DFF_QN(DFFLQNx3_ASAP7_75t_R, negedge)
`DFF_Q(DFFHQx4_ASAP7_75t_R, posedge)
`DFF_Q(DFFLQx4_ASAP7_75t_R, negedge)

// ----------------------------------------------------------------------------
// Scan flip-flops
// ----------------------------------------------------------------------------

`SCAN_DFF(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_DFF(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_DFF(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_DFF(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_DFF(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_DFF(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_DFF(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_DFF(SDFLx4_ASAP7_75t_R, negedge)

// ----------------------------------------------------------------------------
// Latches
// ----------------------------------------------------------------------------

`LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`LATCH(DLLx3_ASAP7_75t_R, 1'b0)

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// ----------------------------------------------------------------------------
// Flip-flop with asynchronous set and reset
// ----------------------------------------------------------------------------

// SETN wins while both are low, as in the kit. A release of SETN loads
// nothing: the flop keeps the set value, or takes the reset value while
// RESETN is still low, until the next clock edge.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output logic QN;
  input  logic D, RESETN, SETN, CLK;

  logic setn_was_high = 1'b1;

  always @(posedge CLK or negedge RESETN or negedge SETN or posedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else if (setn_was_high) begin
      QN <= !D;
    end
    setn_was_high <= SETN;
  end

endmodule

`undef DFF_QN
`undef DFF_Q
`undef SCAN_DFF
`undef LATCH
`undef CLOCK_GATE
