// Crop writer: keeps a 32x32 window of every tracked object in the slot's own 256x64 bank.
// Four emitted pixels are packed into one word, and the word goes out on one write bus to
// every bank whose window covers it, each with its own enable and address. A bank is busy
// from the opening of an object with a crop until the export frees it, and the export reads
// the banks through the same bank registers when no write is due.
module sdu_crop_writer #(
  parameter int SLOTS = 8
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               scan_enable,
  input  logic               path_reset,

  input  logic               emit_valid,
  input  logic [5:0]         emit_x,
  input  logic [15:0]        emit_data,
  input  logic               emit_line_start,
  input  logic [SLOTS-1:0]   emit_open_mask,
  input  logic [SLOTS-1:0]   emit_open_crop,
  input  logic [SLOTS*4-1:0] emit_open_origin,
  input  logic               emit_line_end,
  input  logic [SLOTS-1:0]   emit_close_mask,
  input  logic [SLOTS-1:0]   emit_release_mask,

  output logic [SLOTS-1:0]   bank_busy,
  input  logic [SLOTS-1:0]   bank_free,
  input  logic [SLOTS-1:0]   drop_bank_free,

  input  logic               read_enable,
  input  logic [3:0]         read_slot,
  input  logic [7:0]         read_address,
  output logic [63:0]        read_data,

  input  logic               bist_enable,
  input  logic [SLOTS-1:0]   bist_memory_enable,
  input  logic               bist_write,
  input  logic               bist_read,
  input  logic [7:0]         bist_address,
  input  logic [63:0]        bist_write_data,
  input  logic [3:0]         bist_slot,
  output logic [63:0]        bist_read_data
);

  logic [47:0]        pack;
  logic [SLOTS-1:0]   window_active;
  logic [5:0]         window_row [SLOTS];
  logic [3:0]         window_origin [SLOTS];
  logic [63:0]        write_data;
  logic               word_complete;
  logic [SLOTS-1:0]   bank_enable;
  logic [SLOTS-1:0]   bank_write;
  logic [7:0]         bank_address [SLOTS];
  logic [SLOTS-1:0]   bank_reading;
  logic [SLOTS-1:0]   bank_capture;
  logic [63:0]        bank_read_data [SLOTS];
  logic [63:0]        bank_data [SLOTS];

  // Pixel packing
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pack <= '0;
    end else if (emit_valid) begin
      case (emit_x[1:0])
        2'd0: pack[15:0] <= emit_data;
        2'd1: pack[31:16] <= emit_data;
        2'd2: pack[47:32] <= emit_data;
        default: pack <= pack;
      endcase
    end
  end

  assign word_complete = emit_valid & (emit_x[1:0] == 2'd3);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_data <= '0;
    end else if (word_complete) begin
      write_data <= {emit_data, pack};
    end
  end

  // Window state per slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_window
    logic opens;
    logic ends;
    logic released;

    assign opens = emit_valid & emit_line_start & emit_open_mask[s];
    assign ends = emit_valid & emit_line_end & (emit_close_mask[s] | emit_release_mask[s]);
    assign released = emit_valid & emit_line_end & emit_release_mask[s] & window_active[s];

    // Origin of the open object
    // Only the window uses it. The record's origin travels with the closure, since the slot may open again
    // before the decision.
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        window_origin[s] <= '0;
      end else if (opens) begin
        window_origin[s] <= emit_open_origin[s*4 +: 4];
      end
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        window_active[s] <= 1'b0;
        window_row[s] <= '0;
      end else if (opens & emit_open_crop[s]) begin
        window_active[s] <= 1'b1;
        window_row[s] <= '0;
      end else if (path_reset | opens | ends) begin
        window_active[s] <= 1'b0;
      end else if (emit_valid & emit_line_start & window_active[s] & ~window_row[s][5]) begin
        window_row[s] <= window_row[s] + 6'd1;
      end
    end

    // Bank ownership
    // The window is active exactly while the open object holds the bank, so only such an object frees it when
    // it is absorbed or abandoned by a pixel-path reset. A bankless object leaves alone an earlier closure's
    // crop that still waits in the bank. That crop stays until the export or a dropped closure frees it, both
    // under the closure's own crop flag.
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        bank_busy[s] <= 1'b0;
      end else if (opens & emit_open_crop[s]) begin
        bank_busy[s] <= 1'b1;
      end else if (released | bank_free[s] | drop_bank_free[s] | (path_reset & window_active[s])) begin
        bank_busy[s] <= 1'b0;
      end
    end
  end

  // Bank port registers
  for (genvar s = 0; s < SLOTS; s++) begin : g_port
    logic [3:0] window_word;
    logic       covers;
    logic       write_due;
    logic       read_due;

    assign window_word = emit_x[5:2] - window_origin[s];
    assign covers = (emit_x[5:2] >= window_origin[s]) & ~window_word[3];
    assign write_due = word_complete & window_active[s] & ~window_row[s][5] & covers;
    assign read_due = read_enable & (read_slot == 4'(s));

    // A bank never holds an open window and an unsent crop at once, so a read and a write of one
    // bank cannot meet. Should they meet, the write wins.
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        bank_enable[s] <= 1'b0;
        bank_write[s] <= 1'b0;
        bank_address[s] <= '0;
        bank_reading[s] <= 1'b0;
        bank_capture[s] <= 1'b0;
      end else begin
        bank_enable[s] <= write_due | read_due;
        bank_write[s] <= write_due;
        bank_reading[s] <= read_due & ~write_due;
        bank_capture[s] <= bank_reading[s];
        if (write_due) begin
          bank_address[s] <= {window_row[s][4:0], window_word[2:0]};
        end else if (read_due) begin
          bank_address[s] <= read_address;
        end
      end
    end

    sdu_sram_256x64 u_bank (
      .clock              (clock),
      .enable             (bank_enable[s]),
      .write              (bank_write[s]),
      .address            (bank_address[s]),
      .write_data         (write_data),
      .read_data          (bank_read_data[s]),
      .bist_clock         (clock),
      .bist_enable        (bist_enable),
      .bist_memory_enable (bist_memory_enable[s]),
      .bist_write         (bist_write),
      .bist_read          (bist_read),
      .bist_address       (bist_address),
      .bist_write_data    (bist_write_data)
    );

    // Read data register beside the bank
    logic        capture_clock;
    logic [63:0] captured;

    sdu_clock_gate u_capture_gate (
      .clock       (clock),
      .enable      (bank_capture[s] | bist_enable),
      .test_enable (scan_enable),
      .gated_clock (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      captured <= bank_read_data[s];
    end

    assign bank_data[s] = captured;
  end

  // Read gather
  always_comb begin
    read_data = '0;
    bist_read_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (read_slot == 4'(s)) begin
        read_data = bank_data[s];
      end
      if (bist_slot == 4'(s)) begin
        bist_read_data = bank_data[s];
      end
    end
  end

endmodule
