// Line receiver. The pix_clk side captures the west bus, checks the run format and writes accepted words into
// a 128-word flop FIFO, publishing only whole lines through a Gray line counter. That counter changes exactly
// eight pix_clk edges after a line's END word was launched, so the clk side can stamp each line with a fixed
// latency. The clk side serves the labeler's and emitter's read ports, returns the emitter's release pointer
// to the write side, and takes both sides through the pixel-path reset with a handshake.
module sdu_line_rx (
  input  logic        pix_clock,
  input  logic        async_reset_n,
  input  logic        test_mode,
  input  logic        pix_valid,
  input  logic [15:0] pix_data,
  input  logic        clock,
  input  logic        reset_n,
  input  logic        pixel_reset_request,
  output logic        pixel_in_reset,
  output logic        read_reset_n,
  input  logic [23:0] cycle_counter,
  output logic        line_available,
  output logic [23:0] line_stamp,
  input  logic        line_taken,
  input  logic [6:0]  header_address,
  output logic [16:0] header_word,
  input  logic [6:0]  pixel_address,
  output logic [15:0] pixel_word,
  input  logic [7:0]  release_pointer,
  output logic        count_lost_line,
  output logic        count_malformed_run
);

  localparam logic [6:0] LONGEST_LINE = 7'd66;
  localparam logic [16:0] END_MARKER = {1'b1, 16'h0000};

  typedef enum logic [1:0] {
    PARSE_DISCARD,
    PARSE_HEADER,
    PARSE_PIXEL,
    PARSE_SKIP
  } parse_state_t;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [7:0] binary_to_gray(input logic [7:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [2:0] gray3_increment(input logic [2:0] gray);
    logic [2:0] binary;
    binary[2] = gray[2];
    binary[1] = gray[2] ^ gray[1];
    binary[0] = gray[2] ^ gray[1] ^ gray[0];
    binary = binary + 3'd1;
    return binary ^ (binary >> 1);
  endfunction

  // Pixel-path reset handshake (clk)
  // The clk side enters reset at once and holds the pix side in reset until that side has acknowledged.
  // It leaves only after the pix side has left, so both pointers restart from zero together. Each side's
  // reset comes straight from one register, so it cannot pulse.
  logic request_active;
  logic path_hold;
  logic read_active;
  logic path_acknowledge_sync;

  assign request_active = pixel_reset_request & ~test_mode;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      path_hold <= 1'b0;
      read_active <= 1'b0;
    end else if (read_active) begin
      if (request_active) begin
        path_hold <= 1'b1;
        read_active <= 1'b0;
      end
    end else if (path_hold) begin
      if (path_acknowledge_sync && !request_active) begin
        path_hold <= 1'b0;
      end
    end else if (!path_acknowledge_sync) begin
      read_active <= 1'b1;
    end
  end

  assign pixel_in_reset = ~read_active;
  sdu_reset_mux u_read_reset_bypass (
    .reset_n_functional (read_active),
    .reset_n_test       (reset_n),
    .select_test        (test_mode),
    .reset_n_out        (read_reset_n)
  );

  // Pixel-side resets
  logic pix_chip_reset_n;
  logic path_hold_sync;
  logic pix_active;
  logic pix_reset_n;

  sdu_reset_sync u_pix_reset_sync (
    .clock      (pix_clock),
    .reset_n_in (async_reset_n),
    .test_mode  (test_mode),
    .reset_n_out(pix_chip_reset_n)
  );

  sdu_sync #(.WIDTH(1)) u_hold_sync (
    .clock  (pix_clock),
    .reset_n(pix_chip_reset_n),
    .d      (path_hold),
    .q      (path_hold_sync)
  );

  always_ff @(posedge pix_clock or negedge pix_chip_reset_n) begin
    if (!pix_chip_reset_n) begin
      pix_active <= 1'b0;
    end else begin
      pix_active <= ~path_hold_sync;
    end
  end

  sdu_reset_mux u_pix_reset_bypass (
    .reset_n_functional (pix_active),
    .reset_n_test       (pix_chip_reset_n),
    .select_test        (test_mode),
    .reset_n_out        (pix_reset_n)
  );

  sdu_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clock  (clock),
    .reset_n(reset_n),
    .d      (~pix_active),
    .q      (path_acknowledge_sync)
  );

  // West capture
  logic        capture_valid;
  logic [15:0] capture_data;

  always_ff @(posedge pix_clock or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= pix_valid;
    end
  end

  always_ff @(posedge pix_clock) begin
    capture_data <= pix_data;
  end

  // Release pointer from the clk side
  logic [7:0] released_gray;
  logic [7:0] released_gray_sync;
  logic [7:0] released_pix;

  sdu_sync #(.WIDTH(8)) u_release_sync (
    .clock  (pix_clock),
    .reset_n(pix_reset_n),
    .d      (released_gray),
    .q      (released_gray_sync)
  );

  always_ff @(posedge pix_clock or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      released_pix <= 8'd0;
    end else begin
      released_pix <= gray_to_binary(released_gray_sync);
    end
  end

  // Run parser
  parse_state_t parse_state;
  logic [5:0]   run_remaining;
  logic [6:0]   line_words;
  logic [6:0]   next_start;
  logic [7:0]   write_pointer;
  logic [7:0]   line_pointer;
  logic         write_enable;
  logic [6:0]   write_address;
  logic [16:0]  write_word;
  logic         commit;
  logic         lost_line;
  logic         malformed_run;

  parse_state_t parse_state_next;
  logic [5:0]   run_remaining_next;
  logic [6:0]   line_words_next;
  logic [6:0]   next_start_next;
  logic [7:0]   write_pointer_next;
  logic [7:0]   line_pointer_next;
  logic         write_enable_next;
  logic [16:0]  write_word_next;
  logic         commit_next;
  logic         lost_line_next;
  logic         malformed_run_next;

  logic         word_is_end;
  logic         word_is_header;
  logic [6:0]   header_end;
  logic         header_fits_line;
  logic [7:0]   fifo_used;
  logic         fifo_room;

  always_comb begin
    word_is_end = capture_data == 16'h0000;
    word_is_header = capture_data[15] && (capture_data[14:12] == 3'b000);
    header_end = {1'b0, capture_data[11:6]} + {1'b0, capture_data[5:0]};
    header_fits_line = (header_end <= 7'd63) && ({1'b0, capture_data[11:6]} >= next_start);
    fifo_used = write_pointer - released_pix;
    fifo_room = fifo_used != 8'd128;

    parse_state_next = parse_state;
    run_remaining_next = run_remaining;
    line_words_next = line_words;
    next_start_next = next_start;
    write_pointer_next = write_pointer;
    line_pointer_next = line_pointer;
    write_enable_next = 1'b0;
    write_word_next = {1'b0, capture_data};
    commit_next = 1'b0;
    lost_line_next = 1'b0;
    malformed_run_next = 1'b0;

    if (capture_valid) begin
      line_words_next = line_words + 7'd1;

      // Every error drops the partial line by returning the write pointer to the last committed line
      if (parse_state == PARSE_DISCARD) begin
        if (word_is_end) begin
          parse_state_next = PARSE_HEADER;
          line_words_next = 7'd0;
          next_start_next = 7'd0;
        end
      end else if (line_words == LONGEST_LINE) begin
        lost_line_next = 1'b1;
        write_pointer_next = line_pointer;
        parse_state_next = word_is_end ? PARSE_HEADER : PARSE_DISCARD;
        line_words_next = 7'd0;
        next_start_next = 7'd0;
      end else begin
        unique case (parse_state)
          PARSE_HEADER: begin
            if (word_is_end) begin
              line_words_next = 7'd0;
              next_start_next = 7'd0;
              if (fifo_room) begin
                write_enable_next = 1'b1;
                write_word_next = END_MARKER;
                write_pointer_next = write_pointer + 8'd1;
                line_pointer_next = write_pointer + 8'd1;
                commit_next = 1'b1;
              end else begin
                lost_line_next = 1'b1;
                write_pointer_next = line_pointer;
              end
            end else if (!word_is_header) begin
              lost_line_next = 1'b1;
              write_pointer_next = line_pointer;
              parse_state_next = PARSE_DISCARD;
            end else if (!header_fits_line) begin
              malformed_run_next = 1'b1;
              run_remaining_next = capture_data[5:0];
              parse_state_next = PARSE_SKIP;
            end else if (fifo_room) begin
              write_enable_next = 1'b1;
              write_word_next = {1'b1, capture_data};
              write_pointer_next = write_pointer + 8'd1;
              run_remaining_next = capture_data[5:0];
              next_start_next = header_end + 7'd2;
              parse_state_next = PARSE_PIXEL;
            end else begin
              lost_line_next = 1'b1;
              write_pointer_next = line_pointer;
              parse_state_next = PARSE_DISCARD;
            end
          end
          PARSE_PIXEL: begin
            if (word_is_end) begin
              lost_line_next = 1'b1;
              write_pointer_next = line_pointer;
              parse_state_next = PARSE_HEADER;
              line_words_next = 7'd0;
              next_start_next = 7'd0;
            end else if (fifo_room) begin
              write_enable_next = 1'b1;
              write_pointer_next = write_pointer + 8'd1;
              run_remaining_next = run_remaining - 6'd1;
              if (run_remaining == 6'd0) begin
                parse_state_next = PARSE_HEADER;
              end
            end else begin
              lost_line_next = 1'b1;
              write_pointer_next = line_pointer;
              parse_state_next = PARSE_DISCARD;
            end
          end
          default: begin
            if (word_is_end) begin
              lost_line_next = 1'b1;
              write_pointer_next = line_pointer;
              parse_state_next = PARSE_HEADER;
              line_words_next = 7'd0;
              next_start_next = 7'd0;
            end else begin
              run_remaining_next = run_remaining - 6'd1;
              if (run_remaining == 6'd0) begin
                parse_state_next = PARSE_HEADER;
              end
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge pix_clock or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      parse_state <= PARSE_DISCARD;
      run_remaining <= 6'd0;
      line_words <= 7'd0;
      next_start <= 7'd0;
      write_pointer <= 8'd0;
      line_pointer <= 8'd0;
      write_enable <= 1'b0;
      write_address <= 7'd0;
      commit <= 1'b0;
      lost_line <= 1'b0;
      malformed_run <= 1'b0;
    end else begin
      parse_state <= parse_state_next;
      run_remaining <= run_remaining_next;
      line_words <= line_words_next;
      next_start <= next_start_next;
      write_pointer <= write_pointer_next;
      line_pointer <= line_pointer_next;
      write_enable <= write_enable_next;
      write_address <= write_pointer[6:0];
      commit <= commit_next;
      lost_line <= lost_line_next;
      malformed_run <= malformed_run_next;
    end
  end

  always_ff @(posedge pix_clock) begin
    write_word <= write_word_next;
  end

  // FIFO storage
  logic [16:0] fifo_words [128];

  always_ff @(posedge pix_clock) begin
    if (write_enable) begin
      fifo_words[write_address] <= write_word;
    end
  end

  assign header_word = fifo_words[header_address];
  assign pixel_word = fifo_words[pixel_address][15:0];

  // Line publication
  // The END word is launched at pix_clk edge 0, captured at edge 1, parsed at edge 2 and written at edge 3.
  // Five delay stages make the Gray line counter change at edge 8, which is 80 ns or exactly 11 core cycles.
  logic [4:0] commit_delay;
  logic [7:0] line_gray;
  logic [2:0] lost_gray;
  logic [2:0] malformed_gray;

  always_ff @(posedge pix_clock or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      commit_delay <= 5'd0;
      line_gray <= 8'd0;
      lost_gray <= 3'd0;
      malformed_gray <= 3'd0;
    end else begin
      commit_delay <= {commit_delay[3:0], commit};
      if (commit_delay[4]) begin
        line_gray <= binary_to_gray(gray_to_binary(line_gray) + 8'd1);
      end
      if (lost_line) begin
        lost_gray <= gray3_increment(lost_gray);
      end
      if (malformed_run) begin
        malformed_gray <= gray3_increment(malformed_gray);
      end
    end
  end

  // Line stamps (clk)
  // A line counts as seen, and is stamped, in the first cycle in which the synchronized count shows it.
  // At most four lines wait for the labeler, so a stamp is never overwritten before it is read.
  logic [7:0]  line_gray_sync;
  logic [7:0]  visible_lines;
  logic [7:0]  seen_lines;
  logic [7:0]  taken_lines;
  logic [7:0]  waiting_lines;
  logic        line_seen;
  logic [23:0] stamp_memory [4];

  sdu_sync #(.WIDTH(8)) u_line_sync (
    .clock  (clock),
    .reset_n(read_reset_n),
    .d      (line_gray),
    .q      (line_gray_sync)
  );

  assign visible_lines = gray_to_binary(line_gray_sync);
  assign waiting_lines = seen_lines - taken_lines;
  assign line_seen = (visible_lines != seen_lines) && (waiting_lines < 8'd4);

  always_ff @(posedge clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      seen_lines <= 8'd0;
      taken_lines <= 8'd0;
    end else begin
      if (line_seen) begin
        seen_lines <= seen_lines + 8'd1;
      end
      if (line_taken) begin
        taken_lines <= taken_lines + 8'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (line_seen) begin
      stamp_memory[seen_lines[1:0]] <= cycle_counter;
    end
  end

  assign line_available = waiting_lines != 8'd0;
  assign line_stamp = stamp_memory[taken_lines[1:0]];

  // Release pointer to the pix side
  // It steps by one word a cycle so that its Gray code changes one bit at a time.
  logic [7:0] released_binary;

  assign released_binary = gray_to_binary(released_gray);

  always_ff @(posedge clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      released_gray <= 8'd0;
    end else if (released_binary != release_pointer) begin
      released_gray <= binary_to_gray(released_binary + 8'd1);
    end
  end

  // Error events to clk
  logic [5:0] event_gray_sync;
  logic [2:0] lost_counted;
  logic [2:0] malformed_counted;

  sdu_sync #(.WIDTH(6)) u_event_sync (
    .clock  (clock),
    .reset_n(read_reset_n),
    .d      ({lost_gray, malformed_gray}),
    .q      (event_gray_sync)
  );

  always_ff @(posedge clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      lost_counted <= 3'd0;
      malformed_counted <= 3'd0;
      count_lost_line <= 1'b0;
      count_malformed_run <= 1'b0;
    end else begin
      count_lost_line <= lost_counted != event_gray_sync[5:3];
      count_malformed_run <= malformed_counted != event_gray_sync[2:0];
      if (lost_counted != event_gray_sync[5:3]) begin
        lost_counted <= gray3_increment(lost_counted);
      end
      if (malformed_counted != event_gray_sync[2:0]) begin
        malformed_counted <= gray3_increment(malformed_counted);
      end
    end
  end

endmodule
