// ----------------------------------------------------------------------------
// scan_cells.sv : scan flop models for the shift simulation
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// The kit's SDFH model has no clock-to-output delay, so behind a zero-delay
// clock tree a flop on a deeper branch can take its predecessor's new output
// at the same edge. Its timing-check gates also doubled the run time. These
// models keep the cell's function (next QN is !SI with SE high, else !D) and
// drive QN 20 ps after the clock.
primitive scan_flop_state (qn, clk, se, si, d);
  output qn;
  reg    qn;
  input  clk, se, si, d;

  table
  // clk  se si d : qn : next
     (01) 1  0  ? : ?  : 1;
     (01) 1  1  ? : ?  : 0;
     (01) 0  ?  0 : ?  : 1;
     (01) 0  ?  1 : ?  : 0;
     (01) x  0  0 : ?  : 1;
     (01) x  1  1 : ?  : 0;
     (?0) ?  ?  ? : ?  : -;
     ?    *  ?  ? : ?  : -;
     ?    ?  *  ? : ?  : -;
     ?    ?  ?  * : ?  : -;
  endtable
endprimitive

`define SCAN_FLOP(name) \
module name (output QN, input D, input SE, input SI, input CLK); \
  scan_flop_state #0.02 u_state (QN, CLK, SE, SI, D); \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`undef SCAN_FLOP
