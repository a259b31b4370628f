// Sequential ASAP7 cells for Verilator, with nonblocking updates.

// Under Verilator the platform's UDP flop models let data race through
// several stages at one edge (a 906-flop chain shifted as 4 to 14 stages).
`ifndef SCAN_SHIFT_CELLS
`define SCAN_SHIFT_CELLS

`define FLOP(name, edge) \
module name (output reg QN, input D, input CLK); \
  always @(edge CLK) QN <= ~D; \
endmodule

`define FLOP_Q(name, edge) \
module name (output reg Q, input D, input CLK); \
  always @(edge CLK) Q <= D; \
endmodule

`define SCAN_FLOP(name, edge) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(edge CLK) QN <= SE ? ~SI : ~D; \
endmodule

`define RESET_FLOP(name) \
module name (output reg QN, input D, input RESETN, input SETN, input CLK); \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!RESETN) QN <= 1'b1; \
    else if (!SETN) QN <= 1'b0; \
    else QN <= ~D; \
endmodule

`define LATCH(name, level) \
module name (output reg Q, input D, input CLK); \
  always @* if (CLK == level) Q = D; \
endmodule

// The enable latch is open while CLK is low
`define CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg open; \
  always @* if (!CLK) open = ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

`endif

`FLOP(DFFHQNx1_ASAP7_75t_R, posedge)
`FLOP(DFFHQNx2_ASAP7_75t_R, posedge)
`FLOP(DFFHQNx3_ASAP7_75t_R, posedge)
`FLOP(DFFLQNx1_ASAP7_75t_R, negedge)
`FLOP(DFFLQNx2_ASAP7_75t_R, negedge)
`FLOP(DFFLQNx3_ASAP7_75t_R, negedge)
`FLOP_Q(DFFHQx4_ASAP7_75t_R, posedge)
`FLOP_Q(DFFLQx4_ASAP7_75t_R, negedge)
`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_R)

`SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

`LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`LATCH(DLLx3_ASAP7_75t_R, 1'b0)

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
