// SPI register port, mode 0, with its shift logic in spi_sclk and its register accesses in clk.
// A frame is a command byte, a 16-bit word address, a turnaround byte and 32-bit data words.
// Requests cross to clk as toggles through two-flop synchronizers, with address and data held
// stable until the other side has seen the toggle. A completed write is captured at its last rising
// edge from flops that spi_csn does not clear, armed at the falling edge before, so spi_csn rising
// right after that edge cannot race the capture. Each frame start sets a frame parity unequal to the
// parity kept with the arming, so an arming never outlives its frame. Read data is fetched during the
// turnaround byte and during each word for the next one, so the master never waits. The answer comes
// back as held data and a toggle, and is captured into an spi_sclk register before MISO sends it.
module sdu_spi (
  input  logic        spi_clock,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        clock,
  input  logic        reset_n,
  output logic        register_write,
  output logic        register_read,
  output logic [15:0] register_address,
  output logic [31:0] register_write_data,
  input  logic        register_read_done,
  input  logic [31:0] register_read_data
);

  logic        shift_reset_n;
  logic [5:0]  header_count;
  logic [4:0]  word_bit;
  logic [30:0] shift_in;
  logic        read_frame;
  logic [15:0] word_address;
  logic [31:0] shift_out;
  logic        word_last_bit;
  logic        header_done;
  logic        frame_open;
  logic        frame_start_clock;
  logic        frame_start_parity;
  logic        write_armed;
  logic        write_armed_parity;
  logic        write_due;

  logic        write_toggle;
  logic [15:0] write_address_held;
  logic [31:0] write_data_held;
  logic        word_start;
  logic        request_due;
  logic        request;
  logic [15:0] request_address;
  logic        read_toggle;
  logic [15:0] read_address_held;
  logic        read_ack_spi;
  logic        read_ack_taken;
  logic        read_outstanding;
  logic        read_answered;
  logic        fetch_due;
  logic [15:0] fetch_address;
  logic        answer_wanted;
  logic        word_valid;
  logic [31:0] read_word;

  logic        write_toggle_core;
  logic        write_seen;
  logic        read_toggle_core;
  logic        read_seen;
  logic        read_waiting;
  logic        read_ack;
  logic [31:0] read_data_held;

  // Outside test mode a high spi_csn resets the shift logic
  assign shift_reset_n = rst_n & (test_mode | ~spi_csn);

  // Frame position
  assign header_done = header_count[5];
  assign word_last_bit = header_done & (word_bit == 5'd31);

  always_ff @(posedge spi_clock or negedge shift_reset_n) begin
    if (!shift_reset_n) begin
      header_count <= '0;
      word_bit <= '0;
    end else begin
      if (!header_done) begin
        header_count <= header_count + 6'd1;
      end else begin
        word_bit <= word_bit + 5'd1;
      end
    end
  end

  // Frame contents
  // These are loaded at fixed bits of each frame and are not cleared by spi_csn, so the write capture
  // below reads them unchanged when spi_csn rises right after a word's last edge.
  always_ff @(posedge spi_clock or negedge rst_n) begin
    if (!rst_n) begin
      shift_in <= '0;
      read_frame <= 1'b0;
      word_address <= '0;
    end else begin
      shift_in <= {shift_in[29:0], spi_mosi};
      if (header_count == 6'd7) begin
        read_frame <= shift_in[6];
      end
      if (header_count == 6'd23) begin
        word_address <= {shift_in[14:0], spi_mosi};
      end else if (word_last_bit) begin
        word_address <= word_address + 16'd1;
      end
    end
  end

  // Frame starts
  // As spi_csn falls the parity takes the inverse of the arming's parity, so the capture is off until the
  // frame's own first falling edge, however many frames passed without a clock edge. spi_csn falls ahead
  // of the frame's first rising edge and far from any capture. In test mode it joins the SPI domain.
  assign frame_open = test_mode | ~spi_csn;

  sdu_clock_mux u_frame_start_mux (
    .clock_functional (~spi_csn),
    .clock_test       (spi_clock),
    .select_test      (test_mode),
    .clock_out        (frame_start_clock)
  );

  always_ff @(posedge frame_start_clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_parity <= 1'b0;
    end else begin
      frame_start_parity <= ~write_armed_parity;
    end
  end

  // Write arming on the falling edge
  // The falling edge before a write word's last bit samples spi_csn as data, which the pin timing
  // holds stable there, so a word cut short before that edge is never armed. The arming keeps the
  // frame parity, and the capture is taken only while it is unchanged, so a word cut after its 31st bit is
  // dropped however late spi_csn rises. These two flops stay off the scan chains, since on the falling
  // edge they would take their neighbour's bit in the same shift cycle.
  always_ff @(negedge spi_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_armed <= 1'b0;
      write_armed_parity <= 1'b0;
    end else begin
      write_armed <= word_last_bit & ~read_frame & frame_open;
      write_armed_parity <= frame_start_parity;
    end
  end

  assign write_due = write_armed & (write_armed_parity == frame_start_parity);

  // Completed writes, kept through spi_csn until the core has taken them
  always_ff @(posedge spi_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle <= 1'b0;
      write_address_held <= '0;
      write_data_held <= '0;
    end else if (write_due) begin
      write_toggle <= ~write_toggle;
      write_address_held <= word_address;
      write_data_held <= {shift_in, spi_mosi};
    end
  end

  // Read requests, the first after the address and each next one as a word starts
  // Only one request is in flight. The core's answer stays in read_data_held until the next request,
  // so it is stable from its toggle until it has been captured here.
  assign word_start = read_frame & ((header_count == 6'd31) | word_last_bit);
  assign request_due = (read_frame & (header_count == 6'd23)) | word_start | fetch_due;
  assign read_outstanding = (read_toggle != read_ack_taken);
  assign read_answered = (read_ack_spi != read_ack_taken);
  assign request = request_due & ~read_outstanding;
  assign request_address = (header_count == 6'd23) ? {shift_in[14:0], spi_mosi} : fetch_address;

  always_ff @(posedge spi_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_toggle <= 1'b0;
      read_address_held <= '0;
    end else if (request) begin
      read_toggle <= ~read_toggle;
      read_address_held <= request_address;
    end
  end

  always_ff @(posedge spi_clock or negedge shift_reset_n) begin
    if (!shift_reset_n) begin
      fetch_due <= 1'b0;
      fetch_address <= '0;
    end else begin
      fetch_due <= request_due & ~request;
      if (request) begin
        fetch_address <= request_address + 16'd1;
      end else if (read_frame & (header_count == 6'd23)) begin
        fetch_address <= request_address;
      end
    end
  end

  // Answer capture
  sdu_sync u_read_ack_sync (
    .clock   (spi_clock),
    .reset_n (rst_n),
    .d       (read_ack),
    .q       (read_ack_spi)
  );

  always_ff @(posedge spi_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_ack_taken <= 1'b0;
      read_word <= '0;
    end else if (read_answered) begin
      read_ack_taken <= read_ack_spi;
      read_word <= read_data_held;
    end
  end

  // A word whose answer has not come by its first bit is sent as zeros, and its late answer is
  // dropped, so the words after it keep their addresses. An answer to an earlier frame is dropped too.
  always_ff @(posedge spi_clock or negedge shift_reset_n) begin
    if (!shift_reset_n) begin
      answer_wanted <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (request) begin
        answer_wanted <= 1'b1;
      end else if (read_answered | word_start) begin
        answer_wanted <= 1'b0;
      end
      if (word_start) begin
        word_valid <= 1'b0;
      end else if (read_answered & answer_wanted) begin
        word_valid <= 1'b1;
      end
    end
  end

  // MISO, launched on the rising edge before the master samples it
  always_ff @(posedge spi_clock or negedge shift_reset_n) begin
    if (!shift_reset_n) begin
      shift_out <= '0;
      spi_miso <= 1'b0;
    end else if (word_start) begin
      shift_out <= word_valid ? {read_word[30:0], 1'b0} : '0;
      spi_miso <= word_valid & read_word[31];
    end else begin
      shift_out <= {shift_out[30:0], 1'b0};
      spi_miso <= shift_out[31];
    end
  end

  // Core side
  sdu_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       ({write_toggle, read_toggle}),
    .q       ({write_toggle_core, read_toggle_core})
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_seen <= 1'b0;
      read_seen <= 1'b0;
      read_waiting <= 1'b0;
      read_ack <= 1'b0;
      register_write <= 1'b0;
      register_read <= 1'b0;
      register_address <= '0;
      register_write_data <= '0;
      read_data_held <= '0;
    end else begin
      register_write <= 1'b0;
      register_read <= 1'b0;
      if (read_waiting) begin
        if (register_read_done) begin
          read_waiting <= 1'b0;
          read_data_held <= register_read_data;
          read_ack <= read_seen;
        end
      end else if (write_toggle_core != write_seen) begin
        write_seen <= write_toggle_core;
        register_write <= 1'b1;
        register_address <= write_address_held;
        register_write_data <= write_data_held;
      end else if (read_toggle_core != read_seen) begin
        read_seen <= read_toggle_core;
        read_waiting <= 1'b1;
        register_read <= 1'b1;
        register_address <= read_address_held;
      end
    end
  end

endmodule
