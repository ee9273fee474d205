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

`ifdef SDU_S8
  // Two walkers
  logic        walker_claim [2];
  logic        walker_release [2];
  logic        walker_idle [2];
  logic        walker_claim_allowed [2];
  logic        walker_loading [2];
  logic        walker_reading [2];
  logic        walker_copying [2];
  logic        walker_finished [2];
  logic [7:0]  walker_address [2];
  logic [1:0]  walker_class [2];
  logic        walker_depth [2];
  logic [3:0]  walker_slot [2];
  logic [23:0] walker_close_stamp [2];
  logic        walker_doublet [2];
  logic        walker_oversize [2];
  logic [12:0] walker_area [2];
  logic [6:0]  walker_height [2];
  logic        walker_crop [2];
  logic [3:0]  walker_origin [2];
  logic        copy_features;
  logic        set_available;
  logic        set_claimed;

  // Closing order of the walks
  logic        order_first;
  logic        order_second;
  logic [1:0]  order_count;
  logic        order_push;
  logic        order_pop;
  logic        order_pushed;
  logic        release_any;

  // Register port access
  typedef enum logic [1:0] {
    ACCESS_NONE,
    ACCESS_READ,
    ACCESS_HOLD
  } access_t;
  access_t     access_state;
  logic        access_start;
`else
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
`endif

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
`ifdef SDU_S8
  // A set may start in the cycle in which a walker copies the last one, so sets follow every 12 cycles
  assign job_start = head_valid && !job_busy && (!next_full || copy_features);
`else
  assign job_start = head_valid && !job_busy && !next_full;
`endif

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

