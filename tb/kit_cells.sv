// ============================================================================
// kit_cells.sv: kit cells of the RTL, functional, for Verilator
// ============================================================================

`timescale 1ns/1ps

// The kit's own cell models take their inputs through the delayed nets of their timing checks,
// which Verilator leaves undriven, so the bench builds outside sign-off use these instead.

// pads
module sg13g2_IOPadIn (output wire p2c, input wire pad);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

// logic
module sg13g2_and2_2 (output wire X, input wire A, input wire B);
  assign X = A & B;
endmodule

module sg13g2_or2_2 (output wire X, input wire A, input wire B);
  assign X = A | B;
endmodule

module sg13g2_mux2_1 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

// clock gate, latch open while CLK is low
module sg13g2_slgcp_1 (output wire GCLK, input wire GATE, input wire CLK, input wire SCE);
  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
