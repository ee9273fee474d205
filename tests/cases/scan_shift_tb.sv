// Scan shift through the four chains of the sdu_chip netlist, from an unknown start state
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int MAX_CYCLES = 16384;
  localparam int CHECKED_BITS = 1024;
  localparam int LONG_RUN = 64;
  localparam real CLOCK_HALF_NS = 20.0;
  localparam real TESTER_DELAY_NS = 10.0;
  localparam real SPI_HALF_NS = 25.0;

  // Test mode shift with spi_csn idle high. rst_n stays high from the start, since in test mode it
  // clears every flop directly, so the chains start unknown. The tester pulses pix_clk together with
  // clk, and the SPI clock keeps running at its own rate, since test mode must take that domain off it.
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [3:0]  scan_in = 4'bxxxx;
  wire         pix_clk;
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
  assign pix_clk = clk;
  always #(SPI_HALF_NS) spi_sclk = ~spi_sclk;

  // Chain lengths from the netlist walk
  int length [CHAINS];
  int inverted [CHAINS];
  int cycles;

  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  // Pattern of one chain
  // Runs of 64 to 200 ones and zeros hold every reset-control bit at each level for longer than
  // any reset handshake, and random stretches between them catch lost or doubled bits.
  task automatic make_pattern(input int chain);
    int position;
    int run;
    int kind;
    position = 0;
    while (position < cycles) begin
      kind = $urandom_range(0, 3);
      run = (kind < 2) ? $urandom_range(LONG_RUN, 200) : $urandom_range(8, 64);
      for (int i = 0; i < run && position < cycles; i++) begin
        case (kind)
          0: sent[chain][position] = 1'b1;
          1: sent[chain][position] = 1'b0;
          default: sent[chain][position] = 1'($urandom_range(0, 1));
        endcase
        position++;
      end
    end
  endtask

  // Longest run of one value in the pattern
  function automatic int longest_run(input int chain, input logic value);
    int best;
    int current;
    best = 0;
    current = 0;
    for (int i = 0; i < cycles; i++) begin
      current = (sent[chain][i] === value) ? current + 1 : 0;
      best = (current > best) ? current : best;
    end
    return best;
  endfunction

  // Delay after which scan_out repeats scan_in, judged from the first known output bit
  function automatic string observed_delay(input int chain);
    int first;
    int mismatches;
    first = -1;
    for (int i = 0; i < cycles && first < 0; i++) begin
      if (!$isunknown(seen[chain][i])) begin
        first = i;
      end
    end
    if (first < 0) begin
      return "scan_out stays unknown";
    end
    for (int polarity = 0; polarity < 2; polarity++) begin
      mismatches = 0;
      for (int i = first; i < cycles; i++) begin
        if (seen[chain][i] !== (sent[chain][i - first] ^ 1'(polarity))) begin
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        return $sformatf("scan_out follows scan_in%s after %0d cycles", polarity ? " inverted" : "", first);
      end
    end
    return $sformatf("scan_out is known from cycle %0d but follows scan_in at no fixed delay", first);
  endfunction

  // Verdict of one chain
  task automatic judge(input int chain);
    int unknown_before;
    int mismatches;
    int first_mismatch;
    logic expected;
    if (length[chain] <= 0) begin
      $display("scan_shift chain %0d: no length from the netlist walk, %s", chain, observed_delay(chain));
      return;
    end
    unknown_before = 0;
    for (int i = 0; i < length[chain]; i++) begin
      if ($isunknown(seen[chain][i])) begin
        unknown_before++;
      end
    end
    mismatches = 0;
    first_mismatch = -1;
    for (int i = length[chain]; i < cycles; i++) begin
      expected = sent[chain][i - length[chain]] ^ 1'(inverted[chain]);
      if (seen[chain][i] !== expected) begin
        if (first_mismatch < 0) begin
          first_mismatch = i;
        end
        mismatches++;
      end
    end
    $display("scan_shift chain %0d: %0d bits compared, longest runs %0d ones and %0d zeros", chain,
             cycles - length[chain], longest_run(chain, 1'b1), longest_run(chain, 1'b0));
    if (mismatches > 0) begin
      $display("FAIL scan_shift chain %0d: %0d of %0d bits differ, first at cycle %0d (expected %b, seen %b), %s",
               chain, mismatches, cycles - length[chain], first_mismatch,
               sent[chain][first_mismatch - length[chain]] ^ 1'(inverted[chain]), seen[chain][first_mismatch],
               observed_delay(chain));
    end else if (unknown_before != length[chain]) begin
      $display("FAIL scan_shift chain %0d: %0d of the first %0d outputs are known, %s", chain,
               length[chain] - unknown_before, length[chain], observed_delay(chain));
    end else if (longest_run(chain, 1'b1) < LONG_RUN || longest_run(chain, 1'b0) < LONG_RUN) begin
      $display("FAIL scan_shift chain %0d: the pattern has no run of %0d ones and zeros", chain, LONG_RUN);
    end else begin
      $display("PASS scan_shift chain %0d: %0d flops", chain, length[chain]);
    end
  endtask

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain])) begin
        length[chain] = 0;
      end
      if (!$value$plusargs($sformatf("scan_inverted%0d=%%d", chain), inverted[chain])) begin
        inverted[chain] = 0;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    if (longest == 0) begin
      longest = MAX_CYCLES / 2;
    end
    cycles = longest + CHECKED_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan_shift: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain);
    end

    // Shift
    // scan_in changes a quarter period after the rising edge, within the tester's 40% of the period,
    // while the latch at the head of each chain is open. scan_out is sampled at the falling edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(TESTER_DELAY_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][cycle];
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain);
    end
    $display("scan_shift: %0d cycles of %0.1f ns", cycles, 2.0 * CLOCK_HALF_NS);
    $finish;
  end

endmodule
