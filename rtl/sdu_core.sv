// Core of the sort decision chip: clocks and resets, the cycle counter, the pixel front end,
// the decision units, the crop path to the east bus, the register port and the memory BIST.
module sdu_core #(
  parameter int SLOTS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        pix_clk,
  input  logic        pix_valid,
  input  logic [15:0] pix_data,
  input  logic        drop_phase,

  output logic        east_clk,
  output logic        ebus_valid,
  output logic        ebus_sop,
  output logic        ebus_eop,
  output logic [7:0]  ebus_data,
  output logic [3:0]  sort_out,

  input  logic        spi_sclk,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq
);

  // Clocks
  // The pixel domain stays on pix_clk in test mode as well, so that its input budget counts against the
  // same tree in every mode. The tester pulses pix_clk together with clk.
  logic spi_clock;

  sdu_clock_mux u_spi_clock_mux (
    .clock_functional (spi_sclk),
    .clock_test       (clk),
    .select_test      (test_mode),
    .clock_out        (spi_clock)
  );

  // Core reset
  logic reset_n;

  sdu_reset_sync u_reset_sync (
    .clock       (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (reset_n)
  );

  sdu_clock_div2 u_east_divider (
    .clock     (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .clock_out (east_clk)
  );

  // Cycle counter
  logic [23:0] cycle_counter;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cycle_counter <= '0;
    end else begin
      cycle_counter <= cycle_counter + 24'd1;
    end
  end

  // Scan chains are stitched after synthesis. Each chain's last flop then reaches its scan_out pad
  // through an AND with test_mode, so the outputs stay low outside test mode as they are here.
  assign scan_out = '0;

  // Register port
  logic        register_write;
  logic        register_read;
  logic [15:0] register_address;
  logic [31:0] register_write_data;
  logic        register_read_done;
  logic [31:0] register_read_data;

  sdu_spi u_spi (
    .spi_clock           (spi_clock),
    .spi_csn             (spi_csn),
    .spi_mosi            (spi_mosi),
    .spi_miso            (spi_miso),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .clock               (clk),
    .reset_n             (reset_n),
    .register_write      (register_write),
    .register_read       (register_read),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_done  (register_read_done),
    .register_read_data  (register_read_data)
  );

  logic               sort_enable;
  logic               pixel_reset;
  logic               export_enable;
  logic               bist_start;
  logic [23:0]        drop_delay;
  logic [3:0]         pulse_width;
  logic               bist_busy;
  logic               bist_done;
  logic               bist_fail;
  logic               bist_refused;
  logic [SLOTS+2:0]   bist_result;
  logic               tree_request;
  logic               tree_write;
  logic [7:0]         tree_address;
  logic [47:0]        tree_write_data;
  logic               tree_done;
  logic [47:0]        tree_read_data;
  logic               tree_busy;
  logic [23:0]        drop_delay_in_use;
  logic [19:0]        drop_period;
  logic               drop_lost;
  logic [3:0]         last_fired_mask;
  logic               last_fired_doublet;
  logic [23:0]        last_fired_time;

  logic               count_lost_line;
  logic               count_malformed_run;
  logic               count_ignored_object;
  logic               count_released_slot;
  logic               count_crop_drop;
  logic               count_crop_drop_export;
  logic               count_record_drop;
  logic               count_late;
  logic               count_overflow;
  logic               count_depth_forced;
  logic               count_oversize;
  logic               count_decision;
  logic               count_line;
  logic               count_closure_drop;

  // Line receiver
  logic               pixel_in_reset;
  logic               read_reset_n;
  logic               line_available;
  logic [23:0]        line_stamp;
  logic               line_taken;
  logic [6:0]         header_address;
  logic [16:0]        header_word;
  logic [6:0]         pixel_address;
  logic [15:0]        pixel_word;
  logic [7:0]         release_pointer;

  sdu_line_rx u_line_rx (
    .pix_clock           (pix_clk),
    .async_reset_n       (rst_n),
    .test_mode           (test_mode),
    .pix_valid           (pix_valid),
    .pix_data            (pix_data),
    .clock               (clk),
    .reset_n             (reset_n),
    .pixel_reset_request (pixel_reset),
    .pixel_in_reset      (pixel_in_reset),
    .read_reset_n        (read_reset_n),
    .cycle_counter       (cycle_counter),
    .line_available      (line_available),
    .line_stamp          (line_stamp),
    .line_taken          (line_taken),
    .header_address      (header_address),
    .header_word         (header_word),
    .pixel_address       (pixel_address),
    .pixel_word          (pixel_word),
    .release_pointer     (release_pointer),
    .count_lost_line     (count_lost_line),
    .count_malformed_run (count_malformed_run)
  );

  // Labeler and emitter
  logic [SLOTS-1:0]   bank_busy;
  logic               run_bank;
  logic [4:0]         run_index;
  logic [5:0]         run_start;
  logic [6:0]         run_after;
  logic [3:0]         run_label;
  logic [5:0]         run_count;
  logic               line_ready;
  logic               line_bank;
  logic [SLOTS-1:0]   open_mask;
  logic [SLOTS-1:0]   open_crop;
  logic [SLOTS*4-1:0] open_origin;
  logic [SLOTS-1:0]   close_mask;
  logic [SLOTS-1:0]   release_mask;
  logic [SLOTS-1:0]   doublet_mask;
  logic [23:0]        close_stamp;
  logic               line_started;

  sdu_labeler #(
    .SLOTS (SLOTS)
  ) u_labeler (
    .clock                (clk),
    .reset_n              (read_reset_n),
    .line_available       (line_available),
    .line_stamp           (line_stamp),
    .line_taken           (line_taken),
    .header_address       (header_address),
    .header_word          (header_word),
    .bank_busy            (bank_busy),
    .run_bank             (run_bank),
    .run_index            (run_index),
    .run_start            (run_start),
    .run_after            (run_after),
    .run_label            (run_label),
    .run_count            (run_count),
    .line_ready           (line_ready),
    .line_bank            (line_bank),
    .open_mask            (open_mask),
    .open_crop            (open_crop),
    .open_origin          (open_origin),
    .close_mask           (close_mask),
    .release_mask         (release_mask),
    .doublet_mask         (doublet_mask),
    .close_stamp          (close_stamp),
    .line_started         (line_started),
    .count_ignored_object (count_ignored_object),
    .count_released_slot  (count_released_slot),
    .count_crop_drop      (count_crop_drop),
    .count_line           (count_line)
  );

  logic               emit_valid;
  logic [5:0]         emit_x;
  logic [15:0]        emit_data;
  logic [3:0]         emit_label;
  logic               emit_line_start;
  logic [SLOTS-1:0]   emit_open_mask;
  logic [SLOTS-1:0]   emit_open_crop;
  logic [SLOTS*4-1:0] emit_open_origin;
  logic               emit_line_end;
  logic [SLOTS-1:0]   emit_close_mask;
  logic [SLOTS-1:0]   emit_release_mask;
  logic [SLOTS-1:0]   emit_doublet_mask;
  logic [23:0]        emit_close_stamp;

  sdu_line_emitter #(
    .SLOTS (SLOTS)
  ) u_line_emitter (
    .clock             (clk),
    .reset_n           (read_reset_n),
    .line_ready        (line_ready),
    .line_bank         (line_bank),
    .open_mask         (open_mask),
    .open_crop         (open_crop),
    .open_origin       (open_origin),
    .close_mask        (close_mask),
    .release_mask      (release_mask),
    .doublet_mask      (doublet_mask),
    .close_stamp       (close_stamp),
    .line_started      (line_started),
    .run_bank          (run_bank),
    .run_index         (run_index),
    .run_start         (run_start),
    .run_after         (run_after),
    .run_label         (run_label),
    .run_count         (run_count),
    .pixel_address     (pixel_address),
    .pixel_word        (pixel_word),
    .release_pointer   (release_pointer),
    .emit_valid        (emit_valid),
    .emit_x            (emit_x),
    .emit_data         (emit_data),
    .emit_label        (emit_label),
    .emit_line_start   (emit_line_start),
    .emit_open_mask    (emit_open_mask),
    .emit_open_crop    (emit_open_crop),
    .emit_open_origin  (emit_open_origin),
    .emit_line_end     (emit_line_end),
    .emit_close_mask   (emit_close_mask),
    .emit_release_mask (emit_release_mask),
    .emit_doublet_mask (emit_doublet_mask),
    .emit_close_stamp  (emit_close_stamp)
  );

  // Memory BIST controller
  logic               bist_enable;
  logic               bist_write;
  logic               bist_read;
  logic [7:0]         bist_address;
  logic [63:0]        bist_write_data;
  logic               moment0_memory_enable;
  logic               moment1_memory_enable;
  logic               tree_memory_enable;
  logic [SLOTS-1:0]   crop_memory_enable;
  logic [3:0]         bist_crop_slot;
  logic [63:0]        moment0_bist_read_data;
  logic [63:0]        moment1_bist_read_data;
  logic [47:0]        tree_bist_read_data;
  logic [63:0]        crop_bist_read_data;

  sdu_mbist #(
    .SLOTS (SLOTS)
  ) u_mbist (
    .clock                 (clk),
    .reset_n               (reset_n),
    .start                 (bist_start),
    .pixel_reset           (pixel_reset),
    .tree_busy             (tree_busy),
    .bist_enable           (bist_enable),
    .bist_write            (bist_write),
    .bist_read             (bist_read),
    .bist_address          (bist_address),
    .bist_write_data       (bist_write_data),
    .moment0_memory_enable (moment0_memory_enable),
    .moment1_memory_enable (moment1_memory_enable),
    .tree_memory_enable    (tree_memory_enable),
    .crop_memory_enable    (crop_memory_enable),
    .crop_slot             (bist_crop_slot),
    .moment0_read_data     (moment0_bist_read_data),
    .moment1_read_data     (moment1_bist_read_data),
    .tree_read_data        (tree_bist_read_data),
    .crop_read_data        (crop_bist_read_data),
    .busy                  (bist_busy),
    .done                  (bist_done),
    .fail                  (bist_fail),
    .refused               (bist_refused),
    .result                (bist_result)
  );

  // Moments
  logic               record_begin;
  logic [3:0]         record_slot;
  logic [23:0]        record_close_stamp;
  logic               record_doublet;
  logic               record_oversize;
  logic [6:0]         record_height;
  logic               record_crop;
  logic [3:0]         record_origin;
  logic               ring_full;
  logic [3:0]         ring_tail;
  logic               readback_request;
  logic [3:0]         readback_index;
  logic               readback_taken;
  logic               record_word_valid;
  logic [1:0]         record_word_index;
  logic               record_word_readback;
  logic [63:0]        record_channel0;
  logic [63:0]        record_channel1;

  sdu_moments #(
    .SLOTS (SLOTS)
  ) u_moments (
    .clock                      (clk),
    .reset_n                    (reset_n),
    .path_reset                 (pixel_in_reset),
    .emit_valid                 (emit_valid),
    .emit_x                     (emit_x),
    .emit_data                  (emit_data),
    .emit_label                 (emit_label),
    .emit_line_start            (emit_line_start),
    .emit_open_mask             (emit_open_mask),
    .emit_open_crop             (emit_open_crop),
    .emit_open_origin           (emit_open_origin),
    .emit_line_end              (emit_line_end),
    .emit_close_mask            (emit_close_mask),
    .emit_release_mask          (emit_release_mask),
    .emit_doublet_mask          (emit_doublet_mask),
    .emit_close_stamp           (emit_close_stamp),
    .record_begin               (record_begin),
    .record_slot                (record_slot),
    .record_close_stamp         (record_close_stamp),
    .record_doublet             (record_doublet),
    .record_oversize            (record_oversize),
    .record_height              (record_height),
    .record_crop                (record_crop),
    .record_origin              (record_origin),
    .ring_full                  (ring_full),
    .ring_tail                  (ring_tail),
    .readback_request           (readback_request),
    .readback_index             (readback_index),
    .readback_taken             (readback_taken),
    .record_word_valid          (record_word_valid),
    .record_word_index          (record_word_index),
    .record_word_readback       (record_word_readback),
    .record_channel0            (record_channel0),
    .record_channel1            (record_channel1),
    .count_oversize             (count_oversize),
    .moment0_bist_enable        (bist_enable),
    .moment0_bist_memory_enable (moment0_memory_enable),
    .moment0_bist_write         (bist_write),
    .moment0_bist_read          (bist_read),
    .moment0_bist_address       (bist_address[5:0]),
    .moment0_bist_write_data    (bist_write_data),
    .moment0_bist_read_data     (moment0_bist_read_data),
    .moment1_bist_enable        (bist_enable),
    .moment1_bist_memory_enable (moment1_memory_enable),
    .moment1_bist_write         (bist_write),
    .moment1_bist_read          (bist_read),
    .moment1_bist_address       (bist_address[5:0]),
    .moment1_bist_write_data    (bist_write_data),
    .moment1_bist_read_data     (moment1_bist_read_data)
  );

  // Tree engine
  logic               decision_valid;
  logic [3:0]         decision_slot;
  logic [1:0]         decision_class;
  logic               decision_doublet;
  logic               decision_depth;
  logic               decision_oversize;
  logic [23:0]        decision_close_stamp;
  logic [23:0]        decision_stamp;
  logic [12:0]        decision_area;
  logic [6:0]         decision_height;
  logic               decision_crop;
  logic [3:0]         decision_origin;
  logic [SLOTS-1:0]   drop_bank_free;

  sdu_tree_engine #(
    .SLOTS (SLOTS)
  ) u_tree_engine (
    .clock                   (clk),
    .reset_n                 (reset_n),
    .record_begin            (record_begin),
    .record_slot             (record_slot),
    .record_close_stamp      (record_close_stamp),
    .record_doublet          (record_doublet),
    .record_oversize         (record_oversize),
    .record_height           (record_height),
    .record_crop             (record_crop),
    .record_origin           (record_origin),
    .ring_full               (ring_full),
    .ring_tail               (ring_tail),
    .readback_request        (readback_request),
    .readback_index          (readback_index),
    .readback_taken          (readback_taken),
    .record_word_valid       (record_word_valid),
    .record_word_index       (record_word_index),
    .record_word_readback    (record_word_readback),
    .record_channel0         (record_channel0),
    .record_channel1         (record_channel1),
    .cycle_counter           (cycle_counter),
    .bist_active             (bist_busy),
    .tree_request            (tree_request),
    .tree_write              (tree_write),
    .tree_address            (tree_address),
    .tree_write_data         (tree_write_data),
    .tree_read_data          (tree_read_data),
    .tree_done               (tree_done),
    .decision_valid          (decision_valid),
    .decision_slot           (decision_slot),
    .decision_class          (decision_class),
    .decision_doublet        (decision_doublet),
    .decision_depth          (decision_depth),
    .decision_oversize       (decision_oversize),
    .decision_close_stamp    (decision_close_stamp),
    .decision_stamp          (decision_stamp),
    .decision_area           (decision_area),
    .decision_height         (decision_height),
    .decision_crop           (decision_crop),
    .decision_origin         (decision_origin),
    .tree_busy               (tree_busy),
    .count_decision          (count_decision),
    .count_depth_forced      (count_depth_forced),
    .count_closure_drop      (count_closure_drop),
    .drop_bank_free          (drop_bank_free),
    .tree_bist_enable        (bist_enable),
    .tree_bist_memory_enable (tree_memory_enable),
    .tree_bist_write         (bist_write),
    .tree_bist_read          (bist_read),
    .tree_bist_address       (bist_address),
    .tree_bist_write_data    (bist_write_data[47:0]),
    .tree_bist_read_data     (tree_bist_read_data)
  );

  // Decision scheduler
  sdu_scheduler #(
    .SLOTS (SLOTS)
  ) u_scheduler (
    .clock                (clk),
    .reset_n              (reset_n),
    .decision_valid       (decision_valid),
    .decision_class       (decision_class),
    .decision_doublet     (decision_doublet),
    .decision_close_stamp (decision_close_stamp),
    .cycle_counter        (cycle_counter),
    .drop_delay           (drop_delay),
    .pulse_width          (pulse_width),
    .sort_enable          (sort_enable),
    .drop_phase           (drop_phase),
    .sort_out             (sort_out),
    .drop_delay_in_use    (drop_delay_in_use),
    .drop_period          (drop_period),
    .drop_lost            (drop_lost),
    .last_fired_mask      (last_fired_mask),
    .last_fired_doublet   (last_fired_doublet),
    .last_fired_time      (last_fired_time),
    .count_late           (count_late),
    .count_overflow       (count_overflow)
  );

  // Crop writer and export
  logic [SLOTS-1:0]   bank_free;
  logic               crop_read_enable;
  logic [3:0]         crop_read_slot;
  logic [7:0]         crop_read_address;
  logic [63:0]        crop_read_data;

  sdu_crop_writer #(
    .SLOTS (SLOTS)
  ) u_crop_writer (
    .clock              (clk),
    .reset_n            (reset_n),
    .scan_enable        (scan_en),
    .path_reset         (pixel_in_reset),
    .emit_valid         (emit_valid),
    .emit_x             (emit_x),
    .emit_data          (emit_data),
    .emit_line_start    (emit_line_start),
    .emit_open_mask     (emit_open_mask),
    .emit_open_crop     (emit_open_crop),
    .emit_open_origin   (emit_open_origin),
    .emit_line_end      (emit_line_end),
    .emit_close_mask    (emit_close_mask),
    .emit_release_mask  (emit_release_mask),
    .bank_busy          (bank_busy),
    .bank_free          (bank_free),
    .drop_bank_free     (drop_bank_free),
    .read_enable        (crop_read_enable),
    .read_slot          (crop_read_slot),
    .read_address       (crop_read_address),
    .read_data          (crop_read_data),
    .bist_enable        (bist_enable),
    .bist_memory_enable (crop_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .bist_slot          (bist_crop_slot),
    .bist_read_data     (crop_bist_read_data)
  );

  sdu_crop_export #(
    .SLOTS (SLOTS)
  ) u_crop_export (
    .clock                (clk),
    .reset_n              (reset_n),
    .east_clock           (east_clk),
    .scan_enable          (scan_en),
    .export_enable        (export_enable),
    .decision_valid       (decision_valid),
    .decision_slot        (decision_slot),
    .decision_class       (decision_class),
    .decision_doublet     (decision_doublet),
    .decision_depth       (decision_depth),
    .decision_oversize    (decision_oversize),
    .decision_close_stamp (decision_close_stamp),
    .decision_stamp       (decision_stamp),
    .decision_area        (decision_area),
    .decision_height      (decision_height),
    .decision_crop        (decision_crop),
    .decision_origin      (decision_origin),
    .bank_free            (bank_free),
    .read_enable          (crop_read_enable),
    .read_slot            (crop_read_slot),
    .read_address         (crop_read_address),
    .read_data            (crop_read_data),
    .count_record_drop    (count_record_drop),
    .count_crop_drop      (count_crop_drop_export),
    .ebus_valid           (ebus_valid),
    .ebus_sop             (ebus_sop),
    .ebus_eop             (ebus_eop),
    .ebus_data            (ebus_data)
  );

  // Registers
  sdu_regs #(
    .SLOTS (SLOTS)
  ) u_regs (
    .clock                  (clk),
    .reset_n                (reset_n),
    .register_write         (register_write),
    .register_read          (register_read),
    .register_address       (register_address),
    .register_write_data    (register_write_data),
    .register_read_done     (register_read_done),
    .register_read_data     (register_read_data),
    .sort_enable            (sort_enable),
    .pixel_reset            (pixel_reset),
    .export_enable          (export_enable),
    .bist_start             (bist_start),
    .drop_delay             (drop_delay),
    .pulse_width            (pulse_width),
    .drop_delay_in_use      (drop_delay_in_use),
    .bist_busy              (bist_busy),
    .bist_done              (bist_done),
    .bist_fail              (bist_fail),
    .bist_refused           (bist_refused),
    .bist_result            (bist_result),
    .drop_lost              (drop_lost),
    .pixel_in_reset         (pixel_in_reset),
    .tree_busy              (tree_busy),
    .drop_period            (drop_period),
    .last_fired_mask        (last_fired_mask),
    .last_fired_doublet     (last_fired_doublet),
    .last_fired_time        (last_fired_time),
    .count_lost_line        (count_lost_line),
    .count_malformed_run    (count_malformed_run),
    .count_ignored_object   (count_ignored_object),
    .count_released_slot    (count_released_slot),
    .count_crop_drop        (count_crop_drop),
    .count_crop_drop_export (count_crop_drop_export),
    .count_record_drop      (count_record_drop),
    .count_late             (count_late),
    .count_overflow         (count_overflow),
    .count_depth_forced     (count_depth_forced),
    .count_oversize         (count_oversize),
    .count_decision         (count_decision),
    .count_line             (count_line),
    .count_closure_drop     (count_closure_drop),
    .tree_request           (tree_request),
    .tree_write             (tree_write),
    .tree_address           (tree_address),
    .tree_write_data        (tree_write_data),
    .tree_done              (tree_done),
    .tree_read_data         (tree_read_data),
    .irq                    (irq)
  );

endmodule
