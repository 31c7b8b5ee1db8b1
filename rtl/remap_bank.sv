// One bank of the range table with its column, write buffer and sweep visit.
module remap_bank #(
  parameter int DEPTH = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  mask,              // L3 copy of this bank pair

  input  logic        lookup_select,
  input  logic [7:0]  lookup_index,
  input  logic        lookup_release,
  input  logic [31:0] lookup_sequence,

  input  logic        insert_select,
  input  logic [61:0] insert_word,
  input  logic [1:0]  insert_plane,

  output logic        result_hit,
  output logic        result_entry_valid,
  output logic [1:0]  result_plane,
  output logic        result_released,
  output logic [7:0]  insert_slot,
  output logic        visit_valid,
  output logic [1:0]  visit_plane
);

  // L1 AT THE BANK
  logic        l1_valid;
  logic        l1_clock;
  logic [7:0]  l1_index;
  logic        l1_release;
  logic [31:0] l1_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= lookup_select;
    end
  end

  clock_gate u_l1_gate (
    .clk       (clk),
    .enable    (lookup_select),
    .scan_en   (scan_en),
    .gated_clk (l1_clock)
  );

  always_ff @(posedge l1_clock) begin
    l1_index <= lookup_index;
    l1_release <= lookup_release;
    l1_sequence <= lookup_sequence;
  end

  // I1 AT THE BANK
  logic        i1_valid;
  logic        i1_clock;
  logic [7:0]  i1_slot;
  logic [61:0] i1_word;
  logic [1:0]  i1_plane;
  logic [1:0]  i1_corrected;
  logic [7:0]  free_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_valid <= 1'b0;
    end else begin
      i1_valid <= insert_select;
    end
  end

  clock_gate u_i1_gate (
    .clk       (clk),
    .enable    (insert_select),
    .scan_en   (scan_en),
    .gated_clk (i1_clock)
  );

  always_ff @(posedge i1_clock) begin
    i1_slot <= free_slot;
    i1_word <= insert_word;
    i1_plane <= insert_plane;
  end

  remap_replace u_insert_replace (
    .plane       (i1_plane),
    .mask        (mask),
    .entry_class (i1_slot[2:0]),
    .replaced    (i1_corrected)
  );

  assign insert_slot = i1_slot;

  // PLANE COLUMN
  logic         column_valid;
  logic [1:0]   column_plane;
  logic         next_valid;
  logic [1:0]   next_plane;
  logic [255:0] column_free;
  logic         release_enable;
  logic         sweep_rewrite;
  logic [7:0]   sweep_index;
  logic [7:0]   sweep_next;
  logic [1:0]   sweep_replaced;

  assign release_enable = l1_valid && l1_release;

  remap_column #(
    .DEPTH (DEPTH)
  ) u_column (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .insert_enable  (i1_valid),
    .insert_index   (i1_slot),
    .insert_plane   (i1_corrected),
    .release_enable (release_enable),
    .release_index  (l1_index),
    .sweep_enable   (sweep_rewrite),
    .sweep_index    (sweep_index),
    .sweep_plane    (sweep_replaced),
    .lookup_index   (l1_index),
    .lookup_valid   (column_valid),
    .lookup_plane   (column_plane),
    .visit_index    (sweep_next),
    .visit_valid    (next_valid),
    .visit_plane    (next_plane),
    .free           (column_free)
  );

  // NEXT FREE SLOT
  // The slot in I1 is written to the column only at the next edge, so it is
  // taken out of the search here. The allocator never picks a bank two cycles
  // running, so no other given slot is missing from the column.
  logic [255:0] search_free;
  logic [7:0]   free_first;

  always_comb begin
    search_free = column_free;
    if (i1_valid) begin
      search_free[i1_slot] = 1'b0;
    end
  end

  remap_first_free u_first_free (
    .free  (search_free),
    .slot  (free_first)
  );

  always_ff @(posedge clk) begin
    free_slot <= free_first;
  end

  // WRITE BUFFER
  logic        buffer_full;
  logic        buffer_clock;
  logic [7:0]  buffer_index;
  logic [61:0] buffer_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
    end else begin
      buffer_full <= i1_valid || (buffer_full && l1_valid);
    end
  end

  clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (i1_valid),
    .scan_en   (scan_en),
    .gated_clk (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer_index <= i1_slot;
    buffer_word <= i1_word;
  end

  // BANK
  // A lookup takes the port. The buffer is written in any cycle without one.
  // The connection field is stored with the range but no response returns it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  bank_ram u_ram (
    .clk        (clk),
    .enable     (l1_valid || buffer_full),
    .write      (!l1_valid),
    .address    (l1_valid ? l1_index : buffer_index),
    .write_data ({2'b00, buffer_word}),
    .read_data  (read_data)
  );

  // L2
  logic        l2_valid;
  logic        l2_clock;
  logic [7:0]  l2_index;
  logic        l2_entry_valid;
  logic [1:0]  l2_plane;
  logic        l2_released;
  logic [31:0] l2_sequence;
  logic [17:0] l2_high_less_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
  end

  clock_gate u_l2_gate (
    .clk       (clk),
    .enable    (l1_valid),
    .scan_en   (scan_en),
    .gated_clk (l2_clock)
  );

  always_ff @(posedge l2_clock) begin
    l2_index <= l1_index;
    l2_entry_valid <= column_valid;
    l2_plane <= column_plane;
    l2_released <= l1_release && column_valid;
    l2_sequence <= l1_sequence;
    l2_high_less_one <= l1_sequence[31:14] - 18'd1;
  end

  // RANGE CHECK, FIRST HALF
  // The upper 18 bits of sequence - start are zero when the high halves are
  // equal, or differ by one with a borrow out of the low 14 bits. Only
  // equality tests and a 14-bit subtract follow the SRAM output.
  logic [45:0] entry_word;
  logic [14:0] low_difference;
  logic        high_equal;
  logic        high_next;

  assign entry_word = (buffer_full && buffer_index == l2_index) ? buffer_word[45:0] : read_data[45:0];
  assign low_difference = {1'b0, l2_sequence[13:0]} - {1'b0, entry_word[13:0]};
  assign high_equal = l2_sequence[31:14] == entry_word[31:14];
  assign high_next = l2_high_less_one == entry_word[31:14];

  // L3
  logic        l3_clock;
  logic [13:0] l3_difference;
  logic        l3_borrow;
  logic        l3_high_equal;
  logic        l3_high_next;
  logic [13:0] l3_length;
  logic        l3_entry_valid;
  logic [1:0]  l3_plane;
  logic        l3_released;
  logic [2:0]  l3_class;
  logic [1:0]  l3_replaced;

  clock_gate u_l3_gate (
    .clk       (clk),
    .enable    (l2_valid),
    .scan_en   (scan_en),
    .gated_clk (l3_clock)
  );

  always_ff @(posedge l3_clock) begin
    l3_difference <= low_difference[13:0];
    l3_borrow <= low_difference[14];
    l3_high_equal <= high_equal;
    l3_high_next <= high_next;
    l3_length <= entry_word[45:32];
    l3_entry_valid <= l2_entry_valid;
    l3_plane <= l2_plane;
    l3_released <= l2_released;
    l3_class <= l2_index[2:0];
  end

  // MASK CHECK AND RANGE CHECK
  remap_replace u_lookup_replace (
    .plane       (l3_plane),
    .mask        (mask),
    .entry_class (l3_class),
    .replaced    (l3_replaced)
  );

  assign result_hit = l3_entry_valid
                   && (l3_borrow ? l3_high_next : l3_high_equal)
                   && l3_difference < l3_length;
  assign result_entry_valid = l3_entry_valid;
  assign result_plane = l3_entry_valid ? l3_replaced : 2'd0;
  assign result_released = l3_released;

  // SWEEP VISIT
  // The entry is read one cycle ahead of its visit. An insert or release
  // written at that edge is forwarded, so the visit sees the entry as it is.
  logic sweep_valid;
  logic [1:0] sweep_plane;
  logic insert_at_next;
  logic release_at_next;

  // The next index is a register of its own, one ahead of the visit, so the
  // 256-way column read selects straight from flops rather than through the
  // increment.
  assign insert_at_next = i1_valid && i1_slot == sweep_next;
  assign release_at_next = release_enable && l1_index == sweep_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_index <= 8'd0;
      sweep_next <= 8'd1;
      sweep_valid <= 1'b0;
    end else begin
      sweep_index <= sweep_next;
      sweep_next <= (sweep_next == 8'(DEPTH - 1)) ? 8'd0 : sweep_next + 8'd1;
      sweep_valid <= insert_at_next || (next_valid && !release_at_next);
    end
  end

  always_ff @(posedge clk) begin
    if (insert_at_next) begin
      sweep_plane <= i1_corrected;
    end else begin
      sweep_plane <= next_plane;
    end
  end

  remap_replace u_sweep_replace (
    .plane       (sweep_plane),
    .mask        (mask),
    .entry_class (sweep_index[2:0]),
    .replaced    (sweep_replaced)
  );

  assign sweep_rewrite = sweep_valid && mask[sweep_plane];

  // VISIT STATE FOR PROBE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_valid <= 1'b0;
      visit_plane <= 2'd0;
    end else begin
      visit_valid <= sweep_valid;
      visit_plane <= sweep_valid ? sweep_replaced : 2'd0;
    end
  end

endmodule
