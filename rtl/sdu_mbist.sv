// Memory BIST: March C- on every SRAM through its BIST port, one SRAM after another, with all-zero
// and all-one words as the data background. The SRAMs are numbered as in BIST_RESULT: the two
// moment SRAMs, the tree SRAM, then the crop banks. Each read is checked three cycles after it
// was issued, once its data has passed the register beside the SRAM.
module sdu_mbist #(
  parameter int SLOTS = 8
) (
  input  logic             clock,
  input  logic             reset_n,

  input  logic             start,
  input  logic             pixel_reset,
  input  logic             tree_busy,

  output logic             bist_enable,
  output logic             bist_write,
  output logic             bist_read,
  output logic [7:0]       bist_address,
  output logic [63:0]      bist_write_data,
  output logic             moment0_memory_enable,
  output logic             moment1_memory_enable,
  output logic             tree_memory_enable,
  output logic [SLOTS-1:0] crop_memory_enable,
  output logic [3:0]       crop_slot,

  input  logic [63:0]      moment0_read_data,
  input  logic [63:0]      moment1_read_data,
  input  logic [47:0]      tree_read_data,
  input  logic [63:0]      crop_read_data,

  output logic             busy,
  output logic             done,
  output logic             fail,
  output logic             refused,
  output logic [SLOTS+2:0] result
);

  localparam int MEMORIES = SLOTS + 3;
  localparam int TREE = 2;
  localparam int FIRST_BANK = 3;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  state_t      state;
  logic [3:0]  memory;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second_operation;
  logic [7:0]  last_address;
  logic        descending;
  logic        two_operations;
  logic        operation_read;
  logic        operation_value;
  logic        element_end;
  logic [2:0]  drain_count;

  logic [3:0]  check;
  logic [3:0]  expected;
  logic [3:0]  check_memory [4];
  logic [63:0] moment0_capture;
  logic [63:0] moment1_capture;
  logic [47:0] tree_capture;
  logic [63:0] observed;
  logic [63:0] observed_held;
  logic        mismatch;

  // March C- elements: w0 up or down, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up or down
  assign last_address = (memory < 4'(TREE)) ? 8'd63 : 8'd255;
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign two_operations = (element != 3'd0) & (element != 3'd5);
  assign operation_read = two_operations ? ~second_operation : (element == 3'd5);
  assign operation_value = (element == 3'd1) | (element == 3'd3) ? second_operation
                         : (element == 3'd2) | (element == 3'd4) ? ~second_operation
                         : 1'b0;
  assign element_end = (two_operations ? second_operation : 1'b1)
                     & (descending ? (address == 8'd0) : (address == last_address));

  // Sequence
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      memory <= '0;
      element <= '0;
      address <= '0;
      second_operation <= 1'b0;
      drain_count <= '0;
      bist_enable <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start & pixel_reset & ~tree_busy) begin
            state <= RUN;
            memory <= '0;
            element <= '0;
            address <= '0;
            second_operation <= 1'b0;
            bist_enable <= 1'b1;
            busy <= 1'b1;
            done <= 1'b0;
            refused <= 1'b0;
          end else if (start) begin
            refused <= 1'b1;
          end
        end
        RUN: begin
          if (start) begin
            refused <= 1'b1;
          end
          second_operation <= two_operations & ~second_operation;
          if (!two_operations | second_operation) begin
            if (!element_end) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) | (element == 3'd3)) ? last_address : 8'd0;
            end else if (memory != 4'(MEMORIES - 1)) begin
              memory <= memory + 4'd1;
              element <= '0;
              address <= '0;
            end else begin
              state <= DRAIN;
              drain_count <= '0;
            end
          end
        end
        default: begin
          if (start) begin
            refused <= 1'b1;
          end
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd4) begin
            state <= IDLE;
            bist_enable <= 1'b0;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // BIST port registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= '0;
      bist_write_data <= '0;
      moment0_memory_enable <= 1'b0;
      moment1_memory_enable <= 1'b0;
      tree_memory_enable <= 1'b0;
      crop_memory_enable <= '0;
    end else begin
      bist_write <= (state == RUN) & ~operation_read;
      bist_read <= (state == RUN) & operation_read;
      bist_address <= address;
      bist_write_data <= {64{operation_value}};
      moment0_memory_enable <= (state == RUN) & (memory == 4'd0);
      moment1_memory_enable <= (state == RUN) & (memory == 4'd1);
      tree_memory_enable <= (state == RUN) & (memory == 4'(TREE));
      for (int s = 0; s < SLOTS; s++) begin
        crop_memory_enable[s] <= (state == RUN) & (memory == 4'(FIRST_BANK + s));
      end
    end
  end

  // Read check pipeline
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      check <= '0;
      expected <= '0;
      check_memory[0] <= '0;
      check_memory[1] <= '0;
      check_memory[2] <= '0;
      check_memory[3] <= '0;
    end else begin
      check <= {check[2:0], (state == RUN) & operation_read};
      expected <= {expected[2:0], operation_value};
      check_memory[0] <= memory;
      check_memory[1] <= check_memory[0];
      check_memory[2] <= check_memory[1];
      check_memory[3] <= check_memory[2];
    end
  end

  // Read data registers beside the SRAMs without their own
  always_ff @(posedge clock) begin
    moment0_capture <= moment0_read_data;
    moment1_capture <= moment1_read_data;
    tree_capture <= tree_read_data;
  end

  assign crop_slot = check_memory[2] - 4'(FIRST_BANK);

  always_comb begin
    case (check_memory[2])
      4'd0: observed = moment0_capture;
      4'd1: observed = moment1_capture;
      4'(TREE): observed = {{16{expected[2]}}, tree_capture};
      default: observed = crop_read_data;
    endcase
  end

  // The selected word is registered before the compare, since the crop banks' read data cross the SRAM column
  always_ff @(posedge clock) begin
    observed_held <= observed;
  end

  assign mismatch = check[3] & (observed_held != {64{expected[3]}});

  // Result per SRAM
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result <= '0;
    end else if ((state == IDLE) & start & pixel_reset & ~tree_busy) begin
      result <= '0;
    end else if (mismatch) begin
      for (int i = 0; i < MEMORIES; i++) begin
        if (check_memory[3] == 4'(i)) begin
          result[i] <= 1'b1;
        end
      end
    end
  end

  assign fail = |result;

endmodule
