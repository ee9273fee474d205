// Output pad of 4, 16 or 30 mA drive
module sdu_pad_out #(
  parameter int DRIVE_MA = 4
) (
  input  logic from_core,
  output wire  pad
);

  if (DRIVE_MA == 30) begin : g_30ma
    sg13g2_IOPadOut30mA u_pad (
      .c2p (from_core),
      .pad (pad)
    );
  end else if (DRIVE_MA == 16) begin : g_16ma
    sg13g2_IOPadOut16mA u_pad (
      .c2p (from_core),
      .pad (pad)
    );
  end else begin : g_4ma
    sg13g2_IOPadOut4mA u_pad (
      .c2p (from_core),
      .pad (pad)
    );
  end

endmodule
