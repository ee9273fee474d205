// Reference model of the sort decision chip's observable behaviour, without clocks
package sdu_model_pkg;

  localparam int LINE_PIXELS = 64;
  localparam int LONGEST_LINE = 66;
  localparam int FIFO_WORDS = 128;
  localparam int CROP_SIDE = 32;
  localparam int HEADER_BYTES = 12;
  localparam int CROP_BYTES = 2048;
  localparam int HEIGHT_LIMIT = 64;
  localparam int TREE_NODES = 256;
  localparam int TREE_LEVELS = 8;
  localparam int FEATURES = 24;
  localparam int QUEUE_ENTRIES = 32;
  localparam int COUNTER_BITS = 24;

  // Label of a run that belongs to an ignored object
  localparam int IGNORED = -1;

  // What the model knows of a slot or a bank when a line is labelled
  localparam int KNOWN_FREE = 0;
  localparam int KNOWN_BUSY = 1;
  localparam int NOT_KNOWN = 2;

  localparam real NEVER = 1.0e30;

  // Order-preserving 24-bit form of a signed feature
  function automatic logic [23:0] float_code(longint value);
    longint unsigned magnitude;
    int top;
    int exponent;
    logic [17:0] mantissa;
    logic [23:0] code;
    if (value == 0)
      return 24'd0;
    magnitude = value < 0 ? longint'(-value) : longint'(value);
    if (magnitude < (64'd1 << 18)) begin
      exponent = 0;
      mantissa = magnitude[17:0];
    end
    else begin
      top = 63;
      while (!magnitude[top])
        top--;
      exponent = top - 17;
      if (exponent > 31) begin
        exponent = 31;
        mantissa = '1;
      end
      else begin
        mantissa = 18'(magnitude >> exponent);
      end
    end
    code = {1'b0, 5'(exponent), mantissa};
    if (value < 0)
      code = -code;
    return code;
  endfunction

  // Signed distance a - b on the 24-bit cycle counter
  function automatic int counter_distance(int a, int b);
    logic [23:0] difference;
    difference = 24'(a - b);
    return int'($signed(difference));
  endfunction

  class sdu_run;
    int x;
    int length;
    bit [15:0] pixel[$];

    function int last();
      return x + length - 1;
    endfunction
  endclass

  class sdu_line;
    int number;
    real end_ns;
    sdu_run runs[$];

    function bit [15:0] at(int x);
      foreach (runs[i])
        if (x >= runs[i].x && x <= runs[i].last())
          return runs[i].pixel[x - runs[i].x];
      return 16'h0000;
    endfunction
  endclass

  // A committed line's words in the FIFO and the times, early and late, at which the emitter reaches them
  class sdu_held_line;
    int column[$];
    int runs;
    real visible_early;
    real visible_late;
    real labeled_early;
    real labeled_late;
    real start_early;
    real start_late;
    real finish_early;
    real finish_late;
  endclass

  // West word stream to committed lines (interface, West pixel bus section)
  class sdu_receiver;
    localparam int DISCARD = 0;
    localparam int HEADER = 1;
    localparam int PIXELS = 2;
    localparam int SKIP = 3;

    int state;
    int words;
    int left;
    int last_end;
    sdu_line building;
    sdu_run run;
    sdu_line committed[$];
    int lost_lines;
    int malformed_runs;
    int lines;
    int next_number;
    // Judges geometry against skipped runs too, which the specification rules out; only for showing that the
    // bench's check of that rule fails
    bit broken_geometry;

    // FIFO occupancy (specification, sections FIFO depth and Object labeler and pixel emitter). With judge_fill
    // off every word is taken to fit, as where the bench cannot keep the release times within bounds.
    bit judge_fill;
    real core_ns;
    real pixel_ns;
    int column[$];
    sdu_held_line held[$];
    sdu_held_line last_line;
    int fill_ambiguities;
    string fill_ambiguity;
    // Releases every word at once; only for showing that the bench's check of the FIFO fill fails
    bit broken_release;

    function new();
      judge_fill = 1'b0;
      core_ns = 7.2727;
      pixel_ns = 10.0;
      fill_ambiguities = 0;
      broken_release = 1'b0;
      broken_geometry = 1'b0;
      lost_lines = 0;
      malformed_runs = 0;
      lines = 0;
      next_number = 0;
      reset();
    endfunction

    // Any pixel-side reset: discard through the first END
    function void reset();
      state = DISCARD;
      words = 0;
      left = 0;
      last_end = -2;
      building = null;
      run = null;
      column.delete();
      held.delete();
      last_line = null;
    endfunction

    function void start_line();
      building = new();
      column.delete();
      words = 0;
      last_end = -2;
      state = HEADER;
    endfunction

    function void lose(bit ended);
      lost_lines++;
      building = null;
      column.delete();
      if (ended)
        start_line();
      else
        state = DISCARD;
    endfunction

    // A pixel word of column c is passed when the emitter sends x = c and the END when the line ends (column
    // LINE_PIXELS). A header (column -1 - x) is passed with its run's first pixel (specification, Word release).
    // The write side sees a release up to four pixel periods and three core cycles late.
    function real release_early(sdu_held_line line, int c);
      if (c >= LINE_PIXELS)
        return line.finish_early;
      if (c < 0)
        return line.start_early + (-1 - c) * core_ns;
      return line.start_early + c * core_ns;
    endfunction

    function real release_late(sdu_held_line line, int c);
      real lag;
      lag = 4.0 * pixel_ns + 3.0 * core_ns;
      if (c >= LINE_PIXELS)
        return line.finish_late >= NEVER ? NEVER : line.finish_late + lag;
      if (c < 0)
        return line.start_late + (-1 - c) * core_ns + lag;
      return line.start_late + c * core_ns + lag;
    endfunction

    // Whether a word launched at edge_ns fits. It is judged two pixel periods later, after capture and parse.
    function bit fits(real edge_ns);
      int low;
      int high;
      if (!judge_fill)
        return 1'b1;
      low = column.size();
      high = column.size();
      foreach (held[i])
        foreach (held[i].column[j]) begin
          if (!broken_release && release_early(held[i], held[i].column[j]) > edge_ns + 2.0 * pixel_ns)
            low++;
          if (!broken_release && release_late(held[i], held[i].column[j]) > edge_ns)
            high++;
        end
      if (high < FIFO_WORDS)
        return 1'b1;
      if (low >= FIFO_WORDS)
        return 1'b0;
      fill_ambiguities++;
      fill_ambiguity = $sformatf("the FIFO holds %0d to %0d words when the word at %0.3f ns arrives", low, high, edge_ns);
      return 1'b1;
    endfunction

    // Emission bounds of a committed line. Visibility takes 8 pixel periods and up to 3 core cycles more,
    // labeling a line of few runs under 20 cycles (else the 64-cycle budget) once the line before is labeled and
    // in emission, and the line before ends only once this one is labeled.
    function void hold_line(real end_ns, int run_count);
      sdu_held_line line;
      real budget;
      line = new();
      line.column = column;
      line.runs = run_count;
      line.visible_early = end_ns + 8.0 * pixel_ns;
      line.visible_late = end_ns + 8.0 * pixel_ns + 3.0 * core_ns;
      budget = (run_count <= 2 && (last_line == null || last_line.runs <= 2)) ? 20.0 : 64.0;
      line.labeled_early = line.visible_early + core_ns;
      line.labeled_late = line.visible_late;
      if (last_line != null) begin
        if (last_line.labeled_early + core_ns > line.labeled_early)
          line.labeled_early = last_line.labeled_early + core_ns;
        if (last_line.labeled_late > line.labeled_late)
          line.labeled_late = last_line.labeled_late;
        if (last_line.start_late > line.labeled_late)
          line.labeled_late = last_line.start_late;
      end
      line.labeled_late += budget * core_ns;
      line.start_early = line.labeled_early;
      line.start_late = line.labeled_late;
      if (last_line != null) begin
        last_line.finish_early = last_line.start_early + 63.0 * core_ns;
        if (line.labeled_early > last_line.finish_early)
          last_line.finish_early = line.labeled_early;
        last_line.finish_late = last_line.start_late + 63.0 * core_ns;
        if (line.labeled_late > last_line.finish_late)
          last_line.finish_late = line.labeled_late;
        if (last_line.finish_early + core_ns > line.start_early)
          line.start_early = last_line.finish_early + core_ns;
        if (last_line.finish_late + core_ns > line.start_late)
          line.start_late = last_line.finish_late + core_ns;
      end
      line.finish_early = NEVER;
      line.finish_late = NEVER;
      while (held.size() > 0 && held[0] != last_line && held[0].finish_late + 1000.0 < end_ns)
        void'(held.pop_front());
      held.push_back(line);
      last_line = line;
      column.delete();
    endfunction

    function void put(bit [15:0] word, real edge_ns);
      int x;
      int length;
      if (state == DISCARD) begin
        if (word == 16'h0000)
          start_line();
        return;
      end
      words++;
      if (words > LONGEST_LINE) begin
        lose(word == 16'h0000);
        return;
      end
      case (state)
        HEADER: begin
          if (word == 16'h0000 && !fits(edge_ns)) begin
            lose(1'b1);
          end
          else if (word == 16'h0000) begin
            column.push_back(LINE_PIXELS);
            if (judge_fill)
              hold_line(edge_ns, building.runs.size());
            building.number = next_number;
            building.end_ns = edge_ns;
            next_number++;
            lines++;
            committed.push_back(building);
            start_line();
          end
          else if (!word[15] || word[14:12] != 3'd0) begin
            lose(1'b0);
          end
          else begin
            x = int'(word[11:6]);
            length = int'(word[5:0]) + 1;
            left = length;
            if (x + length > LINE_PIXELS || x < last_end + 2) begin
              malformed_runs++;
              state = SKIP;
              if (broken_geometry)
                last_end = x + length - 1;
            end
            else if (!fits(edge_ns)) begin
              lose(1'b0);
            end
            else begin
              column.push_back(-1 - x);
              run = new();
              run.x = x;
              run.length = length;
              state = PIXELS;
            end
          end
        end
        default: begin
          if (word == 16'h0000) begin
            lose(1'b1);
          end
          else if (state == PIXELS && !fits(edge_ns)) begin
            lose(1'b0);
          end
          else begin
            if (state == PIXELS) begin
              column.push_back(run.x + run.pixel.size());
              run.pixel.push_back(word);
            end
            left--;
            if (left == 0) begin
              if (state == PIXELS) begin
                building.runs.push_back(run);
                last_end = run.last();
              end
              state = HEADER;
            end
          end
        end
      endcase
    endfunction
  endclass

  class sdu_tree;
    logic [47:0] node[TREE_NODES];

    function new();
      foreach (node[i])
        node[i] = {1'b1, 45'd0, 2'd3};
    endfunction

    static function logic [47:0] leaf(int klass);
      return {1'b1, 45'd0, 2'(klass)};
    endfunction

    static function logic [47:0] split(int feature, logic [23:0] threshold, int below, int above);
      return {1'b0, 5'(feature), 2'b00, threshold, 8'(below), 8'(above)};
    endfunction

    // Eight node reads at most; an eighth that is no leaf gives waste
    function void walk(logic [23:0] code[FEATURES], output int klass, output bit depth, output int reads);
      int address;
      int index;
      logic [47:0] current;
      address = 0;
      for (int level = 0; level < TREE_LEVELS; level++) begin
        current = node[address];
        reads = level + 1;
        if (current[47]) begin
          klass = int'(current[1:0]);
          depth = 1'b0;
          return;
        end
        index = int'(current[46:42]);
        if (index >= FEATURES)
          index = 0;
        if ($signed(code[index]) < $signed(current[39:16]))
          address = int'(current[15:8]);
        else
          address = int'(current[7:0]);
      end
      klass = 3;
      depth = 1'b1;
    endfunction
  endclass

  class sdu_object;
    int slot;
    int first_line;
    int height;
    int origin;
    bit crop;
    bit crop_unknown;
    bit slot_unknown;
    bit doublet;
    bit oversize;
    longint moment[2][6];
    longint area;
    bit [15:0] row[CROP_SIDE][LINE_PIXELS];

    function new(int slot_index, int line_number, int first_x, int first_last);
      int centre;
      int start;
      slot = slot_index;
      first_line = line_number;
      height = 0;
      centre = (first_x + first_last) / 2;
      start = centre - 16;
      start = start >= 0 ? (start / 4) * 4 : -(((-start) + 3) / 4) * 4;
      if (start < 0)
        start = 0;
      if (start > LINE_PIXELS - CROP_SIDE)
        start = LINE_PIXELS - CROP_SIDE;
      origin = start;
      crop = 1'b0;
      crop_unknown = 1'b0;
      slot_unknown = 1'b0;
      doublet = 1'b0;
      oversize = 1'b0;
      area = 0;
      foreach (moment[c, k])
        moment[c][k] = 0;
      foreach (row[r, x])
        row[r][x] = 16'h0000;
    endfunction
  endclass

  // One expected decision and its east record
  class sdu_decision;
    int slot;
    int klass;
    bit doublet;
    bit depth;
    bit oversize;
    bit crop;
    bit crop_unknown;
    bit export_crop;
    int area;
    int height;
    int origin;
    int reads;
    longint feature[FEATURES];
    logic [23:0] code[FEATURES];
    int closing_line;
    real closing_end_ns;
    int group_size;
    bit may_drop;
    bit deferred;
    bit slot_unknown;
    sdu_object source;

    function bit [7:0] header_byte(int index, int closure_stamp, int decision_stamp);
      case (index)
        0: return {export_crop, doublet, depth, oversize, 2'b00, 2'(klass)};
        1: return 8'(slot);
        2: return 8'(closure_stamp >> 16);
        3: return 8'(closure_stamp >> 8);
        4: return 8'(closure_stamp);
        5: return 8'(decision_stamp >> 16);
        6: return 8'(decision_stamp >> 8);
        7: return 8'(decision_stamp);
        8: return 8'(area >> 8);
        9: return 8'(area);
        10: return 8'(height);
        11: return 8'(origin);
        default: return 8'h00;
      endcase
    endfunction

    // Byte i of the crop: row, then x from the origin, then channel
    function bit [7:0] crop_byte(int index);
      int line_row;
      int column;
      int channel;
      bit [15:0] word;
      line_row = index / (2 * CROP_SIDE);
      column = (index / 2) % CROP_SIDE;
      channel = index % 2;
      if (line_row >= height)
        return 8'h00;
      word = source.row[line_row][origin + column];
      return channel == 0 ? word[7:0] : word[15:8];
    endfunction

    function string describe();
      return $sformatf("slot %0d class %0d doublet %0d depth %0d oversize %0d crop %0d area %0d height %0d origin %0d closing line %0d",
                       slot, klass, doublet, depth, oversize, export_crop, area, height, origin, closing_line);
    endfunction
  endclass

  function automatic void form_features(sdu_object object, ref longint feature[FEATURES]);
    longint m0;
    longint mx;
    longint my;
    longint cxx;
    longint cyy;
    longint cxy;
    longint cxx0;
    longint cyy0;
    cxx0 = 0;
    cyy0 = 0;
    for (int c = 0; c < 2; c++) begin
      m0 = object.moment[c][0];
      mx = object.moment[c][1];
      my = object.moment[c][2];
      cxx = m0 * object.moment[c][3] - mx * mx;
      cyy = m0 * object.moment[c][5] - my * my;
      cxy = m0 * object.moment[c][4] - mx * my;
      for (int k = 0; k < 6; k++)
        feature[10 * c + k] = object.moment[c][k];
      feature[10 * c + 6] = cxx;
      feature[10 * c + 7] = cyy;
      feature[10 * c + 8] = cxy;
      feature[10 * c + 9] = cxx + cyy;
      if (c == 0) begin
        cxx0 = cxx;
        cyy0 = cyy;
      end
    end
    feature[20] = object.area;
    feature[21] = object.height;
    feature[22] = object.moment[0][0] - object.moment[1][0];
    feature[23] = cxx0 - cyy0;
  endfunction

  // Run labelling, slots, moments and crops (specification, Object labeler and Moment accumulators sections)
  class sdu_labeler;
    int slots;
    sdu_object slot_object[16];
    int maybe_free_line[16];
    int free_line[16];
    bit bank_claimed[16];
    bit bank_claim_unknown[16];
    sdu_object bank_owner[16];
    real bank_free_early[16];
    real bank_free_late[16];
    int previous_first[$];
    int previous_last[$];
    int previous_label[$];
    int lines_seen;
    real window_early_ns;
    real window_late_ns;
    sdu_tree tree;
    sdu_decision closures[$];
    int released[$];
    int ignored_objects;
    int released_slots;
    int crop_drops;
    int oversize_objects;
    int decisions;
    int depth_forced;
    int ambiguities;
    string ambiguity;
    // Frees closed and released slots one line late, against the specification; only for
    // showing that the bench's check of that rule fails
    bit broken_slot_free;
    // Takes a new object's slot as unknown where it depends on when banks come free, rather than flagging the
    // stimulus. Only for objects that close before their slot can matter again and whose records are matched
    // without their slot.
    bit slot_choice_open;
    bit slot_choice_seen;

    function new(int slot_count, sdu_tree shared_tree);
      slots = slot_count;
      broken_slot_free = 1'b0;
      slot_choice_open = 1'b0;
      tree = shared_tree;
      ignored_objects = 0;
      released_slots = 0;
      crop_drops = 0;
      oversize_objects = 0;
      decisions = 0;
      depth_forced = 0;
      ambiguities = 0;
      window_early_ns = 50.0;
      window_late_ns = 500.0;
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < 16; s++) begin
        slot_object[s] = null;
        maybe_free_line[s] = -1000;
        free_line[s] = -1000;
        bank_claimed[s] = 1'b0;
        bank_claim_unknown[s] = 1'b0;
        bank_owner[s] = null;
        bank_free_early[s] = NEVER;
        bank_free_late[s] = NEVER;
      end
      previous_first.delete();
      previous_last.delete();
      previous_label.delete();
      lines_seen = 0;
    endfunction

    function int open_slots();
      int count;
      count = 0;
      for (int s = 0; s < slots; s++)
        if (slot_object[s] != null)
          count++;
      return count;
    endfunction

    // Pixel-path reset: open objects are abandoned with no decision or count and their banks are freed, and the
    // first line used after it opens new objects
    function void pixel_reset();
      for (int s = 0; s < slots; s++)
        if (slot_object[s] != null) begin
          if (bank_owner[s] == slot_object[s]) begin
            bank_claimed[s] = 1'b0;
            bank_claim_unknown[s] = 1'b0;
            bank_owner[s] = null;
          end
          slot_object[s] = null;
          maybe_free_line[s] = -1000;
          free_line[s] = -1000;
        end
      previous_first.delete();
      previous_last.delete();
      previous_label.delete();
    endfunction

    // The bench tells when an object's crop bank is free again, as a window of times
    function void bank_freed(sdu_object owner, real early_ns, real late_ns);
      if (bank_owner[owner.slot] != owner)
        return;
      bank_free_early[owner.slot] = early_ns;
      bank_free_late[owner.slot] = late_ns;
    endfunction

    function int slot_state(int slot, int line_number);
      if (slot_object[slot] != null)
        return KNOWN_BUSY;
      if (line_number >= free_line[slot])
        return KNOWN_FREE;
      if (line_number >= maybe_free_line[slot])
        return NOT_KNOWN;
      return KNOWN_BUSY;
    endfunction

    function int bank_state(int slot, real early_ns, real late_ns);
      if (!bank_claimed[slot])
        return KNOWN_FREE;
      if (bank_free_late[slot] <= early_ns) begin
        bank_claimed[slot] = 1'b0;
        bank_claim_unknown[slot] = 1'b0;
        return KNOWN_FREE;
      end
      if (bank_free_early[slot] >= late_ns && !bank_claim_unknown[slot])
        return KNOWN_BUSY;
      return NOT_KNOWN;
    endfunction

    function void flag(string text);
      ambiguities++;
      ambiguity = text;
    endfunction

    // Lowest free slot with a free bank, else lowest free slot, over every outcome of what is not known
    function void choose_slot(int line_number, real early_ns, real late_ns, bit taken[16], output int slot, output bit crop,
                              output bit crop_unknown);
      int slot_known[16];
      int bank_known[16];
      int unknown[$];
      int choice;
      bit choice_crop;
      int first_choice;
      bit first_crop;
      bit crop_differs;
      bit free_now[16];
      bit bank_now[16];
      for (int s = 0; s < slots; s++) begin
        slot_known[s] = taken[s] ? KNOWN_BUSY : slot_state(s, line_number);
        bank_known[s] = bank_state(s, early_ns, late_ns);
        if (slot_known[s] == NOT_KNOWN)
          unknown.push_back(s);
        if (bank_known[s] == NOT_KNOWN)
          unknown.push_back(16 + s);
      end
      first_choice = -2;
      first_crop = 1'b0;
      crop_differs = 1'b0;
      slot_choice_seen = 1'b0;
      for (int pattern = 0; pattern < (1 << unknown.size()); pattern++) begin
        for (int s = 0; s < slots; s++) begin
          free_now[s] = slot_known[s] == KNOWN_FREE;
          bank_now[s] = bank_known[s] == KNOWN_FREE;
        end
        foreach (unknown[u])
          if (pattern[u]) begin
            if (unknown[u] >= 16)
              bank_now[unknown[u] - 16] = 1'b1;
            else
              free_now[unknown[u]] = 1'b1;
          end
        choice = -1;
        choice_crop = 1'b0;
        for (int s = slots - 1; s >= 0; s--)
          if (free_now[s])
            choice = s;
        for (int s = slots - 1; s >= 0; s--)
          if (free_now[s] && bank_now[s]) begin
            choice = s;
            choice_crop = 1'b1;
          end
        if (first_choice == -2) begin
          first_choice = choice;
          first_crop = choice_crop;
        end
        else begin
          if (choice != first_choice && slot_choice_open && choice >= 0 && first_choice >= 0)
            slot_choice_seen = 1'b1;
          else if (choice != first_choice)
            flag($sformatf("line %0d: the slot of a new object depends on timing (slot %0d or %0d)", line_number, first_choice,
                           choice));
          if (choice_crop != first_crop)
            crop_differs = 1'b1;
        end
      end
      slot = first_choice;
      crop = first_crop;
      crop_unknown = crop_differs;
    endfunction

    function int resolve(int label, int alias_of[16]);
      while (label != IGNORED && alias_of[label] != label)
        label = alias_of[label];
      return label;
    endfunction

    // One committed line, labelled in the window [early, late] after its END
    function void label_line(sdu_line line);
      int label[$];
      int alias_of[16];
      bit absorbed[16];
      bit taken[16];
      bit has_run[16];
      int touched[$];
      bit touches_ignored;
      bit seen;
      int survivor;
      int slot;
      bit crop;
      bit crop_unknown;
      real early_ns;
      real late_ns;
      int number;
      sdu_object object;
      sdu_decision decision;
      longint intensity;
      longint x;
      longint y;
      bit [15:0] word;

      closures.delete();
      released.delete();
      number = line.number;
      early_ns = line.end_ns + window_early_ns;
      late_ns = line.end_ns + window_late_ns;
      for (int s = 0; s < 16; s++) begin
        alias_of[s] = s;
        absorbed[s] = 1'b0;
        taken[s] = 1'b0;
        has_run[s] = 1'b0;
      end

      // Label runs against the previous line
      foreach (line.runs[r]) begin
        touched.delete();
        touches_ignored = 1'b0;
        foreach (previous_first[p])
          if (line.runs[r].x <= previous_last[p] + 1 && previous_first[p] <= line.runs[r].last() + 1) begin
            if (previous_label[p] == IGNORED)
              touches_ignored = 1'b1;
            else begin
              survivor = resolve(previous_label[p], alias_of);
              seen = 1'b0;
              foreach (touched[t])
                if (touched[t] == survivor)
                  seen = 1'b1;
              if (!seen)
                touched.push_back(survivor);
            end
          end
        if (touched.size() == 0 && !touches_ignored) begin
          choose_slot(number, early_ns, late_ns, taken, slot, crop, crop_unknown);
          if (slot < 0) begin
            ignored_objects++;
            label.push_back(IGNORED);
          end
          else begin
            object = new(slot, number, line.runs[r].x, line.runs[r].last());
            object.crop = crop;
            object.crop_unknown = crop_unknown;
            object.slot_unknown = slot_choice_seen;
            if (!crop && !crop_unknown)
              crop_drops++;
            if (crop || crop_unknown) begin
              bank_claimed[slot] = 1'b1;
              bank_claim_unknown[slot] = crop_unknown;
              bank_owner[slot] = object;
              bank_free_early[slot] = NEVER;
              bank_free_late[slot] = NEVER;
            end
            slot_object[slot] = object;
            taken[slot] = 1'b1;
            label.push_back(slot);
          end
        end
        else if (touched.size() == 0) begin
          label.push_back(IGNORED);
        end
        else begin
          touched.sort();
          survivor = touched[0];
          for (int t = 1; t < touched.size(); t++) begin
            alias_of[touched[t]] = survivor;
            absorbed[touched[t]] = 1'b1;
          end
          if (touched.size() > 1 || touches_ignored)
            slot_object[survivor].doublet = 1'b1;
          label.push_back(survivor);
        end
      end
      foreach (label[r])
        if (label[r] != IGNORED) begin
          label[r] = resolve(label[r], alias_of);
          has_run[label[r]] = 1'b1;
        end

      // Fold the line into its objects
      for (int s = 0; s < slots; s++) begin
        object = slot_object[s];
        if (object != null && has_run[s] && !absorbed[s]) begin
          if (object.height >= HEIGHT_LIMIT) begin
            if (!object.oversize)
              oversize_objects++;
            object.oversize = 1'b1;
          end
          else begin
            y = object.height;
            foreach (line.runs[r])
              if (label[r] == s)
                for (int i = 0; i < line.runs[r].length; i++) begin
                  x = line.runs[r].x + i;
                  word = line.runs[r].pixel[i];
                  object.area++;
                  for (int c = 0; c < 2; c++) begin
                    intensity = c == 0 ? longint'(word[7:0]) : longint'(word[15:8]);
                    object.moment[c][0] += intensity;
                    object.moment[c][1] += x * intensity;
                    object.moment[c][2] += y * intensity;
                    object.moment[c][3] += x * x * intensity;
                    object.moment[c][4] += x * y * intensity;
                    object.moment[c][5] += y * y * intensity;
                  end
                end
            if (object.height < CROP_SIDE)
              for (int column = 0; column < LINE_PIXELS; column++)
                object.row[object.height][column] = line.at(column);
            object.height++;
          end
        end
      end

      // Closures and releases
      for (int s = 0; s < slots; s++) begin
        object = slot_object[s];
        if (object != null && absorbed[s]) begin
          slot_object[s] = null;
          maybe_free_line[s] = broken_slot_free ? number + 2 : number + 1;
          free_line[s] = maybe_free_line[s];
          released_slots++;
          released.push_back(s);
          // Only an object that opened with its bank frees it; a bankless one leaves a waiting crop's bank busy
          if (bank_owner[s] == object && (object.crop || object.crop_unknown)) begin
            bank_free_early[s] = line.end_ns;
            bank_free_late[s] = line.end_ns + 2.0 * window_late_ns;
          end
        end
        else if (object != null && !has_run[s]) begin
          slot_object[s] = null;
          maybe_free_line[s] = broken_slot_free ? number + 2 : number + 1;
          free_line[s] = maybe_free_line[s];
          decision = decide(object, line);
          closures.push_back(decision);
        end
      end

      foreach (closures[i])
        closures[i].group_size = closures.size();

      previous_first.delete();
      previous_last.delete();
      previous_label.delete();
      foreach (line.runs[r]) begin
        previous_first.push_back(line.runs[r].x);
        previous_last.push_back(line.runs[r].last());
        previous_label.push_back(label[r]);
      end
      lines_seen++;
    endfunction

    function sdu_decision decide(sdu_object object, sdu_line line);
      sdu_decision decision;
      decision = new();
      decision.source = object;
      decision.slot = object.slot;
      decision.doublet = object.doublet;
      decision.oversize = object.oversize;
      decision.crop = object.crop;
      decision.crop_unknown = object.crop_unknown;
      decision.slot_unknown = object.slot_unknown;
      decision.export_crop = object.crop;
      decision.area = int'(object.area);
      decision.height = object.height;
      decision.origin = object.origin;
      decision.closing_line = line.number;
      decision.closing_end_ns = line.end_ns;
      form_features(object, decision.feature);
      foreach (decision.code[i])
        decision.code[i] = float_code(decision.feature[i]);
      tree.walk(decision.code, decision.klass, decision.depth, decision.reads);
      if (object.oversize) begin
        decision.klass = 3;
        decision.depth = 1'b0;
      end
      else if (decision.depth) begin
        depth_forced++;
      end
      decisions++;
      return decision;
    endfunction
  endclass

  // Drop period after a list of drop_phase edges (interface, Drop period). It is 2,750 cycles after reset.
  // The interval from the first edge after reset, or from an edge that ends a loss, is taken whatever its length.
  // Any other interval is taken unless it is longer than twice the period in use, which raises a loss and keeps
  // the period. An interval is a whole number of cycles either side of its length, and a loss test within a
  // cycle of its bound goes both ways, so the model keeps every period that the edges allow.
  class sdu_drop_period;
    static function void range(real edge_ns[$], int count, real core_ns, output int low, output int high);
      int period[$];
      bit fresh[$];
      int next_period[$];
      bit next_fresh[$];
      int measured[2];
      int candidate;
      bit loss;
      bit known;
      real cycles;
      period.push_back(2750);
      fresh.push_back(1'b1);
      for (int i = 1; i < count && i < edge_ns.size(); i++) begin
        cycles = (edge_ns[i] - edge_ns[i - 1]) / core_ns;
        measured[0] = int'($floor(cycles));
        measured[1] = int'($ceil(cycles));
        next_period.delete();
        next_fresh.delete();
        foreach (period[s])
          for (int m = 0; m < 2; m++)
            for (int l = 0; l < 2; l++) begin
              loss = l;
              if (loss && measured[m] < 2 * period[s] - 1)
                continue;
              if (!loss && measured[m] > 2 * period[s] + 1)
                continue;
              candidate = (fresh[s] || !loss) ? measured[m] : period[s];
              known = 1'b0;
              foreach (next_period[n])
                if (next_period[n] == candidate && next_fresh[n] == loss)
                  known = 1'b1;
              if (!known) begin
                next_period.push_back(candidate);
                next_fresh.push_back(loss);
              end
            end
        period = next_period;
        fresh = next_fresh;
      end
      low = period[0];
      high = period[0];
      foreach (period[s]) begin
        if (period[s] < low)
          low = period[s];
        if (period[s] > high)
          high = period[s];
      end
    endfunction
  endclass

  // Queue of fire entries: merges by closure line, overflow, late entries (interface, Sort outputs section)
  class sdu_scheduler;
    int entry_line[$];
    real entry_fire_ns[$];
    int late_decisions;
    int queue_overflows;
    int ambiguities;
    string ambiguity;
    // A doublet in a fired entry also drives the waste output, as in the eight-slot derivative
    bit doublet_waste;

    function new();
      doublet_waste = 1'b0;
      late_decisions = 0;
      queue_overflows = 0;
      ambiguities = 0;
    endfunction

    function void reset();
      entry_line.delete();
      entry_fire_ns.delete();
    endfunction

    // 0 new entry, 1 merged, 2 late, 3 overflow
    function int add(int line_number, real fire_ns, real queued_early_ns, real queued_late_ns, bit late);
      int pending_early;
      int pending_late;
      while (entry_fire_ns.size() > 0 && entry_fire_ns[0] <= queued_early_ns) begin
        void'(entry_line.pop_front());
        void'(entry_fire_ns.pop_front());
      end
      if (late) begin
        late_decisions++;
        return 2;
      end
      // The drop delay's lower bound lets every closure of a line join its entry before it fires
      if (entry_line.size() > 0 && entry_line[$] == line_number)
        return 1;
      pending_early = entry_line.size();
      pending_late = 0;
      foreach (entry_fire_ns[i])
        if (entry_fire_ns[i] > queued_late_ns)
          pending_late++;
      if ((pending_early >= QUEUE_ENTRIES) != (pending_late >= QUEUE_ENTRIES)) begin
        ambiguities++;
        ambiguity = $sformatf("line %0d: whether the queue is full depends on timing", line_number);
      end
      if (pending_early >= QUEUE_ENTRIES) begin
        queue_overflows++;
        return 3;
      end
      entry_line.push_back(line_number);
      entry_fire_ns.push_back(fire_ns);
      return 0;
    endfunction

    // Outputs driven when an entry fires
    function int fired_outputs(int mask, bit doublet);
      return doublet && doublet_waste ? (mask | 8) : mask;
    endfunction
  endclass

endpackage
