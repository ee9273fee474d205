// Stimulus plans, observed records and a repeatable random source for the testbench
package sdu_tb_pkg;
  import sdu_model_pkg::*;

  // Own generator, so that a reseeded $urandom changes nothing
  class sdu_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed;
    endfunction

    function int unsigned next();
      state = state * 32'd1664525 + 32'd1013904223;
      return state;
    endfunction

    function int below(int limit);
      return int'((next() >> 8) % limit);
    endfunction
  endclass

  function automatic bit [15:0] header_word(int x, int length);
    return {1'b1, 3'b000, 6'(x), 6'(length - 1)};
  endfunction

  // Pixel value of a planned cell; both channels are never zero together
  function automatic bit [15:0] pixel_word(int x, int y, int seed);
    int channel0;
    int channel1;
    channel0 = 16 + ((x * 37 + y * 11 + seed * 5) % 224);
    channel1 = 8 + ((x * 13 + y * 29 + seed * 7) % 240);
    return {8'(channel1), 8'(channel0)};
  endfunction

  class sdu_plan_line;
    int x[$];
    int length[$];
    bit [15:0] pixel[$][$];

    function void add_run(int first, int run_length, bit [15:0] values[$]);
      int at;
      at = x.size();
      foreach (x[i])
        if (x[i] > first && at == x.size())
          at = i;
      x.insert(at, first);
      length.insert(at, run_length);
      pixel.insert(at, values);
    endfunction

    // Runs must keep one background pixel between them
    function bit legal();
      foreach (x[i]) begin
        if (x[i] < 0 || x[i] + length[i] > LINE_PIXELS || length[i] < 1)
          return 1'b0;
        if (i > 0 && x[i] < x[i - 1] + length[i - 1] + 1)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    function void words(ref bit [15:0] out[$]);
      out.delete();
      foreach (x[i]) begin
        out.push_back(header_word(x[i], length[i]));
        foreach (pixel[i][j])
          out.push_back(pixel[i][j]);
      end
      out.push_back(16'h0000);
    endfunction

    function int word_count();
      int count;
      count = 1;
      foreach (x[i])
        count += 1 + length[i];
      return count;
    endfunction
  endclass

  // Lines of a stimulus, built from cells
  class sdu_plan;
    sdu_plan_line line[$];

    function sdu_plan_line at(int number);
      sdu_plan_line fresh;
      while (line.size() <= number) begin
        fresh = new();
        line.push_back(fresh);
      end
      return line[number];
    endfunction

    function void add_run(int number, int first, int run_length, int y, int seed);
      bit [15:0] values[$];
      for (int i = 0; i < run_length; i++)
        values.push_back(pixel_word(first + i, y, seed));
      at(number).add_run(first, run_length, values);
    endfunction

    function void add_run_values(int number, int first, bit [15:0] values[$]);
      at(number).add_run(first, values.size(), values);
    endfunction

    // Round-ended cell: width grows by two a line up to its widest, then shrinks
    function void add_cell(int first_line, int height, int centre, int widest, int seed);
      int width;
      int from_edge;
      for (int y = 0; y < height; y++) begin
        from_edge = y < height - 1 - y ? y : height - 1 - y;
        width = 1 + 2 * from_edge;
        if (width > widest)
          width = widest;
        add_run(first_line + y, centre - width / 2, width, y, seed);
      end
    endfunction

    // Cell of constant width
    function void add_column(int first_line, int height, int first, int width, int seed);
      for (int y = 0; y < height; y++)
        add_run(first_line + y, first, width, y, seed);
    endfunction

    function int size();
      return line.size();
    endfunction
  endclass

  // One record as captured at the east pads
  class sdu_record;
    bit [7:0] data[$];
    real sop_ns;
    real eop_ns;

    function int slot();
      return int'(data[1][3:0]);
    endfunction

    function int closure_stamp();
      return int'({data[2], data[3], data[4]});
    endfunction

    function int decision_stamp();
      return int'({data[5], data[6], data[7]});
    endfunction

    function string describe();
      return $sformatf("header %02h %02h stamps %06h %06h area %0d height %0d origin %0d, %0d bytes", data[0], data[1],
                       closure_stamp(), decision_stamp(), {data[8], data[9]}, data[10], data[11], data.size());
    endfunction
  endclass

  // Words of one line for the west driver; idle cycles may precede any word
  class sdu_west_item;
    bit [15:0] word[$];
    int idle_before[$];
    real earliest_ns;

    function new(bit [15:0] words[$], real earliest);
      word = words;
      earliest_ns = earliest;
      foreach (word[i])
        idle_before.push_back(0);
    endfunction
  endclass

  // One SPI frame for the bench's SPI master process
  class sdu_spi_request;
    bit [7:0] command;
    int address;
    bit [31:0] write_words[$];
    int read_count;
    int stop_after_bits;
    real raise_after_ns;
    // spi_csn rises this far from the last rising spi_sclk edge instead, before it when negative
    bit raise_at_last_edge;
    real last_edge_offset_ns;
    real high_ns;
    logic [31:0] read_words[$];
    bit done;
  endclass

endpackage
