// One tree walk at a time, two cycles a level, for the eight-slot engine that runs two of these on one tree SRAM.
// A claimed feature set is copied in as the root node loads, the compare cycle drives the child address, and a
// finished walk holds its decision until the engine releases it in closing order. A walker reads the SRAM only in
// its root and compare cycles, and the engine starts a walk only where the other walker's reads fall between them.
module sdu_tree_walker (
  input  logic         clock,
  input  logic         reset_n,

  input  logic         claim,
  input  logic         release_decision,
  input  logic [575:0] next_features,
  input  logic [3:0]   next_slot,
  input  logic [23:0]  next_close_stamp,
  input  logic         next_doublet,
  input  logic         next_oversize,
  input  logic         next_crop,
  input  logic [3:0]   next_origin,
  input  logic [47:0]  sram_read_data,

  output logic         idle,
  output logic         claim_allowed,
  output logic         loading,
  output logic         reading,
  output logic         copying,
  output logic         finished,
  output logic [7:0]   read_address,

  output logic [1:0]   decision_class,
  output logic         decision_depth,
  output logic [3:0]   decision_slot,
  output logic [23:0]  decision_close_stamp,
  output logic         decision_doublet,
  output logic         decision_oversize,
  output logic [12:0]  decision_area,
  output logic [6:0]   decision_height,
  output logic         decision_crop,
  output logic [3:0]   decision_origin
);

  typedef enum logic [2:0] {
    IDLE,
    ROOT,
    LOAD,
    COMPARE,
    DECIDED
  } state_t;

  state_t      state;
  logic [2:0]  level;
  logic        node_leaf;
  logic [4:0]  node_feature;
  logic [23:0] node_threshold;
  logic [7:0]  node_lower;
  logic [7:0]  node_upper;
  logic [23:0] current_feature [24];
  logic [4:0]  feature_index;
  logic [23:0] selected_feature;
  logic        below_threshold;
  logic [7:0]  child;
  logic        walk_end;
  logic        forced;
  logic        ending;
  logic [1:0]  held_class;
  logic        held_depth;

  // State decode
  assign idle = (state == IDLE);
  assign finished = ending || (state == DECIDED);
  assign claim_allowed = idle || (finished && release_decision);
  assign loading = (state == LOAD);
  assign reading = (state == ROOT) || (state == COMPARE);
  assign copying = (state == LOAD) && (level == 3'd0);

  // Set copy at the root
  always_ff @(posedge clock) begin
    if (copying) begin
      for (int i = 0; i < 24; i++) begin
        current_feature[i] <= next_features[24*i +: 24];
      end
      decision_slot <= next_slot;
      decision_close_stamp <= next_close_stamp;
      decision_doublet <= next_doublet;
      decision_oversize <= next_oversize;
      decision_crop <= next_crop;
      decision_origin <= next_origin;
    end
  end

  assign decision_area = current_feature[20][12:0];
  assign decision_height = current_feature[21][6:0];

  // Node register
  always_ff @(posedge clock) begin
    if (state == LOAD) begin
      node_leaf <= sram_read_data[47];
      node_feature <= sram_read_data[46:42];
      node_threshold <= sram_read_data[39:16];
      node_lower <= sram_read_data[15:8];
      node_upper <= sram_read_data[7:0];
    end
  end

  // Select, compare, child
  assign feature_index = (node_feature < 5'd24) ? node_feature : 5'd0;
  assign selected_feature = current_feature[feature_index];
  assign below_threshold = $signed(selected_feature) < $signed(node_threshold);
  assign child = below_threshold ? node_lower : node_upper;
  assign forced = (level == 3'd7) && !node_leaf && !decision_oversize;
  assign walk_end = node_leaf || (level == 3'd7) || decision_oversize;
  assign ending = (state == COMPARE) && walk_end;
  assign read_address = ((state == COMPARE) && !walk_end) ? child : 8'd0;

  // Walk sequence
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      level <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (claim) begin
            state <= ROOT;
          end
        end
        ROOT: begin
          state <= LOAD;
          level <= 3'd0;
        end
        LOAD: begin
          state <= COMPARE;
        end
        COMPARE: begin
          if (!walk_end) begin
            state <= LOAD;
            level <= level + 3'd1;
          end else if (claim) begin
            state <= ROOT;
          end else if (release_decision) begin
            state <= IDLE;
          end else begin
            state <= DECIDED;
          end
        end
        default: begin
          if (claim) begin
            state <= ROOT;
          end else if (release_decision) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Decision at the leaf, held while an older walk runs
  always_ff @(posedge clock) begin
    if (ending) begin
      held_class <= (decision_oversize || forced) ? 2'd3 : node_upper[1:0];
      held_depth <= forced;
    end
  end

  assign decision_class = ending ? ((decision_oversize || forced) ? 2'd3 : node_upper[1:0]) : held_class;
  assign decision_depth = ending ? forced : held_depth;

endmodule
