// Scan flops with a clock-to-Q delay, for the scan shift simulation of the netlist
// The kit's models switch Q in the same time step as the clock. A simulator may then let a flop whose
// clock passes more buffers than its neighbour's take the neighbour's new value, so a shift loses a
// bit. A short delay on Q keeps every shift to one bit, as the real cells do.
`timescale 1ns/1ps

module scan_shift_sdfrbpq_1 (output wire Q, input wire CLK, input wire D, input wire RESET_B,
                             input wire SCD, input wire SCE);
  wire cell_q;
  sg13g2_sdfrbpq_1 u_cell (.Q(cell_q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = cell_q;
endmodule

module scan_shift_sdfrbpq_2 (output wire Q, input wire CLK, input wire D, input wire RESET_B,
                             input wire SCD, input wire SCE);
  wire cell_q;
  sg13g2_sdfrbpq_2 u_cell (.Q(cell_q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = cell_q;
endmodule

module scan_shift_sdfrbp_1 (output wire Q, output wire Q_N, input wire CLK, input wire D,
                            input wire RESET_B, input wire SCD, input wire SCE);
  wire cell_q;
  wire cell_q_n;
  sg13g2_sdfrbp_1 u_cell (.Q(cell_q), .Q_N(cell_q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD),
                          .SCE(SCE));
  assign #0.1 Q = cell_q;
  assign #0.1 Q_N = cell_q_n;
endmodule

module scan_shift_sdfrbp_2 (output wire Q, output wire Q_N, input wire CLK, input wire D,
                            input wire RESET_B, input wire SCD, input wire SCE);
  wire cell_q;
  wire cell_q_n;
  sg13g2_sdfrbp_2 u_cell (.Q(cell_q), .Q_N(cell_q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD),
                          .SCE(SCE));
  assign #0.1 Q = cell_q;
  assign #0.1 Q_N = cell_q_n;
endmodule