`ifdef SDU_S8
  // Set claim
  // A walker claims the next set when it is complete or will be by the time the root node loads, and only when
  // the other walker will not read the SRAM in the cycle of its root read. The set stays claimed until the
  // walker copies it.
  assign access_pending = tree_request && !tree_done;
  assign set_available = (next_full || near_done) && !set_claimed && !access_pending && !bist_active;
  assign walker_claim[0] = set_available && walker_claim_allowed[0] && !walker_loading[1];
  assign walker_claim[1] = set_available && walker_claim_allowed[1] && !walker_loading[0] && !walker_claim[0];
  assign copy_features = walker_copying[0] || walker_copying[1];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      set_claimed <= 1'b0;
    end else if (walker_claim[0] || walker_claim[1]) begin
      set_claimed <= 1'b1;
    end else if (copy_features) begin
      set_claimed <= 1'b0;
    end
  end

  generate
    for (genvar w = 0; w < 2; w++) begin : gen_walker
      sdu_tree_walker u_walker (
        .clock                (clock),
        .reset_n              (reset_n),
        .claim                (walker_claim[w]),
        .release_decision     (walker_release[w]),
        .next_features        (next_features),
        .next_slot            (next_slot),
        .next_close_stamp     (next_close_stamp),
        .next_doublet         (next_doublet),
        .next_oversize        (next_oversize),
        .next_crop            (next_crop),
        .next_origin          (next_origin),
        .sram_read_data       (sram_read_data),
        .idle                 (walker_idle[w]),
        .claim_allowed        (walker_claim_allowed[w]),
        .loading              (walker_loading[w]),
        .reading              (walker_reading[w]),
        .copying              (walker_copying[w]),
        .finished             (walker_finished[w]),
        .read_address         (walker_address[w]),
        .decision_class       (walker_class[w]),
        .decision_depth       (walker_depth[w]),
        .decision_slot        (walker_slot[w]),
        .decision_close_stamp (walker_close_stamp[w]),
        .decision_doublet     (walker_doublet[w]),
        .decision_oversize    (walker_oversize[w]),
        .decision_area        (walker_area[w]),
        .decision_height      (walker_height[w]),
        .decision_crop        (walker_crop[w]),
        .decision_origin      (walker_origin[w])
      );
    end
  endgenerate

  // Reorder stage
  // Walks are claimed in closing order and their decisions leave in the same order. A decision leaves in its
  // leaf cycle when its walk is the oldest, and a short walk that ends first waits in its walker until the
  // older one's decision has left. The decision stamp is the cycle in which it leaves.
  assign release_any = (order_count != 2'd0) && walker_finished[order_first];
  assign walker_release[0] = release_any && !order_first;
  assign walker_release[1] = release_any && order_first;
  assign order_push = walker_claim[0] || walker_claim[1];
  assign order_pushed = walker_claim[1];
  assign order_pop = release_any;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      order_first <= 1'b0;
      order_second <= 1'b0;
      order_count <= 2'd0;
    end else begin
      if (order_push && !order_pop) begin
        order_count <= order_count + 2'd1;
      end else if (order_pop && !order_push) begin
        order_count <= order_count - 2'd1;
      end
      if (order_pop) begin
        order_first <= (order_count == 2'd2) ? order_second : order_pushed;
      end else if (order_push && (order_count == 2'd0)) begin
        order_first <= order_pushed;
      end
      if (order_push && ((order_count == 2'd2) || ((order_count == 2'd1) && !order_pop))) begin
        order_second <= order_pushed;
      end
    end
  end

  // Register port access
  // An access waits until both walkers are idle, which is one walk at most, since no set is claimed while it
  // waits.
  assign access_start = (access_state == ACCESS_NONE) && access_pending && !bist_active && walker_idle[0] &&
                        walker_idle[1];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access_state <= ACCESS_NONE;
      tree_done <= 1'b0;
    end else begin
      tree_done <= 1'b0;
      case (access_state)
        ACCESS_NONE: begin
          if (access_pending && bist_active) begin
            tree_done <= 1'b1;
          end else if (access_start) begin
            access_state <= ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          access_state <= ACCESS_HOLD;
        end
        default: begin
          access_state <= ACCESS_NONE;
          tree_done <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tree_read_data <= 48'd0;
    end else if ((access_state == ACCESS_NONE) && access_pending && bist_active) begin
      tree_read_data <= 48'd0;
    end else if ((access_state == ACCESS_HOLD) && !tree_write) begin
      tree_read_data <= sram_read_data;
    end
  end

  // Tree SRAM
  // The enable and write come from registers. The address is the reading walker's child address straight from
  // its compare, or the register port's address during an access.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= walker_claim[0] || walker_claim[1] || walker_loading[0] || walker_loading[1] || access_start;
      sram_write <= access_start && tree_write;
    end
  end

  always_comb begin
    if (access_state == ACCESS_READ) begin
      sram_address = tree_address;
    end else if (walker_reading[0]) begin
      sram_address = walker_address[0];
    end else begin
      sram_address = walker_address[1];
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

  // Decision in closing order
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      decision_valid <= 1'b0;
      count_depth_forced <= 1'b0;
    end else begin
      decision_valid <= release_any;
      count_depth_forced <= release_any && walker_depth[order_first];
    end
  end

  always_ff @(posedge clock) begin
    if (release_any) begin
      decision_class <= walker_class[order_first];
      decision_depth <= walker_depth[order_first];
      decision_stamp <= cycle_counter;
      decision_slot <= walker_slot[order_first];
      decision_close_stamp <= walker_close_stamp[order_first];
      decision_doublet <= walker_doublet[order_first];
      decision_oversize <= walker_oversize[order_first];
      decision_area <= walker_area[order_first];
      decision_height <= walker_height[order_first];
      decision_crop <= walker_crop[order_first];
      decision_origin <= walker_origin[order_first];
    end
  end
`else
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

`endif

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
`ifdef SDU_S8
  assign tree_busy = !walker_idle[0] || !walker_idle[1] || job_busy || holding || next_full;
`else
  assign tree_busy = (state == ROOT) || (state == LOAD) || (state == COMPARE) || job_busy || holding || next_full;
`endif

endmodule
