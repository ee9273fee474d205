// Register file behind the SPI port: control, status, interrupt and event counters in clk,
// and node access to the tree SRAM through the tree engine while it is idle between walks.
module sdu_regs #(
  parameter int SLOTS = 8
) (
  input  logic               clock,
  input  logic               reset_n,

  input  logic               register_write,
  input  logic               register_read,
  input  logic [15:0]        register_address,
  input  logic [31:0]        register_write_data,
  output logic               register_read_done,
  output logic [31:0]        register_read_data,

  output logic               sort_enable,
  output logic               pixel_reset,
  output logic               export_enable,
  output logic               bist_start,
  output logic [23:0]        drop_delay,
  output logic [3:0]         pulse_width,
  input  logic [23:0]        drop_delay_in_use,

  input  logic               bist_busy,
  input  logic               bist_done,
  input  logic               bist_fail,
  input  logic               bist_refused,
  input  logic [SLOTS+2:0]   bist_result,
  input  logic               drop_lost,
  input  logic               pixel_in_reset,
  input  logic               tree_busy,
  input  logic [19:0]        drop_period,
  input  logic [3:0]         last_fired_mask,
  input  logic               last_fired_doublet,
  input  logic [23:0]        last_fired_time,

  input  logic               count_lost_line,
  input  logic               count_malformed_run,
  input  logic               count_ignored_object,
  input  logic               count_released_slot,
  input  logic               count_crop_drop,
  input  logic               count_crop_drop_export,
  input  logic               count_record_drop,
  input  logic               count_late,
  input  logic               count_overflow,
  input  logic               count_depth_forced,
  input  logic               count_oversize,
  input  logic               count_decision,
  input  logic               count_line,
  input  logic               count_closure_drop,

  output logic               tree_request,
  output logic               tree_write,
  output logic [7:0]         tree_address,
  output logic [47:0]        tree_write_data,
  input  logic               tree_done,
  input  logic [47:0]        tree_read_data,

  output logic               irq
);

  localparam logic [31:0] IDENTITY = 32'h5344_0100 + 32'(SLOTS);
  localparam int COUNTERS = 13;

  logic [15:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;
  logic [1:0]          crop_drop_events;
  logic                counter_address;
  logic                tree_address_hit;
  logic [3:0]          pulse_width_written;
  logic [7:0]          irq_status;
  logic [7:0]          irq_enable;
  logic [7:0]          irq_event;
  logic                bist_done_before;
  logic                drop_lost_before;
  logic [31:0]         tree_low_word;
  logic                tree_read_high;
  logic [31:0]         read_value;

  assign counter_address = (register_address[15:4] == 12'h001) & (register_address[3:0] < 4'(COUNTERS));
  assign tree_address_hit = (register_address[15:9] == 7'b0001_000);

  // Control and configuration
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sort_enable <= 1'b0;
      pixel_reset <= 1'b0;
      export_enable <= 1'b1;
      bist_start <= 1'b0;
      drop_delay <= '0;
      pulse_width_written <= 4'd1;
      irq_enable <= '0;
      tree_low_word <= '0;
    end else begin
      bist_start <= 1'b0;
      if (register_write) begin
        case (register_address)
          16'h0001: begin
            sort_enable <= register_write_data[0];
            pixel_reset <= register_write_data[1];
            export_enable <= register_write_data[2];
            bist_start <= register_write_data[8];
          end
          16'h0004: irq_enable <= register_write_data[7:0];
          16'h0005: drop_delay <= register_write_data[23:0];
          16'h0006: pulse_width_written <= register_write_data[3:0];
          default: begin
            if (tree_address_hit & ~register_address[0]) begin
              tree_low_word <= register_write_data;
            end
          end
        endcase
      end
    end
  end

  assign pulse_width = (pulse_width_written == 4'd0) ? 4'd1 : pulse_width_written;

  // Interrupts
  assign irq_event = {count_closure_drop, count_record_drop, count_depth_forced, count_late, count_overflow,
                      count_lost_line, drop_lost & ~drop_lost_before, bist_done & ~bist_done_before};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      irq_status <= '0;
      bist_done_before <= 1'b0;
      drop_lost_before <= 1'b0;
      irq <= 1'b0;
    end else begin
      bist_done_before <= bist_done;
      drop_lost_before <= drop_lost;
      // A new event wins over a clear in the same cycle
      if (register_write & (register_address == 16'h0003)) begin
        irq_status <= (irq_status & ~register_write_data[7:0]) | irq_event;
      end else begin
        irq_status <= irq_status | irq_event;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // Event counters
  assign crop_drop_events = {count_crop_drop, count_crop_drop_export};
  assign counter_event = {count_closure_drop, count_line, count_decision, count_oversize, count_depth_forced,
                          count_overflow, count_late, count_record_drop, |crop_drop_events, count_released_slot,
                          count_ignored_object, count_malformed_run, count_lost_line};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic clear;
    logic [16:0] sum;

    assign clear = register_write & counter_address & (register_address[3:0] == 4'(i));
    // Two crop drops can meet in one cycle, one from the labeler and one from the export
    assign sum = (i == 4) ? 17'(counter[i]) + 17'(crop_drop_events[0]) + 17'(crop_drop_events[1])
                          : 17'(counter[i]) + 17'(counter_event[i]);

    // A clear wins over an event in the same cycle
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        counter[i] <= '0;
      end else if (clear) begin
        counter[i] <= '0;
      end else if (counter_event[i]) begin
        counter[i] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // Tree node access
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tree_request <= 1'b0;
      tree_write <= 1'b0;
      tree_address <= '0;
      tree_write_data <= '0;
      tree_read_high <= 1'b0;
    end else if (tree_done) begin
      tree_request <= 1'b0;
    end else if (register_write & tree_address_hit & register_address[0]) begin
      tree_request <= 1'b1;
      tree_write <= 1'b1;
      tree_address <= register_address[8:1];
      tree_write_data <= {register_write_data[15:0], tree_low_word};
    end else if (register_read & tree_address_hit) begin
      tree_request <= 1'b1;
      tree_write <= 1'b0;
      tree_address <= register_address[8:1];
      tree_read_high <= register_address[0];
    end
  end

  // Register reads
  always_comb begin
    read_value = '0;
    if (counter_address) begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (register_address[3:0] == 4'(i)) begin
          read_value = {16'd0, counter[i]};
        end
      end
    end else begin
      case (register_address)
        16'h0000: read_value = IDENTITY;
        16'h0001: read_value = {23'd0, 1'b0, 5'd0, export_enable, pixel_reset, sort_enable};
        16'h0002: read_value = {25'd0, tree_busy, pixel_in_reset, drop_lost, bist_refused, bist_fail, bist_done,
                                bist_busy};
        16'h0003: read_value = {24'd0, irq_status};
        16'h0004: read_value = {24'd0, irq_enable};
        16'h0005: read_value = {8'd0, drop_delay_in_use};
        16'h0006: read_value = {28'd0, pulse_width};
        16'h0007: read_value = {12'd0, drop_period};
        16'h0008: read_value = {last_fired_time, 3'd0, last_fired_doublet, last_fired_mask};
        16'h0009: read_value = 32'(bist_result);
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      register_read_done <= 1'b0;
      register_read_data <= '0;
    end else begin
      register_read_done <= 1'b0;
      if (register_read & ~tree_address_hit) begin
        register_read_done <= 1'b1;
        register_read_data <= read_value;
      end else if (tree_done & ~tree_write) begin
        register_read_done <= 1'b1;
        register_read_data <= tree_read_high ? {16'd0, tree_read_data[47:32]} : tree_read_data[31:0];
      end
    end
  end

endmodule
