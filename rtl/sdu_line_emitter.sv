// Pixel emitter. It turns each labelled line into 64 pixel cycles, x = 0 to 63, taking run geometry and final
// labels from the labeler's run table and only pixel words from the line FIFO, so a header never costs a
// cycle. The x = 63 cycle of a line waits until the next line is labelled, because that line's result carries
// the close, release and doublet masks and the closure stamp that go out with it.
module sdu_line_emitter #(
  parameter int SLOTS = 8
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               line_ready,
  input  logic               line_bank,
  input  logic [SLOTS-1:0]   open_mask,
  input  logic [SLOTS-1:0]   open_crop,
  input  logic [SLOTS*4-1:0] open_origin,
  input  logic [SLOTS-1:0]   close_mask,
  input  logic [SLOTS-1:0]   release_mask,
  input  logic [SLOTS-1:0]   doublet_mask,
  input  logic [23:0]        close_stamp,
  output logic               line_started,
  output logic               run_bank,
  output logic [4:0]         run_index,
  input  logic [5:0]         run_start,
  input  logic [6:0]         run_after,
  input  logic [3:0]         run_label,
  input  logic [5:0]         run_count,
  output logic [6:0]         pixel_address,
  input  logic [15:0]        pixel_word,
  output logic [7:0]         release_pointer,
  output logic               emit_valid,
  output logic [5:0]         emit_x,
  output logic [15:0]        emit_data,
  output logic [3:0]         emit_label,
  output logic               emit_line_start,
  output logic [SLOTS-1:0]   emit_open_mask,
  output logic [SLOTS-1:0]   emit_open_crop,
  output logic [SLOTS*4-1:0] emit_open_origin,
  output logic               emit_line_end,
  output logic [SLOTS-1:0]   emit_close_mask,
  output logic [SLOTS-1:0]   emit_release_mask,
  output logic [SLOTS-1:0]   emit_doublet_mask,
  output logic [23:0]        emit_close_stamp
);

  localparam logic [3:0] NO_SLOT = 4'hF;

  // Line position
  // The word pointer is the first FIFO word still needed. It sits on a run's header, so the run's next
  // pixel is one word above it. After a line it sits on that line's END word.
  logic       running;
  logic [5:0] position;
  logic       line_bank_current;
  logic [5:0] next_run;
  logic       run_valid;
  logic [5:0] run_first;
  logic [5:0] run_last;
  logic [3:0] run_slot;
  logic [7:0] word_pointer;

  logic       waiting;
  logic       issue;
  logic       prepare;
  logic       in_run;
  logic       run_done;
  logic       load_run;
  logic [5:0] run_number;
  logic [7:0] pointer_step;

  always_comb begin
    waiting = running && (position == 6'd63) && !line_ready;
    issue = running && !waiting;
    prepare = line_ready && (!running || (position == 6'd63));
    in_run = run_valid && (position >= run_first);
    run_done = in_run && (position == run_last);
    load_run = prepare || (issue && run_done);
    run_bank = prepare ? line_bank : line_bank_current;
    run_number = prepare ? 6'd0 : next_run;
    run_index = run_number[4:0];
    pixel_address = word_pointer[6:0] + 7'd1;

    // Skip the next header after a run's last pixel, and the END word when a line ends
    pointer_step = 8'd0;
    if (issue && in_run) begin
      pointer_step = run_done ? 8'd2 : 8'd1;
    end
    if (issue && (position == 6'd63)) begin
      pointer_step = pointer_step + 8'd1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      position <= 6'd0;
      line_bank_current <= 1'b0;
      next_run <= 6'd0;
      run_valid <= 1'b0;
      run_first <= 6'd0;
      run_last <= 6'd0;
      run_slot <= NO_SLOT;
      word_pointer <= 8'd0;
    end else begin
      word_pointer <= word_pointer + pointer_step;
      if (issue) begin
        position <= position + 6'd1;
      end
      if (prepare) begin
        running <= 1'b1;
        position <= 6'd0;
        line_bank_current <= line_bank;
      end
      if (load_run) begin
        run_valid <= run_number < run_count;
        run_first <= run_start;
        run_last <= 6'(run_after - 7'd1);
        run_slot <= run_label;
        next_run <= run_number + 6'd1;
      end
    end
  end

  // Output stage
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      emit_valid <= 1'b0;
      emit_x <= 6'd0;
      emit_data <= 16'h0000;
      emit_label <= NO_SLOT;
      emit_line_start <= 1'b0;
      emit_line_end <= 1'b0;
    end else begin
      emit_valid <= issue;
      emit_x <= position;
      emit_data <= (issue && in_run) ? pixel_word : 16'h0000;
      emit_label <= (issue && in_run) ? run_slot : NO_SLOT;
      emit_line_start <= issue && (position == 6'd0);
      emit_line_end <= issue && (position == 6'd63);
    end
  end

  // The line result stays in the labeler's registers until the x = 0 output cycle of its line
  assign line_started = emit_line_start;
  assign release_pointer = word_pointer;
  assign emit_open_mask = open_mask;
  assign emit_open_crop = open_crop;
  assign emit_open_origin = open_origin;
  assign emit_close_mask = close_mask;
  assign emit_release_mask = release_mask;
  assign emit_doublet_mask = doublet_mask;
  assign emit_close_stamp = close_stamp;

endmodule
