// Chip top: the pad ring around the core, 52 signal pads and 16 supply pads
module sdu_chip #(
`ifdef SDU_S8
  parameter int SLOTS = 8
`else
  parameter int SLOTS = 6
`endif
) (
  input  wire        pix_clk,
  input  wire        pix_valid,
  input  wire [15:0] pix_data,
  input  wire        drop_phase,
  output wire        ebus_clk,
  output wire        ebus_valid,
  output wire        ebus_sop,
  output wire        ebus_eop,
  output wire [7:0]  ebus_data,
  output wire [3:0]  sort_out,
  input  wire        spi_sclk,
  input  wire        spi_csn,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq,
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  logic        core_pix_clk;
  logic        core_pix_valid;
  logic [15:0] core_pix_data;
  logic        core_drop_phase;
  logic        core_east_clk;
  logic        core_ebus_valid;
  logic        core_ebus_sop;
  logic        core_ebus_eop;
  logic [7:0]  core_ebus_data;
  logic [3:0]  core_sort_out;
  logic        core_spi_sclk;
  logic        core_spi_csn;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_irq;
  logic        core_clk;
  logic        core_rst_n;
  logic        core_test_mode;
  logic        core_scan_en;
  logic [3:0]  core_scan_in;
  logic [3:0]  core_scan_out;

  // West pads
  sdu_pad_in u_pad_pix_clk (
    .pad     (pix_clk),
    .to_core (core_pix_clk)
  );

  sdu_pad_in u_pad_pix_valid (
    .pad     (pix_valid),
    .to_core (core_pix_valid)
  );

  for (genvar i = 0; i < 16; i++) begin : g_pad_pix_data
    sdu_pad_in u_pad (
      .pad     (pix_data[i]),
      .to_core (core_pix_data[i])
    );
  end

  sdu_pad_in u_pad_drop_phase (
    .pad     (drop_phase),
    .to_core (core_drop_phase)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();

  // East pads, one drive strength for the bus and its forwarded clock
  sdu_pad_out #(
    .DRIVE_MA (16)
  ) u_pad_ebus_clk (
    .from_core (core_east_clk),
    .pad       (ebus_clk)
  );

  sdu_pad_out #(
    .DRIVE_MA (16)
  ) u_pad_ebus_valid (
    .from_core (core_ebus_valid),
    .pad       (ebus_valid)
  );

  sdu_pad_out #(
    .DRIVE_MA (16)
  ) u_pad_ebus_sop (
    .from_core (core_ebus_sop),
    .pad       (ebus_sop)
  );

  sdu_pad_out #(
    .DRIVE_MA (16)
  ) u_pad_ebus_eop (
    .from_core (core_ebus_eop),
    .pad       (ebus_eop)
  );

  for (genvar i = 0; i < 8; i++) begin : g_pad_ebus_data
    sdu_pad_out #(
      .DRIVE_MA (16)
    ) u_pad (
      .from_core (core_ebus_data[i]),
      .pad       (ebus_data[i])
    );
  end

  // The sort outputs need the strongest pad to reach the pin within one core cycle
  for (genvar i = 0; i < 4; i++) begin : g_pad_sort_out
    sdu_pad_out #(
      .DRIVE_MA (30)
    ) u_pad (
      .from_core (core_sort_out[i]),
      .pad       (sort_out[i])
    );
  end

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east1 ();

  // North pads
  sdu_pad_in u_pad_spi_sclk (
    .pad     (spi_sclk),
    .to_core (core_spi_sclk)
  );

  sdu_pad_in u_pad_spi_csn (
    .pad     (spi_csn),
    .to_core (core_spi_csn)
  );

  sdu_pad_in u_pad_spi_mosi (
    .pad     (spi_mosi),
    .to_core (core_spi_mosi)
  );

  sdu_pad_out #(
    .DRIVE_MA (16)
  ) u_pad_spi_miso (
    .from_core (core_spi_miso),
    .pad       (spi_miso)
  );

  sdu_pad_out #(
    .DRIVE_MA (16)
  ) u_pad_irq (
    .from_core (core_irq),
    .pad       (irq)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  // South pads
  sdu_pad_in u_pad_clk (
    .pad     (clk),
    .to_core (core_clk)
  );

  sdu_pad_in u_pad_rst_n (
    .pad     (rst_n),
    .to_core (core_rst_n)
  );

  sdu_pad_in u_pad_test_mode (
    .pad     (test_mode),
    .to_core (core_test_mode)
  );

  sdu_pad_in u_pad_scan_en (
    .pad     (scan_en),
    .to_core (core_scan_en)
  );

  for (genvar i = 0; i < 4; i++) begin : g_pad_scan_in
    sdu_pad_in u_pad (
      .pad     (scan_in[i]),
      .to_core (core_scan_in[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_pad_scan_out
    sdu_pad_out #(
      .DRIVE_MA (16)
    ) u_pad (
      .from_core (core_scan_out[i]),
      .pad       (scan_out[i])
    );
  end

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south1 ();

  // Core
  sdu_core #(
    .SLOTS (SLOTS)
  ) u_core (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (core_test_mode),
    .scan_en    (core_scan_en),
    .scan_in    (core_scan_in),
    .scan_out   (core_scan_out),
    .pix_clk    (core_pix_clk),
    .pix_valid  (core_pix_valid),
    .pix_data   (core_pix_data),
    .drop_phase (core_drop_phase),
    .east_clk   (core_east_clk),
    .ebus_valid (core_ebus_valid),
    .ebus_sop   (core_ebus_sop),
    .ebus_eop   (core_ebus_eop),
    .ebus_data  (core_ebus_data),
    .sort_out   (core_sort_out),
    .spi_sclk   (core_spi_sclk),
    .spi_csn    (core_spi_csn),
    .spi_mosi   (core_spi_mosi),
    .spi_miso   (core_spi_miso),
    .irq        (core_irq)
  );

endmodule
