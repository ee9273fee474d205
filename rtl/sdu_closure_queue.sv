// Closure records waiting for feature formation, in closing order. A record arrives as the three moment words
// of its closing fold, one a cycle, and is queued with the third. The word layout is the moment unit's.
module sdu_closure_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        record_word_valid,
  input  logic [1:0]  record_word_index,
  input  logic [63:0] record_channel0,
  input  logic [63:0] record_channel1,
  input  logic [3:0]  record_slot,
  input  logic [23:0] record_close_stamp,
  input  logic        record_doublet,
  input  logic        record_oversize,
  input  logic [6:0]  record_height,
  input  logic        pop,
  output logic        head_valid,
  output logic [19:0] head_m0_0,
  output logic [25:0] head_mx_0,
  output logic [25:0] head_my_0,
  output logic [31:0] head_mxx_0,
  output logic [31:0] head_mxy_0,
  output logic [31:0] head_myy_0,
  output logic [19:0] head_m0_1,
  output logic [25:0] head_mx_1,
  output logic [25:0] head_my_1,
  output logic [31:0] head_mxx_1,
  output logic [31:0] head_mxy_1,
  output logic [31:0] head_myy_1,
  output logic [12:0] head_area,
  output logic [6:0]  head_height,
  output logic [3:0]  head_slot,
  output logic [23:0] head_close_stamp,
  output logic        head_doublet,
  output logic        head_oversize
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [19:0] m0 [DEPTH][2];
  logic [25:0] mx [DEPTH][2];
  logic [25:0] my [DEPTH][2];
  logic [31:0] mxx [DEPTH][2];
  logic [31:0] mxy [DEPTH][2];
  logic [31:0] myy [DEPTH][2];
  logic [12:0] area [DEPTH];
  logic [6:0]  height [DEPTH];
  logic [3:0]  slot [DEPTH];
  logic [23:0] close_stamp [DEPTH];
  logic        doublet [DEPTH];
  logic        oversize [DEPTH];

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] count;
  logic                  dropping;
  logic                  push;
  logic                  full;
  logic                  writing;

  // A record that finds the queue full is not taken
  assign full = (count == COUNT_BITS'(DEPTH));
  assign head_valid = (count != '0);
  assign writing = record_word_valid && ((record_word_index == 2'd0) ? !full : !dropping);
  assign push = writing && (record_word_index == 2'd2);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dropping <= 1'b0;
    end else if (record_word_valid && (record_word_index == 2'd0)) begin
      dropping <= full;
    end
  end

  // Tail entry, word by word
  always_ff @(posedge clock) begin
    if (writing) begin
      case (record_word_index)
        2'd0: begin
          m0[tail][0] <= record_channel0[19:0];
          mx[tail][0] <= record_channel0[45:20];
          area[tail] <= record_channel0[58:46];
          m0[tail][1] <= record_channel1[19:0];
          mx[tail][1] <= record_channel1[45:20];
        end
        2'd1: begin
          my[tail][0] <= record_channel0[25:0];
          mxx[tail][0] <= record_channel0[57:26];
          my[tail][1] <= record_channel1[25:0];
          mxx[tail][1] <= record_channel1[57:26];
        end
        default: begin
          mxy[tail][0] <= record_channel0[31:0];
          myy[tail][0] <= record_channel0[63:32];
          mxy[tail][1] <= record_channel1[31:0];
          myy[tail][1] <= record_channel1[63:32];
          slot[tail] <= record_slot;
          close_stamp[tail] <= record_close_stamp;
          doublet[tail] <= record_doublet;
          oversize[tail] <= record_oversize;
          height[tail] <= record_height;
        end
      endcase
    end
  end

  // Pointers and count
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= (tail == INDEX_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == INDEX_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Head entry
  assign head_m0_0 = m0[head][0];
  assign head_mx_0 = mx[head][0];
  assign head_my_0 = my[head][0];
  assign head_mxx_0 = mxx[head][0];
  assign head_mxy_0 = mxy[head][0];
  assign head_myy_0 = myy[head][0];
  assign head_m0_1 = m0[head][1];
  assign head_mx_1 = mx[head][1];
  assign head_my_1 = my[head][1];
  assign head_mxx_1 = mxx[head][1];
  assign head_mxy_1 = mxy[head][1];
  assign head_myy_1 = myy[head][1];
  assign head_area = area[head];
  assign head_height = height[head];
  assign head_slot = slot[head];
  assign head_close_stamp = close_stamp[head];
  assign head_doublet = doublet[head];
  assign head_oversize = oversize[head];

endmodule
