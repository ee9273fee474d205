// Closures waiting for feature formation, in closing order, and the record of the next one. A closing fold
// writes its record words into the moment SRAMs' ring entry at the queue tail, so an entry here keeps only the
// closure's state, and its index is its ring entry. When the record buffer is free and nothing is queued, the
// closing fold's words load the buffer as they are written; otherwise the head entry's words are read back from
// the ring once the buffer frees. The buffer must hold its record until the feature unit releases it.
module sdu_closure_queue #(
  parameter int DEPTH = 8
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
  output logic        dropped,
  output logic [3:0]  ring_tail,
  output logic        readback_request,
  output logic [3:0]  readback_index,
  input  logic        readback_taken,
  input  logic        record_word_valid,
  input  logic [1:0]  record_word_index,
  input  logic        record_word_readback,
  input  logic [63:0] record_channel0,
  input  logic [63:0] record_channel1,

  input  logic        start,
  input  logic        release_record,
  output logic        holding,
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
  output logic        head_oversize,
  output logic        head_crop,
  output logic [3:0]  head_origin
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Queued closures
  logic [3:0]  slot [DEPTH];
  logic [23:0] close_stamp [DEPTH];
  logic        doublet [DEPTH];
  logic        oversize [DEPTH];
  logic [6:0]  height [DEPTH];
  logic        crop [DEPTH];
  logic [3:0]  origin [DEPTH];

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] count;
  logic                  direct;
  logic                  push;
  logic                  pop;

  // Record buffer
  logic        claimed;
  logic        direct_words;
  logic        loading;

  // A closing record goes straight to a free buffer only with nothing queued, to keep closing order
  assign ring_full = (count == COUNT_BITS'(DEPTH));
  assign ring_tail = 4'(tail);
  assign direct = record_begin && (count == '0) && !claimed;
  assign push = record_begin && !direct && !ring_full;
  assign pop = readback_taken;
  assign readback_request = (count != '0) && !claimed;
  assign readback_index = 4'(head);
  assign holding = (count != '0) || claimed;

  // A closure that finds every ring entry taken has nowhere to store its record, so it is reported as lost
  assign dropped = record_begin && !direct && ring_full;

  always_ff @(posedge clock) begin
    if (push) begin
      slot[tail] <= record_slot;
      close_stamp[tail] <= record_close_stamp;
      doublet[tail] <= record_doublet;
      oversize[tail] <= record_oversize;
      height[tail] <= record_height;
      crop[tail] <= record_crop;
      origin[tail] <= record_origin;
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

  // Buffer state
  assign loading = record_word_valid && (record_word_readback || direct_words);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      claimed <= 1'b0;
      direct_words <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (direct || pop) begin
        claimed <= 1'b1;
      end else if (release_record) begin
        claimed <= 1'b0;
      end
      if (direct) begin
        direct_words <= 1'b1;
      end else if (record_word_valid && (record_word_index == 2'd2)) begin
        direct_words <= 1'b0;
      end
      if (loading && (record_word_index == 2'd2)) begin
        head_valid <= 1'b1;
      end else if (start) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (direct) begin
      head_slot <= record_slot;
      head_close_stamp <= record_close_stamp;
      head_doublet <= record_doublet;
      head_oversize <= record_oversize;
      head_height <= record_height;
      head_crop <= record_crop;
      head_origin <= record_origin;
    end else if (pop) begin
      head_slot <= slot[head];
      head_close_stamp <= close_stamp[head];
      head_doublet <= doublet[head];
      head_oversize <= oversize[head];
      head_height <= height[head];
      head_crop <= crop[head];
      head_origin <= origin[head];
    end
  end

  // Buffer words
  always_ff @(posedge clock) begin
    if (loading) begin
      case (record_word_index)
        2'd0: begin
          head_m0_0 <= record_channel0[19:0];
          head_mx_0 <= record_channel0[45:20];
          head_area <= record_channel0[58:46];
          head_m0_1 <= record_channel1[19:0];
          head_mx_1 <= record_channel1[45:20];
        end
        2'd1: begin
          head_my_0 <= record_channel0[25:0];
          head_mxx_0 <= record_channel0[57:26];
          head_my_1 <= record_channel1[25:0];
          head_mxx_1 <= record_channel1[57:26];
        end
        default: begin
          head_mxy_0 <= record_channel0[31:0];
          head_myy_0 <= record_channel0[63:32];
          head_mxy_1 <= record_channel1[31:0];
          head_myy_1 <= record_channel1[63:32];
        end
      endcase
    end
  end

endmodule
