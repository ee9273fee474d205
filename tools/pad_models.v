// Logic of the kit's pad cells for the equivalence check, which then sees through the pads: a port held
// constant, such as scan_en, reaches the logic behind its pad.

module sg13g2_IOPadIn (input iovdd, input iovss, input vdd, input vss, input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (input iovdd, input iovss, input vdd, input vss, input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (input iovdd, input iovss, input vdd, input vss, input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (input iovdd, input iovss, input vdd, input vss, input c2p, output pad);
  assign pad = c2p;
endmodule

