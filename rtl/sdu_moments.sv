// Moment accumulators. Each emitted pixel adds to its slot's line sums, and at each line end the sums move to a
// second bank while the next line accumulates. A fold sequencer then adds every open slot's line into its record
// in the two 64x64 SRAMs, one per channel, six accesses a slot, closing slots first. A closing fold writes its
// finished words into an entry of the closed-record ring instead, so the slot's own words are free at once, and
// the words also go to the tree engine as they are written; the sequencer reads queued records back from the ring
// when the engine asks. An object's 65th line is not added, and the object is counted as oversize at that line's end.
// A pixel-path reset abandons the open objects, but the closing folds of a line end already emitted still run.
module sdu_moments #(
  parameter int SLOTS = 8
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               path_reset,

  input  logic               emit_valid,
  input  logic [5:0]         emit_x,
  input  logic [15:0]        emit_data,
  input  logic [3:0]         emit_label,
  input  logic               emit_line_start,
  input  logic [SLOTS-1:0]   emit_open_mask,
  input  logic [SLOTS-1:0]   emit_open_crop,
  input  logic [SLOTS*4-1:0] emit_open_origin,
  input  logic               emit_line_end,
  input  logic [SLOTS-1:0]   emit_close_mask,
  input  logic [SLOTS-1:0]   emit_release_mask,
  input  logic [SLOTS-1:0]   emit_doublet_mask,
  input  logic [23:0]        emit_close_stamp,

  output logic               record_begin,
  output logic [3:0]         record_slot,
  output logic [23:0]        record_close_stamp,
  output logic               record_doublet,
  output logic               record_oversize,
  output logic [6:0]         record_height,
  output logic               record_crop,
  output logic [3:0]         record_origin,
  input  logic               ring_full,
  input  logic [3:0]         ring_tail,
  input  logic               readback_request,
  input  logic [3:0]         readback_index,
  output logic               readback_taken,
  output logic               record_word_valid,
  output logic [1:0]         record_word_index,
  output logic               record_word_readback,
  output logic [63:0]        record_channel0,
  output logic [63:0]        record_channel1,

  output logic               count_oversize,

  input  logic               moment0_bist_enable,
  input  logic               moment0_bist_memory_enable,
  input  logic               moment0_bist_write,
  input  logic               moment0_bist_read,
  input  logic [5:0]         moment0_bist_address,
  input  logic [63:0]        moment0_bist_write_data,
  output logic [63:0]        moment0_bist_read_data,
  input  logic               moment1_bist_enable,
  input  logic               moment1_bist_memory_enable,
  input  logic               moment1_bist_write,
  input  logic               moment1_bist_read,
  input  logic [5:0]         moment1_bist_address,
  input  logic [63:0]        moment1_bist_write_data,
  output logic [63:0]        moment1_bist_read_data
);

  localparam logic [6:0] LAST_LINE = 7'd64;
  localparam int         INDEX_BITS = $clog2(SLOTS);
  localparam int         COUNT_BITS = $clog2(SLOTS + 1);

  // Pixel stage
  logic               pixel_valid;
  logic [INDEX_BITS-1:0] pixel_slot;
  logic [7:0]         pixel_intensity [2];
  logic [13:0]        pixel_x_moment [2];
  logic [19:0]        pixel_xx_moment [2];
  logic [11:0]        x_squared;
  logic               line_start;
  logic [SLOTS-1:0]   open_mask;
  logic [SLOTS-1:0]   open_crop;
  logic [SLOTS*4-1:0] open_origin;
  logic               line_end;
  logic [SLOTS-1:0]   close_mask;
  logic [SLOTS-1:0]   release_mask;
  logic [SLOTS-1:0]   doublet_mask;

  // Line sums, accumulating and folding banks
  logic [13:0]        sum_i [SLOTS][2];
  logic [18:0]        sum_xi [SLOTS][2];
  logic [24:0]        sum_xxi [SLOTS][2];
  logic [6:0]         sum_count [SLOTS];
  logic [13:0]        line_i [SLOTS][2];
  logic [18:0]        line_xi [SLOTS][2];
  logic [24:0]        line_xxi [SLOTS][2];
  logic [6:0]         line_count [SLOTS];
  logic [13:0]        added_i [2];
  logic [18:0]        added_xi [2];
  logic [24:0]        added_xxi [2];
  logic [6:0]         added_count;

  // Slot state
  logic [SLOTS-1:0]   active;
  logic [6:0]         line_index [SLOTS];
  logic [SLOTS-1:0]   doublet;
  logic [SLOTS-1:0]   oversize;
  logic [SLOTS-1:0]   crop;
  logic [3:0]         origin [SLOTS];
  logic [23:0]        line_stamp;
  logic [SLOTS-1:0]   oversize_reached;
  logic [SLOTS-1:0]   oversize_due;

  // Sequencer
  logic [SLOTS-1:0]   pending;
  logic [SLOTS-1:0]   closing;
  logic [SLOTS-1:0]   pending_now;
  logic [SLOTS-1:0]   closing_now;
  logic [SLOTS-1:0]   doublet_now;
  logic [SLOTS-1:0]   choice;
  logic [3:0]         choice_slot;
  logic [INDEX_BITS-1:0] choice_index;
  logic [COUNT_BITS-1:0] pending_count;
  logic [6:0]         elapsed;
  logic [6:0]         elapsed_now;
  logic [7:0]         fold_cycles;
  logic               readback_fits;
  logic               free;
  logic               issue_fold;
  logic               issue_readback;
  logic               busy;
  logic               reading_back;
  logic [2:0]         step;
  logic               storing;
  logic [3:0]         fold_slot;
  logic [INDEX_BITS-1:0] fold_index;
  logic               fold_close;
  logic               fold_skip;
  logic               fold_store;
  logic               fold_doublet;
  logic               fold_oversize;
  logic               fold_crop;
  logic [3:0]         fold_origin;
  logic [6:0]         fold_height;
  logic [5:0]         fold_y;
  logic [11:0]        fold_yy;

  // Access tags, one stage per cycle from the SRAM read to the new word
  logic               tag_record [3];
  logic               tag_readback [3];
  logic [1:0]         tag_word [3];
  logic               tag_first [3];

  // Fold datapath
  logic [13:0]        operand_i [2];
  logic [18:0]        operand_xi [2];
  logic [24:0]        operand_xxi [2];
  logic [6:0]         operand_count;
  logic [63:0]        addend [2];
  logic [63:0]        read_word [2];
  logic [63:0]        write_word [2];
  logic [63:0]        sram_read_data [2];
  logic               sram_enable;
  logic               sram_write;
  logic [5:0]         sram_address;

  function automatic logic [SLOTS-1:0] lowest_bit(input logic [SLOTS-1:0] mask);
    logic [SLOTS-1:0] result;
    result = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (mask[s]) begin
        result = '0;
        result[s] = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic logic [3:0] slot_number(input logic [SLOTS-1:0] onehot);
    logic [3:0] result;
    result = 4'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (onehot[s]) begin
        result = result | 4'(s);
      end
    end
    return result;
  endfunction

  function automatic logic [COUNT_BITS-1:0] ones(input logic [SLOTS-1:0] mask);
    logic [COUNT_BITS-1:0] result;
    result = '0;
    for (int s = 0; s < SLOTS; s++) begin
      result = result + COUNT_BITS'(mask[s]);
    end
    return result;
  endfunction

  // First of the three words of a record, open (slot) or closed (ring entry)
  function automatic logic [4:0] base_word(input logic [3:0] index);
    return 5'({index, 1'b0}) + 5'(index);
  endfunction

  // Pixel products
  assign x_squared = emit_x * emit_x;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pixel_valid <= 1'b0;
      line_start <= 1'b0;
      line_end <= 1'b0;
    end else begin
      pixel_valid <= emit_valid && (emit_label < 4'(SLOTS));
      line_start <= emit_line_start;
      line_end <= emit_line_end;
    end
  end

  always_ff @(posedge clock) begin
    pixel_slot <= emit_label[INDEX_BITS-1:0];
    for (int c = 0; c < 2; c++) begin
      pixel_intensity[c] <= emit_data[8*c +: 8];
      pixel_x_moment[c] <= emit_x * emit_data[8*c +: 8];
      pixel_xx_moment[c] <= x_squared * emit_data[8*c +: 8];
    end
    open_mask <= emit_open_mask;
    open_crop <= emit_open_crop;
    open_origin <= emit_open_origin;
    close_mask <= emit_close_mask;
    release_mask <= emit_release_mask;
    doublet_mask <= emit_doublet_mask;
  end

  // Line sums through one shared adder
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      added_i[c] = sum_i[pixel_slot][c] + 14'(pixel_intensity[c]);
      added_xi[c] = sum_xi[pixel_slot][c] + 19'(pixel_x_moment[c]);
      added_xxi[c] = sum_xxi[pixel_slot][c] + 25'(pixel_xx_moment[c]);
    end
    added_count = sum_count[pixel_slot] + 7'd1;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        sum_count[s] <= 7'd0;
        for (int c = 0; c < 2; c++) begin
          sum_i[s][c] <= 14'd0;
          sum_xi[s][c] <= 19'd0;
          sum_xxi[s][c] <= 25'd0;
        end
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (line_end || path_reset) begin
          sum_count[s] <= 7'd0;
          for (int c = 0; c < 2; c++) begin
            sum_i[s][c] <= 14'd0;
            sum_xi[s][c] <= 19'd0;
            sum_xxi[s][c] <= 25'd0;
          end
        end else if (pixel_valid && (pixel_slot == INDEX_BITS'(s))) begin
          sum_count[s] <= added_count;
          for (int c = 0; c < 2; c++) begin
            sum_i[s][c] <= added_i[c];
            sum_xi[s][c] <= added_xi[c];
            sum_xxi[s][c] <= added_xxi[c];
          end
        end
      end
    end
  end

  // The line end cycle carries the x = 63 pixel into the folding bank
  always_ff @(posedge clock) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (line_end) begin
        if (pixel_valid && (pixel_slot == INDEX_BITS'(s))) begin
          line_count[s] <= added_count;
          for (int c = 0; c < 2; c++) begin
            line_i[s][c] <= added_i[c];
            line_xi[s][c] <= added_xi[c];
            line_xxi[s][c] <= added_xxi[c];
          end
        end else begin
          line_count[s] <= sum_count[s];
          for (int c = 0; c < 2; c++) begin
            line_i[s][c] <= sum_i[s][c];
            line_xi[s][c] <= sum_xi[s][c];
            line_xxi[s][c] <= sum_xxi[s][c];
          end
        end
      end
    end
  end

  // Fold choice, closing slots first
  // A pixel-path reset drops the folds of open objects, which would otherwise still advance the line index
  // after a new object has taken the slot.
  assign closing_now = line_end ? (active & close_mask & ~release_mask) : closing;
  assign pending_now = path_reset ? closing_now : (line_end ? (active & ~release_mask) : pending);
  assign doublet_now = line_end ? (doublet | (doublet_mask & active)) : doublet;
  assign choice = (|closing_now) ? lowest_bit(closing_now) : lowest_bit(pending_now);
  assign choice_slot = slot_number(choice);
  assign choice_index = choice_slot[INDEX_BITS-1:0];

  // Readback slot
  // A line's folds must all start before the next line end replaces the line sums, and line ends come at least
  // 64 cycles apart. A waiting readback (three cycles) goes once the line's closing folds have started, ahead of
  // the other folds while they still fit: a readback at cycle t after the line end puts the last of P folds at
  // t + 6P - 3, which must be 63 or less. With no fold left it goes at once, so no readback waits longer than a
  // line. Whatever runs across a line end ends within 5 cycles of it, and 6 * SLOTS is at most 60.
  assign elapsed_now = line_end ? 7'd0 : elapsed;
  assign pending_count = ones(pending_now);
  assign fold_cycles = 8'(elapsed_now) + 8'(pending_count) * 8'd6;
`ifdef SDU_S8
  // A readback may also go between a line's closing folds, so that a burst of eight closures reaches the
  // engine before the next burst. The last closing fold must then still take the stamp by cycle 58.
  assign readback_fits = (pending_now == '0) || (fold_cycles <= ((|closing_now) ? 8'd60 : 8'd66));
  assign free = !busy || (step == (reading_back ? 3'd2 : 3'd5));
  assign issue_readback = free && readback_request && readback_fits;
`else
  assign readback_fits = (pending_now == '0) || (fold_cycles <= 8'd66);
  assign free = !busy || (step == (reading_back ? 3'd2 : 3'd5));
  assign issue_readback = free && readback_request && !(|closing_now) && readback_fits;
`endif
  assign issue_fold = free && !issue_readback && (|pending_now);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      elapsed <= 7'd0;
    end else if (elapsed_now != 7'd127) begin
      elapsed <= elapsed_now + 7'd1;
    end
  end

  // Oversize count
  // An object is counted at the end of its 65th line, whether that line is folded or not, since a slot absorbed
  // on the next line is not folded. The line index is the number of lines folded before this one.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      oversize_reached[s] = line_end && active[s] && !oversize[s] && (line_index[s] == LAST_LINE);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      oversize_due <= '0;
      count_oversize <= 1'b0;
    end else begin
      count_oversize <= |oversize_due;
      oversize_due <= (oversize_due & ~lowest_bit(oversize_due)) | oversize_reached;
    end
  end

  // Slot state
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= '0;
      doublet <= '0;
      oversize <= '0;
      crop <= '0;
      pending <= '0;
      closing <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        line_index[s] <= 7'd0;
        origin[s] <= 4'd0;
      end
    end else begin
      pending <= issue_fold ? (pending_now & ~choice) : pending_now;
      closing <= issue_fold ? (closing_now & ~choice) : closing_now;
      doublet <= doublet_now;
      if (line_end) begin
        active <= active & ~close_mask & ~release_mask;
      end
      if (issue_fold) begin
        line_index[choice_index] <= (line_index[choice_index] == LAST_LINE) ? LAST_LINE : line_index[choice_index] + 7'd1;
        if (line_index[choice_index] == LAST_LINE) begin
          oversize[choice_index] <= 1'b1;
        end
      end
      if (line_start) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (open_mask[s]) begin
            active[s] <= 1'b1;
            line_index[s] <= 7'd0;
            doublet[s] <= 1'b0;
            oversize[s] <= 1'b0;
            crop[s] <= open_crop[s];
            origin[s] <= open_origin[s*4 +: 4];
          end
        end
      end

      // Abandoned objects
      if (path_reset) begin
        active <= '0;
      end
    end
  end

  // A line's closing folds all pass its stamp on within 62 cycles of its end, before the next stamp loads
  always_ff @(posedge clock) begin
    if (emit_line_end) begin
      line_stamp <= emit_close_stamp;
    end
  end

  // Sequence steps
  // A fold reads its three words, then writes the new ones, to the slot or, when closing, to the ring entry at
  // the queue tail; a full queue stores nothing. A readback reads a ring entry's three words.
  assign storing = (fold_close && (step == 3'd2)) ? !ring_full : fold_store;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      reading_back <= 1'b0;
      step <= 3'd0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      readback_taken <= 1'b0;
      record_begin <= 1'b0;
    end else begin
      readback_taken <= issue_readback;
      record_begin <= busy && !reading_back && fold_close && (step == 3'd1);
      if (issue_fold || issue_readback) begin
        busy <= 1'b1;
        reading_back <= issue_readback;
        step <= 3'd0;
        sram_enable <= 1'b1;
        sram_write <= 1'b0;
      end else if (busy) begin
        step <= step + 3'd1;
        busy <= 1'b0;
        sram_enable <= 1'b0;
        sram_write <= 1'b0;
        if (reading_back) begin
          busy <= (step != 3'd2);
          sram_enable <= (step <= 3'd1);
        end else begin
          busy <= (step != 3'd5);
          sram_enable <= (step <= 3'd1) || ((step <= 3'd4) && storing);
          sram_write <= (step >= 3'd2) && (step <= 3'd4) && storing;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (issue_fold) begin
      fold_slot <= choice_slot;
      fold_index <= choice_index;
      fold_close <= |(choice & closing_now);
      fold_skip <= (line_index[choice_index] == LAST_LINE);
      fold_store <= (line_index[choice_index] != LAST_LINE);
      fold_y <= line_index[choice_index][5:0];
      fold_height <= (line_index[choice_index] == LAST_LINE) ? LAST_LINE : line_index[choice_index] + 7'd1;
      fold_doublet <= |(choice & doublet_now);
      fold_oversize <= |(choice & oversize) || (line_index[choice_index] == LAST_LINE);
      fold_crop <= |(choice & crop);
      fold_origin <= origin[choice_index];
    end else if (busy && !reading_back && (step == 3'd2)) begin
      fold_store <= storing;
    end
  end

  // Word addresses: open records from word 0, the closed-record ring from word 32
  always_ff @(posedge clock) begin
    if (issue_readback) begin
      sram_address <= {1'b1, base_word(readback_index)};
    end else if (issue_fold) begin
      sram_address <= {1'b0, base_word(choice_slot)};
    end else if (busy && !reading_back && (step == 3'd2)) begin
      sram_address <= fold_close ? {1'b1, base_word(ring_tail)} : {1'b0, base_word(fold_slot)};
    end else if (busy) begin
      sram_address <= sram_address + 6'd1;
    end
  end

  // Tags of the reads
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 0; k < 3; k++) begin
        tag_record[k] <= 1'b0;
      end
      record_word_valid <= 1'b0;
    end else begin
      if (issue_fold || issue_readback) begin
        tag_record[0] <= issue_readback || (|(choice & closing_now));
      end else if (!busy || (step >= 3'd2)) begin
        tag_record[0] <= 1'b0;
      end
      tag_record[1] <= tag_record[0];
      tag_record[2] <= tag_record[1];
      record_word_valid <= tag_record[2];
    end
  end

  always_ff @(posedge clock) begin
    if (issue_fold || issue_readback) begin
      tag_word[0] <= 2'd0;
      tag_readback[0] <= issue_readback;
      tag_first[0] <= issue_fold && (line_index[choice_index] == 7'd0);
    end else begin
      tag_word[0] <= tag_word[0] + 2'd1;
    end
    for (int k = 1; k < 3; k++) begin
      tag_word[k] <= tag_word[k-1];
      tag_readback[k] <= tag_readback[k-1];
      tag_first[k] <= tag_first[k-1];
    end
    record_word_index <= tag_word[2];
    record_word_readback <= tag_readback[2];
  end

  // Fold operands
  always_ff @(posedge clock) begin
    if (busy && !reading_back && (step == 3'd0)) begin
      operand_count <= line_count[fold_index];
      for (int c = 0; c < 2; c++) begin
        operand_i[c] <= line_i[fold_index][c];
        operand_xi[c] <= line_xi[fold_index][c];
        operand_xxi[c] <= line_xxi[fold_index][c];
      end
    end
    fold_yy <= fold_y * fold_y;
    for (int c = 0; c < 2; c++) begin
      read_word[c] <= sram_read_data[c];
    end
  end

  // Addend of each word with its products of y, registered beside the SRAM ahead of its add, zero for readbacks
  // and skipped lines
  always_ff @(posedge clock) begin
    for (int c = 0; c < 2; c++) begin
      addend[c] <= 64'd0;
      if (busy && !reading_back && !fold_skip) begin
        case (step)
          3'd1: addend[c] <= {5'd0, (c == 0) ? 13'(operand_count) : 13'd0, 26'(operand_xi[c]), 20'(operand_i[c])};
          3'd2: addend[c] <= {6'd0, 32'(operand_xxi[c]), 26'(fold_y * operand_i[c])};
          3'd3: addend[c] <= {32'(fold_yy * operand_i[c]), 32'(fold_y * operand_xi[c])};
          default: addend[c] <= 64'd0;
        endcase
      end
    end
  end

  // New words
  // Every field's total fits its width, so one carry chain over the word adds all fields at once.
  always_ff @(posedge clock) begin
    for (int c = 0; c < 2; c++) begin
      write_word[c] <= (tag_first[2] ? 64'd0 : read_word[c]) + addend[c];
    end
  end

  // Record words and their slot's state, for the tree engine
  assign record_channel0 = write_word[0];
  assign record_channel1 = write_word[1];
  assign record_slot = fold_slot;
  assign record_close_stamp = line_stamp;
  assign record_doublet = fold_doublet;
  assign record_oversize = fold_oversize;
  assign record_height = fold_height;
  assign record_crop = fold_crop;
  assign record_origin = fold_origin;

  // Moment SRAMs, one per channel
  sdu_sram_64x64 u_moment0 (
    .clock              (clock),
    .enable             (sram_enable),
    .write              (sram_write),
    .address            (sram_address),
    .write_data         (write_word[0]),
    .read_data          (sram_read_data[0]),
    .bist_clock         (clock),
    .bist_enable        (moment0_bist_enable),
    .bist_memory_enable (moment0_bist_memory_enable),
    .bist_write         (moment0_bist_write),
    .bist_read          (moment0_bist_read),
    .bist_address       (moment0_bist_address),
    .bist_write_data    (moment0_bist_write_data)
  );

  sdu_sram_64x64 u_moment1 (
    .clock              (clock),
    .enable             (sram_enable),
    .write              (sram_write),
    .address            (sram_address),
    .write_data         (write_word[1]),
    .read_data          (sram_read_data[1]),
    .bist_clock         (clock),
    .bist_enable        (moment1_bist_enable),
    .bist_memory_enable (moment1_bist_memory_enable),
    .bist_write         (moment1_bist_write),
    .bist_read          (moment1_bist_read),
    .bist_address       (moment1_bist_address),
    .bist_write_data    (moment1_bist_write_data)
  );

  assign moment0_bist_read_data = sram_read_data[0];
  assign moment1_bist_read_data = sram_read_data[1];

endmodule
