// Crop export: turns every decision into one record on the east bus, a 12-byte header and,
// when the object opened with a bank, the 2,048 crop bytes read from that bank.
// Records wait in a queue of 16 in decision order. The byte sequencer runs in clk and hands
// each byte to the east_clk output registers through a toggle pair; east_clk is clk divided
// by two from the same source, so both sides are timed as synchronous paths.
module sdu_crop_export #(
  parameter int SLOTS = 8
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               east_clock,
  input  logic               scan_enable,

  input  logic               export_enable,

  input  logic               decision_valid,
  input  logic [3:0]         decision_slot,
  input  logic [1:0]         decision_class,
  input  logic               decision_doublet,
  input  logic               decision_depth,
  input  logic               decision_oversize,
  input  logic [23:0]        decision_close_stamp,
  input  logic [23:0]        decision_stamp,
  input  logic [12:0]        decision_area,
  input  logic [6:0]         decision_height,
  input  logic               decision_crop,
  input  logic [3:0]         decision_origin,

  output logic [SLOTS-1:0]   bank_free,

  output logic               read_enable,
  output logic [3:0]         read_slot,
  output logic [7:0]         read_address,
  input  logic [63:0]        read_data,

  output logic               count_record_drop,
  output logic               count_crop_drop,

  output logic               ebus_valid,
  output logic               ebus_sop,
  output logic               ebus_eop,
  output logic [7:0]         ebus_data
);

  localparam int DEPTH = 16;
  localparam int ENTRY_WIDTH = 82;

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    CROP
  } state_t;

  logic [ENTRY_WIDTH-1:0] queue [DEPTH];
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [4:0]             queue_count;
  logic                   queue_full;
  logic                   push;
  logic                   pop;

  logic                   crop_follows;
  logic [6:0]             height_saturated;
  logic [ENTRY_WIDTH-1:0] new_entry;

  logic [ENTRY_WIDTH-1:0] head;
  logic                   head_crop;
  logic                   head_doublet;
  logic                   head_depth;
  logic                   head_oversize;
  logic [1:0]             head_class;
  logic [3:0]             head_slot;
  logic [23:0]            head_close_stamp;
  logic [23:0]            head_decision_stamp;
  logic [12:0]            head_area;
  logic [6:0]             head_height;
  logic [3:0]             head_origin;
  logic [5:0]             head_rows;

  state_t                 state;
  logic [3:0]             header_index;
  logic [7:0]             header_byte;
  logic [7:0]             word_index;
  logic [2:0]             byte_index;
  logic [63:0]            crop_word;
  logic                   crop_valid;
  logic [63:0]            next_word;
  logic                   next_valid;
  logic [8:0]             fetch_index;
  logic                   fetch_done;
  logic                   fetch_zero;
  logic                   fetch_start;
  logic [3:0]             fetch_stage;
  logic                   fetch_in_flight;

  logic                   offer_toggle;
  logic                   offer_empty;
  logic                   offer_ready;
  logic                   east_phase;
  logic                   east_phase_seen;
  logic                   offer_load;
  logic [7:0]             offer_data;
  logic                   offer_sop;
  logic                   offer_eop;
  logic [7:0]             load_data;
  logic                   load_sop;
  logic                   load_eop;
  logic                   taken_toggle;

  // New record
  // The crop flag and origin come with the closure, since the slot may have opened again by now
  assign crop_follows = decision_crop & export_enable;
  assign height_saturated = (decision_height > 7'd64) ? 7'd64 : decision_height;
  assign queue_full = queue_count[4];
  assign push = decision_valid & ~queue_full;

  assign new_entry = {crop_follows, decision_doublet, decision_depth, decision_oversize, decision_class,
                      decision_slot, decision_close_stamp, decision_stamp, decision_area, height_saturated,
                      decision_origin};

  // Bank hand-back
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_free <= '0;
      count_record_drop <= 1'b0;
      count_crop_drop <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        bank_free[s] <= (decision_valid & (decision_slot == 4'(s)) & decision_crop & ~(push & crop_follows))
                      | (pop & head_crop & (head_slot == 4'(s)));
      end
      count_record_drop <= decision_valid & queue_full;
      count_crop_drop <= decision_valid & ~queue_full & decision_crop & ~export_enable;
    end
  end

  // Record queue, one clock gate per entry in place of a load mux on every bit
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                   entry_clock;
    logic [ENTRY_WIDTH-1:0] entry;

    sdu_clock_gate u_gate (
      .clock       (clock),
      .enable      (push & (write_pointer == 4'(i))),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= new_entry;
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      queue_count <= queue_count + 5'(push) - 5'(pop);
    end
  end

  assign head = queue[read_pointer];
  assign {head_crop, head_doublet, head_depth, head_oversize, head_class, head_slot, head_close_stamp,
          head_decision_stamp, head_area, head_height, head_origin} = head;
  assign head_rows = (head_height > 7'd32) ? 6'd32 : head_height[5:0];

  // Header bytes
  always_comb begin
    case (header_index)
      4'd0: header_byte = {head_crop, head_doublet, head_depth, head_oversize, 2'b00, head_class};
      4'd1: header_byte = {4'd0, head_slot};
      4'd2: header_byte = head_close_stamp[23:16];
      4'd3: header_byte = head_close_stamp[15:8];
      4'd4: header_byte = head_close_stamp[7:0];
      4'd5: header_byte = head_decision_stamp[23:16];
      4'd6: header_byte = head_decision_stamp[15:8];
      4'd7: header_byte = head_decision_stamp[7:0];
      4'd8: header_byte = {3'd0, head_area[12:8]};
      4'd9: header_byte = head_area[7:0];
      4'd10: header_byte = {1'b0, head_height};
      default: header_byte = {2'd0, head_origin, 2'b00};
    endcase
  end

  // Byte sequencer
  // The offer changes only in the clk cycle right after an east_clk edge, never at one, so the east
  // registers read it one clk period after it settles, in simulation as in silicon.
  assign offer_empty = (offer_toggle == taken_toggle);
  assign offer_ready = offer_empty & (east_phase != east_phase_seen);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      east_phase_seen <= 1'b0;
    end else begin
      east_phase_seen <= east_phase;
    end
  end

  always_comb begin
    offer_load = 1'b0;
    load_data = header_byte;
    load_sop = 1'b0;
    load_eop = 1'b0;
    pop = 1'b0;
    case (state)
      IDLE: begin
        offer_load = offer_ready & (queue_count != 5'd0);
        load_sop = 1'b1;
      end
      HEADER: begin
        offer_load = offer_ready;
        load_eop = (header_index == 4'd11) & ~head_crop;
        pop = offer_load & load_eop;
      end
      default: begin
        offer_load = offer_ready & crop_valid;
        load_data = crop_word[byte_index * 8 +: 8];
        load_eop = (word_index == 8'd255) & (byte_index == 3'd7);
        pop = offer_load & load_eop;
      end
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      header_index <= '0;
      word_index <= '0;
      byte_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          word_index <= '0;
          byte_index <= '0;
          if (offer_load) begin
            header_index <= 4'd1;
            state <= HEADER;
          end
        end
        HEADER: begin
          if (offer_load) begin
            header_index <= header_index + 4'd1;
            if (header_index == 4'd11) begin
              header_index <= '0;
              state <= head_crop ? CROP : IDLE;
            end
          end
        end
        default: begin
          if (offer_load) begin
            byte_index <= byte_index + 3'd1;
            if (byte_index == 3'd7) begin
              word_index <= word_index + 8'd1;
            end
            if (load_eop) begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      offer_toggle <= 1'b0;
      offer_data <= '0;
      offer_sop <= 1'b0;
      offer_eop <= 1'b0;
    end else if (offer_load) begin
      offer_toggle <= ~offer_toggle;
      offer_data <= load_data;
      offer_sop <= load_sop;
      offer_eop <= load_eop;
    end
  end

  // Crop word fetch
  // A word arrives four cycles after its request, through the bank port register, the SRAM, the
  // register beside the bank and the gather mux. One request is in flight at a time.
  assign fetch_in_flight = |fetch_stage;
  assign fetch_done = fetch_index[8];
  assign fetch_zero = ({1'b0, fetch_index[7:3]} >= head_rows);
  assign fetch_start = (state != IDLE) & head_crop & ~next_valid & ~fetch_in_flight & ~fetch_done;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fetch_index <= '0;
      fetch_stage <= '0;
      read_enable <= 1'b0;
      read_slot <= '0;
      read_address <= '0;
      next_word <= '0;
      next_valid <= 1'b0;
      crop_word <= '0;
      crop_valid <= 1'b0;
    end else begin
      read_enable <= 1'b0;
      fetch_stage <= {fetch_stage[2:0], 1'b0};

      if (state == IDLE) begin
        fetch_index <= '0;
        fetch_stage <= '0;
        read_slot <= head_slot;
      end else if (fetch_start) begin
        fetch_index <= fetch_index + 9'd1;
        if (!fetch_zero) begin
          read_enable <= 1'b1;
          read_address <= fetch_index[7:0];
          fetch_stage[0] <= 1'b1;
        end
      end

      // Words past the object's height are zero without a read
      if (state == IDLE) begin
        next_valid <= 1'b0;
      end else if (fetch_start & fetch_zero) begin
        next_word <= '0;
        next_valid <= 1'b1;
      end else if (fetch_stage[3]) begin
        next_word <= read_data;
        next_valid <= 1'b1;
      end else if (next_valid & ~crop_valid) begin
        next_valid <= 1'b0;
      end

      if (state == IDLE) begin
        crop_valid <= 1'b0;
      end else if (offer_load & (state == CROP) & (byte_index == 3'd7)) begin
        crop_valid <= 1'b0;
      end else if (next_valid & ~crop_valid) begin
        crop_word <= next_word;
        crop_valid <= 1'b1;
      end
    end
  end

  // East boundary registers
  always_ff @(posedge east_clock or negedge reset_n) begin
    if (!reset_n) begin
      east_phase <= 1'b0;
    end else begin
      east_phase <= ~east_phase;
    end
  end

  always_ff @(posedge east_clock or negedge reset_n) begin
    if (!reset_n) begin
      taken_toggle <= 1'b0;
      ebus_valid <= 1'b0;
      ebus_sop <= 1'b0;
      ebus_eop <= 1'b0;
      ebus_data <= '0;
    end else if (offer_toggle != taken_toggle) begin
      taken_toggle <= ~taken_toggle;
      ebus_valid <= 1'b1;
      ebus_sop <= offer_sop;
      ebus_eop <= offer_eop;
      ebus_data <= offer_data;
    end else begin
      ebus_valid <= 1'b0;
      ebus_sop <= 1'b0;
      ebus_eop <= 1'b0;
      ebus_data <= '0;
    end
  end

endmodule
