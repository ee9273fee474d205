// Run labeler. It reads each committed line's headers from the line FIFO ahead of the pixel emitter and labels
// the runs 8-connected against the previous line's runs in a merge walk over both sorted run lists, which
// finishes up to one run a cycle. A second stage gives each finished run its slot: it opens, extends, merges
// or ignores objects and keeps the run tables final. Each labelled line leaves a result for the emitter, which
// frees it when it starts that line. The two run-table banks alternate between the line being labelled and the
// line being emitted.
module sdu_labeler #(
  parameter int SLOTS = 8
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               line_available,
  input  logic [23:0]        line_stamp,
  output logic               line_taken,
  output logic [6:0]         header_address,
  input  logic [16:0]        header_word,
  input  logic [SLOTS-1:0]   bank_busy,
  input  logic               run_bank,
  input  logic [4:0]         run_index,
  output logic [5:0]         run_start,
  output logic [6:0]         run_after,
  output logic [3:0]         run_label,
  output logic [5:0]         run_count,
  output logic               line_ready,
  output logic               line_bank,
  output logic [SLOTS-1:0]   open_mask,
  output logic [SLOTS-1:0]   open_crop,
  output logic [SLOTS*4-1:0] open_origin,
  output logic [SLOTS-1:0]   close_mask,
  output logic [SLOTS-1:0]   release_mask,
  output logic [SLOTS-1:0]   doublet_mask,
  output logic [23:0]        close_stamp,
  input  logic               line_started,
  output logic               count_ignored_object,
  output logic               count_released_slot,
  output logic               count_crop_drop,
  output logic               count_line
);

  localparam logic [3:0] NO_SLOT = 4'hF;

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

  function automatic logic [SLOTS-1:0] slot_mask(input logic [3:0] label);
    logic [SLOTS-1:0] result;
    result = '0;
    for (int s = 0; s < SLOTS; s++) begin
      result[s] = label == 4'(s);
    end
    return result;
  endfunction

  // Run tables, entry {bank, run}
  // A run is kept as its first x and the x just after it, so the walk compares without adders.
  logic [5:0] table_start [64];
  logic [6:0] table_after [64];
  logic [3:0] table_label [64];
  logic [5:0] table_runs  [2];

  assign run_start = table_start[{run_bank, run_index}];
  assign run_after = table_after[{run_bank, run_index}];
  assign run_label = table_label[{run_bank, run_index}];
  assign run_count = table_runs[run_bank];

  // Line control
  logic       labeling;
  logic       reading;
  logic [6:0] header_pointer;
  logic       current_bank;
  logic       previous_bank;
  logic       line_start;
  logic       line_done;
  logic       header_read;
  logic       end_read;

  assign previous_bank = ~current_bank;
  assign header_address = header_pointer;
  assign line_start = !labeling && line_available && !line_ready;
  assign header_read = reading && header_word[16] && header_word[15];
  assign end_read = reading && !(header_word[16] && header_word[15]);

  // Merge walk
  // Each cycle compares current run j with previous runs i and i + 1. Run i is passed when it ends no later
  // than run j, and run j is finished in the same cycle unless run i + 1 also ends by then. So run j takes one
  // cycle, or as many as there are previous runs ending after run j - 1 and no later than run j.
  logic [5:0]       current_index;
  logic             current_valid;
  logic [5:0]       current_start;
  logic [6:0]       current_after;
  logic [5:0]       previous_index;
  logic             previous_valid;
  logic [5:0]       previous_start;
  logic [6:0]       previous_after;
  logic [3:0]       previous_label;
  logic             following_valid;
  logic [5:0]       following_start;
  logic [6:0]       following_after;
  logic [3:0]       following_label;
  logic [SLOTS-1:0] touched;
  logic             touched_ignored;

  logic             previous_left;
  logic             touch;
  logic             advance_previous;
  logic             following_touch;
  logic             following_passed;
  logic             finish_current;
  logic [SLOTS-1:0] touch_slots;
  logic             touch_ignored;
  logic [5:0]       current_index_next;
  logic [5:0]       previous_index_next;
  logic [5:0]       current_read;
  logic [5:0]       previous_read;
  logic [5:0]       current_fetch;
  logic [5:0]       following_fetch;

  always_comb begin
    previous_left = previous_valid && (previous_after < {1'b0, current_start});
    touch = current_valid && previous_valid && !previous_left && ({1'b0, previous_start} <= current_after);
    advance_previous = current_valid && (previous_left || (touch && previous_after <= current_after));
    following_touch = advance_previous && following_valid && !(following_after < {1'b0, current_start})
                      && ({1'b0, following_start} <= current_after);
    following_passed = following_valid && (following_after <= current_after);
    finish_current = current_valid && !(advance_previous && following_passed);
    touch_slots = (touch ? slot_mask(previous_label) : '0) | (following_touch ? slot_mask(following_label) : '0);
    touch_ignored = (touch && (previous_label >= 4'(SLOTS)))
                    || (following_touch && (following_label >= 4'(SLOTS)));
    current_index_next = current_index + {5'd0, finish_current};
    previous_index_next = previous_index + {5'd0, advance_previous};
    current_read = line_start ? 6'd0 : current_index_next;
    previous_read = line_start ? 6'd0 : previous_index_next;
    current_fetch = line_start ? 6'd0 : current_index + {5'd0, current_valid};
    following_fetch = previous_index + 6'd2;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      current_index <= 6'd0;
      current_valid <= 1'b0;
      previous_index <= 6'd0;
      previous_valid <= 1'b0;
      following_valid <= 1'b0;
      touched <= '0;
      touched_ignored <= 1'b0;
    end else if (line_start || labeling) begin
      current_index <= current_read;
      previous_index <= previous_read;
      current_valid <= !line_start && (current_read < table_runs[current_bank]);
      previous_valid <= previous_read < table_runs[previous_bank];
      if (line_start) begin
        following_valid <= table_runs[previous_bank] > 6'd1;
      end else if (advance_previous) begin
        following_valid <= following_fetch < table_runs[previous_bank];
      end
      if (finish_current || line_start) begin
        touched <= '0;
        touched_ignored <= 1'b0;
      end else begin
        touched <= touched | touch_slots;
        touched_ignored <= touched_ignored | touch_ignored;
      end
    end
  end

  // Geometry registers
  // An entry never changes once written, so each register holds its run and fetches the next one only when
  // its run is finished or passed. The fetch addresses come from registers alone, and the compares only
  // choose between holding and loading. A current run whose header is not yet in the table is fetched again
  // every cycle until it is.
  always_ff @(posedge clock) begin
    if (line_start || finish_current || !current_valid) begin
      current_start <= table_start[{current_bank, current_fetch[4:0]}];
      current_after <= table_after[{current_bank, current_fetch[4:0]}];
    end
    if (line_start) begin
      previous_start <= table_start[{previous_bank, 5'd0}];
      previous_after <= table_after[{previous_bank, 5'd0}];
      previous_label <= table_label[{previous_bank, 5'd0}];
      following_start <= table_start[{previous_bank, 5'd1}];
      following_after <= table_after[{previous_bank, 5'd1}];
      following_label <= table_label[{previous_bank, 5'd1}];
    end else if (advance_previous) begin
      previous_start <= following_start;
      previous_after <= following_after;
      previous_label <= following_label;
      following_start <= table_start[{previous_bank, following_fetch[4:0]}];
      following_after <= table_after[{previous_bank, following_fetch[4:0]}];
      following_label <= table_label[{previous_bank, following_fetch[4:0]}];
    end
  end

  // Slot assignment stage
  logic             assign_valid;
  logic [4:0]       assign_index;
  logic [SLOTS-1:0] assign_touched;
  logic             assign_ignored;
  logic [5:0]       assign_start;
  logic [6:0]       assign_after;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      assign_valid <= 1'b0;
      assign_index <= 5'd0;
      assign_touched <= '0;
      assign_ignored <= 1'b0;
      assign_start <= 6'd0;
      assign_after <= 7'd0;
    end else begin
      assign_valid <= finish_current;
      if (finish_current) begin
        assign_index <= current_index[4:0];
        assign_touched <= touched | touch_slots;
        assign_ignored <= touched_ignored | touch_ignored;
        assign_start <= current_start;
        assign_after <= current_after;
      end
    end
  end

  // Slot state
  // The merge map turns a previous-line label into the slot that holds it after this line's merges.
  logic [SLOTS-1:0] merge_map [SLOTS];
  logic [SLOTS-1:0] slot_active;
  logic [SLOTS-1:0] slot_doublet;
  logic [SLOTS-1:0] slot_seen;

  logic [SLOTS-1:0] mapped;
  logic             any_mapped;
  logic [SLOTS-1:0] survivor;
  logic [3:0]       survivor_slot;
  logic [SLOTS-1:0] absorbed;
  logic [SLOTS-1:0] survivor_row;
  logic [SLOTS-1:0] free_slots;
  logic [SLOTS-1:0] free_banks;
  logic [SLOTS-1:0] new_slot;
  logic [3:0]       new_slot_number;
  logic             opening;
  logic             ignoring;
  logic             with_crop;
  logic [3:0]       assigned_label;
  logic [6:0]       run_sum;
  logic [5:0]       run_centre;
  logic [3:0]       origin_quarter;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      mapped[s] = |(merge_map[s] & assign_touched);
    end
    any_mapped = |mapped;
    survivor = lowest_bit(mapped);
    survivor_slot = slot_number(survivor);
    absorbed = mapped & ~survivor;
    survivor_row = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (mapped[s]) begin
        survivor_row = survivor_row | merge_map[s];
      end
    end

    free_slots = ~slot_active;
    free_banks = free_slots & ~bank_busy;
    with_crop = |free_banks;
    new_slot = with_crop ? lowest_bit(free_banks) : lowest_bit(free_slots);
    new_slot_number = slot_number(new_slot);
    opening = assign_valid && !any_mapped && !assign_ignored && (|free_slots);
    ignoring = assign_valid && !any_mapped && !assign_ignored && !(|free_slots);

    if (any_mapped) begin
      assigned_label = survivor_slot;
    end else if (opening) begin
      assigned_label = new_slot_number;
    end else begin
      assigned_label = NO_SLOT;
    end

    // Crop origin: centre of the first run less 16, down to a multiple of four, within 0..32
    run_sum = {1'b0, assign_start} + assign_after - 7'd1;
    run_centre = run_sum[6:1];
    if (run_centre < 6'd16) begin
      origin_quarter = 4'd0;
    end else if (run_centre >= 6'd48) begin
      origin_quarter = 4'd8;
    end else begin
      origin_quarter = 4'(6'(run_centre - 6'd16) >> 2);
    end
  end

  // Run table writes
  always_ff @(posedge clock) begin
    if (header_read) begin
      table_start[{current_bank, table_runs[current_bank][4:0]}] <= header_word[11:6];
      table_after[{current_bank, table_runs[current_bank][4:0]}] <= {1'b0, header_word[11:6]} + {1'b0, header_word[5:0]} + 7'd1;
    end
    for (int e = 0; e < 32; e++) begin
      if (assign_valid && (5'(e) == assign_index)) begin
        table_label[{current_bank, 5'(e)}] <= assigned_label;
      end else if (assign_valid && |(absorbed & slot_mask(table_label[{current_bank, 5'(e)}]))) begin
        table_label[{current_bank, 5'(e)}] <= survivor_slot;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      table_runs[0] <= 6'd0;
      table_runs[1] <= 6'd0;
    end else if (line_start) begin
      table_runs[current_bank] <= 6'd0;
    end else if (header_read) begin
      table_runs[current_bank] <= table_runs[current_bank] + 6'd1;
    end
  end

  // Line sequencing
  assign line_done = labeling && !reading && !current_valid && !assign_valid
                     && (current_index == table_runs[current_bank]);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      labeling <= 1'b0;
      reading <= 1'b0;
      header_pointer <= 7'd0;
      current_bank <= 1'b0;
      line_taken <= 1'b0;
      count_line <= 1'b0;
    end else begin
      line_taken <= end_read;
      count_line <= line_done;
      if (line_start) begin
        labeling <= 1'b1;
        reading <= 1'b1;
      end
      if (header_read) begin
        header_pointer <= header_pointer + {1'b0, header_word[5:0]} + 7'd2;
      end
      if (end_read) begin
        header_pointer <= header_pointer + 7'd1;
        reading <= 1'b0;
      end
      if (line_done) begin
        labeling <= 1'b0;
        current_bank <= ~current_bank;
      end
    end
  end

  // Slot table and line result
  // The result registers are free while a line is labelled, since a line starts only after the emitter
  // has taken the previous result, so the open fields are built in place.
  logic [SLOTS-1:0] release_pending;
  logic [SLOTS-1:0] release_next;

  assign release_next = release_mask | (assign_valid ? absorbed : '0);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        merge_map[s] <= SLOTS'(1) << s;
      end
      slot_active <= '0;
      slot_doublet <= '0;
      slot_seen <= '0;
      line_ready <= 1'b0;
      line_bank <= 1'b0;
      open_mask <= '0;
      open_crop <= '0;
      open_origin <= '0;
      close_mask <= '0;
      release_mask <= '0;
      doublet_mask <= '0;
      close_stamp <= 24'd0;
      release_pending <= '0;
      count_ignored_object <= 1'b0;
      count_released_slot <= 1'b0;
      count_crop_drop <= 1'b0;
    end else begin
      count_ignored_object <= ignoring;
      count_crop_drop <= opening && !with_crop;
      count_released_slot <= |release_pending;
      release_pending <= release_pending & ~lowest_bit(release_pending);

      if (line_started) begin
        line_ready <= 1'b0;
      end

      if (line_start) begin
        open_mask <= '0;
        open_crop <= '0;
        release_mask <= '0;
        close_stamp <= line_stamp;
      end

      if (assign_valid) begin
        if (any_mapped) begin
          for (int s = 0; s < SLOTS; s++) begin
            if (survivor[s]) begin
              merge_map[s] <= survivor_row;
            end else if (absorbed[s]) begin
              merge_map[s] <= '0;
            end
          end
          slot_seen <= slot_seen | survivor;
          if ((|absorbed) || assign_ignored) begin
            slot_doublet <= slot_doublet | survivor;
          end
          release_mask <= release_next;
        end
        if (opening) begin
          slot_active <= slot_active | new_slot;
          slot_seen <= slot_seen | new_slot;
          slot_doublet <= slot_doublet & ~new_slot;
          open_mask <= open_mask | new_slot;
          if (with_crop) begin
            open_crop <= open_crop | new_slot;
          end
          for (int s = 0; s < SLOTS; s++) begin
            if (new_slot[s]) begin
              open_origin[s*4 +: 4] <= origin_quarter;
            end
          end
        end
      end

      // Slots with no run in this line close and absorbed slots are released
      if (line_done) begin
        for (int s = 0; s < SLOTS; s++) begin
          merge_map[s] <= SLOTS'(1) << s;
        end
        close_mask <= slot_active & ~slot_seen & ~release_mask;
        doublet_mask <= slot_doublet & slot_active;
        slot_active <= slot_active & slot_seen & ~release_mask;
        slot_seen <= '0;
        release_pending <= (release_pending & ~lowest_bit(release_pending)) | release_mask;
        line_ready <= 1'b1;
        line_bank <= current_bank;
      end
    end
  end

endmodule
