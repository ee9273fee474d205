// Four-state check that no control output of sdu_chip is unknown after reset
`timescale 1ns/1ps

module reset_unknowns_tb;

  localparam real CLOCK_HALF_NS = 3.63635;
  localparam real PIXEL_HALF_NS = 5.0;
  localparam int SETTLE_CYCLES = 200;
  localparam int CHECK_CYCLES = 100;
  localparam int REPORT_LIMIT = 40;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'd0;
  logic        pix_clk = 1'b0;
  logic        pix_valid = 1'b0;
  logic [15:0] pix_data = 16'd0;
  logic        drop_phase = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_csn = 1'b1;
  logic        spi_mosi = 1'b0;

  wire        ebus_clk;
  wire        ebus_valid;
  wire        ebus_sop;
  wire        ebus_eop;
  wire [7:0]  ebus_data;
  wire [3:0]  sort_out;
  wire        spi_miso;
  wire        irq;
  wire [3:0]  scan_out;

  int failures = 0;

  sdu_chip dut (
    .pix_clk    (pix_clk),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .drop_phase (drop_phase),
    .ebus_clk   (ebus_clk),
    .ebus_valid (ebus_valid),
    .ebus_sop   (ebus_sop),
    .ebus_eop   (ebus_eop),
    .ebus_data  (ebus_data),
    .sort_out   (sort_out),
    .spi_sclk   (spi_sclk),
    .spi_csn    (spi_csn),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
  always #(CLOCK_HALF_NS) clk = ~clk;
  always #(PIXEL_HALF_NS) pix_clk = ~pix_clk;

  // One port, reported when any of its bits is X or Z
  task automatic check_port(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $display("FAIL reset_unknowns: %s = %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  initial begin
    // Reset for its minimum length
    #200;
    rst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk);

    // Sample away from the clock edge, so every output has settled
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_port("ebus_clk", {7'd0, ebus_clk});
      check_port("ebus_valid", {7'd0, ebus_valid});
      check_port("ebus_sop", {7'd0, ebus_sop});
      check_port("ebus_eop", {7'd0, ebus_eop});
      check_port("sort_out", {4'd0, sort_out});
      check_port("irq", {7'd0, irq});
      check_port("spi_miso", {7'd0, spi_miso});
      check_port("scan_out", {4'd0, scan_out});
      if (ebus_valid === 1'b1) begin
        check_port("ebus_data", ebus_data);
      end
    end

    if (failures > 0) begin
      $display("FAIL reset_unknowns: %0d unknown samples in %0d cycles", failures, CHECK_CYCLES);
      $fatal(1, "reset_unknowns: control outputs unknown after reset");
    end
    $display("PASS reset_unknowns: no control output unknown in %0d cycles after reset", CHECK_CYCLES);
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $fatal(1, "reset_unknowns: watchdog expired");
  end

endmodule
