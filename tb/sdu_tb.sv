`timescale 1ns/1ps
// Self-checking top-level testbench of the sort decision chip, checked against the reference model
module sdu_tb;
  import sdu_model_pkg::*;
  import sdu_tb_pkg::*;

  localparam real EPS = 0.002;
  localparam real SCLK_HALF_NS = 25.0;
  localparam real CSN_HIGH_NS = 50.0;
  localparam real DROP_HIGH_NS = 20.0;
  localparam real RESET_NS = 200.0;
  localparam real CROSSING_NS = 80.0;
  localparam int DROP_PERIOD_START = 2750;
  localparam int FIRST_SLOT_WORDS = 46;

  // The eight-slot derivative
`ifdef SDU_S8
  localparam int BUILT_SLOTS = 8;
`else
  localparam int BUILT_SLOTS = 6;
`endif

  localparam int ADDRESS_ID = 16'h0000;
  localparam int ADDRESS_CONTROL = 16'h0001;
  localparam int ADDRESS_STATUS = 16'h0002;
  localparam int ADDRESS_IRQ_STATUS = 16'h0003;
  localparam int ADDRESS_IRQ_ENABLE = 16'h0004;
  localparam int ADDRESS_DROP_DELAY = 16'h0005;
  localparam int ADDRESS_PULSE_WIDTH = 16'h0006;
  localparam int ADDRESS_DROP_PERIOD = 16'h0007;
  localparam int ADDRESS_LAST_FIRED = 16'h0008;
  localparam int ADDRESS_BIST_RESULT = 16'h0009;
  localparam int ADDRESS_COUNTERS = 16'h0010;
  localparam int ADDRESS_TREE = 16'h1000;

  localparam int COUNT_LOST_LINES = 0;
  localparam int COUNT_MALFORMED_RUNS = 1;
  localparam int COUNT_IGNORED_OBJECTS = 2;
  localparam int COUNT_RELEASED_SLOTS = 3;
  localparam int COUNT_CROP_DROPS = 4;
  localparam int COUNT_RECORD_DROPS = 5;
  localparam int COUNT_LATE_DECISIONS = 6;
  localparam int COUNT_QUEUE_OVERFLOWS = 7;
  localparam int COUNT_DEPTH_FORCED = 8;
  localparam int COUNT_OVERSIZE_OBJECTS = 9;
  localparam int COUNT_DECISIONS = 10;
  localparam int COUNT_LINES = 11;
  localparam int COUNT_CLOSURE_DROPS = 12;
  localparam int COUNTERS = 13;

  localparam int IRQ_BIST_DONE = 0;
  localparam int IRQ_DROP_LOST = 1;
  localparam int IRQ_LOST_LINE = 2;
  localparam int IRQ_QUEUE_OVERFLOW = 3;
  localparam int IRQ_LATE_DECISION = 4;
  localparam int IRQ_DEPTH_FORCED = 5;
  localparam int IRQ_RECORD_DROP = 6;
  localparam int IRQ_CLOSURE_DROP = 7;

  // Pads
  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  logic pix_clk;
  logic pix_valid;
  logic [15:0] pix_data;
  logic drop_phase;
  wire ebus_clk;
  wire ebus_valid;
  wire ebus_sop;
  wire ebus_eop;
  wire [7:0] ebus_data;
  wire [3:0] sort_out;
  logic spi_sclk;
  logic spi_csn;
  logic spi_mosi;
  wire spi_miso;
  wire irq;

  sdu_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix_clk(pix_clk),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .drop_phase(drop_phase),
    .ebus_clk(ebus_clk),
    .ebus_valid(ebus_valid),
    .ebus_sop(ebus_sop),
    .ebus_eop(ebus_eop),
    .ebus_data(ebus_data),
    .sort_out(sort_out),
    .spi_sclk(spi_sclk),
    .spi_csn(spi_csn),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq)
  );

  // Run settings
  string test_name = "workload";
  real period_ns = 7.2727;
  real pix_period_ns = 10.0;
  real pix_origin_ns = 3.3;
  real clk_origin_ns = 2.0;
  real watchdog_ns = 2000000.0;
  real first_reset_ns = RESET_NS;
  int seed = 1;
  bit verbose = 1'b0;
  int errors = 0;
  int error_prints = 0;
  int error_limit = 60;
  bit started = 1'b0;

  // Model and what the bench knows of the chip's state
  int slots = BUILT_SLOTS;
  sdu_tree tree;
  sdu_receiver receiver;
  sdu_labeler labeler;
  sdu_scheduler scheduler;
  sdu_random random;
  bit sort_enable = 1'b0;
  bit export_enable = 1'b1;
  int drop_delay = 0;
  int pulse_width = 1;
  bit pixel_words_dropped = 1'b0;
  bit model_running = 1'b0;
  int queue_early_cycles = 20;
  int queue_late_cycles = 160;
  int crop_drops_at_record = 0;
  int record_drops_seen = 0;
  int drop_train_index = -1;
  bit schedule_at_record = 1'b0;
  int drop_train_keep = 0;
  int fire_offset_seen = 0;
  bit fire_offset_known = 1'b0;
  int baseline[COUNTERS];
  int counter_read[COUNTERS];
  int closure_drops = 0;
  bit closure_drop_flagged = 1'b0;
  // irq, with CLOSURE_DROP alone enabled, must stay low
  bit closure_irq_watched = 1'b0;
  bit closure_irq_reported = 1'b0;
  // Records that may find the record queue full, each counted as one record drop when it never comes
  bit records_may_drop = 1'b0;
  // Records whose contents the model cannot know are counted and checked for length alone
  bit records_unjudged = 1'b0;
  int unjudged_records = 0;
  int missing_records = 0;
  // Cycles after its line's END by which a header-only record has freed its bank, where a case knows them
  int bank_free_bound_cycles = 0;
  real reset_release_ns = 0.0;
  bit core_in_reset = 1'b1;
  bit outputs_checked = 1'b0;
  // Whether the chip under test has scan chains, as the registers run's scan probe found
  bit scan_chains = 1'b0;
  string broken_check = "";

  // Records
  sdu_record observed[$];
  sdu_decision expected[$];
  sdu_record assembling;
  bit east_previous_clock = 1'b0;
  bit [10:0] east_previous = '0;
  // In test mode ebus_clk is clk, so every cycle carries a byte, and a record's bytes come every other cycle
  bit east_every_cycle = 1'b0;
  bit east_gaps_allowed = 1'b0;
  // Records set aside for a case's own judgement
  bit records_captured = 1'b0;
  sdu_record captured[$];
  bit east_sop_seen = 1'b0;
  real east_sop_ns = 0.0;
  real last_record_eop_ns = -1.0e9;
  real closing_history[$];
  int last_decision_stamp = 0;
  bit any_decision_stamp = 1'b0;
  int offset_low = 0;
  int offset_high = 0;
  bit offset_known = 1'b0;
  real max_decision_cycles = 0.0;
  int uncontended_records = 0;
  int matched_line[$];
  int matched_closure[$];
  real matched_decision_cycles[$];
  int matched_latency[$];
  int matched_class[$];
  bit matched_depth[$];
  int matched_slot[$];
  int matched_origin[$];
  bit matched_crop[$];
  real matched_sop_ns[$];
  real matched_end_ns[$];
  real first_crop_sop_ns = 1.0e30;

  // Pulses
  real fire_low[4][$];
  real fire_high[4][$];
  real fire_programmed[4][$];
  bit fire_regular[4][$];
  real pulse_end_low[4];
  real pulse_end_high[4];
  bit pulse_level[4];
  bit pulse_long_reported[4];
  real early_rise[4][$];
  int pulse_rises[4];
  real max_pulse_error = 0.0;
  int pulses_checked = 0;
  int fired_mask[$];
  bit fired_doublet[$];
  real fired_ns[$];
  int fired_line[$];

  // Sustained workload figures
  bit window_open = 1'b0;
  real window_start_ns = 0.0;
  real power_from_ns = 0.0;
  real power_to_ns = 0.0;
  int late_lines = 0;
  int moved_lines = 0;
  real plan_end_span_ns = 0.0;
  real shortest_end_gap_ns = 1.0e30;
  bit start_scheduled = 1'b0;
  real start_scheduled_cycles = 0.0;

  // West driver
  sdu_west_item west_queue[$];
  bit west_busy = 1'b0;

  // Rising edges of irq
  real irq_rises[$];

  // Drop phase
  real drop_period_ns = 1000.0;
  real drop_next_ns = 0.0;
  bit drop_running = 1'b0;
  real drop_edges[$];

  // SPI
  real spi_last_rise_ns = 0.0;
  int spi_frame_address = 0;
  sdu_spi_request spi_requests[$];
  event spi_request_added;
  event spi_frame_done;

  function automatic void fail(string text);
    errors++;
    if (error_prints < error_limit) begin
      error_prints++;
      $display("ERROR [%0s] at %0.3f ns: %0s", test_name, $realtime, text);
    end
  endfunction

  // +break=NAME turns one check's expectation around, to show that the check fails on a bad input
  function automatic bit breaking(string name);
    return broken_check == name;
  endfunction

  function automatic void note(string text);
    $display("NOTE [%0s] at %0.3f ns: %0s", test_name, $realtime, text);
  endfunction

  function automatic real cycles_of(real ns);
    return ns / period_ns;
  endfunction

  function automatic real clk_edge_ns(longint index);
    return $floor((clk_origin_ns + index * period_ns) * 1000.0 + 0.5) / 1000.0;
  endfunction

  // Rising clk edges before t; with inclusive, one exactly at t counts too
  function automatic longint clk_edges_until(real t, bit inclusive);
    longint count;
    count = longint'($floor((t - clk_origin_ns) / period_ns)) + 1;
    if (count < 0)
      count = 0;
    while (count > 0 && clk_edge_ns(count - 1) > (inclusive ? t + 0.0001 : t - 0.0001))
      count--;
    while (clk_edge_ns(count) <= (inclusive ? t + 0.0001 : t - 0.0001))
      count++;
    return count;
  endfunction

  function automatic int minimum_drop_delay();
    return 32 * slots + 64;
  endfunction

  //==========================================================================================================
  // Clocks and drop phase

  task automatic run_clk();
    longint index;
    index = 0;
    forever begin
      #(clk_edge_ns(index) - $realtime);
      clk = 1'b1;
      #(clk_edge_ns(index) + period_ns / 2.0 - $realtime);
      clk = 1'b0;
      index++;
    end
  endtask

  task automatic run_pix_clk();
    longint index;
    real edge_ns;
    index = 0;
    forever begin
      edge_ns = $floor((pix_origin_ns + index * pix_period_ns) * 1000.0 + 0.5) / 1000.0;
      #(edge_ns - $realtime);
      pix_clk = 1'b1;
      #(pix_period_ns / 2.0);
      pix_clk = 1'b0;
      index++;
    end
  endtask

  task automatic run_drop_phase();
    forever begin
      while (!drop_running)
        #(100.0);
      if (drop_next_ns > $realtime)
        #(drop_next_ns - $realtime);
      if (drop_running) begin
        drop_phase = 1'b1;
        drop_edges.push_back($realtime);
        #(DROP_HIGH_NS);
        drop_phase = 1'b0;
        drop_next_ns = drop_next_ns + drop_period_ns;
        if (drop_next_ns < $realtime)
          drop_next_ns = $realtime + drop_period_ns - DROP_HIGH_NS;
      end
    end
  endtask

  task automatic start_drop_phase(real period, real first_edge_ns);
    drop_period_ns = period;
    drop_next_ns = first_edge_ns;
    drop_running = 1'b1;
  endtask

  // Pulse width in cycles at a fire time, from the drop_phase edges the chip can have seen. An edge within a few
  // cycles of the fire may or may not have reached the width yet, so both are allowed.
  function automatic void width_range(real fire_ns, output int low, output int high);
    real seen[$];
    int period_low;
    int period_high;
    bit any;
    foreach (drop_edges[i])
      if (drop_edges[i] > reset_release_ns + 3.0 * period_ns && drop_edges[i] < fire_ns + period_ns)
        seen.push_back(drop_edges[i]);
    any = 1'b0;
    for (int drop_last = 0; drop_last < 2; drop_last++) begin
      if (drop_last == 1 && (seen.size() == 0 || seen[$] < fire_ns - 6.0 * period_ns))
        continue;
      sdu_drop_period::range(seen, seen.size() - drop_last, period_ns, period_low, period_high);
      if (!any || period_low < low)
        low = period_low;
      if (!any || period_high > high)
        high = period_high;
      any = 1'b1;
    end
    low = low * pulse_width;
    high = high * pulse_width;
  endfunction

  //==========================================================================================================
  // SPI master, mode 0

  // Each frame is run by one process, so that its code stands once
  task automatic spi_frame(input bit [7:0] command, input int address, input bit [31:0] write_words[$], input int read_count,
                           output logic [31:0] read_words[$], input int stop_after_bits = -1,
                           input real raise_after_ns = SCLK_HALF_NS, input real high_ns = CSN_HIGH_NS,
                           input bit raise_at_last_edge = 1'b0, input real last_edge_offset_ns = 0.0);
    sdu_spi_request request;
    request = new();
    request.raise_at_last_edge = raise_at_last_edge;
    request.last_edge_offset_ns = last_edge_offset_ns;
    request.command = command;
    request.address = address;
    request.write_words = write_words;
    request.read_count = read_count;
    request.stop_after_bits = stop_after_bits;
    request.raise_after_ns = raise_after_ns;
    request.high_ns = high_ns;
    request.done = 1'b0;
    spi_requests.push_back(request);
    ->spi_request_added;
    while (!request.done)
      @(spi_frame_done);
    read_words = request.read_words;
  endtask

  task automatic run_spi();
    sdu_spi_request request;
    bit frame[$];
    int total;
    int data_bit;
    logic [31:0] word;
    forever begin
      if (spi_requests.size() == 0)
        @(spi_request_added);
      request = spi_requests[0];
      frame.delete();
      for (int i = 7; i >= 0; i--)
        frame.push_back(request.command[i]);
      for (int i = 15; i >= 0; i--)
        frame.push_back(request.address[i]);
      repeat (8) frame.push_back(1'b0);
      foreach (request.write_words[w])
        for (int i = 31; i >= 0; i--)
          frame.push_back(request.write_words[w][i]);
      repeat (32 * request.read_count) frame.push_back(1'b0);
      total = request.stop_after_bits >= 0 ? request.stop_after_bits : frame.size();
      word = '0;
      spi_frame_address = request.address;
      spi_mosi = frame[0];
      spi_csn = 1'b0;
      #(SCLK_HALF_NS);
      for (int i = 0; i < total; i++) begin
        if (i >= 32 && request.command[7]) begin
          data_bit = i - 32;
          word[31 - data_bit % 32] = spi_miso;
          if (data_bit % 32 == 31) begin
            request.read_words.push_back(word);
            word = '0;
          end
        end
        else if (spi_miso !== 1'b0 && rst_n) begin
          fail($sformatf("spi_miso is %b outside a read's data phase (bit %0d of a frame to %04h)", spi_miso, i,
                         request.address));
        end
        spi_sclk = 1'b1;
        spi_last_rise_ns = $realtime;
        if (request.raise_at_last_edge && i + 1 == total && request.last_edge_offset_ns >= 0.0) begin
          if (request.last_edge_offset_ns > 0.0)
            #(request.last_edge_offset_ns);
          spi_csn = 1'b1;
          #(SCLK_HALF_NS - request.last_edge_offset_ns);
        end
        else begin
          #(SCLK_HALF_NS);
        end
        spi_sclk = 1'b0;
        if (i + 1 < total) begin
          spi_mosi = frame[i + 1];
          if (request.raise_at_last_edge && i + 2 == total && request.last_edge_offset_ns < 0.0) begin
            #(SCLK_HALF_NS + request.last_edge_offset_ns);
            spi_csn = 1'b1;
            #(-request.last_edge_offset_ns);
          end
          else begin
            #(SCLK_HALF_NS);
          end
        end
      end
      if (request.raise_after_ns > SCLK_HALF_NS && !request.raise_at_last_edge)
        #(request.raise_after_ns - SCLK_HALF_NS);
      spi_csn = 1'b1;
      spi_mosi = 1'b0;
      #(request.high_ns);
      void'(spi_requests.pop_front());
      request.done = 1'b1;
      ->spi_frame_done;
    end
  endtask

  task automatic spi_write(input int address, input bit [31:0] words[$]);
    logic [31:0] unused[$];
    spi_frame(8'h00, address, words, 0, unused);
  endtask

  task automatic spi_write1(input int address, input bit [31:0] value);
    bit [31:0] words[$];
    words.push_back(value);
    spi_write(address, words);
  endtask

  task automatic spi_read(input int address, input int count, output logic [31:0] words[$]);
    bit [31:0] none[$];
    spi_frame(8'h80, address, none, count, words);
  endtask

  task automatic spi_read1(input int address, output logic [31:0] value);
    logic [31:0] words[$];
    spi_read(address, 1, words);
    value = words[0];
  endtask

  // spi_csn low for half a period with no spi_sclk edge, then high for high_ns
  task automatic spi_empty_frame(input real high_ns = CSN_HIGH_NS);
    bit [31:0] none[$];
    logic [31:0] unused[$];
    spi_frame(8'h00, ADDRESS_ID, none, 0, unused, 0, SCLK_HALF_NS, high_ns);
  endtask

  task automatic expect_register(input int address, input bit [31:0] wanted, input bit [31:0] mask, input string what);
    logic [31:0] value;
    spi_read1(address, value);
    if ((value & mask) !== (wanted & mask))
      fail($sformatf("%0s: register %04h reads %08h, expected %08h under mask %08h", what, address, value, wanted, mask));
  endtask

  //==========================================================================================================
  // Register access and model bookkeeping

  function automatic bit [31:0] control_word(bit sort_on, bit pixel_reset, bit export_on, bit bist_start);
    return {23'd0, bist_start, 5'd0, export_on, pixel_reset, sort_on};
  endfunction

  task automatic configure(input bit sort_on, input bit export_on, input int delay, input int width);
    bit [31:0] words[$];
    words.push_back(control_word(sort_on, 1'b0, export_on, 1'b0));
    words.push_back(32'd0);
    words.push_back(32'hff);
    words.push_back(32'hff);
    words.push_back(32'(delay));
    words.push_back(32'(width));
    spi_write(ADDRESS_CONTROL, words);
    closure_drop_flagged = 1'b0;
    sort_enable = sort_on;
    export_enable = export_on;
    set_delay_mirror(delay);
    pulse_width = width % 16 == 0 ? 1 : width % 16;
  endtask

  function automatic void set_delay_mirror(int delay);
    drop_delay = delay & 24'hffffff;
    if (drop_delay < minimum_drop_delay())
      drop_delay = minimum_drop_delay();
  endfunction

  task automatic set_control(input bit sort_on, input bit pixel_reset, input bit export_on);
    spi_write1(ADDRESS_CONTROL, control_word(sort_on, pixel_reset, export_on, 1'b0));
    sort_enable = sort_on;
    export_enable = export_on;
  endtask

  task automatic set_delay(input int delay);
    spi_write1(ADDRESS_DROP_DELAY, 32'(delay));
    set_delay_mirror(delay);
  endtask

  task automatic set_width(input int width);
    spi_write1(ADDRESS_PULSE_WIDTH, 32'(width));
    pulse_width = width % 16 == 0 ? 1 : width % 16;
  endtask

  task automatic load_tree(input logic [47:0] nodes[$]);
    bit [31:0] words[$];
    foreach (nodes[n]) begin
      words.push_back(nodes[n][31:0]);
      words.push_back({16'd0, nodes[n][47:32]});
    end
    spi_write(ADDRESS_TREE, words);
    foreach (nodes[n])
      tree.node[n] = nodes[n];
  endtask

  function automatic void model_counts(output int count[COUNTERS]);
    count[COUNT_LOST_LINES] = receiver.lost_lines;
    count[COUNT_MALFORMED_RUNS] = receiver.malformed_runs;
    count[COUNT_IGNORED_OBJECTS] = labeler.ignored_objects;
    count[COUNT_RELEASED_SLOTS] = labeler.released_slots;
    count[COUNT_CROP_DROPS] = labeler.crop_drops + crop_drops_at_record;
    count[COUNT_RECORD_DROPS] = record_drops_seen;
    count[COUNT_LATE_DECISIONS] = scheduler.late_decisions;
    count[COUNT_QUEUE_OVERFLOWS] = scheduler.queue_overflows;
    count[COUNT_DEPTH_FORCED] = labeler.depth_forced;
    count[COUNT_OVERSIZE_OBJECTS] = labeler.oversize_objects;
    count[COUNT_DECISIONS] = labeler.decisions;
    count[COUNT_LINES] = receiver.lines;
    count[COUNT_CLOSURE_DROPS] = closure_drops;
  endfunction

  function automatic void take_baseline();
    model_counts(baseline);
  endfunction

  // Counters since the last baseline, as the chip must show them (16 bits, saturating). CLOSURE_DROPS is always
  // checked: at SLOTS = 6 the closure queue cannot fill in operation, so it stays at the count of the one case
  // that fills it on purpose.
  task automatic check_counters(input bit [11:0] low_mask);
    logic [31:0] words[$];
    int count[COUNTERS];
    int wanted;
    bit [COUNTERS-1:0] mask;
    string names[COUNTERS];
    names = '{"LOST_LINES", "MALFORMED_RUNS", "IGNORED_OBJECTS", "RELEASED_SLOTS", "CROP_DROPS", "RECORD_DROPS",
              "LATE_DECISIONS", "QUEUE_OVERFLOWS", "DEPTH_FORCED", "OVERSIZE_OBJECTS", "DECISIONS", "LINES", "CLOSURE_DROPS"};
    mask = {1'b1, low_mask};
    model_counts(count);
    spi_read(ADDRESS_COUNTERS, COUNTERS, words);
    note($sformatf("counters: lost lines %0d, malformed runs %0d, ignored %0d, released %0d, crop drops %0d, record drops %0d, late %0d, overflows %0d, depth forced %0d, oversize %0d, decisions %0d, lines %0d, closure drops %0d",
                   words[0], words[1], words[2], words[3], words[4], words[5], words[6], words[7], words[8], words[9],
                   words[10], words[11], words[12]));
    for (int i = 0; i < COUNTERS; i++) begin
      counter_read[i] = words[i];
      wanted = count[i] - baseline[i];
      if (i == COUNT_LOST_LINES && breaking("lost_after_reset"))
        wanted++;
      if (wanted > 65535)
        wanted = 65535;
      if (mask[i] && words[i] != 32'(wanted))
        fail($sformatf("counter %0s reads %0d, expected %0d", names[i], words[i], wanted));
    end
  endtask

  task automatic clear_counters();
    bit [31:0] words[$];
    repeat (COUNTERS) words.push_back(32'd0);
    spi_write(ADDRESS_COUNTERS, words);
    take_baseline();
  endtask

  function automatic string counter_name(int index);
    string names[COUNTERS];
    names = '{"LOST_LINES", "MALFORMED_RUNS", "IGNORED_OBJECTS", "RELEASED_SLOTS", "CROP_DROPS", "RECORD_DROPS",
              "LATE_DECISIONS", "QUEUE_OVERFLOWS", "DEPTH_FORCED", "OVERSIZE_OBJECTS", "DECISIONS", "LINES", "CLOSURE_DROPS"};
    return names[index];
  endfunction

  // One counter as the chip and the model hold it now
  task automatic read_counter(input int index, output int chip, output int model);
    logic [31:0] value;
    int count[COUNTERS];
    spi_read1(ADDRESS_COUNTERS + index, value);
    model_counts(count);
    chip = value;
    model = count[index];
  endtask

  // A counter's rise over a case against the model's
  task automatic expect_counter_step(input int index, input int chip_before, input int model_before, input string what);
    int chip;
    int model;
    read_counter(index, chip, model);
    if (chip - chip_before != model - model_before)
      fail($sformatf("%0s: %0s rose by %0d, expected %0d", what, counter_name(index), chip - chip_before,
                     model - model_before));
  endtask

  task automatic check_irq_status(input bit [6:0] wanted, input bit [6:0] mask);
    logic [31:0] value;
    spi_read1(ADDRESS_IRQ_STATUS, value);
    if ((value[6:0] & mask) != (wanted & mask))
      fail($sformatf("IRQ_STATUS reads %02h, expected %02h under mask %02h", value[6:0], wanted, mask));
    if (value[IRQ_CLOSURE_DROP] != closure_drop_flagged)
      fail($sformatf("IRQ_STATUS.CLOSURE_DROP reads %b, expected %b", value[IRQ_CLOSURE_DROP], closure_drop_flagged));
    if (value[31:8] != 0)
      fail($sformatf("IRQ_STATUS reads %08h, bits above 7 set", value));
  endtask

  // Registers at their reset values, in one burst from ID; STATUS.DROP_LOST and PIXEL_IN_RESET and DROP_PERIOD
  // follow the inputs and are checked elsewhere
  task automatic check_reset_values(input string when);
    logic [31:0] words[$];
    bit [31:0] wanted[10];
    bit [31:0] mask;
    foreach (wanted[i])
      wanted[i] = 32'h0;
    wanted[ADDRESS_ID] = 32'h53440100 + slots;
    wanted[ADDRESS_CONTROL] = 32'h004;
    wanted[ADDRESS_DROP_DELAY] = minimum_drop_delay();
    wanted[ADDRESS_PULSE_WIDTH] = 32'd1;
    if (breaking("reset_values"))
      wanted[ADDRESS_CONTROL] = 32'h005;
    spi_read(ADDRESS_ID, 10, words);
    foreach (wanted[i]) begin
      mask = 32'hffffffff;
      if (i == ADDRESS_STATUS)
        mask = 32'hffffffcf;
      if (i == ADDRESS_DROP_PERIOD)
        mask = 32'h0;
      if ((words[i] & mask) !== (wanted[i] & mask))
        fail($sformatf("%0s: register %04h reads %08h, reset value %08h under mask %08h", when, i, words[i], wanted[i],
                       mask));
    end
  endtask

  //==========================================================================================================
  // West driver: each line's first word is launched at the first pix_clk edge at or after its slot

  task automatic west_line(input bit [15:0] words[$], input real earliest_ns);
    sdu_west_item item;
    item = new(words, earliest_ns);
    west_queue.push_back(item);
  endtask

  task automatic west_item(input sdu_west_item item);
    west_queue.push_back(item);
  endtask

  function automatic real pix_edge_at_or_after(real time_ns);
    longint index;
    index = longint'($ceil((time_ns - pix_origin_ns - EPS) / pix_period_ns));
    return $floor((pix_origin_ns + index * pix_period_ns) * 1000.0 + 0.5) / 1000.0;
  endfunction

  // END words go out at the first pix_clk edge at or after slots spacing_cycles apart, each line's words back to
  // back before its END; a line that does not fit after the previous END takes the next slot. The first slot
  // leaves room for a line of FIRST_SLOT_WORDS words after first_ns.
  task automatic west_plan(input sdu_plan plan, input real first_ns, input int spacing_cycles);
    bit [15:0] words[$];
    real previous_end_ns;
    real end_ns;
    real start_ns;
    int slot;
    previous_end_ns = pix_edge_at_or_after(first_ns) - pix_period_ns;
    slot = 0;
    for (int n = 0; n < plan.size(); n++) begin
      if (!plan.line[n].legal())
        fail($sformatf("bench plan line %0d breaks the line rules", n));
      plan.line[n].words(words);
      forever begin
        end_ns = pix_edge_at_or_after(first_ns + (FIRST_SLOT_WORDS - 1) * pix_period_ns + slot * spacing_cycles * period_ns);
        start_ns = end_ns - (words.size() - 1) * pix_period_ns;
        if (start_ns >= previous_end_ns + pix_period_ns - EPS)
          break;
        slot++;
        moved_lines++;
      end
      if (n > 0 && end_ns - previous_end_ns < shortest_end_gap_ns)
        shortest_end_gap_ns = end_ns - previous_end_ns;
      west_line(words, start_ns);
      if (n == 0)
        plan_end_span_ns = -end_ns;
      previous_end_ns = end_ns;
      slot++;
    end
    plan_end_span_ns += previous_end_ns;
  endtask

  // The plan's R1 schedule: each line's first word at the first pix_clk edge at or after a multiple of
  // spacing_cycles
  task automatic west_plan_starts(input sdu_plan plan, input real first_ns, input int spacing_cycles);
    bit [15:0] words[$];
    for (int n = 0; n < plan.size(); n++) begin
      plan.line[n].words(words);
      west_line(words, first_ns + n * spacing_cycles * period_ns);
    end
  endtask

  task automatic wait_west_idle();
    @(posedge pix_clk);
    while (west_queue.size() > 0 || west_busy)
      @(posedge pix_clk);
  endtask

  task automatic run_west();
    sdu_west_item item;
    int index;
    int idle;
    real edge_ns;
    item = null;
    index = 0;
    idle = 0;
    forever begin
      @(posedge pix_clk);
      edge_ns = $realtime;
      if (item == null && west_queue.size() > 0 && west_queue[0].earliest_ns <= edge_ns + EPS) begin
        item = west_queue[0];
        west_busy = 1'b1;
        index = 0;
        idle = item.idle_before[0];
        if (edge_ns > item.earliest_ns + pix_period_ns + EPS)
          late_lines++;
      end
      if (item != null && idle > 0) begin
        idle--;
        #1;
        pix_valid = 1'b0;
      end
      else if (item != null) begin
        #1;
        pix_valid = 1'b1;
        pix_data = item.word[index];
        if (item.word[index] == 16'h0000 && edge_ns > reset_release_ns - 20.0 && edge_ns < reset_release_ns + 50.0)
          fail("bench: an END word at the release of rst_n, which the model cannot place");
        if (!pixel_words_dropped)
          receiver.put(item.word[index], edge_ns);
        index++;
        if (index == item.word.size()) begin
          void'(west_queue.pop_front());
          item = null;
          west_busy = 1'b0;
        end
        else begin
          idle = item.idle_before[index];
        end
      end
      else begin
        #1;
        pix_valid = 1'b0;
        pix_data = '0;
      end
    end
  endtask

  //==========================================================================================================
  // Model side: each committed line is labelled once its window has passed

  function automatic void handle_line(sdu_line line);
    int known;
    int mask;
    bit doublet;
    bit late;
    int result;
    real programmed_ns;
    sdu_decision decision;
    known = labeler.ambiguities;
    labeler.label_line(line);
    if (labeler.ambiguities != known)
      fail($sformatf("stimulus depends on timing: %0s", labeler.ambiguity));
    if (labeler.closures.size() > 0)
      closing_history.push_back(line.end_ns);
    if (verbose)
      note($sformatf("line %0d ended at %0.3f ns: %0d runs, %0d slots open, %0d closures, %0d releases", line.number,
                     line.end_ns, line.runs.size(), labeler.open_slots(), labeler.closures.size(), labeler.released.size()));

    mask = 0;
    doublet = 1'b0;
    programmed_ns = line.end_ns + drop_delay * period_ns;
    foreach (labeler.closures[i]) begin
      decision = labeler.closures[i];
      decision.export_crop = decision.crop && export_enable;
      if (decision.crop_unknown && export_enable)
        fail($sformatf("line %0d: whether slot %0d has a crop depends on timing", line.number, decision.slot));
      if ((decision.crop || decision.crop_unknown) && !export_enable) begin
        crop_drops_at_record++;
        labeler.bank_freed(decision.source, line.end_ns + CROSSING_NS,
                           bank_free_bound_cycles > 0 ? line.end_ns + bank_free_bound_cycles * period_ns : NEVER);
      end
      if (drop_train_index >= 0) begin
        decision.may_drop = drop_train_index >= drop_train_keep;
        drop_train_index++;
      end
      if (records_may_drop)
        decision.may_drop = 1'b1;
      expected.push_back(decision);
      if (sort_enable && schedule_at_record) begin
        if (decision.group_size != 1)
          fail("bench: entries are scheduled from their records only for one closure a line");
        decision.deferred = 1'b1;
      end
      else if (sort_enable) begin
        late = drop_delay >= (1 << 23);
        known = scheduler.ambiguities;
        result = scheduler.add(line.number, programmed_ns, line.end_ns + queue_early_cycles * period_ns,
                               line.end_ns + (queue_late_cycles + 40 * i) * period_ns, late);
        if (scheduler.ambiguities != known)
          fail($sformatf("stimulus depends on timing: %0s", scheduler.ambiguity));
        if (result <= 1) begin
          mask |= 1 << decision.klass;
          doublet |= decision.doublet;
        end
        else if (result == 2) begin
          expect_fire(3, line.end_ns + 12.0 * period_ns, line.end_ns + (queue_late_cycles + 40 * i + 20) * period_ns, 0.0,
                      1'b0);
        end
      end
    end
    mask = scheduler.fired_outputs(mask, doublet);
    if (mask != 0) begin
      for (int k = 0; k < 4; k++)
        if (mask[k])
          expect_fire(k, programmed_ns - period_ns, programmed_ns, programmed_ns, 1'b1);
      fired_mask.push_back(mask);
      fired_doublet.push_back(doublet);
      fired_ns.push_back(programmed_ns);
      fired_line.push_back(line.number);
    end

    // Longest stretch with every slot open
    if (labeler.open_slots() == slots && !window_open) begin
      window_open = 1'b1;
      window_start_ns = line.end_ns + 70.0 * period_ns;
    end
    else if (labeler.open_slots() != slots && window_open) begin
      window_open = 1'b0;
      if (line.end_ns - window_start_ns > power_to_ns - power_from_ns && window_start_ns > first_crop_sop_ns) begin
        power_from_ns = window_start_ns;
        power_to_ns = line.end_ns;
      end
    end
  endfunction

  function automatic void expect_fire(int output_index, real low_ns, real high_ns, real programmed_ns, bit regular);
    int at;
    // a rise seen before the model got to its line
    foreach (early_rise[output_index][i])
      if (early_rise[output_index][i] > low_ns + EPS && early_rise[output_index][i] <= high_ns + EPS) begin
        if (regular)
          note_pulse_error(programmed_ns, early_rise[output_index][i]);
        early_rise[output_index].delete(i);
        return;
      end
    at = fire_low[output_index].size();
    while (at > 0 && fire_high[output_index][at - 1] > high_ns)
      at--;
    fire_low[output_index].insert(at, low_ns);
    fire_high[output_index].insert(at, high_ns);
    fire_programmed[output_index].insert(at, programmed_ns);
    fire_regular[output_index].insert(at, regular);
  endfunction

  //==========================================================================================================
  // Stamps: the chip's counter is the bench's edge count plus an offset, which every closure stamp must agree on

  function automatic void check_closure_stamp(int stamp, real end_ns, int line_number);
    longint early;
    longint late;
    int low;
    int high;
    early = clk_edges_until(end_ns + CROSSING_NS, 1'b0);
    late = clk_edges_until(end_ns + CROSSING_NS, 1'b1);
    low = counter_distance(stamp, int'(late));
    high = counter_distance(stamp, int'(early));
    if (!offset_known) begin
      offset_known = 1'b1;
      offset_low = low;
      offset_high = high;
      return;
    end
    if (low > offset_high || high < offset_low) begin
      fail($sformatf("closure stamp %06h of line %0d is %0d..%0d cycles from the END crossing, other stamps %0d..%0d",
                     stamp, line_number, low, high, offset_low, offset_high));
      return;
    end
    if (low > offset_low)
      offset_low = low;
    if (high < offset_high)
      offset_high = high;
  endfunction

  // Latest time at which the counter can have shown a value
  function automatic real time_of_stamp(int stamp);
    longint now_edges;
    longint index;
    now_edges = clk_edges_until($realtime, 1'b1);
    index = now_edges + counter_distance(stamp - offset_low, int'(now_edges)) - 1;
    return clk_edge_ns(index);
  endfunction

  //==========================================================================================================
  // East monitor: bytes are taken at each rising ebus_clk; values are sampled mid-cycle of clk

  function automatic void east_sample();
    bit [10:0] current;
    bit clock;
    current = {ebus_valid, ebus_sop, ebus_eop, ebus_data};
    clock = ebus_clk;
    if (current[10] && current[9] && !east_sop_seen)
      east_sop_ns = $realtime - period_ns / 2.0;
    east_sop_seen = current[10] && current[9];
    if ((clock && !east_previous_clock) || east_every_cycle)
      east_byte(east_previous);
    east_previous = current;
    east_previous_clock = clock;
  endfunction

  function automatic void east_byte(bit [10:0] value);
    bit valid;
    bit sop;
    bit eop;
    valid = value[10];
    sop = value[9];
    eop = value[8];
    if (!valid && east_gaps_allowed && !sop && !eop)
      return;
    if (!valid) begin
      if (assembling != null) begin
        fail($sformatf("ebus_valid fell inside a record after %0d bytes", assembling.data.size()));
        assembling = null;
      end
      if (sop || eop)
        fail("ebus_sop or ebus_eop high without ebus_valid");
      return;
    end
    if (sop) begin
      if (assembling != null)
        fail($sformatf("ebus_sop inside a record after %0d bytes", assembling.data.size()));
      assembling = new();
      assembling.sop_ns = east_sop_ns;
      if (east_sop_ns < first_crop_sop_ns && value[7])
        first_crop_sop_ns = east_sop_ns;
    end
    else if (assembling == null) begin
      fail("ebus_valid high outside a record");
      return;
    end
    assembling.data.push_back(value[7:0]);
    if (eop) begin
      assembling.eop_ns = $realtime - period_ns / 2.0;
      observed.push_back(assembling);
      assembling = null;
    end
    else if (assembling.data.size() > HEADER_BYTES + CROP_BYTES) begin
      fail("record longer than a header and a crop");
      assembling = null;
    end
  endfunction

  function automatic void match_records();
    sdu_record record;
    int head_line;
    int found;
    while (observed.size() > 0) begin
      record = observed[0];
      if (records_unjudged) begin
        unjudged_records++;
        if (record.data.size() != HEADER_BYTES)
          fail($sformatf("record of %0d bytes with export off", record.data.size()));
        void'(observed.pop_front());
        continue;
      end
      if (record.data.size() < HEADER_BYTES) begin
        fail($sformatf("record of %0d bytes", record.data.size()));
        void'(observed.pop_front());
        continue;
      end
      if (records_captured) begin
        captured.push_back(record);
        void'(observed.pop_front());
        continue;
      end
      found = -1;
      if (expected.size() > 0) begin
        head_line = expected[0].closing_line;
        for (int i = 0; i < expected.size() && expected[i].closing_line == head_line; i++)
          if (record_fits(record, expected[i]) && found < 0)
            found = i;
      end

      // Records leave in closing order, so a record of a later line means that the earlier lines' missing
      // records were dropped
      if (found < 0 && expected.size() > 0 && expected[0].may_drop) begin
        for (int i = 0; i < expected.size() && found < 0; i++)
          if (record_fits(record, expected[i]))
            found = i;
        for (int i = found - 1; i >= 0; i--)
          if (expected[i].closing_line != expected[found].closing_line && expected[i].may_drop) begin
            expected.delete(i);
            found--;
            record_drops_seen++;
          end
        if (found >= 0 && expected[found].closing_line != expected[0].closing_line)
          found = -1;
      end
      if (found < 0) begin
        if ($realtime < record.eop_ns + 150.0 * period_ns)
          return;
        if (expected.size() > 0)
          fail($sformatf("record for slot %0d (%0s) where the next decision is %0s", record.slot(), record.describe(),
                         expected[0].describe()));
        else
          fail($sformatf("record with no decision: %0s", record.describe()));
        void'(observed.pop_front());
        continue;
      end
      compare_record(record, expected[found]);
      expected.delete(found);
      void'(observed.pop_front());
    end
  endfunction

  // A record stands for a decision of its head line when its slot agrees, or, where the slot was free to choose,
  // when every header byte that the model knows agrees
  function automatic bit record_fits(sdu_record record, sdu_decision decision);
    if (!decision.slot_unknown)
      return decision.slot == record.slot();
    if (record.data.size() < HEADER_BYTES)
      return 1'b0;
    foreach (record.data[i])
      if (i < HEADER_BYTES && !(i inside {[1:7]}) && record.data[i] != decision.header_byte(i, 0, 0))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void compare_record(sdu_record record, sdu_decision decision);
    real queued;
    real programmed;
    int known;
    int result;
    int mask;
    int length;
    int latency;
    int crop_errors;
    bit contended;
    real cycles;
    length = HEADER_BYTES + (decision.export_crop ? CROP_BYTES : 0);
    if (record.data.size() != length)
      fail($sformatf("record of %0d bytes for %0s, expected %0d", record.data.size(), decision.describe(), length));
    for (int i = 0; i < HEADER_BYTES; i++)
      if (!(i inside {[2:7]}) && !(i == 1 && decision.slot_unknown) && record.data[i] != decision.header_byte(i, 0, 0))
        fail($sformatf("header byte %0d is %02h, expected %02h: seen %0s, expected %0s", i, record.data[i],
                       decision.header_byte(i, 0, 0), record.describe(), decision.describe()));
    check_closure_stamp(record.closure_stamp(), decision.closing_end_ns, decision.closing_line);
    latency = counter_distance(record.decision_stamp(), record.closure_stamp());
    if (latency < 4 || latency > 4000)
      fail($sformatf("decision stamp %06h is %0d cycles from closure stamp %06h", record.decision_stamp(), latency,
                     record.closure_stamp()));
    if (any_decision_stamp && counter_distance(record.decision_stamp(), last_decision_stamp) < 0)
      fail($sformatf("decision stamp %06h earlier than the previous record's %06h", record.decision_stamp(),
                     last_decision_stamp));
    any_decision_stamp = 1'b1;
    last_decision_stamp = record.decision_stamp();
    crop_errors = 0;
    if (record.data.size() == length && decision.export_crop)
      for (int i = 0; i < CROP_BYTES; i++)
        if (record.data[HEADER_BYTES + i] != decision.crop_byte(i)) begin
          if (crop_errors == 0)
            fail($sformatf("crop byte %0d (row %0d, x %0d, channel %0d) is %02h, expected %02h, for %0s", i, i / 64,
                           decision.origin + (i / 2) % 32, i % 2, record.data[HEADER_BYTES + i], decision.crop_byte(i),
                           decision.describe()));
          crop_errors++;
        end
    if (crop_errors > 1)
      fail($sformatf("%0d crop bytes differ in all", crop_errors));

    // An entry joins the queue a few cycles after the decision stamp
    if (decision.deferred) begin
      queued = time_of_stamp(record.decision_stamp());
      known = scheduler.ambiguities;
      programmed = decision.closing_end_ns + drop_delay * period_ns;
      result = scheduler.add(decision.closing_line, programmed, queued - period_ns, queued + 4.0 * period_ns, 1'b0);
      if (scheduler.ambiguities != known)
        fail($sformatf("stimulus depends on timing: %0s", scheduler.ambiguity));
      if (result == 0) begin
        mask = scheduler.fired_outputs(1 << decision.klass, decision.doublet);
        for (int k = 0; k < 4; k++)
          if (mask[k])
            expect_fire(k, programmed - period_ns, programmed, programmed, 1'b1);
        fired_mask.push_back(mask);
        fired_doublet.push_back(decision.doublet);
        fired_ns.push_back(programmed);
        fired_line.push_back(decision.closing_line);
      end
    end

    // Banks come free when the crop has gone, or at the decision
    if (decision.export_crop)
      labeler.bank_freed(decision.source, record.eop_ns - 40.0 * period_ns, record.eop_ns + 10.0 * period_ns);
    else if (decision.crop || decision.crop_unknown)
      labeler.bank_freed(decision.source, decision.closing_end_ns + CROSSING_NS, record.sop_ns + period_ns);

    // Latency of cells that met no other closure and an idle bus
    contended = decision.group_size > 1 || last_record_eop_ns > decision.closing_end_ns;
    foreach (closing_history[i])
      if (closing_history[i] < decision.closing_end_ns - EPS && closing_history[i] > decision.closing_end_ns - 300.0 * period_ns)
        contended = 1'b1;
    if (!contended && start_scheduled) begin
      cycles = cycles_of(record.sop_ns - decision.closing_end_ns);
      if (cycles > start_scheduled_cycles)
        start_scheduled_cycles = cycles;
    end
    else if (!contended) begin
      cycles = cycles_of(record.sop_ns - decision.closing_end_ns);
      uncontended_records++;
      if (cycles > max_decision_cycles)
        max_decision_cycles = cycles;
      if (cycles > 120.0)
        fail($sformatf("decision record %0.1f cycles after the closing line's END, over 120", cycles));
      if (record.sop_ns > time_of_stamp(record.decision_stamp()) + 7.0 * period_ns)
        fail($sformatf("header %0.1f cycles after its decision stamp on an idle bus",
                       cycles_of(record.sop_ns - time_of_stamp(record.decision_stamp()))));
    end
    if (verbose)
      note($sformatf("record line %0d slot %0d class %0d: END to header %0.1f cycles, closure to decision %0d cycles%0s",
                     decision.closing_line, decision.slot, decision.klass, cycles_of(record.sop_ns - decision.closing_end_ns),
                     latency, contended ? ", contended" : ""));
    last_record_eop_ns = record.eop_ns;
    matched_line.push_back(decision.closing_line);
    matched_closure.push_back(record.closure_stamp());
    matched_decision_cycles.push_back(cycles_of(time_of_stamp(record.decision_stamp()) - decision.closing_end_ns));
    matched_latency.push_back(latency);
    matched_class.push_back(record.data[0][1:0]);
    matched_depth.push_back(record.data[0][5]);
    matched_slot.push_back(record.slot());
    matched_origin.push_back(record.data[11]);
    matched_crop.push_back(record.data[0][7]);
    matched_sop_ns.push_back(record.sop_ns);
    matched_end_ns.push_back(decision.closing_end_ns);
  endfunction

  //==========================================================================================================
  // Sort pulses: each rising edge within one cycle before its programmed time, each width from the drop period

  function automatic void note_pulse_error(real programmed_ns, real edge_ns);
    real error_cycles;
    error_cycles = cycles_of(programmed_ns - edge_ns);
    if (error_cycles < 0.0)
      error_cycles = -error_cycles;
    if (error_cycles > max_pulse_error)
      max_pulse_error = error_cycles;
    pulses_checked++;
  endfunction

  function automatic void pulse_step(int k, bit value);
    real edge_ns;
    int low;
    int high;
    edge_ns = $realtime - period_ns / 2.0;
    while (fire_high[k].size() > 0 && fire_high[k][0] + EPS < edge_ns) begin
      if (pulse_level[k]) begin
        width_range(fire_high[k][0], low, high);
        pulse_end_low[k] = fire_low[k][0] + low * period_ns;
        pulse_end_high[k] = fire_high[k][0] + high * period_ns;
        pulse_long_reported[k] = 1'b0;
      end
      else begin
        fail($sformatf("sort_out[%0d] did not rise for the fire programmed at %0.3f ns", k, fire_high[k][0]));
      end
      void'(fire_low[k].pop_front());
      void'(fire_high[k].pop_front());
      void'(fire_programmed[k].pop_front());
      void'(fire_regular[k].pop_front());
    end
    if (value && !pulse_level[k]) begin
      pulse_rises[k]++;
      if (fire_low[k].size() > 0 && edge_ns > fire_low[k][0] + EPS && edge_ns <= fire_high[k][0] + EPS) begin
        if (fire_regular[k][0])
          note_pulse_error(fire_programmed[k][0], edge_ns);
        width_range(edge_ns, low, high);
        pulse_end_low[k] = edge_ns + low * period_ns;
        pulse_end_high[k] = edge_ns + high * period_ns;
        pulse_long_reported[k] = 1'b0;
        void'(fire_low[k].pop_front());
        void'(fire_high[k].pop_front());
        void'(fire_programmed[k].pop_front());
        void'(fire_regular[k].pop_front());
      end
      else begin
        early_rise[k].push_back(edge_ns);
        width_range(edge_ns, low, high);
        pulse_end_low[k] = edge_ns + low * period_ns;
        pulse_end_high[k] = edge_ns + high * period_ns;
        pulse_long_reported[k] = 1'b0;
      end
    end
    else if (!value && pulse_level[k]) begin
      if (edge_ns < pulse_end_low[k] - EPS || edge_ns > pulse_end_high[k] + EPS)
        fail($sformatf("sort_out[%0d] fell at %0.3f ns, expected %0.3f to %0.3f ns", k, edge_ns, pulse_end_low[k],
                       pulse_end_high[k]));
    end
    else if (value && edge_ns > pulse_end_high[k] + EPS && !pulse_long_reported[k]) begin
      fail($sformatf("sort_out[%0d] still high after %0.3f ns", k, pulse_end_high[k]));
      pulse_long_reported[k] = 1'b1;
    end
    if (early_rise[k].size() > 0 && early_rise[k][0] < edge_ns - 100.0 * period_ns) begin
      fail($sformatf("sort_out[%0d] rose at %0.3f ns with no fire expected%0s", k, early_rise[k][0],
                     fire_low[k].size() > 0 ? $sformatf(", the next one programmed at %0.3f ns", fire_high[k][0]) : ""));
      void'(early_rise[k].pop_front());
    end
    pulse_level[k] = value;
  endfunction

  function automatic bit pulses_idle();
    for (int k = 0; k < 4; k++)
      if (fire_low[k].size() > 0 || pulse_level[k] || early_rise[k].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  //==========================================================================================================
  // Sampling at every falling clk edge, between the chip's output changes

  always @(posedge irq)
    irq_rises.push_back($realtime);

  function automatic int irq_rises_between(real from_ns, real to_ns);
    int count;
    count = 0;
    foreach (irq_rises[i])
      if (irq_rises[i] >= from_ns && irq_rises[i] < to_ns)
        count++;
    return count;
  endfunction

  always @(negedge clk) begin
    if (started && $realtime > clk_origin_ns) begin
      while (model_running && receiver.committed.size() > 0 &&
             $realtime >= receiver.committed[0].end_ns + 72.0 * period_ns)
        handle_line(receiver.committed.pop_front());
      if (!core_in_reset) begin
        east_sample();
        match_records();
        for (int k = 0; k < 4; k++)
          pulse_step(k, sort_out[k]);
        if (closure_irq_watched && irq === 1'b1 && !closure_irq_reported) begin
          fail("irq rose with CLOSURE_DROP alone enabled: a closure was dropped");
          closure_irq_reported = 1'b1;
        end
      end
      else begin
        east_previous_clock = ebus_clk;
        east_previous = '0;
        if (outputs_checked && (ebus_valid !== 1'b0 || sort_out !== 4'b0000))
          fail($sformatf("ebus_valid %b and sort_out %b while the core is in reset", ebus_valid, sort_out));
      end
      if (outputs_checked && !rst_n &&
          ({ebus_clk, ebus_valid, ebus_sop, ebus_eop, sort_out, irq, spi_miso, scan_out} !== 15'd0 || breaking("reset_ports")))
        fail($sformatf("while rst_n is low: ebus_clk %b ebus_valid %b ebus_sop %b ebus_eop %b sort_out %b irq %b spi_miso %b scan_out %b",
                       ebus_clk, ebus_valid, ebus_sop, ebus_eop, sort_out, irq, spi_miso, scan_out));
      if (outputs_checked && spi_csn && (spi_miso !== 1'b0 || breaking("miso_idle")))
        fail($sformatf("spi_miso is %b while spi_csn is high", spi_miso));
      if (outputs_checked) begin
        if ($isunknown({ebus_clk, ebus_valid, sort_out, irq, scan_out}))
          fail($sformatf("unknown control output: ebus_clk %b ebus_valid %b sort_out %b irq %b scan_out %b", ebus_clk,
                         ebus_valid, sort_out, irq, scan_out));
        if (ebus_valid === 1'b1 && $isunknown({ebus_sop, ebus_eop, ebus_data}))
          fail("unknown east data while ebus_valid is high");
        if (!spi_csn && $isunknown(spi_miso))
          fail($sformatf("unknown spi_miso during a transfer to address %04h, %0.1f ns after spi_sclk rose", spi_frame_address,
                         $realtime - spi_last_rise_ns));
      end
      if (rst_n && scan_out !== 4'b0000 && outputs_checked)
        fail($sformatf("scan_out is %b outside test mode", scan_out));
    end
  end

  //==========================================================================================================
  // Resets

  function automatic void reset_model_state();
    receiver.reset();
    receiver.committed.delete();
    labeler.reset();
    scheduler.reset();
    expected.delete();
    observed.delete();
    assembling = null;
    for (int k = 0; k < 4; k++) begin
      fire_low[k].delete();
      fire_high[k].delete();
      fire_programmed[k].delete();
      fire_regular[k].delete();
      early_rise[k].delete();
      pulse_level[k] = 1'b0;
    end
    offset_known = 1'b0;
    any_decision_stamp = 1'b0;
    east_sop_seen = 1'b0;
    window_open = 1'b0;
    take_baseline();
    closure_drop_flagged = 1'b0;
    sort_enable = 1'b0;
    export_enable = 1'b1;
    drop_delay = minimum_drop_delay();
    pulse_width = 1;
  endfunction

  task automatic assert_reset();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    reset_model_state();
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
    reset_release_ns = $realtime;
    repeat (4) @(posedge clk);
    core_in_reset = 1'b0;
  endtask

  // rst_n low for hold_ns; the bench's own tracking leaves the reset four cycles after the pad
  task automatic chip_reset(input real hold_ns);
    assert_reset();
    #(hold_ns);
    rst_n = 1'b1;
    reset_release_ns = $realtime;
    fork
      begin
        repeat (4) @(posedge clk);
        core_in_reset = 1'b0;
      end
    join_none
  endtask

  //==========================================================================================================
  // Common set-up

  function automatic logic [47:0] leaf(int klass);
    return sdu_tree::leaf(klass);
  endfunction

  function automatic logic [47:0] split(int feature, longint threshold, int below, int above);
    return sdu_tree::split(feature, float_code(threshold), below, above);
  endfunction

  // Area, then height or the spread of channel 1, to all four outputs
  task automatic load_default_tree(input int area, input int height, input longint spread);
    logic [47:0] nodes[$];
    nodes.push_back(split(20, area, 1, 2));
    nodes.push_back(split(21, height, 3, 4));
    nodes.push_back(split(16, spread, 5, 6));
    nodes.push_back(leaf(0));
    nodes.push_back(leaf(1));
    nodes.push_back(leaf(2));
    nodes.push_back(leaf(3));
    load_tree(nodes);
  endtask

  // ebus_clk runs at half the clk rate whenever the core is out of reset
  task automatic expect_ebus_clock_running(input string when);
    int rises;
    bit previous;
    rises = 0;
    previous = ebus_clk;
    repeat (8) begin
      @(negedge clk);
      if (ebus_clk === 1'b1 && previous === 1'b0)
        rises++;
      previous = ebus_clk;
    end
    if (rises != 4 || breaking("ebus_clock"))
      fail($sformatf("%0s: ebus_clk rose %0d times in 8 clk cycles", when, rises));
  endtask

  // The tree SRAM keeps its contents through rst_n
  task automatic check_tree_kept(input int count, input string when);
    logic [31:0] readback[$];
    logic [47:0] wanted;
    spi_read(ADDRESS_TREE, 2 * count, readback);
    for (int n = 0; n < count; n++) begin
      wanted = tree.node[n];
      if (breaking("tree_kept"))
        wanted[0] = !wanted[0];
      if (readback[2 * n] !== wanted[31:0] || readback[2 * n + 1] !== {16'd0, wanted[47:32]})
        fail($sformatf("%0s: tree node %0d reads %04h%08h, written %012h", when, n, readback[2 * n + 1][15:0],
                       readback[2 * n], wanted));
    end
  endtask

  task automatic load_leaf_tree(input int klass);
    logic [47:0] nodes[$];
    nodes.push_back(leaf(klass));
    load_tree(nodes);
  endtask

  // The first line after any pixel-side reset is dropped
  task automatic sacrificial_line();
    bit [15:0] words[$];
    words.push_back(16'h0000);
    west_line(words, $realtime);
    wait_west_idle();
  endtask

  // The resets fall just after time 0. A simulator applies an asynchronous reset only on its edge, and from a
  // random start the synchronized resets may already be low, so flops on east_clk, which stops in reset, see no
  // edge. We give rst_n a first pulse, let the synchronizers release, and judge outputs from a second pulse on.
  task automatic power_up();
    logic [31:0] id;
    #(1.0);
    spi_csn = 1'b1;
    assert_reset();
    #(first_reset_ns);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    assert_reset();
    #(2.0 * period_ns);
    outputs_checked = 1'b1;
    #(first_reset_ns - 2.0 * period_ns);
    release_reset();
    spi_read1(ADDRESS_ID, id);
    if (id != 32'h53440100 + BUILT_SLOTS)
      fail($sformatf("ID reads %08h, expected %08h", id, 32'h53440100 + BUILT_SLOTS));
    labeler = new(slots, tree);
    labeler.broken_slot_free = breaking("slot_free");
    labeler.window_early_ns = CROSSING_NS + period_ns;
    labeler.window_late_ns = 70.0 * period_ns;
    reset_model_state();
    model_running = 1'b1;
  endtask

  task automatic standard_setup(input int delay, input bit export_on, input real drop_ns);
    sacrificial_line();
    configure(1'b1, export_on, delay, 1);
    spi_write1(ADDRESS_COUNTERS + COUNT_LOST_LINES, 32'd0);
    take_baseline();
    start_drop_phase(drop_ns, $realtime + 50.0);
  endtask

  // Waits until every expected record and pulse has been seen
  task automatic drain(input real limit_ns);
    real until_ns;
    until_ns = $realtime + limit_ns;
    wait_west_idle();
    #(80.0 * period_ns);
    while ($realtime < until_ns && (receiver.committed.size() > 0 || required_records() > 0 || observed.size() > 0 ||
                                    assembling != null || !pulses_idle() ||
                                    (expected.size() > 0 && $realtime < last_record_eop_ns + 500.0 * period_ns)))
      @(posedge clk);
    while (expected.size() > 0 && expected[0].may_drop && required_records() == 0) begin
      void'(expected.pop_front());
      record_drops_seen++;
    end
    missing_records += expected.size();
    if (receiver.committed.size() > 0 || expected.size() > 0)
      fail($sformatf("%0d expected records never came, the first %0s", expected.size(),
                     expected.size() > 0 ? expected[0].describe() : "still in the model"));
    if (observed.size() > 0 || assembling != null)
      fail("records left unmatched");
    if (!pulses_idle())
      fail("sort pulses left pending");
  endtask

  function automatic int required_records();
    int count;
    count = 0;
    foreach (expected[i])
      if (!expected[i].may_drop)
        count++;
    return count;
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_until_ns(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  // LAST_FIRED against the last entry that fired
  task automatic expect_last_fired(input string what);
    logic [31:0] value;
    int offset;
    spi_read1(ADDRESS_LAST_FIRED, value);
    if (fired_mask.size() == 0) begin
      fail($sformatf("%0s: nothing fired", what));
      return;
    end
    if (value[3:0] !== 4'(fired_mask[$]) || value[4] !== fired_doublet[$])
      fail($sformatf("%0s: LAST_FIRED reads mask %b doublet %b, expected %b %b", what, value[3:0], value[4], 4'(fired_mask[$]),
                     fired_doublet[$]));

    // its fire time lies a constant distance from closure stamp plus delay
    for (int i = matched_line.size() - 1; i >= 0; i--)
      if (matched_line[i] == fired_line[$]) begin
        offset = counter_distance(int'(value[31:8]), matched_closure[i] + drop_delay);
        if (offset > 0 || offset < -40)
          fail($sformatf("%0s: LAST_FIRED fire time %06h is %0d cycles from closure stamp %06h plus the delay", what,
                         value[31:8], offset, matched_closure[i]));
        else if (fire_offset_known && offset != fire_offset_seen)
          fail($sformatf("%0s: LAST_FIRED fire time %0d cycles from stamp plus delay, earlier %0d", what, offset,
                         fire_offset_seen));
        fire_offset_seen = offset;
        fire_offset_known = 1'b1;
        break;
      end
  endtask

  //==========================================================================================================
  // Mid-run resets, with the model following what the chip must do

  // rst_n low for hold_ns during traffic; the model drops the pixel words until the receiver has left reset
  task automatic reset_in_traffic(input real hold_ns);
    pixel_words_dropped = 1'b1;
    chip_reset(hold_ns);
    #(4.0 * pix_period_ns);
    receiver.reset();
    pixel_words_dropped = 1'b0;
  endtask

  // Time of the launch edge of the END of a line whose first word is due at earliest_ns
  function automatic real end_edge_ns(real earliest_ns, int words);
    longint index;
    index = longint'($ceil((earliest_ns - pix_origin_ns - EPS) / pix_period_ns));
    return pix_origin_ns + (index + words - 1) * pix_period_ns;
  endfunction

  function automatic sdu_plan small_cell(int first, int seed);
    sdu_plan plan;
    plan = new();
    for (int y = 0; y < 3; y++)
      plan.add_run(y, first, 3, y, seed);
    void'(plan.at(3));
    return plan;
  endfunction

  task automatic send_plan(input sdu_plan plan, input int spacing_cycles);
    west_plan(plan, $realtime + 50.0, spacing_cycles);
    wait_west_idle();
  endtask

  // An empty line goes first, as from a sensor that never stops, so that the line before an idle gap is emitted
  task automatic send_and_drain(input sdu_plan plan, input int spacing_cycles, input real limit_ns);
    bit [15:0] words[$];
    words.push_back(16'h0000);
    west_line(words, $realtime + 50.0);
    west_plan(plan, $realtime + 50.0 + spacing_cycles * period_ns, spacing_cycles);
    drain(limit_ns);
  endtask

  task automatic send_and_drain_starts(input sdu_plan plan, input int spacing_cycles, input real limit_ns);
    bit [15:0] words[$];
    words.push_back(16'h0000);
    west_line(words, $realtime + 50.0);
    west_plan_starts(plan, $realtime + 50.0 + spacing_cycles * period_ns, spacing_cycles);
    drain(limit_ns);
  endtask

  // pix_clk and clk come back to the same phase every 80 ns; cells sent on that grid see the same sampling
  task automatic align_to_clocks();
    real grid;
    grid = 80.0;
    wait_until_ns(pix_origin_ns + grid * $ceil(($realtime + 50.0 - pix_origin_ns) / grid) - 48.0);
  endtask

  function automatic int latest_latency();
    if (matched_latency.size() == 0)
      return -1;
    return matched_latency[$];
  endfunction

  task automatic print_figure_decision();
    if (uncontended_records > 0)
      $display("FIGURE decision_cycles %0.2f", max_decision_cycles);
  endtask

  // Cycles per line as the chip stamped them: the closure stamps of the earliest and the latest closing line
  // among the records seen, over the lines between them. Each stamp is the counter when its line crossed. With
  // no line lost, emission cannot trail the stamps by more than the few lines that the FIFO holds, so over a
  // stretch of many lines the chip carried them at the stamped rate.
  function automatic real stamped_line_cycles(output int first_line, output int last_line);
    int first;
    int last;
    first = 0;
    last = 0;
    foreach (matched_line[i]) begin
      if (matched_line[i] < matched_line[first])
        first = i;
      if (matched_line[i] > matched_line[last])
        last = i;
    end
    first_line = matched_line.size() > 0 ? matched_line[first] : 0;
    last_line = matched_line.size() > 0 ? matched_line[last] : 0;
    if (last_line == first_line)
      return 0.0;
    return real'(counter_distance(matched_closure[last], matched_closure[first])) / real'(last_line - first_line);
  endfunction

  //==========================================================================================================
  // Sustained workload: every slot open at one line per 64 cycles, two waves of cells

  task automatic test_workload();
    sdu_plan plan;
    int pitch;
    int widest;
    int first;
    int height;
    int wave_end;
    int start;
    int last;
    int classes[4];
    int first_line;
    int last_line;
    real stamped;
    real slowest;
    standard_setup(1500, 1'b1, 1000.0);
    load_default_tree(180, 44, 64'd780000000);
    plan = new();
    pitch = 64 / slots;
    widest = pitch >= 8 ? 4 : 3;
    wave_end = 0;
    for (int c = 0; c < slots; c++) begin
      first = 1 + c;
      height = 40 + (c * 5) % 9;
      plan.add_cell(first, height, pitch * c + pitch / 2, widest, c);
      if (first + height > wave_end)
        wave_end = first + height;
    end
    start = wave_end + 3;
    last = 0;
    for (int c = 0; c < slots; c++) begin
      first = start + c;
      height = 50 + (c * 7) % 9;
      plan.add_cell(first, height, pitch * c + pitch / 2, widest, 16 + c);
      if (first + height > last)
        last = first + height;
    end
    void'(plan.at(last + 1));
    west_plan(plan, $realtime + 100.0, 64);
    drain(600000.0);
    check_counters(12'hfff);
    check_irq_status(7'h00, 7'h7f);
    foreach (matched_class[i])
      classes[matched_class[i]]++;
    note($sformatf("classes %0d %0d %0d %0d, lines %0d, ENDs %0.3f cycles apart on average, %0.3f at the least",
                   classes[0], classes[1], classes[2], classes[3], plan.size(), cycles_of(plan_end_span_ns / (plan.size() - 1)),
                   cycles_of(shortest_end_gap_ns)));
    if (late_lines != 0)
      fail($sformatf("%0d lines left the driver later than their slot", late_lines));
    if (moved_lines != 0)
      fail($sformatf("%0d lines did not fit their 64-cycle END slot", moved_lines));
    if (plan_end_span_ns > (plan.size() - 1) * 64.0 * period_ns + pix_period_ns + EPS)
      fail($sformatf("ENDs %0.3f cycles apart on average, not 64", cycles_of(plan_end_span_ns / (plan.size() - 1))));
    if (power_to_ns <= power_from_ns)
      fail("no stretch with every slot open while crops went out");
    stamped = stamped_line_cycles(first_line, last_line);
    slowest = 0.0;
    foreach (matched_decision_cycles[i])
      if (matched_decision_cycles[i] > slowest)
        slowest = matched_decision_cycles[i];
    note($sformatf("closure stamps of lines %0d and %0d: %0.3f cycles a line; decisions within %0.1f cycles of their END",
                   first_line, last_line, stamped, slowest));
    if (slowest > 82.0 + 22.0 * slots)
      fail($sformatf("a decision %0.1f cycles after its closing line's END, beyond the %0d cycles of SLOTS closures", slowest,
                     82 + 22 * slots));
    if (late_lines == 0 && moved_lines == 0 && missing_records == 0 && !breaking("line_rate") && last_line - first_line >= 32 &&
        plan_end_span_ns <= (plan.size() - 1) * 64.0 * period_ns + pix_period_ns + EPS && slowest <= 82.0 + 22.0 * slots &&
        counter_read[COUNT_LOST_LINES] == 0 && counter_read[COUNT_LINES] == receiver.lines - baseline[COUNT_LINES])
      $display("FIGURE line_cycles %0.2f", stamped);
    else
      fail("the workload lost lines or objects, or its stamps span too few lines, at one line per 64 cycles");
    $display("FIGURE power_from_ns %0.1f", power_from_ns);
    $display("FIGURE power_to_ns %0.1f", power_to_ns);
    $display("FIGURE closure_drops %0d", counter_read[COUNT_CLOSURE_DROPS]);
    print_figure_decision();
  endtask

  //==========================================================================================================
  // Latency and walk timing: R1, R2, R4, R12, R13

  task automatic test_latency();
    sdu_plan plan;
    logic [47:0] nodes[$];
    bit [15:0] values[$];
    int leaf_latency;
    int half;
    standard_setup(400, 1'b0, 700.0);
    load_leaf_tree(1);

    // long last line, empty closing line
    plan = new();
    for (int y = 0; y < 4; y++)
      plan.add_run(y, 14, 3, y, 1);
    plan.add_run(4, 2, 30, 4, 1);
    void'(plan.at(5));
    send_and_drain(plan, 64, 20000.0);

    // the same with line starts every 64 cycles, which the specification lists as a limitation: reported, not judged
    start_scheduled = 1'b1;
    send_and_drain_starts(plan, 64, 20000.0);
    start_scheduled = 1'b0;
    $display("NOTE start_scheduled_decision_cycles %0.1f", start_scheduled_cycles);

    // the same in the last slot, with every other slot open and folding on the closing line
    plan = new();
    for (int j = 0; j < slots - 1; j++)
      plan.add_column(0, 8 + 6 * (j + 1), 1 + 3 * j, 1, 3 + j);
    values.delete();
    for (int i = 0; i < 3; i++)
      values.push_back(16'hffff);
    for (int y = 1; y < 5; y++)
      plan.add_run_values(y, 58, values);
    for (int i = 3; i < 64 - 3 * slots; i++)
      values.push_back(16'hffff);
    plan.add_run_values(5, 3 * slots, values);
    void'(plan.at(8 + 6 * slots));
    send_and_drain(plan, 64, 40000.0);

    // walk of one read, of eight reads, and a looping tree; the first cell after the long stream runs late, so it
    // is not the reference
    send_and_drain(small_cell(20, 5), 64, 20000.0);
    note($sformatf("first cell after the stream: %0d cycles from closure to decision", latest_latency()));
    align_to_clocks();
    send_and_drain(small_cell(20, 5), 64, 20000.0);
    leaf_latency = latest_latency();
    nodes.delete();
    for (int n = 0; n < 7; n++)
      nodes.push_back(split(21, 1000, n + 1, 200));
    nodes.push_back(leaf(2));
    load_tree(nodes);
    align_to_clocks();
    send_and_drain(small_cell(20, 5), 64, 20000.0);
    // equal cells on the same clock phase were seen one cycle apart, so one cycle of slack
    if (matched_class[$] != 2 || latest_latency() - leaf_latency < 13 || latest_latency() - leaf_latency > 15)
      fail($sformatf("eight-level walk: class %0d, %0d cycles longer than a root leaf, expected class 2 and 14", matched_class[$],
                     latest_latency() - leaf_latency));
    nodes[7] = split(21, 1000, 8, 200);
    nodes.push_back(leaf(2));
    load_tree(nodes);
    align_to_clocks();
    send_and_drain(small_cell(20, 5), 64, 20000.0);
    if (matched_class[$] != 3 || !matched_depth[$] || latest_latency() - leaf_latency > 15)
      fail($sformatf("nine-level path: class %0d depth flag %0d, %0d cycles longer than a root leaf", matched_class[$],
                     matched_depth[$], latest_latency() - leaf_latency));
    nodes.delete();
    nodes.push_back(split(3, 0, 0, 0));
    load_tree(nodes);
    align_to_clocks();
    send_and_drain(small_cell(20, 5), 64, 20000.0);
    if (matched_class[$] != 3 || !matched_depth[$] || latest_latency() - leaf_latency > 15)
      fail($sformatf("looping tree: class %0d depth flag %0d, %0d cycles longer than a root leaf", matched_class[$],
                     matched_depth[$], latest_latency() - leaf_latency));
    note($sformatf("walk of one read %0d cycles from closure to decision, a forced waste leaf %0d cycles", leaf_latency,
                   latest_latency()));
    short_walk_behind_long();

    // two cells that differ only in second moments above 2^24
    nodes.delete();
    nodes.push_back(split(6, 300000000, 1, 2));
    nodes.push_back(leaf(1));
    nodes.push_back(leaf(2));
    load_tree(nodes);
    for (int kind = 0; kind < 2; kind++) begin
      plan = new();
      for (int y = 0; y < 30; y++) begin
        values.delete();
        for (int i = 0; i < 5; i++)
          values.push_back({8'd1, (kind == 0 ? (i == 0 || i == 4) : (i == 1 || i == 3)) ? 8'd200 : 8'd0});
        plan.add_run_values(y, 10, values);
      end
      void'(plan.at(30));
      send_and_drain(plan, 64, 30000.0);
      if (matched_class[$] != 2 - kind)
        fail($sformatf("second-moment cell %0d took class %0d", kind, matched_class[$]));
    end

    // round cell with its crop
    load_leaf_tree(0);
    set_control(1'b1, 1'b0, 1'b1);
    plan = new();
    for (int y = 0; y < 24; y++) begin
      half = y < 12 ? 1 + y : 24 - y;
      if (y == 0)
        plan.add_run(y, 31, 3, y, 7);
      else
        plan.add_run(y, 32 - half, 2 * half - 1, y, 7);
    end
    void'(plan.at(24));
    send_and_drain(plan, 64, 80000.0);
    set_control(1'b1, 1'b0, 1'b0);

    check_counters(12'hfff);
    check_irq_status(7'h20, 7'h7f);
    print_figure_decision();
  endtask

  // Decisions leave in closing order (D2). SLOTS - 1 single-line cells close on one line and walk eight nodes,
  // and the next line end closes one object whose walk is short: an oversize object, whose walk ends at the
  // root, or a two-line cell that the root sends straight to a leaf. With two walkers the oversize object's walk
  // starts while the last long one runs and ends first, and the two-node walk ends about when the long one does.
  // Each decision must still reach the scheduler and the east bus after the long ones, and the pulses of both
  // lines must fire at their own times.
  task automatic short_walk_behind_long();
    sdu_plan plan;
    logic [47:0] nodes[$];
    int first;
    int short_class;
    nodes.push_back(split(21, 2, 1, 8));
    for (int n = 1; n < 7; n++)
      nodes.push_back(split(21, 1000, n + 1, n + 1));
    nodes.push_back(leaf(1));
    nodes.push_back(leaf(2));
    load_tree(nodes);
    for (int kind = 0; kind < 2; kind++) begin
      plan = new();
      if (kind == 0)
        plan.add_column(0, 67, 60, 2, 140);
      else
        plan.add_column(65, 2, 60, 2, 141);
      for (int i = 0; i < slots - 1; i++)
        plan.add_run(65, 1 + 8 * i, 1, 0, 142 + i);
      void'(plan.at(68));
      short_class = kind == 0 ? 3 : 2;
      first = matched_line.size();
      send_and_drain(plan, 64, 80000.0);
      if (matched_line.size() != first + slots) begin
        fail($sformatf("short walk behind long ones: %0d records, expected %0d", matched_line.size() - first, slots));
        continue;
      end
      for (int i = first; i < matched_line.size(); i++)
        if (matched_class[i] != (i == matched_line.size() - 1 ? short_class : 1) ||
            matched_line[i] != matched_line[first] + (i == matched_line.size() - 1 ? 1 : 0))
          fail($sformatf("short walk behind long ones: record %0d of the case is of line %0d with class %0d", i - first,
                         matched_line[i], matched_class[i]));
      note($sformatf("%0s behind %0d eight-node walks: decision %0d cycles after its closure stamp, the last long one %0d",
                     kind == 0 ? "oversize object" : "two-node walk", slots - 1, matched_latency[$], matched_latency[$ - 1]));
    end
  endtask

  //==========================================================================================================
  // Joins, ignored objects, same-line closures, oversize: R3, R8, C3, C5

  task automatic test_merge();
    sdu_plan plan;
    logic [47:0] nodes[$];
    int pitch;
    int extra;
    int tracked;
    int line_number;
    int rises_before[4];
    int outputs;
    logic [31:0] fired;
    standard_setup(600, 1'b0, 800.0);
    nodes.push_back(split(20, 40, 1, 2));
    nodes.push_back(leaf(0));
    nodes.push_back(leaf(2));
    load_tree(nodes);

    // two cells join: one decision with the doublet flag, one release
    plan = new();
    for (int y = 0; y < 4; y++) begin
      plan.add_run(y, 10, 3, y, 1);
      plan.add_run(y, 20, 3, y, 2);
    end
    plan.add_run(4, 9, 5, 4, 1);
    plan.add_run(4, 19, 5, 4, 2);
    plan.add_run(5, 10, 13, 5, 1);
    plan.add_run(6, 12, 9, 6, 1);
    plan.add_run(7, 12, 9, 7, 1);
    void'(plan.at(8));
    send_and_drain(plan, 64, 30000.0);
    expect_last_fired("joined cells");

    // two cells closing on one line share one entry
    plan = new();
    for (int y = 0; y < 6; y++)
      plan.add_run(y, 20, 8, y, 3);
    for (int y = 3; y < 6; y++)
      plan.add_run(y, 5, 2, y, 4);
    void'(plan.at(6));
    send_and_drain(plan, 64, 30000.0);
    expect_last_fired("closures on one line");

    // one cell more than there are slots, a slot freeing while it is in view, and a doublet through it
    plan = new();
    pitch = 64 / (slots + 1);
    extra = slots;
    tracked = slots - 1;
    for (int i = 0; i <= slots; i++) begin
      if (i == 0)
        plan.add_column(0, slots + 2, 1, 2, 10);
      else if (i == extra)
        plan.add_column(slots, 8, pitch * i + 1, 2, 10 + i);
      else
        plan.add_column(i, 2 * slots + 8 - i, pitch * i + 1, 2, 10 + i);
    end
    line_number = slots + 8;
    plan.add_run(line_number, pitch * extra + 2, 2, 8, 10 + extra);
    plan.add_run(line_number + 1, pitch * extra + 2, 2, 9, 10 + extra);
    plan.add_run(line_number + 2, pitch * extra + 2, 2, 10, 10 + extra);
    plan.line[line_number].x.delete();
    plan.line[line_number].length.delete();
    plan.line[line_number].pixel.delete();
    for (int i = 1; i < slots; i++)
      if (i != tracked)
        plan.add_run(line_number, pitch * i + 1, 2, line_number - i, 10 + i);
    plan.add_run(line_number, pitch * tracked + 1, pitch * extra - pitch * tracked, line_number - tracked, 10 + tracked);
    plan.add_run(line_number, pitch * extra + 2, 2, 8, 10 + extra);
    void'(plan.at(2 * slots + 9));
    send_and_drain(plan, 64, 60000.0);

    // a slot that closes on line L takes a new object on line L + 1 when every other slot is busy
    plan = new();
    for (int i = 0; i < slots; i++)
      plan.add_column(0, i == 3 ? 5 : 12, 4 * i + 1, 2, 70 + i);
    plan.add_column(6, 4, 50, 2, 69);
    void'(plan.at(12));
    send_and_drain(plan, 64, 40000.0);

    // a slot absorbed on line M takes a new object on line M + 1 when every other slot is busy, and the object after
    // it on line M + 2 finds no slot
    plan = new();
    for (int i = 0; i < slots; i++)
      if (i != 5 && i != 6)
        plan.add_column(0, 14, 4 * i + 1, 2, 90 + i);
    plan.add_column(0, 5, 21, 2, 95);
    plan.add_run(5, 21, 6, 5, 95);
    plan.add_column(6, 8, 21, 2, 96);
    plan.add_column(0, 5, 25, 2, 97);
    plan.add_column(6, 2, 50, 2, 98);
    plan.add_column(7, 3, 56, 2, 99);
    void'(plan.at(14));
    send_and_drain(plan, 64, 40000.0);

    // oversize object, then the first tree again
    oversize_object();
    load_tree(nodes);

    slot_reused_before_export();

    // a doublet of class 1 and a plain cell of class 2 close on one line: outputs 1 and 2 fire together, and
    // the waste output with them where a doublet drives it
    nodes.delete();
    nodes.push_back(split(20, 40, 1, 2));
    nodes.push_back(leaf(2));
    nodes.push_back(leaf(1));
    load_tree(nodes);
    plan = new();
    for (int y = 0; y < 4; y++) begin
      plan.add_run(y, 10, 3, y, 21);
      plan.add_run(y, 20, 3, y, 22);
    end
    plan.add_run(4, 9, 5, 4, 21);
    plan.add_run(4, 19, 5, 4, 22);
    plan.add_run(5, 10, 13, 5, 21);
    plan.add_run(6, 12, 9, 6, 21);
    plan.add_run(7, 12, 9, 7, 21);
    plan.add_column(2, 6, 40, 3, 23);
    void'(plan.at(8));
    rises_before = pulse_rises;
    send_and_drain(plan, 64, 30000.0);
    outputs = scheduler.fired_outputs(4'b0110, 1'b1);
    for (int k = 0; k < 4; k++)
      if (pulse_rises[k] - rises_before[k] != int'(outputs[k]))
        fail($sformatf("doublet of class 1 beside a cell of class 2: sort_out[%0d] rose %0d times, expected %0d", k,
                       pulse_rises[k] - rises_before[k], outputs[k]));
    if (matched_class.size() < 2 || matched_class[$] + matched_class[$ - 1] != 3 || matched_class[$] == 0 ||
        matched_class[$ - 1] == 0)
      fail("doublet of class 1 beside a cell of class 2: records do not hold classes 1 and 2");
    expect_last_fired("doublet beside a plain cell");
    spi_read1(ADDRESS_LAST_FIRED, fired);
    if (fired[4:0] !== {1'b1, 4'(outputs)})
      fail($sformatf("doublet beside a plain cell: LAST_FIRED bits 4:0 read %b, expected %b", fired[4:0], {1'b1, 4'(outputs)}));

    check_counters(12'hfff);
    check_irq_status(7'h00, 7'h7f);
    bankless_merge_keeps_waiting_crop();
    oversize_absorbed_after_65th();
    oversize_in_every_slot();
    check_counters(12'hfff);
    feature_probes();
    print_figure_decision();
  endtask

  // A merge that absorbs a bankless object leaves the slot's bank to the crop that waits in it. SLOTS objects
  // close on one line and queue their crops, so every slot is free and every bank busy. Two objects then open
  // without banks in slots 0 and 1 and join, so slot 1 is absorbed, and the object that opens on the next line
  // must take slot 1 without a bank. The first crop of slot 1 is sent later and must hold its own pixels.
  task automatic bankless_merge_keeps_waiting_crop();
    sdu_plan plan;
    int first;
    int chip_before;
    int model_before;
    load_leaf_tree(1);
    set_control(1'b1, 1'b0, 1'b1);
    plan = new();
    for (int y = 0; y < 2; y++)
      for (int i = 0; i < slots; i++)
        plan.add_run(y, 5 * i, 3, y, 200 + i);
    plan.add_run(4, 52, 2, 0, 210);
    plan.add_run(4, 58, 2, 0, 211);
    plan.add_run(5, 52, 8, 1, 210);
    plan.add_run(6, 52, 8, 2, 210);
    plan.add_run(6, 10, 3, 0, 212);
    plan.add_run(7, 10, 3, 1, 212);
    void'(plan.at(9));
    first = matched_line.size();
    read_counter(COUNT_CROP_DROPS, chip_before, model_before);
    send_and_drain(plan, 64, 400000.0);
    set_control(1'b1, 1'b0, 1'b0);
    expect_counter_step(COUNT_CROP_DROPS, chip_before, model_before, "merge absorbing a bankless object");
    if (matched_line.size() != first + slots + 2)
      fail($sformatf("merge absorbing a bankless object: %0d records, expected %0d", matched_line.size() - first,
                     slots + 2));
    else if (matched_slot[$] != 1 || matched_crop[$])
      fail($sformatf("merge absorbing a bankless object: the next object's record has slot %0d and crop bit %0d, expected slot 1 without a crop",
                     matched_slot[$], matched_crop[$]));
  endtask

  // An object absorbed on the line after its 65th line is oversize and counted. A crop keeps bank 0 busy while
  // the tall object opens, so it takes slot 1. By its 65th line the crop has gone, so the new run there takes
  // slot 0 and survives the merge on the next line. Lines are 72 cycles apart, so that the crop has left well
  // before that line is labeled.
  task automatic oversize_absorbed_after_65th();
    sdu_plan plan;
    real base;
    int oversize_chip;
    int oversize_model;
    int released_chip;
    int released_model;
    int model_after;
    int unused;
    load_leaf_tree(1);
    set_control(1'b1, 1'b0, 1'b1);
    plan = new();
    plan.add_run(0, 50, 3, 0, 220);
    plan.add_column(3, 65, 10, 3, 221);
    plan.add_run(67, 30, 2, 0, 222);
    plan.add_run(68, 10, 22, 1, 222);
    plan.add_run(69, 12, 2, 2, 222);
    void'(plan.at(70));
    read_counter(COUNT_OVERSIZE_OBJECTS, oversize_chip, oversize_model);
    read_counter(COUNT_RELEASED_SLOTS, released_chip, released_model);
    base = $realtime + 50.0;
    west_plan(plan, base, 72);
    wait_until_ns(base + (FIRST_SLOT_WORDS - 1) * pix_period_ns + 30.0 * 72.0 * period_ns);
    set_control(1'b1, 1'b0, 1'b0);
    drain(100000.0);
    read_counter(COUNT_OVERSIZE_OBJECTS, unused, model_after);
    if (model_after - oversize_model != 1)
      fail($sformatf("bench: the model counts %0d oversize objects in the absorbed case, expected 1",
                     model_after - oversize_model));
    expect_counter_step(COUNT_OVERSIZE_OBJECTS, oversize_chip, oversize_model, "object absorbed on the line after its 65th");
    expect_counter_step(COUNT_RELEASED_SLOTS, released_chip, released_model, "object absorbed on the line after its 65th");
  endtask

  // One oversize object in each slot at once, every slot counted once. SLOTS columns of 66 lines open
  // together, one in each slot, and close together on line 66.
  task automatic oversize_in_every_slot();
    sdu_plan plan;
    real base;
    int oversize_chip;
    int oversize_model;
    int model_after;
    int unused;
    load_leaf_tree(1);
    set_control(1'b1, 1'b0, 1'b0);
    plan = new();
    for (int s = 0; s < slots; s++)
      plan.add_column(0, 66, 2 + 7 * s, 2, 230 + s);
    void'(plan.at(68));
    read_counter(COUNT_OVERSIZE_OBJECTS, oversize_chip, oversize_model);
    base = $realtime + 50.0;
    west_plan(plan, base, 72);
    drain(100000.0);
    read_counter(COUNT_OVERSIZE_OBJECTS, unused, model_after);
    if (model_after - oversize_model != slots)
      fail($sformatf("bench: the model counts %0d oversize objects with one in every slot, expected %0d",
                     model_after - oversize_model, slots));
    expect_counter_step(COUNT_OVERSIZE_OBJECTS, oversize_chip, oversize_model, "one oversize object in every slot");
  endtask

  // An object of 67 lines goes to waste. Its decision is forced at closure and waits for no walk, so it must come no
  // later than that of a small cell that reads two nodes, although the tree sends tall objects down eight reads. One
  // cycle of slack covers the sampling of the two closing lines.
  task automatic oversize_object();
    sdu_plan plan;
    logic [47:0] nodes[$];
    int first;
    int small_latency;
    int oversize_latency;
    nodes.push_back(split(21, 8, 1, 2));
    nodes.push_back(leaf(1));
    for (int n = 2; n < 8; n++)
      nodes.push_back(split(21, 8, n + 1, n + 1));
    nodes.push_back(leaf(2));
    load_tree(nodes);
    plan = new();
    plan.add_column(0, 67, 30, 2, 20);
    plan.add_column(2, 3, 10, 3, 21);
    void'(plan.at(67));
    first = matched_line.size();
    send_and_drain(plan, 64, 60000.0);
    if (matched_line.size() != first + 2) begin
      fail($sformatf("oversize object beside a small cell: %0d records, expected 2", matched_line.size() - first));
      return;
    end
    small_latency = matched_latency[first];
    oversize_latency = matched_latency[first + 1];
    note($sformatf("closure to decision: small cell %0d cycles, oversize object %0d cycles", small_latency,
                   oversize_latency));
    if (oversize_latency > small_latency + 1)
      fail($sformatf("oversize decision %0d cycles after its closure, later than a two-read walk (%0d cycles)",
                     oversize_latency, small_latency));
  endtask

  // Crop x origin of an object whose first run spans first to last
  function automatic int window_origin(int first, int last);
    int origin;
    origin = (first + last) / 2 - 16;
    origin = origin < 0 ? 0 : (origin / 4) * 4;
    return origin > LINE_PIXELS - CROP_SIDE ? LINE_PIXELS - CROP_SIDE : origin;
  endfunction

  // One slot closes twice while the record of its first object still waits behind a crop on the east bus.
  // A crop (first cell) takes the bus for about 4,100 cycles. The second cell finds bank 0 still busy and
  // opens in slot 1, and export is off by its decision, so its record is a header alone and its bank is free
  // again at once. The third cell, at another x, then reopens slot 1 and closes too, and both headers leave
  // only after the crop. Each must carry the crop origin of its own object.
  task automatic slot_reused_before_export();
    sdu_plan plan;
    real base;
    int first;
    int wanted[2];
    int column[2];
    column = '{20, 44};
    set_control(1'b1, 1'b0, 1'b1);
    plan = new();
    plan.add_column(1, 4, 2, 3, 40);
    plan.add_column(15, 4, column[0], 3, 41);
    plan.add_column(23, 4, column[1], 3, 42);
    void'(plan.at(28));
    first = matched_line.size();
    base = $realtime + 50.0;
    west_plan(plan, base, 64);
    wait_until_ns(base + (FIRST_SLOT_WORDS - 1) * pix_period_ns + 6.0 * 64.0 * period_ns);
    set_control(1'b1, 1'b0, 1'b0);
    bank_free_bound_cycles = 82 + 22 * slots;
    drain(80000.0);
    bank_free_bound_cycles = 0;
    if (matched_line.size() != first + 3) begin
      fail($sformatf("slot reused before export: %0d records, expected 3", matched_line.size() - first));
      return;
    end
    if (matched_slot[first + 1] != 1 || matched_slot[first + 2] != 1)
      fail($sformatf("bench: the reused slot case expects slot 1 twice, the records show slots %0d and %0d",
                     matched_slot[first + 1], matched_slot[first + 2]));
    if (matched_sop_ns[first + 1] < matched_end_ns[first + 2])
      fail("bench: the first header of the reused slot left before the second object closed");
    for (int i = 0; i < 2; i++) begin
      wanted[i] = window_origin(column[i], column[i] + 2);
      if (matched_origin[first + 1 + i] != wanted[i])
        fail($sformatf("slot reused before export: the record of object %0d (x %0d) carries crop origin %0d, its own is %0d",
                       i + 1, column[i], matched_origin[first + 1 + i], wanted[i]));
    end
    note($sformatf("slot reused before export: origins %0d and %0d, expected %0d and %0d", matched_origin[first + 1],
                   matched_origin[first + 2], wanted[0], wanted[1]));
    slots_reused_before_decision();
  endtask

  // SLOTS single-pixel cells close on one line at the fastest line rate, and SLOTS more at other x open on the
  // next line but one and close in turn. The last decisions of the first group come after the slots have
  // taken their new objects, and each record must still carry the origin of its own object. Every walk reads
  // eight nodes, so that the last decision of a line end comes 22 SLOTS + 4 cycles after it, later than the
  // next closures two line ends on. The first group sends crops, so that every bank stays busy and the second
  // group takes its slots in order, without banks.
  task automatic slots_reused_before_decision();
    sdu_plan plan;
    logic [47:0] nodes[$];
    int first;
    int group;
    int column[2][$];
    int wanted;
    for (int n = 0; n < 7; n++)
      nodes.push_back(split(21, 1000, n + 1, n + 1));
    nodes.push_back(leaf(1));
    load_tree(nodes);
    for (int i = 0; i < slots; i++) begin
      column[0].push_back(1 + 8 * i);
      column[1].push_back(3 + (64 / slots) * i);
    end
    plan = new();
    for (int g = 0; g < 2; g++)
      foreach (column[g][i])
        plan.add_run(1 + 2 * g, column[g][i], 1, 0, 43 + g);
    void'(plan.at(4));
    first = matched_line.size();
    set_control(1'b1, 1'b0, 1'b1);
    send_and_drain(plan, 64, 250000.0);
    set_control(1'b1, 1'b0, 1'b0);
    if (matched_line.size() != first + 2 * slots) begin
      fail($sformatf("slots reused before their decisions: %0d records, expected %0d", matched_line.size() - first,
                     2 * slots));
      return;
    end
    for (int i = first; i < matched_line.size(); i++) begin
      group = matched_line[i] == matched_line[first] ? 0 : 1;
      wanted = window_origin(column[group][matched_slot[i]], column[group][matched_slot[i]]);
      if (matched_origin[i] != wanted)
        fail($sformatf("slots reused before their decisions: the record of slot %0d, group %0d carries crop origin %0d, its own is %0d",
                       matched_slot[i], group + 1, matched_origin[i], wanted));
    end
  endtask

  //==========================================================================================================
  // Queue: SLOTS closures on one line at the smallest delay, a late entry, capacity and overflow: R5, C1

  task automatic c1_train(input int count);
    sdu_plan plan;
    plan = new();
    for (int k = 0; k < count; k++)
      plan.add_column(k, slots - 1, (64 / slots) * (k % slots) + 1, 3, 30 + k % 7);
    void'(plan.at(count + slots));
    west_plan(plan, $realtime + 50.0, 64);
  endtask

  task automatic test_queue();
    sdu_plan plan;
    logic [47:0] nodes[$];
    int pitch;
    int low;
    int high;
    int centre;
    int delay;
    int best;
    int first_record;
    standard_setup(1, 1'b0, 600.0);
    expect_register(ADDRESS_DROP_DELAY, minimum_drop_delay(), 32'hffffffff, "drop delay below its minimum");
    // small cells walk deep, so that walks follow each other with no idle cycle
    for (int n = 0; n < 7; n++)
      nodes.push_back(split(20, 40 - 5 * n, n + 1, 8 + n));
    nodes.push_back(leaf(0));
    for (int n = 0; n < 7; n++)
      nodes.push_back(leaf(1 + n % 3));
    load_tree(nodes);

    // every slot closes on one line
    plan = new();
    pitch = 64 / slots;
    for (int i = 0; i < slots; i++)
      plan.add_column(i, slots + 4 - i, pitch * i + 1, 1 + i % 3, 40 + i);
    void'(plan.at(slots + 4));
    send_and_drain(plan, 64, 40000.0);

    // a delay that puts the fire time in the past gives a late decision on the waste output
    set_delay(24'hffffc0);
    send_and_drain(small_cell(30, 6), 64, 20000.0);
    set_delay(1984);
    #(3000.0);

    nodes.delete();
    nodes.push_back(split(20, 10, 1, 2));
    nodes.push_back(leaf(0));
    nodes.push_back(split(20, 14, 3, 4));
    nodes.push_back(leaf(1));
    nodes.push_back(leaf(2));
    load_tree(nodes);

    // capacity: one closing line every 64 cycles at a delay of 31 lines never overflows
    first_record = matched_latency.size();
    c1_train(44);
    drain(100000.0);
    low = 100000;
    high = 0;
    for (int i = first_record; i < matched_latency.size(); i++) begin
      if (matched_latency[i] < low)
        low = matched_latency[i];
      if (matched_latency[i] > high)
        high = matched_latency[i];
    end
    note($sformatf("decision latency of the train %0d to %0d cycles after the closure stamp", low, high));

    // overflow: entries join the model's queue at their decision stamps, and the fire times fall between decisions
    best = 0;
    centre = 0;
    for (int phase = 0; phase < 64; phase++) begin
      low = 64;
      for (int i = first_record; i < matched_decision_cycles.size(); i++) begin
        high = (phase - int'($floor(matched_decision_cycles[i])) + 128) % 64;
        if (high > 32)
          high = 64 - high;
        if (high < low)
          low = high;
      end
      if (low > best) begin
        best = low;
        centre = phase;
      end
    end
    note($sformatf("overflow train: fire phase %0d cycles, %0d cycles from every decision of the first train", centre, best));
    delay = 64 * 40 + centre;
    set_delay(delay);
    schedule_at_record = 1'b1;
    c1_train(60);
    drain(100000.0);
    schedule_at_record = 1'b0;
    if (scheduler.queue_overflows == 0)
      fail("the overflow train overflowed nothing in the model");

    // record queue: every bank holds a crop, then one-line cells with no crop close one a line behind them
    set_delay(400);
    set_control(1'b1, 1'b0, 1'b1);
    plan = new();
    for (int i = 0; i < slots; i++)
      plan.add_column(i, slots + 2 - i, pitch * i + 1, 2, 50 + i);
    for (int i = 0; i < 20; i++)
      plan.add_run(slots + 3 + i, 1 + 3 * (i % 2), 1 + i % 2, 0, 60 + i);
    void'(plan.at(slots + 24));
    drop_train_index = 0;
    drop_train_keep = 16;
    send_and_drain(plan, 64, 400000.0);
    drop_train_index = -1;
    set_control(1'b1, 1'b0, 1'b0);
    note($sformatf("%0d records dropped", record_drops_seen));
    if (record_drops_seen == 0)
      fail("no record was dropped behind a full queue");
    record_queue_places();

    check_counters(12'hfff);
    check_irq_status({1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0}, 7'h7f);
    print_figure_decision();
  endtask

  // The record queue full at each of its 16 places. A crop holds the bus while 15 headers queue behind it, so the
  // queue holds 16 records, and one header more after the crop moves the next round one place on. Every record must
  // still leave whole and in order. Export is off for the headers, so each one frees its bank as it is decided,
  // within 120 cycles of its closing line, and the next one reopens slot 1.
  task automatic record_queue_places();
    sdu_plan plan;
    real base;
    real last_decision_ns;
    int first;
    bank_free_bound_cycles = 120;
    for (int round = 0; round < 16; round++) begin
      set_control(1'b1, 1'b0, 1'b1);
      plan = new();
      plan.add_run(0, 40, 3, 0, 80 + round);
      for (int i = 0; i < 15; i++)
        plan.add_run(11 + 3 * i, 10, 2, 0, 100 + i);
      plan.add_run(70, 10, 2, 0, 120);
      void'(plan.at(71));
      first = matched_line.size();
      base = $realtime + 50.0;
      west_plan(plan, base, 64);
      wait_until_ns(base + (FIRST_SLOT_WORDS - 1) * pix_period_ns + 4.0 * 64.0 * period_ns);
      set_control(1'b1, 1'b0, 1'b0);
      drain(80000.0);
      if (matched_line.size() != first + 17) begin
        fail($sformatf("record queue round %0d: %0d records, expected 17", round, matched_line.size() - first));
        continue;
      end

      // all 15 headers queued behind the crop
      last_decision_ns = matched_end_ns[first + 15] + matched_decision_cycles[first + 15] * period_ns;
      if (last_decision_ns >= matched_sop_ns[first + 1])
        fail($sformatf("bench: record queue round %0d: the 15th header was decided after the crop had left", round));
    end
    bank_free_bound_cycles = 0;
  endtask

  //==========================================================================================================
  // Worst operating traffic (D1, D5): SLOTS single-line cells on every other line at the fastest line rate, so
  // bursts of SLOTS closures 128 cycles apart, for the whole run. Every path reads eight nodes. The cells of a
  // burst share one width, whose area picks a pair of classes, and Mxx of channel 0 picks one of the pair, so that
  // a record read back from the moment ring with a wrong word changes its class. Records are
  // headers alone, and those beyond the east bus rate are dropped and counted. New objects take whichever slot
  // has its bank back from the last decisions, which the model cannot time, so records are matched without
  // their slot.

  task automatic test_traffic();
    sdu_plan plan;
    logic [47:0] nodes[$];
    int bursts;
    int pitch;
    int width;
    int base;
    standard_setup(1, 1'b0, 700.0);
    nodes.push_back(split(20, 3, 1, 2));
    nodes.push_back(split(20, 2, 3, 4));
    nodes.push_back(split(20, 4, 5, 6));
    for (int k = 0; k < 4; k++)
      nodes.push_back(split(3, 100000, 7 + 10 * k, 12 + 10 * k));
    for (int k = 0; k < 8; k++) begin
      base = 7 + 5 * k;
      for (int n = 0; n < 4; n++)
        nodes.push_back(split(21, 1000, base + n + 1, base + n + 1));
      nodes.push_back(leaf((k / 2 + k % 2) % 4));
    end
    load_tree(nodes);
    spi_write1(ADDRESS_IRQ_STATUS, 32'hff);
    spi_write1(ADDRESS_IRQ_ENABLE, 32'h80);
    labeler.slot_choice_open = 1'b1;
    records_may_drop = 1'b1;
    closure_irq_watched = 1'b1;

    plan = new();
    pitch = 64 / slots;
    bursts = 200;
    for (int b = 0; b < bursts; b++) begin
      width = 1 + b % 4;
      for (int i = 0; i < slots; i++)
        plan.add_run(2 * b, pitch * i + 1, width, 0, b + i);
    end
    void'(plan.at(2 * bursts));
    send_and_drain(plan, 64, 400000.0);
    closure_irq_watched = 1'b0;
    if (late_lines != 0 || moved_lines != 0)
      fail($sformatf("%0d lines left the driver late and %0d missed their 64-cycle END slot", late_lines, moved_lines));

    // a record dropped whole counts no crop drop, and the model cannot tell which dropped records had a bank
    check_counters(12'hfef);
    check_irq_status({record_drops_seen > 0, 6'd0}, 7'h7f);
    if (counter_read[COUNT_CROP_DROPS] > bursts * slots ||
        counter_read[COUNT_CROP_DROPS] < bursts * slots - counter_read[COUNT_RECORD_DROPS])
      fail($sformatf("worst traffic: CROP_DROPS reads %0d, expected %0d less at most the %0d dropped records",
                     counter_read[COUNT_CROP_DROPS], bursts * slots, counter_read[COUNT_RECORD_DROPS]));
    note($sformatf("%0d bursts of %0d closures: %0d decisions, %0d records dropped, %0d pulses checked", bursts, slots,
                   counter_read[COUNT_DECISIONS], counter_read[COUNT_RECORD_DROPS], pulses_checked));
    if (counter_read[COUNT_DECISIONS] != bursts * slots || breaking("traffic_decisions"))
      fail($sformatf("worst traffic: %0d decisions of %0d closures", counter_read[COUNT_DECISIONS], bursts * slots));
    $display("FIGURE closure_drops %0d", counter_read[COUNT_CLOSURE_DROPS]);
    $display("FIGURE record_drops %0d", counter_read[COUNT_RECORD_DROPS]);
    print_figure_decision();
  endtask

  //==========================================================================================================
  // Pulse width from the drop period at several phases, a stopped drop_phase, SORT_ENABLE: R11

  task automatic test_pulse();
    logic [31:0] value;
    real base;
    int period_cycles;
    drop_period_after_reset();
    standard_setup(500, 1'b0, 1300.0);
    set_width(2);
    load_leaf_tree(2);
    wait_until_ns($realtime + 4000.0);
    base = $realtime;
    for (int i = 0; i < 5; i++) begin
      wait_until_ns(base + i * (6000.0 + 260.0));
      send_and_drain(small_cell(12 + 8 * i, i), 64, 20000.0);
    end
    expect_register(ADDRESS_DROP_PERIOD, int'($floor(1300.0 / period_ns)), 32'hfffffffe, "drop period of 1300 ns");

    set_width(0);
    expect_register(ADDRESS_PULSE_WIDTH, 1, 32'hffffffff, "pulse width 0");
    send_and_drain(small_cell(20, 9), 64, 20000.0);
    set_width(2);

    // drop_phase stops: DROP_LOST, and pulses keep the last period
    drop_running = 1'b0;
    wait_until_ns($realtime + 5000.0);
    expect_register(ADDRESS_STATUS, 32'h10, 32'h10, "DROP_LOST while drop_phase is stopped");
    if (irq !== 1'b1)
      fail("irq low with DROP_LOST set and enabled");
    send_and_drain(small_cell(40, 10), 64, 20000.0);
    check_irq_status(7'h02, 7'h7f);

    // a new period once drop_phase is back
    start_drop_phase(900.0, $realtime + 100.0);
    wait_until_ns($realtime + 5000.0);
    expect_register(ADDRESS_STATUS, 32'h00, 32'h10, "DROP_LOST after drop_phase is back");
    period_cycles = int'($floor(900.0 / period_ns));
    spi_read1(ADDRESS_DROP_PERIOD, value);
    if (value != period_cycles && value != period_cycles + 1)
      fail($sformatf("DROP_PERIOD reads %0d with a 900 ns drop period", value));
    send_and_drain(small_cell(8, 11), 64, 20000.0);

    // no pulses while sorting is off, records still go
    set_control(1'b0, 1'b0, 1'b0);
    send_and_drain(small_cell(50, 12), 64, 20000.0);
    set_control(1'b1, 1'b0, 1'b0);

    // fifteen periods
    set_width(15);
    send_and_drain(small_cell(25, 13), 64, 40000.0);

    check_counters(12'hfff);
    print_figure_decision();
  endtask

  // A DROP_LOST interrupt comes this many cycles before or after its bound, for the synchronizer, the edge
  // detector and the status and irq registers
  localparam int LOSS_EARLY_CYCLES = 2;
  localparam int LOSS_LATE_CYCLES = 10;

  task automatic expect_drop_period(input int low, input int high, input string what);
    logic [31:0] value;
    spi_read1(ADDRESS_DROP_PERIOD, value);
    if (value < low || value > high)
      fail($sformatf("%0s: DROP_PERIOD reads %0d, expected %0d to %0d", what, value, low, high));
  endtask

  task automatic expect_drop_lost(input bit wanted, input string what);
    logic [31:0] value;
    spi_read1(ADDRESS_STATUS, value);
    if (value[4] !== wanted)
      fail($sformatf("%0s: STATUS.DROP_LOST reads %b, expected %b", what, value[4], wanted));
  endtask

  // With DROP_LOST alone enabled, irq rises once, twice the period in use after from_ns, and not before
  task automatic expect_loss_irq(input real from_ns, input int period_cycles, input string what);
    real bound_ns;
    real early_ns;
    real late_ns;
    bound_ns = from_ns + 2.0 * period_cycles * period_ns;
    early_ns = bound_ns - LOSS_EARLY_CYCLES * period_ns;
    late_ns = bound_ns + LOSS_LATE_CYCLES * period_ns;
    wait_until_ns(late_ns + period_ns);
    foreach (irq_rises[i])
      if (irq_rises[i] >= early_ns && irq_rises[i] < late_ns)
        note($sformatf("%0s: irq rose %0.1f cycles after it", what, cycles_of(irq_rises[i] - from_ns)));
    if (irq_rises_between(from_ns, early_ns) != 0 || irq_rises_between(early_ns, late_ns) != 1)
      fail($sformatf("%0s: irq rose %0d times before %0d cycles and %0d times from then to %0d cycles, expected once, with DROP_LOST",
                     what, irq_rises_between(from_ns, early_ns), 2 * period_cycles - LOSS_EARLY_CYCLES,
                     irq_rises_between(early_ns, late_ns), 2 * period_cycles + LOSS_LATE_CYCLES));
  endtask

  // DROP_PERIOD from rst_n on, with drop_phase rising every 8,008 cycles (58.2 us), more than twice the 2,750
  // cycles in use after reset. The loss test uses 2,750 until the second edge, so DROP_LOST sets 5,500 cycles
  // after reset and again after the first edge, and each edge clears it. The interval from the first edge is
  // taken whatever its length, so from the second edge DROP_PERIOD reads 8,008, no loss is flagged, and a pulse
  // of width 2 lasts 16,016 cycles. The generator then steps to 33 cycles and on to 1,100, and the period must
  // follow it. A reset ends the case.
  task automatic drop_period_after_reset();
    real first_edge_ns;
    real second_edge_ns;
    real quiet_ns;
    int edges;
    start_drop_phase(8008.0 * period_ns, reset_release_ns + 6000.0 * period_ns);
    sacrificial_line();
    configure(1'b1, 1'b0, 500, 2);
    spi_write1(ADDRESS_IRQ_ENABLE, 32'h02);
    load_leaf_tree(2);
    if ($realtime > reset_release_ns + 5000.0 * period_ns)
      fail("bench: the drop period case was set up too late");

    // no edge since reset
    expect_loss_irq(reset_release_ns, DROP_PERIOD_START, "no drop_phase edge after reset");
    expect_drop_lost(1'b1, "5,500 cycles after reset with no drop_phase edge");
    expect_drop_period(DROP_PERIOD_START, DROP_PERIOD_START, "before the first drop_phase edge");

    // first edge: the loss ends, and the loss test still uses 2,750
    while (drop_edges.size() == 0)
      wait_cycles(20);
    first_edge_ns = drop_edges[0];
    wait_until_ns(first_edge_ns + 100.0 * period_ns);
    expect_drop_lost(1'b0, "after the first drop_phase edge");
    spi_write1(ADDRESS_IRQ_STATUS, 32'h02);
    expect_loss_irq(first_edge_ns, DROP_PERIOD_START, "after the first drop_phase edge, the next one 8,008 cycles on");
    expect_drop_period(DROP_PERIOD_START, DROP_PERIOD_START, "after one drop_phase edge");

    // second edge on: 8,008, no loss, and a pulse of two periods
    second_edge_ns = first_edge_ns + 8008.0 * period_ns;
    wait_until_ns(second_edge_ns + 100.0 * period_ns);
    expect_drop_period(8007, 8009, "from the second drop_phase edge, 8,008 cycles apart");
    expect_drop_lost(1'b0, "after the second drop_phase edge");
    spi_write1(ADDRESS_IRQ_STATUS, 32'h02);
    quiet_ns = $realtime;
    fork
      send_and_drain(small_cell(20, 3), 64, 200000.0);
      begin
        wait_until_ns(second_edge_ns + 6000.0 * period_ns);
        expect_drop_lost(1'b0, "6,000 cycles after the second drop_phase edge, 8,008 cycles apart");
        wait_until_ns(second_edge_ns + 8108.0 * period_ns);
        expect_drop_period(8007, 8009, "after three drop_phase edges, 8,008 cycles apart");

        // the edge after the next comes 33 cycles on
        drop_period_ns = 33.0 * period_ns;
        edges = drop_edges.size();
      end
    join
    while (drop_edges.size() < edges + 12)
      wait_cycles(20);
    if (irq_rises_between(quiet_ns, $realtime) != 0)
      fail($sformatf("irq rose %0d times with DROP_LOST alone enabled after the second drop_phase edge",
                     irq_rises_between(quiet_ns, $realtime)));
    expect_drop_period(32, 34, "drop_phase every 33 cycles");

    // 33 to 1,100 cycles without a stop
    edges = drop_edges.size();
    drop_period_ns = 1100.0 * period_ns;
    while (drop_edges.size() < edges + 4)
      wait_cycles(20);
    wait_until_ns(drop_edges[$] + 1000.0 * period_ns);
    expect_drop_period(1099, 1101, "a drop_phase generator gone from 33 to 1,100 cycles");
    expect_drop_lost(1'b0, "1,000 cycles after an edge of a generator gone from 33 to 1,100 cycles");
    send_and_drain(small_cell(30, 4), 64, 60000.0);
    check_counters(12'hfff);

    // the run goes on from a reset with drop_phase stopped, as from power-up
    drop_running = 1'b0;
    wait_cycles(10);
    assert_reset();
    #(RESET_NS);
    release_reset();
    wait_cycles(20);
  endtask

  //==========================================================================================================
  // Line errors, each followed by good lines: R9

  task automatic test_errors();
    sdu_plan plan;
    sdu_west_item item;
    bit [15:0] words[$];
    real slot_ns;
    standard_setup(500, 1'b0, 1000.0);
    load_leaf_tree(1);
    slot_ns = 128.0 * period_ns;
    send_and_drain(small_cell(10, 1), 128, 20000.0);

    // malformed runs inside lines of a good cell
    // malformed runs inside lines of two good cells; the run after each is judged against the accepted run before
    words = {header_word(5, 3), pixel_word(5, 0, 2), pixel_word(6, 0, 2), pixel_word(7, 0, 2), header_word(62, 4),
             16'h0101, 16'h0101, 16'h0101, 16'h0101, header_word(9, 2), pixel_word(9, 0, 3), pixel_word(10, 0, 3), 16'h0000};
    west_line(words, $realtime + 50.0);
    words = {header_word(5, 3), pixel_word(5, 1, 2), pixel_word(6, 1, 2), pixel_word(7, 1, 2), header_word(7, 2),
             16'h0202, 16'h0202, header_word(9, 2), pixel_word(9, 1, 3), pixel_word(10, 1, 3), 16'h0000};
    west_line(words, $realtime + 50.0 + slot_ns);
    words = {16'h0000};
    west_line(words, $realtime + 50.0 + 2.0 * slot_ns);
    wait_west_idle();

    // framing errors: a word that is no header, header bits 14:12, a zero pixel word
    words = {header_word(30, 2), 16'h0303, 16'h0303, 16'h0123, header_word(40, 1), 16'h0404, 16'h0000};
    west_line(words, $realtime + 50.0);
    words = {header_word(30, 2) | 16'h1000, 16'h0303, 16'h0303, 16'h0000};
    west_line(words, $realtime + 50.0 + slot_ns);
    words = {header_word(40, 3), 16'h0505, 16'h0000};
    west_line(words, $realtime + 50.0 + 2.0 * slot_ns);
    words = {header_word(40, 2), pixel_word(40, 0, 3), pixel_word(41, 0, 3), 16'h0000};
    west_line(words, $realtime + 50.0 + 2.0 * slot_ns);
    words = {header_word(40, 2), pixel_word(40, 1, 3), pixel_word(41, 1, 3), 16'h0000};
    west_line(words, $realtime + 50.0 + 3.0 * slot_ns);
    words = {16'h0000};
    west_line(words, $realtime + 50.0 + 4.0 * slot_ns);
    wait_west_idle();

    // a line past 66 words, a dropped END that makes one, and a dropped END that joins two legal lines
    words.delete();
    words.push_back(header_word(0, 64));
    for (int i = 0; i < 64; i++)
      words.push_back(pixel_word(i, 0, 4));
    words.push_back(header_word(1, 10));
    repeat (10) words.push_back(16'h0606);
    words.push_back(16'h0000);
    west_line(words, $realtime + 50.0);
    words.delete();
    words.push_back(header_word(0, 40));
    for (int i = 0; i < 40; i++)
      words.push_back(pixel_word(i, 0, 5));
    words.push_back(header_word(10, 30));
    for (int i = 0; i < 30; i++)
      words.push_back(pixel_word(i, 1, 5));
    words.push_back(16'h0000);
    west_line(words, $realtime + 50.0 + 2.0 * slot_ns);
    words.delete();
    words.push_back(header_word(0, 40));
    for (int i = 0; i < 40; i++)
      words.push_back(pixel_word(i, 0, 6));
    words.push_back(header_word(50, 10));
    for (int i = 50; i < 60; i++)
      words.push_back(pixel_word(i, 0, 7));
    words.push_back(16'h0000);
    west_line(words, $realtime + 50.0 + 4.0 * slot_ns);
    words = {16'h0000};
    west_line(words, $realtime + 50.0 + 6.0 * slot_ns);
    wait_west_idle();

    // a zero word among the pixels of a malformed run ends the line
    drain(20000.0);
    words = {header_word(60, 8), 16'h0101, 16'h0000, header_word(3, 1), 16'h0303, 16'h0000};
    west_line(words, $realtime + 50.0);
    words = {16'h0000};
    west_line(words, $realtime + 50.0 + slot_ns);
    wait_west_idle();

    // pix_valid stuck high for 300 words
    words.delete();
    words.push_back(header_word(20, 2));
    repeat (302) words.push_back(16'h0101);
    words.push_back(16'h0000);
    west_line(words, $realtime + 50.0);
    wait_west_idle();

    // good lines with pix_valid gaps inside them, and a good cell after all
    plan = small_cell(30, 8);
    for (int n = 0; n < 3; n++) begin
      plan.line[n].words(words);
      item = new(words, $realtime + 50.0 + n * slot_ns);
      item.idle_before[1] = 3;
      item.idle_before[words.size() - 1] = 5;
      west_item(item);
    end
    words = {16'h0000};
    west_line(words, $realtime + 50.0 + 3.0 * slot_ns);
    drain(20000.0);
    send_and_drain(small_cell(50, 9), 128, 30000.0);

    check_counters(12'hfff);
    check_irq_status(7'h04, 7'h7f);
    if (irq !== 1'b1)
      fail("irq low with LOST_LINE set and enabled");
    spi_write1(ADDRESS_IRQ_STATUS, 32'h04);
    check_irq_status(7'h00, 7'h7f);
    if (irq !== 1'b0)
      fail("irq high after LOST_LINE was cleared");

    fill_fifo_exactly();

    // empty lines back to back fill the FIFO: each is taken or counted lost, and good lines follow once it drains
    clear_counters();
    for (int n = 0; n < 200; n++)
      west_line('{16'h0000}, $realtime);
    wait_west_idle();
    wait_until_ns($realtime + 200.0 * 64.0 * period_ns);
    send_and_drain(small_cell(40, 10), 64, 30000.0);
    check_counters(12'h7fe);
    if (counter_read[COUNT_LOST_LINES] == 0 ||
        counter_read[COUNT_LOST_LINES] + counter_read[COUNT_LINES] != receiver.lines - baseline[COUNT_LINES])
      fail($sformatf("a full FIFO: %0d lines taken and %0d lost of %0d", counter_read[COUNT_LINES],
                     counter_read[COUNT_LOST_LINES], receiver.lines - baseline[COUNT_LINES]));

    fifo_release_burst();
    send_and_drain(small_cell(30, 11), 64, 30000.0);
    check_counters(12'hfff);
    dense_lines_back_to_back();
    check_counters(12'hfff);
    print_figure_decision();
  endtask

  // Three of the densest lines back to back after an idle bus, with pix_valid high at every pix_clk edge: lines of
  // 66 words (31 single pixels at x = 0, 2 to 60 and a pair at 62 and 63), then lines of 65 words (32 single
  // pixels, at odd x, even x, odd x). Their ENDs come 90.75 and 89.4 cycles apart, slower than the line rate, so
  // every line must be carried. The objects close on an empty line well after them.
  task automatic dense_lines_back_to_back();
    sdu_plan plan;
    bit [15:0] words[$];
    int chip_before;
    int model_before;
    real from_ns;
    logic [31:0] value;
    string what;
    for (int kind = 0; kind < 2; kind++) begin
      what = kind == 0 ? "three 66-word lines back to back" : "three 65-word lines back to back";
      spi_write1(ADDRESS_IRQ_STATUS, 32'h7f);
      read_counter(COUNT_LOST_LINES, chip_before, model_before);
      wait_cycles(200);
      plan = new();
      for (int n = 0; n < 3; n++) begin
        if (kind == 0) begin
          for (int x = 0; x <= 60; x += 2)
            plan.add_run(n, x, 1, n, 240 + n);
          plan.add_run(n, 62, 2, n, 240 + n);
        end
        else begin
          for (int x = n % 2 == 0 ? 1 : 0; x < LINE_PIXELS; x += 2)
            plan.add_run(n, x, 1, n, 243 + n);
        end
      end
      from_ns = $realtime;
      if (irq !== 1'b0)
        fail($sformatf("%0s: irq high before the lines", what));
      for (int n = 0; n < 3; n++) begin
        plan.line[n].words(words);
        if (words.size() != 66 - kind)
          fail($sformatf("bench: %0s has a line of %0d words", what, words.size()));
        west_line(words, from_ns);
      end
      wait_west_idle();
      west_line('{16'h0000}, $realtime + 300.0 * period_ns);
      drain(60000.0);
      expect_counter_step(COUNT_LOST_LINES, chip_before, model_before, what);
      spi_read1(ADDRESS_IRQ_STATUS, value);
      if (value[IRQ_LOST_LINE] !== 1'b0 || irq_rises_between(from_ns, $realtime) != 0)
        fail($sformatf("%0s: IRQ_STATUS.LOST_LINE reads %b and irq rose %0d times", what, value[IRQ_LOST_LINE],
                       irq_rises_between(from_ns, $realtime)));
    end
  endtask

  // Words leave the FIFO only as the emitter passes them, and an END only with column 63 of its line, which
  // waits for the next line's labeling. After an empty line and an idle bus the FIFO holds that END alone.
  // 140 END words sent back to back take 191 cycles. Emission frees the held END about 19 cycles after the
  // first of them and one END every 64 cycles after, so 127 + 3 lines are taken and the last 10 are lost.
  task automatic fifo_release_burst();
    logic [31:0] words[$];
    clear_counters();
    pixel_words_dropped = 1'b1;
    for (int n = 0; n < 140; n++)
      west_line('{16'h0000}, $realtime);
    wait_west_idle();
    pixel_words_dropped = 1'b0;
    wait_until_ns($realtime + 140.0 * 64.0 * period_ns);
    spi_read(ADDRESS_COUNTERS, COUNTERS, words);
    if (words[COUNT_LOST_LINES] != 10 || words[COUNT_LINES] != 130 || breaking("fifo_release_burst"))
      fail($sformatf("140 END words back to back after an idle bus: %0d lines taken and %0d lost, expected 130 and 10",
                     words[COUNT_LINES], words[COUNT_LOST_LINES]));
    note($sformatf("140 END words back to back: %0d lines taken, %0d lost", words[COUNT_LINES], words[COUNT_LOST_LINES]));
    spi_write1(ADDRESS_IRQ_STATUS, 32'h04);
    clear_counters();
  endtask

  // One-pixel lines at x = 0 sent back to back, far faster than the line rate, so that emission trails and
  // frees three words at each line boundary. Between boundaries the FIFO holds a known count, and we fill it to
  // exactly 128 words, then send a line whose END would be the 129th word and a line that again fills it exactly.
  task automatic fill_fifo_exactly();
    bit [15:0] words[$];
    real first_ns;
    int lost;
    int lines;
    clear_counters();
    receiver.judge_fill = 1'b1;
    receiver.fill_ambiguities = 0;
    lost = receiver.lost_lines;
    lines = receiver.lines;

    // the emitter then waits at x = 63 of an empty line, with its END alone in the FIFO
    west_line('{16'h0000}, $realtime + 50.0);
    wait_west_idle();
    wait_cycles(300);

    // 137 words in 45 lines after the held END. Three line boundaries free 10 words, so the last END is the
    // 128th word in the FIFO.
    first_ns = pix_edge_at_or_after($realtime + 50.0);
    for (int y = 0; y < 45; y++) begin
      words = {header_word(0, (y == 0 || y == 44) ? 2 : 1), pixel_word(0, y, 12)};
      if (y == 0 || y == 44)
        words.push_back(pixel_word(1, y, 12));
      words.push_back(16'h0000);
      west_line(words, first_ns);
    end

    // The fourth boundary leaves 125 words, so the next line's END would be the 129th and the line is lost. The
    // line after it fills the FIFO exactly again. They differ in area, so the record shows which one was kept.
    words = {header_word(0, 2), pixel_word(0, 45, 12), pixel_word(1, 45, 12), 16'h0000};
    west_line(words, first_ns + 1800.0);
    wait_west_idle();
    if (receiver.lost_lines - lost != 1 || receiver.lines - lines != 46)
      fail($sformatf("bench: the FIFO fill case expects 46 lines taken and 1 lost, the model gives %0d and %0d",
                     receiver.lines - lines, receiver.lost_lines - lost));
    words = {header_word(0, 1), pixel_word(0, 46, 12), 16'h0000};
    west_line(words, $realtime);
    wait_west_idle();
    if (receiver.lost_lines - lost != 1 || receiver.lines - lines != 47)
      fail($sformatf("bench: the FIFO fill case expects 47 lines taken and 1 lost, the model gives %0d and %0d",
                     receiver.lines - lines, receiver.lost_lines - lost));

    // an empty line closes the column object once emission has caught up, so that its stamp is not held back
    wait_until_ns(first_ns + 50.0 * 64.0 * period_ns);
    align_to_clocks();
    west_line('{16'h0000}, $realtime + 50.0);
    drain(40000.0);
    if (receiver.fill_ambiguities != 0)
      fail($sformatf("stimulus depends on timing: %0s", receiver.fill_ambiguity));
    receiver.judge_fill = 1'b0;
    check_counters(12'hfff);
    if (counter_read[COUNT_LOST_LINES] != 1)
      fail($sformatf("the FIFO fill case: LOST_LINES reads %0d, expected 1", counter_read[COUNT_LOST_LINES]));
    spi_write1(ADDRESS_IRQ_STATUS, 32'h04);
  endtask

  //==========================================================================================================
  // Each reset alone in traffic, at its minimum length, with an access right after, and all together

  task automatic test_resets();
    sdu_plan plan;
    bit [31:0] words[$];
    logic [31:0] readback[$];
    logic [31:0] value;
    real base;
    int delay_before;
    logic [47:0] nodes[$];
    standard_setup(3000, 1'b1, 1000.0);
    nodes.push_back(leaf(1));
    for (int n = 1; n < 4; n++)
      nodes.push_back({random.next(), random.next()} & 48'hfcff_ffff_ffff);
    load_tree(nodes);

    // rst_n alone: a crop on the bus, a pulse pending, cells open and a line on the west bus
    plan = new();
    plan.add_column(0, 4, 40, 3, 1);
    plan.add_column(2, 80, 5, 4, 2);
    plan.add_column(2, 80, 15, 4, 3);
    for (int y = 10; y < 16; y++)
      plan.add_run(y, 30, 30, y, 4);
    void'(plan.at(82));
    base = $realtime + 100.0;
    west_plan(plan, base, 64);
    wait_until_ns(base + 12.0 * 64.0 * period_ns + 20.0);
    if (assembling == null || pulses_idle())
      fail("bench: no record on the bus or no pulse pending when rst_n falls");
    reset_in_traffic(RESET_NS);
    wait_cycles(1);
    check_reset_values("right after rst_n in traffic");
    check_tree_kept(4, "after rst_n in traffic");
    configure(1'b1, 1'b0, 400, 1);
    drain(80000.0);

    // the pixel-path reset alone: a decision in flight stays, the line on the west bus is lost
    plan = new();
    plan.add_column(0, 4, 40, 3, 5);
    for (int y = 6; y < 10; y++) begin
      plan.add_run(y, 0, 20, y, 6);
      plan.add_run(y, 30, 20, y, 6);
    end
    base = $realtime + 100.0;
    west_plan(plan, base, 64);
    wait_until_ns(base + 6.0 * 64.0 * period_ns + 100.0 - 3175.0);
    spi_write1(ADDRESS_CONTROL, control_word(1'b1, 1'b1, 1'b0, 1'b0));
    pixel_words_dropped = 1'b1;
    receiver.reset();
    wait_west_idle();
    expect_register(ADDRESS_STATUS, 32'h20, 32'h20, "PIXEL_IN_RESET while the pixel path is held");
    expect_ebus_clock_running("while the pixel path is held");
    spi_write1(ADDRESS_CONTROL, control_word(1'b1, 1'b0, 1'b0, 1'b0));
    receiver.reset();
    pixel_words_dropped = 1'b0;
    plan = new();
    plan.add_run(0, 0, 40, 0, 7);
    for (int y = 1; y < 4; y++)
      plan.add_run(y, 20, 3, y, 8);
    void'(plan.at(4));
    west_plan(plan, $realtime + 5.0, 64);
    drain(60000.0);
    expect_register(ADDRESS_STATUS, 32'h00, 32'h20, "PIXEL_IN_RESET after the pixel path is back");
    check_counters(12'h001);

    // spi_csn alone: a write cut short is not written, the next frame right after works
    plan = new();
    plan.add_column(0, 20, 10, 3, 9);
    base = $realtime + 100.0;
    west_plan(plan, base, 64);
    spi_read1(ADDRESS_DROP_DELAY, value);
    delay_before = value;
    words = {32'd12345};
    spi_frame(8'h00, ADDRESS_DROP_DELAY, words, 0, readback, 32 + 20);
    expect_register(ADDRESS_DROP_DELAY, delay_before, 32'hffffffff, "DROP_DELAY after a cut write");
    set_width(2);
    expect_register(ADDRESS_PULSE_WIDTH, 2, 32'hffffffff, "PULSE_WIDTH written after a cut write");
    drain(60000.0);

    // everything at once: pixel-path reset on, then rst_n with spi_csn high
    spi_write1(ADDRESS_CONTROL, control_word(1'b1, 1'b1, 1'b0, 1'b0));
    pixel_words_dropped = 1'b1;
    plan = new();
    for (int y = 0; y < 8; y++)
      plan.add_run(y, 10, 40, y, 10);
    base = $realtime + 100.0;
    west_plan(plan, base, 64);
    wait_until_ns(base + 3.0 * 64.0 * period_ns + 20.0);
    reset_in_traffic(RESET_NS);
    wait_cycles(1);
    check_reset_values("right after rst_n with the pixel path held");
    configure(1'b1, 1'b0, 400, 1);
    drain(30000.0);
    send_and_drain(small_cell(20, 11), 64, 30000.0);
    check_counters(12'hfff);
    pixel_reset_abandons_objects();
    check_counters(12'hfff);
    print_figure_decision();
  endtask

  // A tree that sends the object of target to class 0 only when three of its features, from first on, are exactly
  // the model's, and any other object to class 1 or 2
  task automatic load_probe_tree(input sdu_plan target, input int first);
    logic [23:0] code[FEATURES];
    logic [47:0] nodes[$];
    plan_codes(target, code);
    nodes.push_back(split(20, 0, 4, 4));
    nodes.push_back(leaf(0));
    nodes.push_back(leaf(1));
    nodes.push_back(leaf(2));
    probe_chain(nodes, code, first, 3);
    load_tree(nodes);
  endtask

  // PIXEL_RESET while objects are open, with the bus idle so that the last line waits at column 63. The objects
  // that open after it must carry only their own pixels and lines: case A holds the new object's sums and x
  // moments, case B its height and y moments.
  task automatic pixel_reset_with_open_objects(input sdu_plan abandoned, input sdu_plan following, input string what);
    west_plan(abandoned, $realtime + 50.0, 64);
    wait_west_idle();
    wait_cycles(300);
    spi_write1(ADDRESS_CONTROL, control_word(1'b1, 1'b1, 1'b0, 1'b0));
    pixel_words_dropped = 1'b1;
    receiver.reset();
    labeler.pixel_reset();
    wait_cycles(100);
    spi_write1(ADDRESS_CONTROL, control_word(1'b1, 1'b0, 1'b0, 1'b0));
    receiver.reset();
    pixel_words_dropped = 1'b0;
    wait_cycles(100);
    send_plan(following, 64);
    drain(60000.0);
    if (matched_class.size() == 0 || matched_class[$] != 0)
      fail($sformatf("%0s: the record of the object after the pixel reset does not hold that object's own moments", what));
  endtask

  task automatic pixel_reset_abandons_objects();
    sdu_plan abandoned;
    sdu_plan following;
    sdu_plan target;

    // case A: a two-pixel object open in slot 0, then a four-pixel object of two lines
    abandoned = new();
    abandoned.add_run(1, 30, 2, 0, 230);
    abandoned.add_run(2, 30, 2, 1, 230);
    following = new();
    following.add_run(1, 50, 4, 0, 231);
    following.add_run(2, 50, 4, 1, 231);
    void'(following.at(4));
    target = new();
    target.add_run(0, 50, 4, 0, 231);
    target.add_run(1, 50, 4, 1, 231);
    load_probe_tree(target, 0);
    pixel_reset_with_open_objects(abandoned, following, "pixel reset, case A");

    // case B: objects open in slots 0 and 1, then a one-line object in slot 0 and a nine-line one in slot 1
    abandoned = new();
    abandoned.add_run(1, 29, 2, 0, 232);
    for (int y = 2; y < 6; y++) begin
      abandoned.add_run(y, 30, 1, y - 1, 232);
      abandoned.add_run(y, 53, 5, y - 2, 233);
    end
    following = new();
    following.add_run(2, 48, 5, 0, 234);
    target = new();
    for (int y = 0; y < 9; y++) begin
      following.add_run(3 + y, 22, 5, y, 235);
      target.add_run(y, 22, 5, y, 235);
    end
    void'(following.at(13));
    load_probe_tree(target, 3);
    pixel_reset_with_open_objects(abandoned, following, "pixel reset, case B");
  endtask

  //==========================================================================================================
  // Resets in each cycle of a transfer between clocks

  task automatic test_reset_sweep();
    sdu_plan plan;
    bit [15:0] words[$];
    logic [31:0] value;
    logic [31:0] unused[$];
    bit [31:0] frame_words[$];
    real base;
    real end_ns;
    int reset_delay;
    standard_setup(400, 1'b0, 1000.0);
    load_leaf_tree(1);
    spi_read1(ADDRESS_DROP_DELAY, value);

    // rst_n in each cycle of a line's crossing into clk
    for (int k = 0; k < 15; k++) begin
      words = {header_word(20, 3), 16'h0303, 16'h0303, 16'h0303, 16'h0000};
      base = $realtime + 100.0;
      west_line(words, base);
      end_ns = end_edge_ns(base, words.size());
      wait_until_ns(end_ns + k * period_ns);
      reset_in_traffic(RESET_NS);
      wait_cycles(4);
      set_control(1'b0, 1'b0, 1'b0);
      sacrificial_line();
      send_and_drain(small_cell(20 + k, k), 64, 20000.0);
    end
    spi_read1(ADDRESS_DROP_DELAY, value);
    reset_delay = value;

    // the pixel-path reset in each cycle of an empty line's crossing
    for (int k = -2; k < 13; k++) begin
      words = {16'h0000};
      base = $realtime + 3400.0;
      west_line(words, base);
      end_ns = end_edge_ns(base, 1);
      wait_until_ns(end_ns + k * period_ns - 3175.0);
      spi_write1(ADDRESS_CONTROL, control_word(1'b0, 1'b1, 1'b0, 1'b0));
      pixel_words_dropped = 1'b1;
      receiver.reset();
      spi_write1(ADDRESS_CONTROL, control_word(1'b0, 1'b0, 1'b0, 1'b0));
      receiver.reset();
      pixel_words_dropped = 1'b0;
      sacrificial_line();
      send_and_drain(small_cell(10 + k, 20 + k), 64, 20000.0);
    end
    check_counters(12'h001);

    // rst_n in each cycle of a write's hand-off into clk
    for (int k = -3; k < 11; k++) begin
      frame_words = {32'(777 + k)};
      base = $realtime;
      fork
        spi_frame(8'h00, ADDRESS_DROP_DELAY, frame_words, 0, unused);
        begin
          wait_until_ns(base + 3175.0 + k * period_ns);
          reset_in_traffic(RESET_NS);
        end
      join
      wait_cycles(4);
      expect_register(ADDRESS_DROP_DELAY, reset_delay, 32'hffffffff, $sformatf("DROP_DELAY after rst_n at cycle %0d", k));
    end
    set_delay(555);
    expect_register(ADDRESS_DROP_DELAY, 555, 32'hffffffff, "DROP_DELAY written after the sweep");

    // spi_csn raised in each cycle after a write's last bit lands the write
    for (int k = 0; k < 9; k++) begin
      frame_words = {32'(1 + k)};
      spi_frame(8'h00, ADDRESS_PULSE_WIDTH, frame_words, 0, unused, -1, SCLK_HALF_NS + k * period_ns);
      expect_register(ADDRESS_PULSE_WIDTH, 1 + k, 32'hffffffff, $sformatf("PULSE_WIDTH with spi_csn %0d cycles late", k));
    end
    frame_words = {32'd9};
    spi_frame(8'h00, ADDRESS_PULSE_WIDTH, frame_words, 0, unused, 63);
    expect_register(ADDRESS_PULSE_WIDTH, 9, 32'hffffffff, "PULSE_WIDTH after a write one bit short");
    print_figure_decision();
  endtask

  //==========================================================================================================
  // Register port: map, reset values, bursts, tree load and read-back, R14

  task automatic test_registers();
    logic [31:0] value;
    bit [31:0] words[$];
    logic [31:0] readback[$];
    logic [31:0] burst[$];
    logic [47:0] nodes[$];
    logic [47:0] node;
    int unmapped[$];
    probe_scan_chains();
    check_reset_values("after power-on");
    expect_register(ADDRESS_DROP_PERIOD, DROP_PERIOD_START, 32'hffffffff, "DROP_PERIOD before two drop_phase edges");
    expect_register(ADDRESS_STATUS, 32'h00, 32'h7f, "STATUS after reset");
    expect_register(ADDRESS_IRQ_STATUS, 32'h00, 32'hffffffff, "IRQ_STATUS after reset");
    spi_read(ADDRESS_COUNTERS, COUNTERS, burst);
    foreach (burst[i])
      if (burst[i] !== 0)
        fail($sformatf("counter %0d reads %0d after reset", i, burst[i]));

    // read-write registers
    spi_write1(ADDRESS_IRQ_ENABLE, 32'hffffffd5);
    expect_register(ADDRESS_IRQ_ENABLE, 32'hd5, 32'hffffffff, "IRQ_ENABLE");
    spi_write1(ADDRESS_DROP_DELAY, 5);
    expect_register(ADDRESS_DROP_DELAY, minimum_drop_delay(), 32'hffffffff, "DROP_DELAY below its minimum");
    spi_write1(ADDRESS_DROP_DELAY, 1000);
    expect_register(ADDRESS_DROP_DELAY, 1000, 32'hffffffff, "DROP_DELAY 1000");
    spi_write1(ADDRESS_DROP_DELAY, 32'hffffffff);
    expect_register(ADDRESS_DROP_DELAY, 32'hffffff, 32'hffffffff, "DROP_DELAY all ones");
    spi_write1(ADDRESS_PULSE_WIDTH, 0);
    expect_register(ADDRESS_PULSE_WIDTH, 1, 32'hffffffff, "PULSE_WIDTH 0");
    spi_write1(ADDRESS_PULSE_WIDTH, 32'h35);
    expect_register(ADDRESS_PULSE_WIDTH, 5, 32'hffffffff, "PULSE_WIDTH 0x35");
    spi_write1(ADDRESS_CONTROL, 32'hfffffeff & ~32'h2);
    expect_register(ADDRESS_CONTROL, 32'h005, 32'hffffffff, "CONTROL with every other bit written");

    // read-only and unmapped addresses
    spi_write1(ADDRESS_ID, 32'h0);
    spi_write1(ADDRESS_DROP_PERIOD, 32'h5);
    expect_register(ADDRESS_ID, 32'h53440100 + slots, 32'hffffffff, "ID after a write");
    expect_register(ADDRESS_DROP_PERIOD, DROP_PERIOD_START, 32'hffffffff, "DROP_PERIOD after a write");
    unmapped = '{16'h000a, 16'h000f, 16'h001d, 16'h0fff, 16'h1200, 16'h8000, 16'hffff};
    foreach (unmapped[i]) begin
      spi_write1(unmapped[i], 32'hffffffff);
      expect_register(unmapped[i], 0, 32'hffffffff, $sformatf("unmapped address %04h", unmapped[i]));
    end

    // burst read across the map
    spi_read(ADDRESS_ID, 10, burst);
    if (burst[0] !== 32'h53440100 + slots || burst[4] !== 32'hd5 || burst[5] !== 32'hffffff || burst[6] !== 5)
      fail($sformatf("burst read: %08h %08h %08h %08h", burst[0], burst[4], burst[5], burst[6]));

    // a word cut short by spi_csn is not written
    words = {32'h22};
    spi_frame(8'h00, ADDRESS_IRQ_ENABLE, words, 0, readback, 32 + 31);
    expect_register(ADDRESS_IRQ_ENABLE, 32'hd5, 32'hffffffff, "IRQ_ENABLE after a cut write");
    word_cut_after_31st_bit();
    word_cut_then_empty_frames();

    // tree load and read-back in bursts
    for (int n = 0; n < 16; n++) begin
      node = {random.next(), random.next()};
      node[41:40] = 2'b00;
      nodes.push_back(node);
    end
    load_tree(nodes);
    spi_read(ADDRESS_TREE, 32, readback);
    foreach (nodes[n])
      if (readback[2 * n] !== nodes[n][31:0] || readback[2 * n + 1] !== {16'd0, nodes[n][47:32]})
        fail($sformatf("tree node %0d reads %04h%08h, written %012h", n, readback[2 * n + 1], readback[2 * n], nodes[n]));
    spi_write1(ADDRESS_TREE + 2 * 200, 32'h12345678);
    spi_write1(ADDRESS_TREE + 2 * 200 + 1, 32'h0000abcd);
    spi_write1(ADDRESS_TREE + 2 * 200, 32'h87654321);
    spi_read(ADDRESS_TREE + 2 * 200, 2, readback);
    if (readback[0] !== 32'h12345678 || readback[1] !== 32'h0000abcd)
      fail($sformatf("tree node 200 reads %08h %08h after a low word alone", readback[1], readback[0]));

    // a write followed at once by spi_csn, then read at once
    spi_write1(ADDRESS_DROP_DELAY, 1234);
    expect_register(ADDRESS_DROP_DELAY, 1234, 32'hffffffff, "DROP_DELAY right after spi_csn rose");
    csn_at_last_edge();

    // counters clear on any write; IRQ_STATUS clears by ones
    sacrificial_line();
    configure(1'b1, 1'b0, 400, 1);
    load_leaf_tree(1);
    west_line('{16'h0123, 16'h0000}, $realtime + 20.0);
    wait_west_idle();
    wait_cycles(40);
    expect_register(ADDRESS_COUNTERS + COUNT_LOST_LINES, 1, 32'hffffffff, "LOST_LINES after a framing error");
    if (irq !== 1'b1)
      fail("irq low after a lost line");
    spi_write1(ADDRESS_COUNTERS + COUNT_LOST_LINES, 32'h5a5a);
    expect_register(ADDRESS_COUNTERS + COUNT_LOST_LINES, 0, 32'hffffffff, "LOST_LINES after a write");
    spi_write1(ADDRESS_IRQ_STATUS, 32'h7b);
    expect_register(ADDRESS_IRQ_STATUS, 32'h04, 32'hffffffff, "IRQ_STATUS after clearing other bits");
    spi_write1(ADDRESS_IRQ_STATUS, 32'h04);
    expect_register(ADDRESS_IRQ_STATUS, 32'h00, 32'hffffffff, "IRQ_STATUS after clearing its bit");
    if (irq !== 1'b0)
      fail("irq high with nothing pending");
    take_baseline();

    // a read of PULSE_WIDTH leaves it as written, whatever other register was written last
    set_width(5);
    set_delay(32'h503);
    expect_register(ADDRESS_PULSE_WIDTH, 32'd5, 32'hffffffff, "PULSE_WIDTH after a write elsewhere");
    expect_register(ADDRESS_PULSE_WIDTH, breaking("pulse_width_read") ? 32'd3 : 32'd5, 32'hffffffff,
                    "PULSE_WIDTH read again");
    set_width(1);

    // tree read during traffic: the walk waits at most a few cycles and stays right
    fork
      send_and_drain(small_cell(20, 3), 64, 60000.0);
      begin
        wait_until_ns($realtime + 4.0 * 64.0 * period_ns + (FIRST_SLOT_WORDS - 1) * pix_period_ns - 3175.0 + 400.0);
        spi_read(ADDRESS_TREE, 2, readback);
      end
    join
    if (readback[0] !== (leaf(1) & 48'hffffffff) || readback[1] !== (leaf(1) >> 32))
      fail($sformatf("tree node 0 reads %08h %08h during a walk", readback[1], readback[0]));

    record_queue_in_test_mode();

    // registers read zero while the core is in reset
    assert_reset();
    spi_read1(ADDRESS_ID, value);
    if (value !== 0)
      fail($sformatf("ID reads %08h while rst_n is low", value));
    #(RESET_NS);
    release_reset();
    check_reset_values("after rst_n");
    check_tree_kept(16, "after rst_n");
    print_figure_decision();
  endtask

  // spi_csn rising right after the last rising spi_sclk edge of a word. At the slow corner the SPI flops take
  // that edge 1.74 to 2.13 ns after the pin, through the pad, the test clock multiplexer and the SPI clock tree,
  // while the clear from spi_csn reaches the shift logic sooner. This simulation has no such delays, so we raise
  // spi_csn 2.2 ns before the edge, which is what the flops see when it rises with the edge at the pins. Rises 0
  // and 1 ns after the edge are the pin timing itself. Each write must land whole, and a read frame ended the
  // same way must write nothing, although its MOSI bits carry a word.
  task automatic csn_at_last_edge();
    real offsets[3];
    logic [31:0] readback[$];
    logic [31:0] enable_before;
    logic [31:0] delay_before;
    logic [47:0] node;
    bit [31:0] words[$];
    string when;
    offsets = '{-2.2, 0.0, 1.0};

    // nodes 120 to 123 hold known words first, since a read fetches the word after its last one
    words.delete();
    for (int n = 120; n < 124; n++) begin
      tree.node[n] = sdu_tree::leaf(n % 4);
      words.push_back(tree.node[n][31:0]);
      words.push_back({16'd0, tree.node[n][47:32]});
    end
    spi_write(ADDRESS_TREE + 2 * 120, words);
    foreach (offsets[k]) begin
      when = $sformatf("spi_csn rising %0.1f ns from the last rising spi_sclk edge", offsets[k]);

      // DROP_DELAY
      words = {32'(3000 + 111 * k)};
      spi_frame(8'h00, ADDRESS_DROP_DELAY, words, 0, readback, -1, SCLK_HALF_NS, CSN_HIGH_NS, 1'b1, offsets[k]);
      expect_register(ADDRESS_DROP_DELAY, 3000 + 111 * k, 32'hffffffff, $sformatf("DROP_DELAY written with %0s", when));

      // a tree node, whose high word writes it
      node = {16'(16'h2a5c + k), 32'h9c3e_5a17 ^ 32'(k)};
      node[41:40] = 2'b00;
      words.delete();
      words.push_back(node[31:0]);
      words.push_back({16'd0, node[47:32]});
      spi_frame(8'h00, ADDRESS_TREE + 2 * (120 + k), words, 0, readback, -1, SCLK_HALF_NS, CSN_HIGH_NS, 1'b1, offsets[k]);
      tree.node[120 + k] = node;
      spi_read(ADDRESS_TREE + 2 * (120 + k), 2, readback);
      if (readback[0] !== node[31:0] || readback[1] !== {16'd0, node[47:32]})
        fail($sformatf("tree node %0d written with %0s reads %04h%08h, written %012h", 120 + k, when, readback[1][15:0],
                       readback[0], node));

      // a read of IRQ_ENABLE, MOSI carrying a word that would set it and DROP_DELAY
      spi_read1(ADDRESS_IRQ_ENABLE, enable_before);
      spi_read1(ADDRESS_DROP_DELAY, delay_before);
      words = {32'h0000_0a5a};
      spi_frame(8'h80, ADDRESS_IRQ_ENABLE, words, 0, readback, -1, SCLK_HALF_NS, CSN_HIGH_NS, 1'b1, offsets[k]);
      expect_register(ADDRESS_IRQ_ENABLE, enable_before, 32'hffffffff, $sformatf("IRQ_ENABLE after a read frame ended with %0s", when));
      expect_register(ADDRESS_DROP_DELAY, delay_before, 32'hffffffff, $sformatf("DROP_DELAY after a read frame ended with %0s", when));
    end
    set_delay_mirror(3000 + 111 * 2);
  endtask

  // A burst write to IRQ_ENABLE and DROP_DELAY, cut after the 31st bit of its DROP_DELAY word, with spi_csn
  // rising after the falling spi_sclk edge that follows that bit. The next frame, a read or a write elsewhere,
  // must not complete the cut word with its own first bit, while the IRQ_ENABLE word before it stays written.
  task automatic word_cut_after_31st_bit();
    real rise_ns[3];
    logic [31:0] earlier[$];
    logic [31:0] unused[$];
    bit [31:0] words[$];
    string when;
    rise_ns = '{5.0, 25.0, 400.0};
    spi_read(ADDRESS_IRQ_ENABLE, 3, earlier);
    foreach (rise_ns[k]) begin
      for (int second_write = 0; second_write < 2; second_write++) begin
        when = $sformatf("a word cut after its 31st bit, spi_csn %0.0f ns after the falling edge, then a %0s frame",
                         rise_ns[k], second_write ? "write" : "read");
        words = {32'h0000_005a, 32'h0000_1770};
        spi_frame(8'h00, ADDRESS_IRQ_ENABLE, words, 0, unused, 32 + 32 + 31, SCLK_HALF_NS + rise_ns[k]);
        if (second_write)
          spi_write1(ADDRESS_PULSE_WIDTH, 32'd9);
        else
          expect_register(ADDRESS_IRQ_ENABLE, 32'h5a, 32'hffffffff, $sformatf("IRQ_ENABLE after %0s", when));
        expect_register(ADDRESS_DROP_DELAY, earlier[1], 32'hffffffff, $sformatf("DROP_DELAY after %0s", when));
        if (second_write) begin
          expect_register(ADDRESS_PULSE_WIDTH, 32'd9, 32'hffffffff, $sformatf("PULSE_WIDTH written by the frame after %0s", when));
          expect_register(ADDRESS_IRQ_ENABLE, 32'h5a, 32'hffffffff, $sformatf("IRQ_ENABLE after %0s", when));
        end

        // restore all three, so that each case starts from the same values
        words = {earlier[0], earlier[1], earlier[2]};
        spi_write(ADDRESS_IRQ_ENABLE, words);
      end
    end
    set_delay_mirror(earlier[1]);
  endtask

  // The same cut burst, followed by one to three empty frames, in which spi_csn falls and rises with no
  // spi_sclk edge, and then a read or a write elsewhere. Neither the empty frames nor the frame after them may
  // complete the cut word, however many frames have started since it was cut.
  task automatic word_cut_then_empty_frames();
    real rise_ns[2];
    real high_ns;
    logic [31:0] earlier[$];
    logic [31:0] unused[$];
    bit [31:0] words[$];
    string when;
    rise_ns = '{5.0, 400.0};
    spi_read(ADDRESS_IRQ_ENABLE, 3, earlier);
    foreach (rise_ns[k]) begin
      for (int empty = 1; empty <= 3; empty++) begin
        for (int second_write = 0; second_write < 2; second_write++) begin
          when = $sformatf("a word cut after its 31st bit, spi_csn %0.0f ns after the falling edge, %0s, then a %0s frame",
                           rise_ns[k], empty == 1 ? "one empty frame" : $sformatf("%0d empty frames", empty),
                           second_write ? "write" : "read");
          high_ns = CSN_HIGH_NS + 15.0 * (empty - 1);
          words = {32'h0000_005a, 32'h0000_1770};
          spi_frame(8'h00, ADDRESS_IRQ_ENABLE, words, 0, unused, 32 + 32 + 31, SCLK_HALF_NS + rise_ns[k], high_ns);
          repeat (empty)
            spi_empty_frame(high_ns);
          if (second_write)
            spi_write1(ADDRESS_PULSE_WIDTH, 32'd9);
          expect_register(ADDRESS_DROP_DELAY, earlier[1], 32'hffffffff, $sformatf("DROP_DELAY after %0s", when));
          expect_register(ADDRESS_IRQ_ENABLE, 32'h5a, 32'hffffffff, $sformatf("IRQ_ENABLE after %0s", when));
          if (second_write)
            expect_register(ADDRESS_PULSE_WIDTH, 32'd9, 32'hffffffff,
                            $sformatf("PULSE_WIDTH written by the frame after %0s", when));

          // restore all three
          words = {earlier[0], earlier[1], earlier[2]};
          spi_write(ADDRESS_IRQ_ENABLE, words);
        end
      end
    end
    set_delay_mirror(earlier[1]);
  endtask

  // In test mode scan_en holds the clock gates open. The record queue's entries load only through their gates, so
  // with scan_en high every entry takes the incoming record's value, and records that wait then leave changed. A
  // crop holds the east bus while 15 headers of different areas fill the queue behind it. Once the first header
  // is on the bus the chip goes into test mode for six cycles, with scan_en high in the middle two, and the
  // records are captured as they come, with sorting off. Each header that was still waiting must leave changed,
  // but for the newest, which the entries may have taken again. A second round, eight records further round the
  // queue, covers the entries that the first one leaves out. Test mode is entered and left while clk and the
  // divided east clock are low, so that no clock glitches, and in test mode the monitor takes a byte in every
  // cycle.
  // Scan probe. The RTL ties scan_out low, while in a scan-inserted netlist scan_en makes every flop shift, so
  // that the record queue case below would see the whole state scrambled, not its clock gates opened. In test
  // mode with scan_en high and ones on scan_in for longer than any chain, a netlist with chains shows them at
  // scan_out, and must show ones on all four at the end. The outputs and the model are not judged meanwhile, and
  // the chip is then reset as at power-up, so that the run goes on as from power-up on either kind of netlist.
  localparam int SCAN_PROBE_CYCLES = 8000;

  task automatic probe_scan_chains();
    bit moved;
    moved = 1'b0;
    outputs_checked = 1'b0;
    core_in_reset = 1'b1;
    @(negedge clk);
    while (ebus_clk !== 1'b0)
      @(negedge clk);
    #(0.1);
    test_mode = 1'b1;
    scan_in = breaking("scan_probe") ? 4'b0000 : 4'b1111;
    @(negedge clk);
    #(0.1);
    scan_en = 1'b1;
    for (int i = 0; i < SCAN_PROBE_CYCLES; i++) begin
      @(negedge clk);
      if (scan_out !== 4'b0000)
        moved = 1'b1;
    end
    if (moved && scan_out !== 4'b1111)
      fail($sformatf("scan probe: scan_out is %b after %0d cycles of ones on scan_in in test mode with scan_en high",
                     scan_out, SCAN_PROBE_CYCLES));
    scan_chains = moved;
    note($sformatf("scan probe: %0s", moved ? "scan_out moved, so the chip has scan chains" :
                   "scan_out stayed low, so the chip has no scan chains"));
    #(0.1);
    scan_en = 1'b0;
    scan_in = 4'b0000;
    @(negedge clk);
    #(0.1);
    test_mode = 1'b0;
    assert_reset();
    #(first_reset_ns);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    assert_reset();
    #(2.0 * period_ns);
    outputs_checked = 1'b1;
    #(first_reset_ns - 2.0 * period_ns);
    release_reset();
  endtask

  task automatic record_queue_in_test_mode();
    sdu_plan plan;
    sdu_decision headers[$];
    real base;
    real scan_ns;
    int first;
    int changed;
    int unchanged;
    if (scan_chains) begin
      note("record queue in test mode: not run, since scan_en shifts every flop of this netlist's scan chains");
      return;
    end
    for (int round = 0; round < 2; round++) begin
      set_control(1'b0, 1'b0, 1'b1);
      plan = new();
      plan.add_run(0, 40, 3, 0, 150 + round);
      for (int i = 0; i < 15; i++)
        plan.add_run(11 + 3 * i, 10, 1 + i, 0, 160 + i);
      void'(plan.at(57));
      first = matched_line.size();
      base = $realtime + 50.0;
      bank_free_bound_cycles = 120;
      west_plan(plan, base, 64);
      wait_until_ns(base + (FIRST_SLOT_WORDS - 1) * pix_period_ns + 4.0 * 64.0 * period_ns);
      set_control(1'b0, 1'b0, 1'b0);
      wait_west_idle();
      while (matched_line.size() == first)
        @(posedge clk);
      records_captured = 1'b1;
      wait_cycles(4);
      @(negedge clk);
      while (ebus_clk !== 1'b0)
        @(negedge clk);
      #(0.1);
      test_mode = 1'b1;
      east_every_cycle = 1'b1;
      east_gaps_allowed = 1'b1;
      repeat (2) @(negedge clk);
      #(0.1);
      scan_en = 1'b1;
      scan_ns = $realtime;
      repeat (2) @(negedge clk);
      #(0.1);
      scan_en = 1'b0;
      repeat (2) @(negedge clk);
      #(0.1);
      test_mode = 1'b0;
      east_every_cycle = 1'b0;
      wait_cycles(4);
      east_gaps_allowed = 1'b0;
      for (int i = 0; i < 2000 && captured.size() < 15; i++)
        @(posedge clk);
      records_captured = 1'b0;

      // the model's headers, in order
      headers.delete();
      while (expected.size() > 0)
        headers.push_back(expected.pop_front());
      drain(20000.0);
      bank_free_bound_cycles = 0;
      changed = 0;
      unchanged = 0;
      if (captured.size() != 15 || headers.size() != 15) begin
        fail($sformatf("record queue in test mode: %0d records captured and %0d decided, expected 15", captured.size(),
                       headers.size()));
      end
      else begin
        foreach (captured[i]) begin
          if (captured[i].data.size() != HEADER_BYTES)
            fail($sformatf("record queue in test mode: record %0d of %0d bytes", i, captured[i].data.size()));
          else if (!record_fits(captured[i], headers[i]) || captured[i].data[8] != headers[i].header_byte(8, 0, 0) ||
                   captured[i].data[9] != headers[i].header_byte(9, 0, 0))
            changed++;
          else if (captured[i].sop_ns > scan_ns && i < 14)
            unchanged++;
        end
        note($sformatf("record queue in test mode, round %0d: %0d of 15 headers left changed, %0d that waited unchanged",
                       round, changed, unchanged));
        if (unchanged != 0 || changed == 0 || breaking("queue_gates"))
          fail($sformatf("%0d records that waited while scan_en was high in test mode left unchanged: their gates did not open",
                         unchanged));
      end
      captured.delete();

      // eight headers move the next round's crop eight entries on
      if (round == 0) begin
        plan = new();
        for (int i = 0; i < 8; i++)
          plan.add_run(2 * i, 10, 1 + i, 0, 170 + i);
        void'(plan.at(16));
        send_and_drain(plan, 64, 40000.0);
      end
    end
    set_control(1'b1, 1'b0, 1'b0);
  endtask

  //==========================================================================================================
  // Memory BIST over SPI, with the SRAM faults that +sram_fault plants

  task automatic test_bist();
    logic [31:0] value;
    logic [31:0] readback[$];
    string planted;
    bit [31:0] wanted;
    int polls;
    wanted = 0;
    if ($value$plusargs("sram_fault=%s", planted) || $value$plusargs("sram_coupling=%s", planted)) begin
      for (int i = 0; i + 3 < planted.len(); i++) begin
        if (planted.substr(i, i + 3) == "tree")
          wanted[2] = 1'b1;
        if (planted.substr(i, i + 3) == "bank")
          for (int s = 0; s < slots; s++)
            wanted[3 + s] = 1'b1;
        if (i + 6 < planted.len() && planted.substr(i, i + 6) == "moments")
          wanted[1:0] = 2'b11;
      end
    end

    // refused unless the pixel path is held
    spi_write1(ADDRESS_CONTROL, control_word(1'b0, 1'b0, 1'b1, 1'b1));
    expect_register(ADDRESS_STATUS, 32'h08, 32'h0f, "BIST_START with the pixel path running");

    spi_write1(ADDRESS_CONTROL, control_word(1'b0, 1'b1, 1'b1, 1'b0));
    spi_write1(ADDRESS_CONTROL, control_word(1'b0, 1'b1, 1'b1, 1'b1));
    expect_register(ADDRESS_CONTROL, control_word(1'b0, 1'b1, 1'b1, 1'b0), 32'h1ff, "CONTROL while BIST runs");
    spi_read1(ADDRESS_STATUS, value);
    if (value[3:0] !== 4'b0001)
      fail($sformatf("STATUS %08h right after an accepted BIST_START, expected BIST_BUSY alone", value));
    if (value[0]) begin
      // a second start while BIST runs is refused
      spi_write1(ADDRESS_CONTROL, control_word(1'b0, 1'b1, 1'b1, 1'b1));
      spi_read1(ADDRESS_STATUS, value);
      if (value[3:0] !== (breaking("bist_refused") ? 4'b0001 : 4'b1001))
        fail($sformatf("STATUS %08h after a second BIST_START while BIST runs, expected BIST_BUSY and BIST_REFUSED", value));
      spi_read(ADDRESS_TREE, 2, readback);
      if (readback[0] != 0 || readback[1] != 0)
        fail($sformatf("tree reads %08h %08h during BIST", readback[1], readback[0]));
      spi_write(ADDRESS_TREE + 2, '{32'h5a5a5a5a, 32'h00005a5a});
    end
    note($sformatf("STATUS %08h after BIST_START", value));
    polls = 0;
    do begin
      spi_read1(ADDRESS_STATUS, value);
      polls++;
    end while (value[0] && polls < 400);
    if (value[1:0] != 2'b10 || value[3] != 1'b1)
      fail($sformatf("STATUS %08h after BIST, expected BIST_DONE and BIST_REFUSED from the second start", value));
    if (value[2] != (wanted != 0))
      fail($sformatf("BIST_FAIL is %b with faults %08h planted", value[2], wanted));
    expect_register(ADDRESS_BIST_RESULT, wanted, 32'hffffffff, "BIST_RESULT");
    check_irq_status(7'h01, 7'h01);
    spi_read(ADDRESS_TREE + 2, 2, readback);
    if (readback[0] == 32'h5a5a5a5a && readback[1] == 32'h00005a5a)
      fail("a tree write during BIST was taken");

    // the chip works after BIST
    set_control(1'b1, 1'b0, 1'b0);
    spi_write1(ADDRESS_IRQ_STATUS, 32'hff);
    load_leaf_tree(2);
    sacrificial_line();
    start_drop_phase(1000.0, $realtime + 50.0);
    set_delay(400);
    send_and_drain(small_cell(20, 1), 64, 30000.0);

    closure_queue_fill();
    print_figure_decision();
  endtask

  // The one way to fill the closure queue at SLOTS = 6: PIXEL_RESET cleared while BIST runs, so that lines reach
  // the labeler while no walk can start. Three lines of SLOTS single-line cells, each followed by an empty line,
  // give 3 SLOTS closures. The engine keeps two (a record buffer and a formed feature set) and the queue SLOTS,
  // and the rest are dropped and counted. The kept ones are decided after BIST from overwritten records, so
  // only their count and length are judged. The first group holds every bank until its records, so the later
  // groups open without one, and with export off the first group's records are headers alone: every object
  // counts one crop drop.
  task automatic closure_queue_fill();
    bit [15:0] words[$];
    logic [31:0] value;
    logic [31:0] count[$];
    int polls;
    int kept;
    int dropped;
    set_control(1'b0, 1'b0, 1'b0);
    spi_write1(ADDRESS_IRQ_STATUS, 32'hff);
    spi_write1(ADDRESS_IRQ_ENABLE, 32'hff);
    drain(20000.0);
    clear_counters();
    kept = slots + 2;
    dropped = 2 * slots - 2;
    records_unjudged = 1'b1;
    unjudged_records = 0;
    pixel_words_dropped = 1'b1;
    spi_write1(ADDRESS_CONTROL, control_word(1'b0, 1'b1, 1'b0, 1'b1));
    spi_write1(ADDRESS_CONTROL, control_word(1'b0, 1'b0, 1'b0, 1'b0));
    expect_register(ADDRESS_STATUS, 32'h01, 32'h21, "BIST running with the pixel path out of reset");
    west_line('{16'h0000}, $realtime);
    for (int k = 0; k < 3; k++) begin
      words.delete();
      for (int i = 0; i < slots; i++) begin
        words.push_back(header_word(1 + (64 / slots) * i, 1));
        words.push_back(pixel_word(1 + (64 / slots) * i, 0, k));
      end
      words.push_back(16'h0000);
      west_line(words, $realtime + (2 * k + 1) * 64.0 * period_ns);
      west_line('{16'h0000}, $realtime + (2 * k + 2) * 64.0 * period_ns);
    end
    wait_west_idle();
    polls = 0;
    do begin
      spi_read1(ADDRESS_STATUS, value);
      polls++;
    end while (value[0] && polls < 400);
    if (value[0])
      fail("BIST did not end");
    wait_cycles(3000);
    spi_read(ADDRESS_COUNTERS, COUNTERS, count);
    note($sformatf("closure queue filled during BIST: %0d records, %0d decisions, %0d closures dropped, %0d crop drops, %0d lines",
                   unjudged_records, count[COUNT_DECISIONS], count[COUNT_CLOSURE_DROPS], count[COUNT_CROP_DROPS],
                   count[COUNT_LINES]));
    if (unjudged_records != kept || count[COUNT_DECISIONS] != kept || count[COUNT_CLOSURE_DROPS] != dropped ||
        breaking("closure_drops"))
      fail($sformatf("closure queue filled during BIST: %0d records and %0d decisions, %0d closures dropped, expected %0d, %0d and %0d",
                     unjudged_records, count[COUNT_DECISIONS], count[COUNT_CLOSURE_DROPS], kept, kept, dropped));
    if (count[COUNT_LINES] != 6 || count[COUNT_LOST_LINES] != 0 || count[COUNT_CROP_DROPS] != 3 * slots ||
        count[COUNT_RECORD_DROPS] != 0 || count[COUNT_IGNORED_OBJECTS] != 0 || count[COUNT_RELEASED_SLOTS] != 0)
      fail($sformatf("closure queue filled during BIST: lines %0d, lost %0d, crop drops %0d, record drops %0d, ignored %0d, released %0d, expected 6, 0, %0d, 0, 0, 0",
                     count[COUNT_LINES], count[COUNT_LOST_LINES], count[COUNT_CROP_DROPS], count[COUNT_RECORD_DROPS],
                     count[COUNT_IGNORED_OBJECTS], count[COUNT_RELEASED_SLOTS], 3 * slots));
    closure_drops += dropped;
    closure_drop_flagged = 1'b1;
    check_irq_status(7'h00, 7'h00);
    spi_write1(ADDRESS_IRQ_STATUS, 32'h7f);
    if (irq !== 1'b1)
      fail("irq low with CLOSURE_DROP set and enabled");
    spi_write1(ADDRESS_IRQ_STATUS, 32'h80);
    closure_drop_flagged = 1'b0;
    check_irq_status(7'h00, 7'h7f);
    if (irq !== 1'b0)
      fail("irq high after CLOSURE_DROP was cleared");
    records_unjudged = 1'b0;
    pixel_words_dropped = 1'b0;
    clear_counters();
  endtask

  //==========================================================================================================
  // Features through the tree: probes that compare each feature against the model's exact code

  // Codes of the one object that a plan holds, its first run on line 0
  function automatic void plan_codes(sdu_plan plan, output logic [23:0] code[FEATURES]);
    sdu_object object;
    longint feature[FEATURES];
    longint intensity;
    longint x;
    longint y;
    object = new(0, 0, 0, 0);
    for (int n = 0; n < plan.size(); n++) begin
      if (plan.line[n].x.size() == 0)
        break;
      y = n;
      foreach (plan.line[n].x[r])
        for (int i = 0; i < plan.line[n].length[r]; i++) begin
          x = plan.line[n].x[r] + i;
          object.area++;
          for (int c = 0; c < 2; c++) begin
            intensity = c == 0 ? longint'(plan.line[n].pixel[r][i][7:0]) : longint'(plan.line[n].pixel[r][i][15:8]);
            object.moment[c][0] += intensity;
            object.moment[c][1] += x * intensity;
            object.moment[c][2] += y * intensity;
            object.moment[c][3] += x * x * intensity;
            object.moment[c][4] += x * y * intensity;
            object.moment[c][5] += y * y * intensity;
          end
        end
      object.height++;
    end
    form_features(object, feature);
    foreach (code[i])
      code[i] = float_code(feature[i]);
  endfunction

  // Two nodes a feature, the code itself and the code plus one, so that any other value leaves for class 1 or 2
  function automatic void probe_chain(ref logic [47:0] nodes[$], input logic [23:0] code[FEATURES], input int first,
                                      input int count);
    int at;
    int next;
    for (int j = 0; j < count; j++) begin
      at = nodes.size();
      next = j == count - 1 ? 1 : at + 2;
      nodes.push_back(sdu_tree::split((first + j) % FEATURES, code[(first + j) % FEATURES], 2, at + 1));
      nodes.push_back(sdu_tree::split((first + j) % FEATURES, code[(first + j) % FEATURES] + 24'd1, next, 3));
    end
  endfunction

  // A wide cell beside a narrow one, closing on the same line, so that one record comes back from the moment ring
  // while the engine is busy; large moments give products far above 2^27
  task automatic feature_probes();
    sdu_plan wide;
    sdu_plan narrow;
    sdu_plan both;
    logic [23:0] wide_code[FEATURES];
    logic [23:0] narrow_code[FEATURES];
    logic [47:0] nodes[$];
    int wide_area;
    int narrow_area;
    int height;
    height = 40;
    wide = new();
    narrow = new();
    both = new();
    wide.add_column(0, height, 2, 24, 5);
    narrow.add_column(0, height, 40, 11, 6);
    for (int y = 0; y < height; y++) begin
      both.add_run_values(y, 2, wide.line[y].pixel[0]);
      both.add_run_values(y, 40, narrow.line[y].pixel[0]);
    end
    void'(both.at(height));
    plan_codes(wide, wide_code);
    plan_codes(narrow, narrow_code);
    if (breaking("feature_probe"))
      wide_code[9] = wide_code[9] ^ 24'h000100;
    wide_area = 24 * height;
    narrow_area = 11 * height;

    // three features of each cell a tree, the root telling the cells apart by area
    for (int k = 0; k < 8; k++) begin
      nodes.delete();
      nodes.push_back(split(20, (wide_area + narrow_area) / 2, 10, 4));
      nodes.push_back(leaf(0));
      nodes.push_back(leaf(1));
      nodes.push_back(leaf(2));
      probe_chain(nodes, wide_code, 3 * k, 3);
      probe_chain(nodes, narrow_code, 3 * k, 3);
      load_tree(nodes);
      send_and_drain(both, 64, 60000.0);
      for (int i = matched_class.size() - 2; i < matched_class.size(); i++)
        if (i < 0 || matched_class[i] != 0)
          fail($sformatf("features %0d to %0d: a probe left for class %0d", 3 * k, 3 * k + 2, i < 0 ? -1 : matched_class[i]));
    end
  endtask

  // At SLOTS = 6 the closure queue cannot fill in operation, so no closure may have been dropped beyond the one
  // case that fills it on purpose
  task automatic expect_no_closure_drops();
    logic [31:0] value;
    spi_read1(ADDRESS_COUNTERS + COUNT_CLOSURE_DROPS, value);
    if (value != 32'(closure_drops - baseline[COUNT_CLOSURE_DROPS]) || breaking("closure_queue"))
      fail($sformatf("CLOSURE_DROPS reads %0d at the end of the run, expected %0d", value,
                     closure_drops - baseline[COUNT_CLOSURE_DROPS]));
    spi_read1(ADDRESS_IRQ_STATUS, value);
    if (value[IRQ_CLOSURE_DROP] != closure_drop_flagged)
      fail($sformatf("IRQ_STATUS.CLOSURE_DROP reads %b at the end of the run, expected %b", value[IRQ_CLOSURE_DROP],
                     closure_drop_flagged));
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "traffic": test_traffic();
      "latency": test_latency();
      "merge": test_merge();
      "queue": test_queue();
      "pulse": test_pulse();
      "errors": test_errors();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "registers": test_registers();
      "bist": test_bist();
      default: fail($sformatf("no test named %0s", test_name));
    endcase
  endtask

  //==========================================================================================================
  // Run

  initial begin
    clk = 1'b0;
    pix_clk = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'b0000;
    pix_valid = 1'b0;
    pix_data = 16'h0000;
    drop_phase = 1'b0;
    spi_sclk = 1'b0;
    spi_csn = 1'b0;
    spi_mosi = 1'b0;
    for (int k = 0; k < 4; k++) begin
      pulse_end_low[k] = 0.0;
      pulse_end_high[k] = 0.0;
      pulse_level[k] = 1'b0;
      pulse_long_reported[k] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pix_period_ns=%f", pix_period_ns));
    void'($value$plusargs("pix_phase_ns=%f", pix_origin_ns));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    void'($value$plusargs("first_reset_ns=%f", first_reset_ns));
    void'($value$plusargs("break=%s", broken_check));
    tree = new();
    receiver = new();
    receiver.broken_geometry = breaking("malformed_geometry");
    receiver.broken_release = breaking("fifo_release");
    receiver.core_ns = period_ns;
    receiver.pixel_ns = pix_period_ns;
    scheduler = new();
`ifdef SDU_S8
    scheduler.doublet_waste = 1'b1;
`endif
    random = new(32'(seed) * 32'd2654435761 + 32'd12345);
    labeler = new(slots, tree);
    started = 1'b1;
    fork
      run_clk();
      run_pix_clk();
      run_drop_phase();
      run_west();
      run_spi();
    join_none
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    $display("NOTE [%0s] clk period %0.4f ns, pix_clk period %0.3f ns", test_name, period_ns, pix_period_ns);
    power_up();
    run_test();
    if (rst_n && !core_in_reset)
      expect_no_closure_drops();
    if (max_pulse_error > 0.0 || pulses_checked > 0)
      $display("FIGURE pulse_error_cycles %0.3f", max_pulse_error);
    $display("NOTE [%0s] %0d errors, %0d pulses checked, %0d uncontended records", test_name, errors, pulses_checked,
             uncontended_records);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end
endmodule
