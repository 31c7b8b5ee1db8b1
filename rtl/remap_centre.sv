// Lookup centre at the north edge: port registers, stage tags and response words.
module remap_centre (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            lookup_valid,
  input  logic [31:0]     lookup_sequence,
  input  logic [10:0]     lookup_handle,
  input  logic            lookup_release,
  input  logic [15:0]     lookup_tag,
  output logic            lookup_ready,
  input  logic            insert_valid,
  input  logic [63:0]     insert_data,
  output logic            insert_ready,

  output logic [7:0]      lookup_select,
  output logic [7:0]      lookup_index,
  output logic            lookup_release_flag,
  output logic [31:0]     lookup_sequence_bus,
  output logic [61:0]     insert_word,
  output logic [1:0]      insert_plane,

  output logic            allocator_insert,
  input  logic [2:0]      allocator_bank,
  input  logic            allocation_ok,
  output logic            release_valid,
  output logic [2:0]      release_bank,

  input  logic [7:0][4:0] bank_result,   // released, plane, entry valid, hit
  input  logic [7:0][7:0] bank_insert_slot,

  input  logic [3:0]      queue_count,
  output logic            word_valid,
  output logic [36:0]     word
);

  // L0 PORT REGISTERS
  logic        l0_lookup_valid;
  logic [31:0] l0_sequence;
  logic [10:0] l0_handle;
  logic        l0_release;
  logic [15:0] l0_tag;
  logic        l0_insert_valid;
  logic [63:0] l0_insert_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l0_lookup_valid <= 1'b0;
      l0_insert_valid <= 1'b0;
    end else begin
      l0_lookup_valid <= lookup_valid && lookup_ready;
      l0_insert_valid <= insert_valid && insert_ready;
    end
  end

  always_ff @(posedge clk) begin
    l0_sequence <= lookup_sequence;
    l0_handle <= lookup_handle;
    l0_release <= lookup_release;
    l0_tag <= lookup_tag;
    l0_insert_data <= insert_data;
  end

  // BROADCAST TO THE BANKS
  always_comb begin
    lookup_select = 8'd0;
    if (l0_lookup_valid) begin
      lookup_select[l0_handle[10:8]] = 1'b1;
    end
  end

  assign lookup_index = l0_handle[7:0];
  assign lookup_release_flag = l0_release;
  assign lookup_sequence_bus = l0_sequence;
  assign insert_word = l0_insert_data[61:0];
  assign insert_plane = l0_insert_data[63:62];
  assign allocator_insert = l0_insert_valid;

  // STAGE 1
  logic        c1_lookup_valid;
  logic        c1_lookup_clock;
  logic [15:0] c1_tag;
  logic [2:0]  c1_class;
  logic [2:0]  c1_lookup_bank;
  logic        c1_insert_valid;
  logic [2:0]  c1_insert_bank;

  clock_gate u_c1_lookup_gate (
    .clk       (clk),
    .enable    (l0_lookup_valid),
    .scan_en   (scan_en),
    .gated_clk (c1_lookup_clock)
  );

  always_ff @(posedge c1_lookup_clock) begin
    c1_tag <= l0_tag;
    c1_class <= l0_handle[2:0];
    c1_lookup_bank <= l0_handle[10:8];
  end

  always_ff @(posedge clk) begin
    c1_insert_bank <= allocator_bank;
  end

  // STAGE 2
  // The new entry's index comes back from the bank's I1 register.
  logic        c2_lookup_valid;
  logic        c2_lookup_clock;
  logic [15:0] c2_tag;
  logic [2:0]  c2_class;
  logic [2:0]  c2_lookup_bank;
  logic        c2_insert_valid;
  logic        c2_insert_clock;
  logic [10:0] c2_handle;

  clock_gate u_c2_lookup_gate (
    .clk       (clk),
    .enable    (c1_lookup_valid),
    .scan_en   (scan_en),
    .gated_clk (c2_lookup_clock)
  );

  always_ff @(posedge c2_lookup_clock) begin
    c2_tag <= c1_tag;
    c2_class <= c1_class;
    c2_lookup_bank <= c1_lookup_bank;
  end

  clock_gate u_c2_insert_gate (
    .clk       (clk),
    .enable    (c1_insert_valid),
    .scan_en   (scan_en),
    .gated_clk (c2_insert_clock)
  );

  always_ff @(posedge c2_insert_clock) begin
    c2_handle <= {c1_insert_bank, bank_insert_slot[c1_insert_bank]};
  end

  // STAGE 3
  logic        c3_lookup_valid;
  logic        c3_lookup_clock;
  logic [15:0] c3_tag;
  logic [2:0]  c3_class;
  logic [2:0]  c3_lookup_bank;
  logic        c3_insert_valid;
  logic        c3_insert_clock;
  logic [10:0] c3_handle;

  clock_gate u_c3_lookup_gate (
    .clk       (clk),
    .enable    (c2_lookup_valid),
    .scan_en   (scan_en),
    .gated_clk (c3_lookup_clock)
  );

  always_ff @(posedge c3_lookup_clock) begin
    c3_tag <= c2_tag;
    c3_class <= c2_class;
    c3_lookup_bank <= c2_lookup_bank;
  end

  clock_gate u_c3_insert_gate (
    .clk       (clk),
    .enable    (c2_insert_valid),
    .scan_en   (scan_en),
    .gated_clk (c3_insert_clock)
  );

  always_ff @(posedge c3_insert_clock) begin
    c3_handle <= c2_handle;
  end

  // STAGE VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_lookup_valid <= 1'b0;
      c2_lookup_valid <= 1'b0;
      c3_lookup_valid <= 1'b0;
      c1_insert_valid <= 1'b0;
      c2_insert_valid <= 1'b0;
      c3_insert_valid <= 1'b0;
    end else begin
      c1_lookup_valid <= l0_lookup_valid;
      c2_lookup_valid <= c1_lookup_valid;
      c3_lookup_valid <= c2_lookup_valid;
      c1_insert_valid <= l0_insert_valid;
      c2_insert_valid <= c1_insert_valid;
      c3_insert_valid <= c2_insert_valid;
    end
  end

  // RESPONSE WORD
  // L3 results arrive from the far banks in this cycle and are registered
  // only in the response queue at the centre.
  logic [4:0] result;
  logic       lookup_present;
  logic       insert_present;

  assign result = bank_result[c3_lookup_bank];
  assign lookup_present = c3_lookup_valid;
  assign insert_present = c3_insert_valid;

  assign word_valid = lookup_present || insert_present;
  assign word[0] = lookup_present;
  assign word[1] = lookup_present && result[0];
  assign word[2] = lookup_present && result[1];
  assign word[4:3] = lookup_present ? result[3:2] : 2'd0;
  assign word[5] = lookup_present && result[4];
  assign word[21:6] = lookup_present ? c3_tag : 16'd0;
  assign word[22] = insert_present;
  assign word[33:23] = insert_present ? c3_handle : 11'd0;
  assign word[36:34] = c3_class;

  // RELEASE RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= lookup_present && result[4];
    end
  end

  always_ff @(posedge clk) begin
    release_bank <= c3_lookup_bank;
  end

  // READY REGISTERS
  // Space is counted for every word in L0 to L3, a word that may be accepted
  // at the next edge, and one more.
  logic [4:0] words_held;
  logic       lookup_ready_q;
  logic       insert_ready_q;
  logic       space_ok;

  assign words_held = 5'(queue_count)
                    + 5'(l0_lookup_valid || l0_insert_valid)
                    + 5'(c1_lookup_valid || c1_insert_valid)
                    + 5'(c2_lookup_valid || c2_insert_valid)
                    + 5'(c3_lookup_valid || c3_insert_valid)
                    + 5'(lookup_ready_q || insert_ready_q)
                    + 5'd1;
  assign space_ok = words_held <= 5'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_ready_q <= 1'b0;
      insert_ready_q <= 1'b0;
    end else begin
      lookup_ready_q <= space_ok;
      insert_ready_q <= space_ok && allocation_ok;
    end
  end

  // The registered reset gates each ready, so that no transfer is taken at
  // the first edge of a reset, before the reset has cleared the registers.
  assign lookup_ready = lookup_ready_q && rst_n;
  assign insert_ready = insert_ready_q && rst_n;

endmodule
