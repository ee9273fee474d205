// Checks of the reference model against cases worked by hand
module sdu_model_selftest;
  import sdu_model_pkg::*;

  int errors = 0;
  int checks = 0;
  int bias = 0;

  task automatic expect_value(string what, longint seen, longint wanted);
    checks++;
    if (seen != wanted + bias) begin
      errors++;
      $display("SELFTEST MISMATCH %s: seen %0d (0x%0h), expected %0d (0x%0h)", what, seen, seen, wanted + bias, wanted + bias);
    end
  endtask

  function automatic bit [15:0] header_word(int x, int length);
    return {1'b1, 3'b000, 6'(x), 6'(length - 1)};
  endfunction

  // Lines of runs given as first and last pixel; channel 0 carries x, channel 1 carries 1
  function automatic sdu_line make_line(int number, int first[$], int last[$]);
    sdu_line line;
    sdu_run run;
    line = new();
    line.number = number;
    line.end_ns = 1000.0 * number;
    foreach (first[i]) begin
      run = new();
      run.x = first[i];
      run.length = last[i] - first[i] + 1;
      for (int x = first[i]; x <= last[i]; x++)
        run.pixel.push_back({8'd1, 8'(x)});
      line.runs.push_back(run);
    end
    return line;
  endfunction

  task automatic check_float();
    longint a;
    longint b;
    logic [23:0] code_a;
    logic [23:0] code_b;
    int state;
    expect_value("float 0", float_code(0), 24'h000000);
    expect_value("float 1", float_code(1), 24'h000001);
    expect_value("float 2^18-1", float_code(262143), 24'h03ffff);
    expect_value("float 2^18", float_code(262144), 24'h060000);
    expect_value("float 2^40+5", float_code((64'd1 << 40) + 5), 24'h5e0000);
    expect_value("float 2^48", float_code(64'd1 << 48), 24'h7e0000);
    expect_value("float 2^49", float_code(64'd1 << 49), 24'h7fffff);
    expect_value("float -1", float_code(-1), 24'hffffff);
    expect_value("float -2^18", float_code(-262144), 24'hfa0000);
    expect_value("float 1e8", float_code(100000000), 24'h26faf0);
    state = 12345;
    for (int i = 0; i < 2000; i++) begin
      state = state * 1103515245 + 12345;
      a = longint'(state) <<< (i % 40);
      state = state * 1103515245 + 12345;
      b = longint'(state) <<< ((i * 7) % 40);
      code_a = float_code(a);
      code_b = float_code(b);
      checks++;
      if ((a < b && $signed(code_a) > $signed(code_b)) || (a > b && $signed(code_a) < $signed(code_b))) begin
        errors++;
        $display("SELFTEST MISMATCH float order: %0d -> %h, %0d -> %h", a, code_a, b, code_b);
      end
    end
  endtask

  task automatic check_tree();
    sdu_tree tree;
    logic [23:0] code[FEATURES];
    int klass;
    bit depth;
    int reads;
    tree = new();
    foreach (code[i])
      code[i] = float_code(i * 10);
    tree.node[0] = sdu_tree::leaf(2);
    tree.walk(code, klass, depth, reads);
    expect_value("root leaf class", klass, 2);
    expect_value("root leaf reads", reads, 1);
    for (int n = 0; n < 7; n++)
      tree.node[n] = sdu_tree::split(21, float_code(1000), n + 1, 200);
    tree.node[7] = sdu_tree::leaf(1);
    tree.walk(code, klass, depth, reads);
    expect_value("chain class", klass, 1);
    expect_value("chain depth flag", depth, 0);
    expect_value("chain reads", reads, 8);
    tree.node[7] = sdu_tree::split(21, float_code(1000), 8, 8);
    tree.node[8] = sdu_tree::leaf(1);
    tree.walk(code, klass, depth, reads);
    expect_value("nine levels class", klass, 3);
    expect_value("nine levels depth flag", depth, 1);
    tree.node[0] = sdu_tree::split(3, float_code(0), 0, 0);
    tree.walk(code, klass, depth, reads);
    expect_value("loop class", klass, 3);
    expect_value("loop depth flag", depth, 1);
    expect_value("loop reads", reads, 8);
    tree.node[0] = sdu_tree::split(30, float_code(1), 1, 2);
    tree.node[1] = sdu_tree::leaf(0);
    tree.node[2] = sdu_tree::leaf(1);
    tree.walk(code, klass, depth, reads);
    expect_value("feature 30 reads feature 0", klass, 0);
    tree.node[0] = sdu_tree::split(5, float_code(50), 1, 2);
    tree.walk(code, klass, depth, reads);
    expect_value("equal to threshold goes high", klass, 1);
    tree.node[0] = sdu_tree::split(5, float_code(51), 1, 2);
    tree.walk(code, klass, depth, reads);
    expect_value("below threshold goes low", klass, 0);
    tree.node[0] = sdu_tree::split(5, float_code(-7), 1, 2);
    code[5] = float_code(-8);
    tree.walk(code, klass, depth, reads);
    expect_value("negative compare", klass, 0);
  endtask

  task automatic put_words(sdu_receiver receiver, bit [15:0] words[$]);
    foreach (words[i])
      receiver.put(words[i], 10.0 * i);
  endtask

  task automatic check_receiver();
    sdu_receiver receiver;
    bit [15:0] words[$];
    receiver = new();
    // after reset everything up to the first END is dropped
    words = {header_word(2, 3), 16'h0101, 16'h0202, 16'h0303, 16'h0000};
    put_words(receiver, words);
    expect_value("first line after reset dropped", receiver.committed.size(), 0);
    put_words(receiver, words);
    expect_value("legal line", receiver.committed.size(), 1);
    expect_value("legal line runs", receiver.committed[0].runs.size(), 1);
    expect_value("legal line pixel", receiver.committed[0].at(3), 16'h0202);
    expect_value("legal line background", receiver.committed[0].at(5), 0);
    // malformed runs
    words = {header_word(62, 4), 16'h0101, 16'h0101, 16'h0101, 16'h0101, header_word(10, 1), 16'h0505, 16'h0000};
    put_words(receiver, words);
    expect_value("malformed past the line", receiver.malformed_runs, 1);
    expect_value("line after malformed run", receiver.committed[$].runs.size(), 1);
    words = {header_word(0, 5), 16'h0101, 16'h0101, 16'h0101, 16'h0101, 16'h0101, header_word(5, 2), 16'h0101, 16'h0101,
             header_word(6, 2), 16'h0707, 16'h0707, 16'h0000};
    put_words(receiver, words);
    expect_value("malformed abutting run", receiver.malformed_runs, 2);
    expect_value("run two past the previous", receiver.committed[$].runs.size(), 2);
    expect_value("run two past the previous pixel", receiver.committed[$].at(7), 16'h0707);
    words = {header_word(5, 3), 16'h0101, 16'h0101, 16'h0101, header_word(62, 4), 16'h0101, 16'h0101, 16'h0101, 16'h0101,
             header_word(9, 2), 16'h0909, 16'h0909, 16'h0000};
    put_words(receiver, words);
    expect_value("malformed past the line, judged against the accepted run", receiver.malformed_runs, 3);
    expect_value("run after a skipped run", receiver.committed[$].at(10), 16'h0909);
    // framing errors
    words = {header_word(0, 1), 16'h0101, 16'h0123, header_word(4, 1), 16'h0101, 16'h0000, header_word(9, 1), 16'h0909, 16'h0000};
    put_words(receiver, words);
    expect_value("framing error lost", receiver.lost_lines, 1);
    expect_value("line after framing error", receiver.committed[$].at(9), 16'h0909);
    words = {16'h9041, 16'h0101, 16'h0101, 16'h0000};
    put_words(receiver, words);
    expect_value("header bits 14:12", receiver.lost_lines, 2);
    words = {header_word(0, 3), 16'h0101, 16'h0000, header_word(5, 1), 16'h0505, 16'h0000};
    put_words(receiver, words);
    expect_value("zero pixel word", receiver.lost_lines, 3);
    expect_value("line after zero pixel word", receiver.committed[$].at(5), 16'h0505);
    // dropped END with a legal join, then with a line that grows too long
    words.delete();
    words.push_back(header_word(0, 40));
    repeat (40) words.push_back(16'h0202);
    words.push_back(header_word(50, 10));
    repeat (10) words.push_back(16'h0303);
    words.push_back(16'h0000);
    put_words(receiver, words);
    expect_value("joined line runs", receiver.committed[$].runs.size(), 2);
    expect_value("joined line lost", receiver.lost_lines, 3);
    words.delete();
    words.push_back(header_word(0, 40));
    repeat (40) words.push_back(16'h0202);
    words.push_back(header_word(10, 30));
    repeat (30) words.push_back(16'h0303);
    words.push_back(16'h0000);
    words.push_back(header_word(1, 1));
    words.push_back(16'h0404);
    words.push_back(16'h0000);
    put_words(receiver, words);
    expect_value("overlong line lost", receiver.lost_lines, 4);
    expect_value("line after overlong line", receiver.committed[$].at(1), 16'h0404);
    // longest legal line, 66 words
    words.delete();
    words.push_back(header_word(0, 63));
    repeat (63) words.push_back(16'h0202);
    words.push_back(16'h0000);
    put_words(receiver, words);
    expect_value("65-word line kept", receiver.lost_lines, 4);
    words.delete();
    words.push_back(header_word(0, 32));
    repeat (32) words.push_back(16'h0202);
    words.push_back(header_word(33, 31));
    repeat (31) words.push_back(16'h0303);
    words.push_back(16'h0000);
    put_words(receiver, words);
    expect_value("66-word line kept", receiver.lost_lines, 4);
    expect_value("66-word line pixel", receiver.committed[$].at(63), 16'h0303);
    // stuck valid with a pixel value
    words.delete();
    words.push_back(header_word(0, 2));
    repeat (300) words.push_back(16'h0101);
    words.push_back(16'h0000);
    words.push_back(header_word(3, 1));
    words.push_back(16'h0606);
    words.push_back(16'h0000);
    put_words(receiver, words);
    expect_value("stuck valid lost", receiver.lost_lines, 5);
    expect_value("line after stuck valid", receiver.committed[$].at(3), 16'h0606);
    expect_value("lines committed", receiver.lines, receiver.committed.size());
  endtask

  task automatic check_single_object();
    sdu_tree tree;
    sdu_labeler labeler;
    sdu_decision decision;
    int none[$];
    tree = new();
    tree.node[0] = sdu_tree::split(6, float_code(4334), 1, 2);
    tree.node[1] = sdu_tree::leaf(0);
    tree.node[2] = sdu_tree::leaf(2);
    labeler = new(8, tree);
    labeler.label_line(make_line(0, '{10}, '{12}));
    labeler.label_line(make_line(1, '{11}, '{13}));
    expect_value("open slots", labeler.open_slots(), 1);
    labeler.label_line(make_line(2, none, none));
    expect_value("closures", labeler.closures.size(), 1);
    decision = labeler.closures[0];
    expect_value("slot", decision.slot, 0);
    expect_value("height", decision.height, 2);
    expect_value("area", decision.area, 6);
    expect_value("origin", decision.origin, 0);
    expect_value("closing line", decision.closing_line, 2);
    expect_value("M0", decision.feature[0], 69);
    expect_value("Mx", decision.feature[1], 799);
    expect_value("My", decision.feature[2], 36);
    expect_value("Mxx", decision.feature[3], 9315);
    expect_value("Mxy", decision.feature[4], 434);
    expect_value("Myy", decision.feature[5], 36);
    expect_value("Cxx", decision.feature[6], 4334);
    expect_value("Cyy", decision.feature[7], 1188);
    expect_value("Cxy", decision.feature[8], 1182);
    expect_value("Cxx+Cyy", decision.feature[9], 5522);
    expect_value("M0 channel 1", decision.feature[10], 6);
    expect_value("Cxx channel 1", decision.feature[16], 33);
    expect_value("Cxx+Cyy channel 1", decision.feature[19], 42);
    expect_value("feature 20", decision.feature[20], 6);
    expect_value("feature 21", decision.feature[21], 2);
    expect_value("feature 22", decision.feature[22], 63);
    expect_value("feature 23", decision.feature[23], 3146);
    expect_value("class at threshold", decision.klass, 2);
    expect_value("crop", decision.crop, 1);
    expect_value("header byte 0", decision.header_byte(0, 0, 0), 8'h82);
    expect_value("header stamp byte", decision.header_byte(3, 24'h123456, 24'h0), 8'h34);
    expect_value("header decision stamp byte", decision.header_byte(7, 0, 24'h123456), 8'h56);
    expect_value("header area", decision.header_byte(9, 0, 0), 6);
    expect_value("crop background", decision.crop_byte(0), 0);
    expect_value("crop pixel channel 0", decision.crop_byte(20), 10);
    expect_value("crop pixel channel 1", decision.crop_byte(21), 1);
    expect_value("crop second row", decision.crop_byte(64 + 26), 13);
    expect_value("crop row past height", decision.crop_byte(128 + 20), 0);
  endtask

  task automatic check_merges();
    sdu_tree tree;
    sdu_labeler labeler;
    int none[$];
    tree = new();
    labeler = new(8, tree);
    // two cells join
    labeler.label_line(make_line(0, '{0, 6}, '{2, 8}));
    labeler.label_line(make_line(1, '{2}, '{6}));
    expect_value("merge released", labeler.released.size(), 1);
    expect_value("merge released slot", labeler.released[0], 1);
    expect_value("merge closures", labeler.closures.size(), 0);
    labeler.label_line(make_line(2, '{3}, '{4}));
    labeler.label_line(make_line(3, none, none));
    expect_value("doublet closure", labeler.closures.size(), 1);
    expect_value("doublet slot", labeler.closures[0].slot, 0);
    expect_value("doublet flag", labeler.closures[0].doublet, 1);
    expect_value("doublet height", labeler.closures[0].height, 3);
    expect_value("doublet area", labeler.closures[0].area, 3 + 5 + 2);
    expect_value("released count", labeler.released_slots, 1);
    // a later run merges the survivor of an earlier merge
    labeler = new(8, tree);
    labeler.label_line(make_line(10, '{20}, '{21}));
    labeler.label_line(make_line(11, '{0, 4, 20}, '{1, 5, 21}));
    labeler.label_line(make_line(12, '{1, 6}, '{4, 20}));
    expect_value("chain released", labeler.released.size(), 2);
    expect_value("chain open slots", labeler.open_slots(), 1);
    expect_value("chain survivor doublet", labeler.slot_object[0].doublet, 1);
    expect_value("chain survivor area", labeler.slot_object[0].area, 2 + 2 + 4 + 15);
    labeler.label_line(make_line(13, none, none));
    expect_value("chain closure slot", labeler.closures[0].slot, 0);
    // slot freed by a closure is taken on the next line
    labeler = new(8, tree);
    labeler.label_line(make_line(0, '{0}, '{1}));
    labeler.label_line(make_line(1, '{10}, '{11}));
    expect_value("closure and opening on one line", labeler.closures.size(), 1);
    expect_value("new object avoids a busy bank", labeler.slot_object[1].slot, 1);
    expect_value("new object with a free bank has a crop", labeler.slot_object[1].crop, 1);
    labeler.bank_freed(labeler.bank_owner[0], 100.0, 200.0);
    labeler.label_line(make_line(2, '{10, 20}, '{11, 21}));
    expect_value("bank freed reuse", labeler.slot_object[0].slot, 0);
    expect_value("bank freed crop", labeler.slot_object[0].crop, 1);
    expect_value("no ambiguity", labeler.ambiguities, 0);
    labeler.label_line(make_line(3, '{10}, '{11}));
    labeler.bank_freed(labeler.bank_owner[0], 4100.0, 4200.0);
    labeler.label_line(make_line(4, '{10, 30}, '{11, 31}));
    expect_value("ambiguous bank flagged", labeler.ambiguities, 1);
    // a closed slot is free from the line after its closing line, a released slot from the line after the merge
    labeler = new(1, tree);
    labeler.label_line(make_line(0, '{0}, '{1}));
    labeler.label_line(make_line(1, none, none));
    labeler.label_line(make_line(2, '{5}, '{6}));
    expect_value("closed slot free on the next line", labeler.slot_object[0] != null ? labeler.slot_object[0].first_line : -1, 2);
    labeler = new(2, tree);
    labeler.label_line(make_line(0, '{0, 4}, '{1, 5}));
    labeler.label_line(make_line(1, '{0}, '{5}));
    labeler.label_line(make_line(2, '{0, 20}, '{1, 21}));
    expect_value("released slot free on the next line", labeler.slot_object[1] != null ? labeler.slot_object[1].first_line : -1, 2);
    labeler.label_line(make_line(3, '{0, 20, 30}, '{1, 21, 31}));
    expect_value("no slot for the object after it", labeler.ignored_objects, 1);
  endtask

  task automatic check_ignored();
    sdu_tree tree;
    sdu_labeler labeler;
    int none[$];
    tree = new();
    labeler = new(2, tree);
    labeler.label_line(make_line(0, '{0, 4, 8}, '{1, 5, 9}));
    expect_value("ignored counted", labeler.ignored_objects, 1);
    labeler.label_line(make_line(1, '{0, 4, 8}, '{1, 5, 9}));
    expect_value("ignored counted once", labeler.ignored_objects, 1);
    labeler.label_line(make_line(2, '{0, 8}, '{1, 9}));
    expect_value("slot 1 closes", labeler.closures.size(), 1);
    labeler.label_line(make_line(3, '{0, 7}, '{1, 9}));
    expect_value("ignored object stays ignored", labeler.open_slots(), 1);
    expect_value("ignored not counted again", labeler.ignored_objects, 1);
    labeler.label_line(make_line(4, '{0}, '{8}));
    expect_value("tracked slot touching ignored is a doublet", labeler.slot_object[0].doublet, 1);
    labeler.label_line(make_line(5, none, none));
    expect_value("doublet closes", labeler.closures[0].doublet, 1);
    expect_value("doublet area", labeler.closures[0].area, 2 + 2 + 2 + 2 + 9);
  endtask

  task automatic check_oversize_and_crop();
    sdu_tree tree;
    sdu_labeler labeler;
    sdu_decision decision;
    int none[$];
    int half;
    int first[$];
    int last[$];
    tree = new();
    tree.node[0] = sdu_tree::leaf(1);
    labeler = new(8, tree);
    for (int n = 0; n < 66; n++)
      labeler.label_line(make_line(n, '{30}, '{31}));
    expect_value("oversize counted", labeler.oversize_objects, 1);
    labeler.label_line(make_line(66, none, none));
    decision = labeler.closures[0];
    expect_value("oversize class", decision.klass, 3);
    expect_value("oversize flag", decision.oversize, 1);
    expect_value("oversize height", decision.height, 64);
    expect_value("oversize area", decision.area, 128);
    expect_value("oversize My", decision.feature[2], 61 * (63 * 64 / 2));
    // round cell of diameter 24 centred at x = 32
    labeler = new(8, tree);
    for (int y = 0; y < 24; y++) begin
      half = y < 12 ? 1 + y : 1 + (23 - y);
      first = '{32 - half};
      last = '{32 + half - 2};
      if (y == 0) begin
        first = '{31};
        last = '{33};
      end
      labeler.label_line(make_line(y, first, last));
    end
    labeler.label_line(make_line(24, none, none));
    decision = labeler.closures[0];
    expect_value("round cell origin", decision.origin, 16);
    expect_value("round cell left edge in crop", decision.crop_byte(11 * 64 + (20 - 16) * 2), 20);
    expect_value("round cell right edge in crop", decision.crop_byte(11 * 64 + (42 - 16) * 2), 42);
    labeler = new(8, tree);
    labeler.label_line(make_line(0, '{60}, '{63}));
    labeler.label_line(make_line(1, none, none));
    expect_value("origin clamped high", labeler.closures[0].origin, 32);
    labeler.label_line(make_line(2, '{46}, '{48}));
    labeler.label_line(make_line(3, none, none));
    expect_value("origin rounded down", labeler.closures[0].origin, 28);
  endtask

  // Pixel reset, a merge that absorbs a bankless object, and an object absorbed after its 65th line
  task automatic check_repairs();
    sdu_tree tree;
    sdu_labeler labeler;
    sdu_object first_owner;
    int none[$];
    tree = new();
    tree.node[0] = sdu_tree::leaf(1);

    // objects open at a pixel reset give nothing, and the next line opens a new object in the same slot
    labeler = new(8, tree);
    labeler.label_line(make_line(0, '{30}, '{31}));
    labeler.label_line(make_line(1, '{30}, '{31}));
    labeler.pixel_reset();
    expect_value("pixel reset open slots", labeler.open_slots(), 0);
    expect_value("pixel reset frees the bank", labeler.bank_claimed[0], 0);
    labeler.label_line(make_line(3, '{30}, '{33}));
    expect_value("pixel reset no closure", labeler.closures.size(), 0);
    expect_value("pixel reset new object slot", labeler.slot_object[0] != null ? labeler.slot_object[0].first_line : -1, 3);
    expect_value("pixel reset new object crop", labeler.slot_object[0].crop, 1);
    labeler.label_line(make_line(4, none, none));
    expect_value("pixel reset new object area", labeler.closures[0].area, 4);
    expect_value("pixel reset new object height", labeler.closures[0].height, 1);
    expect_value("pixel reset counts nothing", labeler.decisions + labeler.released_slots + labeler.crop_drops, 1);

    // every bank waits for its crop; a bankless object absorbed in slot 1 leaves bank 1 to its crop
    labeler = new(2, tree);
    labeler.label_line(make_line(0, '{0, 10}, '{1, 11}));
    first_owner = labeler.bank_owner[1];
    labeler.label_line(make_line(1, none, none));
    labeler.label_line(make_line(2, '{20, 30}, '{21, 31}));
    expect_value("bankless objects", labeler.crop_drops, 2);
    labeler.label_line(make_line(3, '{20}, '{31}));
    expect_value("bankless merge released", labeler.released_slots, 1);
    labeler.label_line(make_line(4, '{20, 50}, '{31, 51}));
    expect_value("object after a bankless merge slot", labeler.slot_object[1] != null ? labeler.slot_object[1].first_line : -1, 4);
    expect_value("object after a bankless merge has no crop", labeler.slot_object[1].crop, 0);
    expect_value("object after a bankless merge counted", labeler.crop_drops, 3);
    expect_value("bank 1 still held for its crop", labeler.bank_owner[1] == first_owner, 1);
    expect_value("bankless merge no ambiguity", labeler.ambiguities, 0);

    // an object absorbed on the line after its 65th line is oversize
    labeler = new(8, tree);
    labeler.label_line(make_line(0, '{50}, '{52}));
    first_owner = labeler.bank_owner[0];
    labeler.label_line(make_line(1, '{10}, '{12}));
    labeler.bank_freed(first_owner, 1100.0, 1200.0);
    for (int n = 2; n <= 65; n++)
      labeler.label_line(n == 65 ? make_line(n, '{10, 30}, '{12, 31}) : make_line(n, '{10}, '{12}));
    expect_value("tall object in slot 1", labeler.slot_object[1] != null ? labeler.slot_object[1].first_line : -1, 1);
    expect_value("new object in slot 0", labeler.slot_object[0] != null ? labeler.slot_object[0].first_line : -1, 65);
    labeler.label_line(make_line(66, '{10}, '{31}));
    expect_value("absorbed after its 65th line released", labeler.released_slots, 1);
    expect_value("absorbed after its 65th line oversize", labeler.oversize_objects, 1);
  endtask

  // Drop period after edges at given cycles, with a 1 ns clock
  task automatic expect_drop_period(string what, int cycles[$], int low, int high);
    real edges[$];
    int seen_low;
    int seen_high;
    foreach (cycles[i])
      edges.push_back(real'(cycles[i]) + 0.5);
    sdu_drop_period::range(edges, edges.size(), 1.0, seen_low, seen_high);
    expect_value({what, " low"}, seen_low, low);
    expect_value({what, " high"}, seen_high, high);
  endtask

  task automatic check_drop_period();
    int cycles[$];
    expect_drop_period("no edge", cycles, 2750, 2750);
    cycles = '{1000};
    expect_drop_period("one edge", cycles, 2750, 2750);
    cycles = '{1000, 9008};
    expect_drop_period("first interval of 8,008", cycles, 8008, 8008);
    cycles = '{1000, 9008, 17016, 25024};
    expect_drop_period("8,008 on", cycles, 8008, 8008);
    cycles = '{1000, 1137, 1274, 1411};
    expect_drop_period("137", cycles, 137, 137);
    cycles = '{1000, 1137, 1274, 1411, 9000};
    expect_drop_period("a loss keeps the period", cycles, 137, 137);
    cycles = '{1000, 1137, 1274, 1411, 9000, 9900};
    expect_drop_period("the interval after a loss is taken", cycles, 900, 900);
    cycles = '{1000, 1137, 1274, 1411, 9000, 20000};
    expect_drop_period("the interval after a loss is taken whatever its length", cycles, 11000, 11000);
    cycles = '{1000, 1033, 1066, 1099, 2199, 3299, 4399};
    expect_drop_period("33 to 1,100", cycles, 1100, 1100);
    cycles = '{1000, 1033, 1066, 1099, 2199};
    expect_drop_period("33 to 1,100 at the first long interval", cycles, 33, 33);
    cycles = '{1000, 1100, 1300};
    expect_drop_period("twice the period goes either way", cycles, 100, 200);
    cycles = '{1000, 1100, 1290};
    expect_drop_period("under twice the period", cycles, 190, 190);
  endtask

  task automatic check_scheduler();
    sdu_scheduler scheduler;
    int result;
    scheduler = new();
    expect_value("first entry", scheduler.add(1, 5000.0, 100.0, 200.0, 0), 0);
    expect_value("same line merges", scheduler.add(1, 5000.0, 150.0, 250.0, 0), 1);
    for (int n = 2; n <= 32; n++)
      void'(scheduler.add(n, 5000.0 + n, 100.0 * n, 100.0 * n + 50.0, 0));
    expect_value("33rd entry overflows", scheduler.add(40, 6000.0, 3400.0, 3450.0, 0), 3);
    expect_value("overflow counted", scheduler.queue_overflows, 1);
    expect_value("after fires", scheduler.add(41, 9000.0, 5100.0, 5150.0, 0), 0);
    expect_value("late", scheduler.add(42, 9100.0, 5200.0, 5250.0, 1), 2);
    expect_value("scheduler ambiguity", scheduler.ambiguities, 0);
    scheduler.doublet_waste = 1'b0;
    expect_value("doublet apart from waste", scheduler.fired_outputs(4'b0110, 1'b1), 4'b0110);
    scheduler.doublet_waste = 1'b1;
    expect_value("plain entry outputs", scheduler.fired_outputs(4'b0110, 1'b0), 4'b0110);
    expect_value("doublet adds waste", scheduler.fired_outputs(4'b0110, 1'b1), 4'b1110);
    expect_value("doublet on waste", scheduler.fired_outputs(4'b1000, 1'b1), 4'b1000);
    expect_value("wrap distance", counter_distance(5, 24'hfffff0), 21);
    expect_value("wrap distance negative", counter_distance(24'hfffff0, 5), -21);
  endtask

  initial begin
    if ($test$plusargs("break"))
      bias = 1;
    check_float();
    check_tree();
    check_receiver();
    check_single_object();
    check_merges();
    check_ignored();
    check_oversize_and_crop();
    check_repairs();
    check_drop_period();
    check_scheduler();
    $display("model self-test: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end
endmodule
