// Tree engine. Closures queue in arrival order, the feature unit turns the buffered record into 24 features,
// and the walk classifies them with the threshold tree in the 256x48 SRAM, two cycles a level: the SRAM read into
// the node register, then feature select, compare and child mux straight into the SRAM address. The next
// record's features are formed during the current walk and copied in as the next walk reads the root. Tree
// accesses from the register port are served between walks.
module sdu_tree_engine #(
  parameter int SLOTS = 8
) (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        record_begin,
  input  logic [3:0]  record_slot,
  input  logic [23:0] record_close_stamp,
  input  logic        record_doublet,
  input  logic        record_oversize,
  input  logic [6:0]  record_height,
  input  logic        record_crop,
  input  logic [3:0]  record_origin,
  output logic        ring_full,
  output logic [3:0]  ring_tail,
  output logic        readback_request,
  output logic [3:0]  readback_index,
  input  logic        readback_taken,
  input  logic        record_word_valid,
  input  logic [1:0]  record_word_index,
  input  logic        record_word_readback,
  input  logic [63:0] record_channel0,
  input  logic [63:0] record_channel1,

  input  logic [23:0] cycle_counter,
  input  logic        bist_active,

  input  logic        tree_request,
  input  logic        tree_write,
  input  logic [7:0]  tree_address,
  input  logic [47:0] tree_write_data,
  output logic [47:0] tree_read_data,
  output logic        tree_done,

  output logic        decision_valid,
  output logic [3:0]  decision_slot,
  output logic [1:0]  decision_class,
  output logic        decision_doublet,
  output logic        decision_depth,
  output logic        decision_oversize,
  output logic [23:0] decision_close_stamp,
  output logic [23:0] decision_stamp,
  output logic [12:0] decision_area,
  output logic [6:0]  decision_height,
  output logic        decision_crop,
  output logic [3:0]  decision_origin,

  output logic        tree_busy,
  output logic        count_decision,
  output logic        count_depth_forced,
  output logic        count_closure_drop,
  output logic [SLOTS-1:0] drop_bank_free,

  input  logic        tree_bist_enable,
  input  logic        tree_bist_memory_enable,
  input  logic        tree_bist_write,
  input  logic        tree_bist_read,
  input  logic [7:0]  tree_bist_address,
  input  logic [47:0] tree_bist_write_data,
  output logic [47:0] tree_bist_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    ROOT,
    LOAD,
    COMPARE,
    ACCESS,
    ACCESS_WAIT
  } state_t;

  // Record buffer
  logic        holding;
  logic        head_valid;
  logic [19:0] head_m0_0;
  logic [25:0] head_mx_0;
  logic [25:0] head_my_0;
  logic [31:0] head_mxx_0;
  logic [31:0] head_mxy_0;
  logic [31:0] head_myy_0;
  logic [19:0] head_m0_1;
  logic [25:0] head_mx_1;
  logic [25:0] head_my_1;
  logic [31:0] head_mxx_1;
  logic [31:0] head_mxy_1;
  logic [31:0] head_myy_1;
  logic [12:0] head_area;
  logic [6:0]  head_height;
  logic [3:0]  head_slot;
  logic [23:0] head_close_stamp;
  logic        head_doublet;
  logic        head_oversize;
  logic        head_crop;
  logic [3:0]  head_origin;
  logic        dropped;

  // Feature unit
  logic         job_start;
  logic         job_busy;
  logic         record_done;
  logic         near_done;
  logic         last_write;
  logic [575:0] next_features;
  logic         next_full;
  logic [3:0]   next_slot;
  logic [23:0]  next_close_stamp;
  logic         next_doublet;
  logic         next_oversize;
  logic         next_crop;
  logic [3:0]   next_origin;

  // Walk
  state_t      state;
  logic [2:0]  level;
  logic        node_leaf;
  logic [4:0]  node_feature;
  logic [23:0] node_threshold;
  logic [7:0]  node_lower;
  logic [7:0]  node_upper;
  logic [23:0] current_feature [24];
  logic [3:0]  current_slot;
  logic [23:0] current_close_stamp;
  logic        current_doublet;
  logic        current_oversize;
  logic        current_crop;
  logic [3:0]  current_origin;
  logic        copy_features;
  logic        ready_soon;
  logic        ready_now;
  logic [4:0]  feature_index;
  logic [23:0] selected_feature;
  logic        below_threshold;
  logic [7:0]  child;
  logic        walk_end;
  logic        forced;
  logic        start_next;

  // Tree SRAM and its access port
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [47:0] sram_read_data;
  logic        access_pending;

  sdu_closure_queue #(
    .DEPTH (SLOTS)
  ) u_queue (
    .clock              (clock),
    .reset_n            (reset_n),
    .record_begin         (record_begin),
    .record_slot          (record_slot),
    .record_close_stamp   (record_close_stamp),
    .record_doublet       (record_doublet),
    .record_oversize      (record_oversize),
    .record_height        (record_height),
    .record_crop          (record_crop),
    .record_origin        (record_origin),
    .ring_full            (ring_full),
    .dropped              (dropped),
    .ring_tail            (ring_tail),
    .readback_request     (readback_request),
    .readback_index       (readback_index),
    .readback_taken       (readback_taken),
    .record_word_valid    (record_word_valid),
    .record_word_index    (record_word_index),
    .record_word_readback (record_word_readback),
    .record_channel0      (record_channel0),
    .record_channel1      (record_channel1),
    .start                (job_start),
    .release_record       (record_done),
    .holding              (holding),
    .head_valid           (head_valid),
    .head_m0_0          (head_m0_0),
    .head_mx_0          (head_mx_0),
    .head_my_0          (head_my_0),
    .head_mxx_0         (head_mxx_0),
    .head_mxy_0         (head_mxy_0),
    .head_myy_0         (head_myy_0),
    .head_m0_1          (head_m0_1),
    .head_mx_1          (head_mx_1),
    .head_my_1          (head_my_1),
    .head_mxx_1         (head_mxx_1),
    .head_mxy_1         (head_mxy_1),
    .head_myy_1         (head_myy_1),
    .head_area          (head_area),
    .head_height        (head_height),
    .head_slot          (head_slot),
    .head_close_stamp   (head_close_stamp),
    .head_doublet       (head_doublet),
    .head_oversize      (head_oversize),
    .head_crop          (head_crop),
    .head_origin        (head_origin)
  );

  // Feature formation into the next set
  assign job_start = head_valid && !job_busy && !next_full;

  sdu_feature_unit u_features (
    .clock       (clock),
    .reset_n     (reset_n),
    .start       (job_start),
    .m0_0        (head_m0_0),
    .mx_0        (head_mx_0),
    .my_0        (head_my_0),
    .mxx_0       (head_mxx_0),
    .mxy_0       (head_mxy_0),
    .myy_0       (head_myy_0),
    .m0_1        (head_m0_1),
    .mx_1        (head_mx_1),
    .my_1        (head_my_1),
    .mxx_1       (head_mxx_1),
    .mxy_1       (head_mxy_1),
    .myy_1       (head_myy_1),
    .area        (head_area),
    .height      (head_height),
    .busy        (job_busy),
    .record_done (record_done),
    .near_done   (near_done),
    .last_write  (last_write),
    .features    (next_features)
  );

  always_ff @(posedge clock) begin
    if (record_done) begin
      next_slot <= head_slot;
      next_close_stamp <= head_close_stamp;
      next_doublet <= head_doublet;
      next_oversize <= head_oversize;
      next_crop <= head_crop;
      next_origin <= head_origin;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_full <= 1'b0;
    end else if (last_write) begin
      next_full <= 1'b1;
    end else if (copy_features) begin
      next_full <= 1'b0;
    end
  end

  // The root read may start when the next set is complete before the copy
  assign ready_soon = next_full || near_done;
  assign ready_now = next_full || last_write;
  assign access_pending = tree_request && !tree_done;
  assign copy_features = (state == LOAD) && (level == 3'd0);

  always_ff @(posedge clock) begin
    if (copy_features) begin
      for (int i = 0; i < 24; i++) begin
        current_feature[i] <= next_features[24*i +: 24];
      end
      current_slot <= next_slot;
      current_close_stamp <= next_close_stamp;
      current_doublet <= next_doublet;
      current_oversize <= next_oversize;
      current_crop <= next_crop;
      current_origin <= next_origin;
    end
  end

  // Second cycle of a level: select, compare, child
  assign feature_index = (node_feature < 5'd24) ? node_feature : 5'd0;
  assign selected_feature = current_feature[feature_index];
  assign below_threshold = $signed(selected_feature) < $signed(node_threshold);
  assign child = below_threshold ? node_lower : node_upper;
  assign forced = (level == 3'd7) && !node_leaf && !current_oversize;
  assign walk_end = node_leaf || (level == 3'd7) || current_oversize;
  assign start_next = ready_now && !access_pending && !bist_active;

  // Tree SRAM address, the one SRAM input not from a register
  // An access takes its address and data straight from the register port's registers, which hold them until
  // the access is done.
  always_comb begin
    case (state)
      COMPARE: sram_address = walk_end ? 8'd0 : child;
      ACCESS: sram_address = tree_address;
      default: sram_address = 8'd0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (state == LOAD) begin
      node_leaf <= sram_read_data[47];
      node_feature <= sram_read_data[46:42];
      node_threshold <= sram_read_data[39:16];
      node_lower <= sram_read_data[15:8];
      node_upper <= sram_read_data[7:0];
    end
  end

  // Walk and access sequence
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      level <= 3'd0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      tree_done <= 1'b0;
    end else begin
      tree_done <= 1'b0;
      case (state)
        IDLE: begin
          if (access_pending && bist_active) begin
            tree_done <= 1'b1;
          end else if (access_pending) begin
            state <= ACCESS;
            sram_enable <= 1'b1;
            sram_write <= tree_write;
          end else if (ready_soon && !bist_active) begin
            state <= ROOT;
            sram_enable <= 1'b1;
          end
        end
        ROOT: begin
          state <= LOAD;
          level <= 3'd0;
          sram_enable <= 1'b0;
        end
        LOAD: begin
          state <= COMPARE;
          sram_enable <= 1'b1;
        end
        COMPARE: begin
          sram_enable <= 1'b0;
          if (!walk_end) begin
            state <= LOAD;
            level <= level + 3'd1;
          end else if (start_next) begin
            state <= LOAD;
            level <= 3'd0;
          end else begin
            state <= IDLE;
          end
        end
        ACCESS: begin
          state <= ACCESS_WAIT;
          sram_enable <= 1'b0;
          sram_write <= 1'b0;
        end
        default: begin
          state <= IDLE;
          tree_done <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tree_read_data <= 48'd0;
    end else if ((state == IDLE) && access_pending && bist_active) begin
      tree_read_data <= 48'd0;
    end else if ((state == ACCESS_WAIT) && !tree_write) begin
      tree_read_data <= sram_read_data;
    end
  end

  sdu_sram_256x48 u_tree_sram (
    .clock              (clock),
    .enable             (sram_enable),
    .write              (sram_write),
    .address            (sram_address),
    .write_data         (tree_write_data),
    .read_data          (sram_read_data),
    .bist_clock         (clock),
    .bist_enable        (tree_bist_enable),
    .bist_memory_enable (tree_bist_memory_enable),
    .bist_write         (tree_bist_write),
    .bist_read          (tree_bist_read),
    .bist_address       (tree_bist_address),
    .bist_write_data    (tree_bist_write_data)
  );

  assign tree_bist_read_data = sram_read_data;

  // Decision at the leaf
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      decision_valid <= 1'b0;
      count_depth_forced <= 1'b0;
    end else begin
      decision_valid <= (state == COMPARE) && walk_end;
      count_depth_forced <= (state == COMPARE) && forced;
    end
  end

  always_ff @(posedge clock) begin
    if ((state == COMPARE) && walk_end) begin
      decision_class <= (current_oversize || forced) ? 2'd3 : node_upper[1:0];
      decision_depth <= forced;
      decision_stamp <= cycle_counter;
    end
  end

  // The closure's state stays in the walk registers through the decision cycle, since the next walk copies its
  // set in at the end of that cycle at the earliest. Area and height are features 20 and 21.
  assign decision_slot = current_slot;
  assign decision_doublet = current_doublet;
  assign decision_oversize = current_oversize;
  assign decision_close_stamp = current_close_stamp;
  assign decision_area = current_feature[20][12:0];
  assign decision_height = current_feature[21][6:0];
  assign decision_crop = current_crop;
  assign decision_origin = current_origin;

  // Lost closure
  // A dropped closure never reaches the export, so its bank is handed back here.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count_closure_drop <= 1'b0;
      drop_bank_free <= '0;
    end else begin
      count_closure_drop <= dropped;
      for (int s = 0; s < SLOTS; s++) begin
        drop_bank_free[s] <= dropped && record_crop && (record_slot == 4'(s));
      end
    end
  end

  assign count_decision = decision_valid;
  assign tree_busy = (state == ROOT) || (state == LOAD) || (state == COMPARE) || job_busy || holding || next_full;

endmodule
