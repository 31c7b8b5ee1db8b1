// In-band configuration packet decoder and operation sequencer.
module top_config_decoder (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [15:0] timeout,

  input  logic        config_valid,
  input  logic [31:0] config_data,
  output logic        config_ready,       // gated with reset

  // configuration bus
  output logic        op_valid,
  output logic        op_write,
  output logic [3:0]  op_target,
  output logic [7:0]  op_register,
  output logic [31:0] op_wdata,
  input  logic        return_valid,
  input  logic [31:0] return_data,

  // read data source of the notification queue
  output logic        read_word_valid,
  output logic [43:0] read_word,              // target, register, data
  input  logic        read_word_taken,

  output logic        error_valid,
  output logic [1:0]  error_kind
);

  typedef enum logic [2:0] {
    HUNT,
    BODY,
    CHECK,
    ISSUE,
    WAIT,
    FINISH
  } state_type;

  localparam logic [1:0] ERROR_TIMEOUT = 2'd1;
  localparam logic [1:0] ERROR_CHECK = 2'd2;
  localparam logic [1:0] ERROR_LENGTH = 2'd3;

  localparam logic [7:0] ADDRESS_MASK = 8'h07;

  state_type   state;
  state_type   state_next;
  logic        accept;
  logic        ready;
  logic        mask_write;
  logic [1:0]  read_hold;
  logic [1:0]  last_op;
  logic [2:0]  word_index;
  logic [31:0] parity;
  logic [15:0] remaining;
  logic [15:0] timeout_load;
  logic [1:0]  exec_index;

  logic        slot_write [4];
  logic [3:0]  slot_target [4];
  logic [7:0]  slot_register [4];
  logic [31:0] slot_data [4];
  logic [3:0]  address_load;
  logic [3:0]  data_load;
  logic [3:0]  address_clock;
  logic [3:0]  data_clock;

  logic        header_sync;
  logic        header_good;
  logic        body_last;
  logic        check_match;
  logic        timed_out;
  logic        exec_last;
  logic        issue;
  logic        capture;
  logic        raise_error;
  logic [1:0]  raise_kind;
  logic        op_clock;
  logic        read_clock;

  assign config_ready = ready & !reset;
  assign accept = config_valid & config_ready;
  assign header_sync = config_data[31:24] == 8'hA5;
  assign header_good = (config_data[23:20] == 4'd0) & (config_data[15:0] == 16'd0) & (config_data[19:16] >= 4'd1) & (config_data[19:16] <= 4'd4);
  assign body_last = word_index == {last_op, 1'b1};
  assign check_match = config_data == ~parity;
  assign timed_out = !accept & (remaining == 16'd1);
  assign exec_last = exec_index == last_op;

  // A TIMEOUT of 0 is taken as 1, so the next word must follow at once.
  assign timeout_load = (timeout == 16'd0) ? 16'd1 : timeout;

  // SEQUENCE
  always_comb begin
    state_next = state;
    issue = 1'b0;
    capture = 1'b0;
    raise_error = 1'b0;
    raise_kind = ERROR_TIMEOUT;
    case (state)
      HUNT: begin
        if (accept && header_sync) begin
          if (header_good) begin
            state_next = BODY;
          end else begin
            raise_error = 1'b1;
            raise_kind = ERROR_LENGTH;
          end
        end
      end
      BODY: begin
        if (timed_out) begin
          state_next = HUNT;
          raise_error = 1'b1;
        end else if (accept && body_last) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        if (timed_out) begin
          state_next = HUNT;
          raise_error = 1'b1;
        end else if (accept) begin
          if (check_match) begin
            state_next = ISSUE;
          end else begin
            state_next = HUNT;
            raise_error = 1'b1;
            raise_kind = ERROR_CHECK;
          end
        end
      end
      ISSUE: begin
        if (slot_write[exec_index]) begin
          issue = 1'b1;
          if (exec_last) begin
            state_next = FINISH;
          end
        end else if (!read_word_valid && read_hold == 2'd0) begin
          issue = 1'b1;
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (return_valid) begin
          capture = 1'b1;
          if (exec_last) begin
            state_next = FINISH;
          end else begin
            state_next = ISSUE;
          end
        end
      end
      FINISH: begin
        if (!read_word_valid) begin
          state_next = HUNT;
        end
      end
      default: begin
        state_next = HUNT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= HUNT;
      ready <= 1'b0;
      error_valid <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      state <= state_next;
      ready <= (state_next == HUNT) | (state_next == BODY) | (state_next == CHECK);
      error_valid <= raise_error;
      op_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (raise_error) begin
      error_kind <= raise_kind;
    end
  end

  // PACKET FRAMING
  always_ff @(posedge clk) begin
    if (state == HUNT) begin
      last_op <= config_data[17:16] - 2'd1;
      word_index <= 3'd0;
      parity <= config_data;
      remaining <= timeout_load;
    end else if (accept) begin
      word_index <= word_index + 3'd1;
      parity <= parity ^ config_data;
      remaining <= timeout_load;
    end else begin
      remaining <= remaining - 16'd1;
    end
  end

  // OPERATION SLOTS
  for (genvar k = 0; k < 4; k++) begin : gen_slot
    assign address_load[k] = (state == BODY) & accept & (word_index == {k[1:0], 1'b0});
    assign data_load[k] = (state == BODY) & accept & (word_index == {k[1:0], 1'b1});

    clock_gate u_address_gate (
      .clk       (clk),
      .enable    (address_load[k]),
      .scan_en   (scan_en),
      .gated_clk (address_clock[k])
    );

    logic        stored_write;
    logic [3:0]  stored_target;
    logic [7:0]  stored_register;
    logic [31:0] stored_data;

    always_ff @(posedge address_clock[k]) begin
      stored_write <= config_data[31];
      stored_target <= config_data[19:16];
      stored_register <= config_data[7:0];
    end

    clock_gate u_data_gate (
      .clk       (clk),
      .enable    (data_load[k]),
      .scan_en   (scan_en),
      .gated_clk (data_clock[k])
    );

    always_ff @(posedge data_clock[k]) begin
      stored_data <= config_data;
    end

    assign slot_write[k] = stored_write;
    assign slot_target[k] = stored_target;
    assign slot_register[k] = stored_register;
    assign slot_data[k] = stored_data;
  end

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      exec_index <= 2'd0;
    end else if ((issue && slot_write[exec_index]) || capture) begin
      exec_index <= exec_index + 2'd1;
    end
  end

  // READ AFTER A MASK WRITE
  // The mask register loads the policy bits one edge after a MASK write and
  // the mask two edges after it, so a read that follows waits two edges to
  // return them.
  assign mask_write = issue && slot_write[exec_index] && slot_target[exec_index] == 4'd0
                    && slot_register[exec_index] == ADDRESS_MASK;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_hold <= 2'd0;
    end else if (mask_write) begin
      read_hold <= 2'd2;
    end else if (read_hold != 2'd0) begin
      read_hold <= read_hold - 2'd1;
    end
  end

  // BUS OPERATION
  clock_gate u_op_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (op_clock)
  );

  always_ff @(posedge op_clock) begin
    op_write <= slot_write[exec_index];
    op_target <= slot_target[exec_index];
    op_register <= slot_register[exec_index];
    op_wdata <= slot_write[exec_index] ? slot_data[exec_index] : 32'd0;
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (reset) begin
      read_word_valid <= 1'b0;
    end else begin
      read_word_valid <= capture | (read_word_valid & !read_word_taken);
    end
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_word <= {op_target, op_register, return_data};
  end

endmodule
