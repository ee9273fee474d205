// Decision scheduler. Each decision gets a fire time, its closure stamp plus the drop delay less a fixed offset,
// and joins a 32-entry queue in fire time order, merging with the newest entry when both closed on one line. The
// head fires in the first cycle in which the cycle counter has reached its fire time (signed difference, so the
// counter may wrap), and each output it names starts its own pulse timer, timed from the measured drop period.
module sdu_scheduler #(
  parameter int SLOTS = 8,
  // The line stamp is the counter value loaded 12 + s cycles after the END launch edge (s in (0, 1]), and sort_out
  // rises two edges after the counter reaches the fire time, so a pulse leaves 14 + s + drop_delay - FIRE_OFFSET
  // cycles after that edge. FIRE_OFFSET = 15 puts every rising edge within the cycle that ends at the programmed time.
`ifdef SDU_S8
  // One more stage before the sort output registers, so one more cycle of offset
  parameter logic [23:0] FIRE_OFFSET = 24'd16
`else
  parameter logic [23:0] FIRE_OFFSET = 24'd15
`endif
) (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        decision_valid,
  input  logic [1:0]  decision_class,
  input  logic        decision_doublet,
  input  logic [23:0] decision_close_stamp,

  input  logic [23:0] cycle_counter,
  input  logic [23:0] drop_delay,
  input  logic [3:0]  pulse_width,
  input  logic        sort_enable,
  input  logic        drop_phase,

  output logic [3:0]  sort_out,

  output logic [23:0] drop_delay_in_use,
  output logic [19:0] drop_period,
  output logic        drop_lost,
  output logic [3:0]  last_fired_mask,
  output logic        last_fired_doublet,
  output logic [23:0] last_fired_time,

  output logic        count_late,
  output logic        count_overflow
);

  localparam int          ENTRIES = 32;
  localparam logic [23:0] DROP_DELAY_MIN = 24'(32 * SLOTS + 64);
  localparam logic [19:0] DEFAULT_PERIOD = 20'd2750;

  // Arriving decision
  logic        arrival_valid;
  logic [23:0] arrival_time;
  logic [23:0] arrival_stamp;
  logic [3:0]  arrival_mask;
  logic        arrival_doublet;
  logic        arrival_late;
  logic        arrival_merge;

  // Queue
  logic [23:0] entry_time [ENTRIES];
  logic [3:0]  entry_mask [ENTRIES];
  logic        entry_doublet [ENTRIES];
  logic [4:0]  head;
  logic [4:0]  tail;
  logic [4:0]  newest;
  logic [5:0]  count;
  logic [23:0] newest_stamp;
  logic        empty;
  logic        full;
  logic [23:0] head_wait;
  logic        head_due;
  logic [23:0] arrival_wait;
  logic        append;

  // Firing and outputs
  logic        fire_valid;
  logic [3:0]  fire_mask;
  logic        fire_doublet;
  logic [23:0] fire_time;
  logic [23:0] pulse_cycles;
  logic [3:0]  periods_held;
  logic [19:0] period_held;
  logic [23:0] pulse_low_sum;
  logic [23:0] pulse_high_sum;
  logic [3:0]  pulse_periods;
  logic [23:0] remaining [4];

  // Drop period
  logic        phase_sync;
  logic        phase_previous;
  logic        phase_edge;
  logic        phase_seen;
  logic        interval_fresh;
  logic [20:0] since_edge;

  // Drop delay in use
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drop_delay_in_use <= DROP_DELAY_MIN;
    end else begin
      drop_delay_in_use <= (drop_delay < DROP_DELAY_MIN) ? DROP_DELAY_MIN : drop_delay;
    end
  end

  // Fire time of an arriving decision
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= decision_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (decision_valid) begin
      arrival_time <= decision_close_stamp + drop_delay_in_use - FIRE_OFFSET;
      arrival_stamp <= decision_close_stamp;
      arrival_mask <= 4'b0001 << decision_class;
      arrival_doublet <= decision_doublet;
    end
  end

  // Wrap-safe compares
  assign empty = (count == 6'd0);
  assign full = (count == 6'(ENTRIES));
  assign head_wait = cycle_counter - entry_time[head];
  assign head_due = !empty && ($signed(head_wait) >= 0);
  assign arrival_wait = cycle_counter - arrival_time;
  assign arrival_late = $signed(arrival_wait) >= 0;
  assign newest = tail - 5'd1;

  // Same closing line: join the newest entry unless it fires now
  assign arrival_merge = !empty && (arrival_stamp == newest_stamp) && !(head_due && (count == 6'd1));
  assign append = arrival_valid && !arrival_late && !arrival_merge && !full;

  always_ff @(posedge clock) begin
    if (append) begin
      entry_time[tail] <= arrival_time;
      entry_mask[tail] <= arrival_mask;
      entry_doublet[tail] <= arrival_doublet;
    end else if (arrival_valid && !arrival_late && arrival_merge) begin
      entry_mask[newest] <= entry_mask[newest] | arrival_mask;
      entry_doublet[newest] <= entry_doublet[newest] | arrival_doublet;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      head <= 5'd0;
      tail <= 5'd0;
      count <= 6'd0;
      newest_stamp <= 24'd0;
      count_late <= 1'b0;
      count_overflow <= 1'b0;
    end else begin
      count_late <= arrival_valid && arrival_late;
      count_overflow <= arrival_valid && !arrival_late && !arrival_merge && full;
      if (append) begin
        tail <= tail + 5'd1;
        newest_stamp <= arrival_stamp;
      end
      if (head_due) begin
        head <= head + 5'd1;
      end
      if (append && !head_due) begin
        count <= count + 6'd1;
      end else if (head_due && !append) begin
        count <= count - 6'd1;
      end
    end
  end

  // Fire stage
  // A late decision fires on the waste output only.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fire_valid <= 1'b0;
      fire_mask <= 4'd0;
      fire_doublet <= 1'b0;
    end else begin
      fire_valid <= sort_enable && (head_due || (arrival_valid && arrival_late));
`ifdef SDU_S8
      // A doublet also fires the waste output, as after the hand-off ECO
      fire_mask <= sort_enable ? ((head_due ? entry_mask[head] : 4'd0) | ((arrival_valid && arrival_late) ? 4'b1000 : 4'd0) |
                                  (((head_due && entry_doublet[head]) || (arrival_valid && arrival_late && arrival_doublet)) ? 4'b1000 : 4'd0)) : 4'd0;
`else
      fire_mask <= sort_enable ? ((head_due ? entry_mask[head] : 4'd0) | ((arrival_valid && arrival_late) ? 4'b1000 : 4'd0)) : 4'd0;
`endif
      fire_doublet <= sort_enable && ((head_due && entry_doublet[head]) || (arrival_valid && arrival_late && arrival_doublet));
    end
  end

  always_ff @(posedge clock) begin
    fire_time <= head_due ? entry_time[head] : arrival_time;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      last_fired_mask <= 4'd0;
      last_fired_doublet <= 1'b0;
      last_fired_time <= 24'd0;
    end else if (fire_valid) begin
      last_fired_mask <= fire_mask;
      last_fired_doublet <= fire_doublet;
      last_fired_time <= fire_time;
    end
  end

  // Pulse length in cycles
  // The product changes only when the register or the measured period does, so it is formed over three
  // cycles: operands, two partial sums, then their sum.
  assign pulse_periods = (pulse_width == 4'd0) ? 4'd1 : pulse_width;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      periods_held <= 4'd1;
      period_held <= DEFAULT_PERIOD;
      pulse_low_sum <= 24'(DEFAULT_PERIOD);
      pulse_high_sum <= 24'd0;
      pulse_cycles <= 24'(DEFAULT_PERIOD);
    end else begin
      periods_held <= pulse_periods;
      period_held <= drop_period;
      pulse_low_sum <= (periods_held[0] ? 24'(period_held) : 24'd0) + (periods_held[1] ? 24'(period_held) << 1 : 24'd0);
      pulse_high_sum <= (periods_held[2] ? 24'(period_held) << 2 : 24'd0) + (periods_held[3] ? 24'(period_held) << 3 : 24'd0);
      pulse_cycles <= pulse_low_sum + pulse_high_sum;
    end
  end

`ifdef SDU_S8
  // Pulse levels one register before the pads
  // The sort output registers take clk from a short branch off its pad, about 3 ns ahead of the core tree on
  // the tall derivative core, so the width timers stay in the core and only a register-to-register wire
  // reaches the pads.
  logic [3:0] pulse_level;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pulse_level <= 4'd0;
      for (int k = 0; k < 4; k++) begin
        remaining[k] <= 24'd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (!sort_enable) begin
          pulse_level[k] <= 1'b0;
          remaining[k] <= 24'd0;
        end else if (fire_mask[k]) begin
          pulse_level[k] <= 1'b1;
          remaining[k] <= pulse_cycles - 24'd1;
        end else if (remaining[k] != 24'd0) begin
          remaining[k] <= remaining[k] - 24'd1;
        end else begin
          pulse_level[k] <= 1'b0;
        end
      end
    end
  end

  // Sort output registers at the pads
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sort_out <= 4'd0;
    end else begin
      sort_out <= pulse_level;
    end
  end
`else
  // Sort output registers at the pads
  // fire_doublet is registered beside the waste output so that a metal-only ECO can OR it into fire_mask[3].
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sort_out <= 4'd0;
      for (int k = 0; k < 4; k++) begin
        remaining[k] <= 24'd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (!sort_enable) begin
          sort_out[k] <= 1'b0;
          remaining[k] <= 24'd0;
        end else if (fire_mask[k]) begin
          sort_out[k] <= 1'b1;
          remaining[k] <= pulse_cycles - 24'd1;
        end else if (remaining[k] != 24'd0) begin
          remaining[k] <= remaining[k] - 24'd1;
        end else begin
          sort_out[k] <= 1'b0;
        end
      end
    end
  end
`endif

  // Drop period from the synchronized drop_phase
  sdu_sync #(
    .WIDTH (1)
  ) u_phase_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (drop_phase),
    .q       (phase_sync)
  );

  assign phase_edge = phase_sync && !phase_previous;

  // The interval from the first edge after reset, or from an edge that ends a loss, is taken whatever its
  // length, so a generator that slows past twice its period is still followed. Any other interval is taken
  // only when it raised no loss. Reset starts the loss count as an edge would.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase_previous <= 1'b0;
      phase_seen <= 1'b0;
      interval_fresh <= 1'b0;
      since_edge <= 21'd1;
      drop_period <= DEFAULT_PERIOD;
      drop_lost <= 1'b0;
    end else begin
      phase_previous <= phase_sync;
      if (phase_edge) begin
        phase_seen <= 1'b1;
        interval_fresh <= !phase_seen || drop_lost;
        since_edge <= 21'd1;
        drop_lost <= 1'b0;
        if (interval_fresh || (phase_seen && !drop_lost)) begin
          drop_period <= since_edge[20] ? 20'hFFFFF : since_edge[19:0];
        end
      end else begin
        if (since_edge != 21'h1FFFFF) begin
          since_edge <= since_edge + 21'd1;
        end
        if (since_edge >= {drop_period, 1'b0}) begin
          drop_lost <= 1'b1;
        end
      end
    end
  end

endmodule
