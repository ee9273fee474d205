// Supply pads for the reference of the equivalence check, where they hold no logic. The netlist's copy
// loses them (logic_netlist.tcl).

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
