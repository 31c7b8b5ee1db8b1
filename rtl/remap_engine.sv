// Remap engine partition: range table, lookup and insert pipelines, and sweep.
module remap_engine #(
  parameter int RANGE_DEPTH = 1024
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lookup_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] lookup_data,       // 47:44 reserved
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        lookup_ready,
  input  logic        insert_valid,
  input  logic [63:0] insert_data,
  output logic        insert_ready,
  output logic        response_valid,
  output logic [63:0] response_data,
  input  logic        response_ready,

  input  logic [3:0]  failed_mask,

  input  logic        config_write,
  input  logic        config_read,
  input  logic [7:0]  config_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] config_wdata,      // only PROBE is writable
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] config_rdata,
  output logic        config_rvalid,

  output logic        status_valid,
  output logic [31:0] status_data,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,           // chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int BANK_DEPTH = RANGE_DEPTH / 8;

  assign scan_out = 8'd0;

  // RESET REGISTER
  // The reset is registered at the south pins like every other port, because
  // it fans out to the whole table. The top feeds this pin from its held
  // reset, so the engine still leaves reset one edge after the top.
  logic engine_rst_n;

  always_ff @(posedge clk) begin
    engine_rst_n <= rst_n;
  end

  // MASK COPIES
  // The input register sits at the south pins. The copies beside the four
  // bank pairs and at the centre all load from it at the same edge. Each copy
  // is an instance of its own, which synthesis keeps apart (remap_mask_copy).
  logic [3:0] mask_input;
  logic [3:0] pair_mask [4];
  logic [3:0] centre_mask;

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      mask_input <= 4'd0;
    end else begin
      mask_input <= failed_mask;
    end
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair_mask
    remap_mask_copy u_copy (
      .clk        (clk),
      .rst_n      (engine_rst_n),
      .mask_input (mask_input),
      .mask       (pair_mask[pair])
    );
  end

  remap_mask_copy u_centre_mask (
    .clk        (clk),
    .rst_n      (engine_rst_n),
    .mask_input (mask_input),
    .mask       (centre_mask)
  );

  // LOOKUP CENTRE
  logic [7:0]       lookup_select;
  logic [7:0]       lookup_index;
  logic             lookup_release;
  logic [31:0]      lookup_sequence;
  logic [61:0]      insert_word;
  logic [1:0]       insert_plane;
  logic             allocator_insert;
  logic [2:0]       allocator_bank;
  logic             allocation_ok;
  logic [7:0]       insert_select;
  logic             release_valid;
  logic [2:0]       release_bank;
  logic [7:0][4:0]  bank_result;
  logic [7:0][7:0]  bank_insert_slot;
  logic [3:0]       queue_count;
  logic             word_valid;
  logic [36:0]      word;
  logic [11:0]      occupancy;

  remap_centre u_centre (
    .clk                 (clk),
    .rst_n               (engine_rst_n),
    .scan_en             (scan_en),
    .lookup_valid        (lookup_valid),
    .lookup_sequence     (lookup_data[31:0]),
    .lookup_handle       (lookup_data[42:32]),
    .lookup_release      (lookup_data[43]),
    .lookup_tag          (lookup_data[63:48]),
    .lookup_ready        (lookup_ready),
    .insert_valid        (insert_valid),
    .insert_data         (insert_data),
    .insert_ready        (insert_ready),
    .lookup_select       (lookup_select),
    .lookup_index        (lookup_index),
    .lookup_release_flag (lookup_release),
    .lookup_sequence_bus (lookup_sequence),
    .insert_word         (insert_word),
    .insert_plane        (insert_plane),
    .allocator_insert    (allocator_insert),
    .allocator_bank      (allocator_bank),
    .allocation_ok       (allocation_ok),
    .release_valid       (release_valid),
    .release_bank        (release_bank),
    .bank_result         (bank_result),
    .bank_insert_slot    (bank_insert_slot),
    .queue_count         (queue_count),
    .word_valid          (word_valid),
    .word                (word)
  );

  remap_allocator #(
    .BANK_DEPTH (BANK_DEPTH)
  ) u_allocator (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .insert_valid  (allocator_insert),
    .lookup_select (lookup_select),
    .insert_ready  (insert_ready),
    .release_valid (release_valid),
    .release_bank  (release_bank),
    .insert_select (insert_select),
    .insert_bank   (allocator_bank),
    .allocation_ok (allocation_ok),
    .occupancy     (occupancy)
  );

  remap_response_queue u_response_queue (
    .clk            (clk),
    .rst_n          (engine_rst_n),
    .scan_en        (scan_en),
    .mask           (centre_mask),
    .word_valid     (word_valid),
    .word           (word),
    .response_valid (response_valid),
    .response_data  (response_data),
    .response_ready (response_ready),
    .count          (queue_count)
  );

  // BANKS
  // Banks 2p and 2p+1 face each other and share the mask copy of pair p.
  logic [7:0]      visit_valid;
  logic [7:0][1:0] visit_plane;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    remap_bank #(
      .DEPTH (BANK_DEPTH)
    ) u_bank (
      .clk                (clk),
      .rst_n              (engine_rst_n),
      .scan_en            (scan_en),
      .mask               (pair_mask[bank / 2]),
      .lookup_select      (lookup_select[bank]),
      .lookup_index       (lookup_index),
      .lookup_release     (lookup_release),
      .lookup_sequence    (lookup_sequence),
      .insert_select      (insert_select[bank]),
      .insert_word        (insert_word),
      .insert_plane       (insert_plane),
      .result_hit         (bank_result[bank][0]),
      .result_entry_valid (bank_result[bank][1]),
      .result_plane       (bank_result[bank][3:2]),
      .result_released    (bank_result[bank][4]),
      .insert_slot        (bank_insert_slot[bank]),
      .visit_valid        (visit_valid[bank]),
      .visit_plane        (visit_plane[bank])
    );
  end

  // SWEEP AND CONFIGURATION
  logic [7:0]  visited_index;
  logic [15:0] sweeps_completed;
  logic [15:0] sweep_cycles;

  remap_sweep #(
    .BANK_DEPTH (BANK_DEPTH)
  ) u_sweep (
    .clk              (clk),
    .rst_n            (engine_rst_n),
    .scan_en          (scan_en),
    .mask_input       (mask_input),
    .mask             (centre_mask),
    .visited_index    (visited_index),
    .status_valid     (status_valid),
    .status_data      (status_data),
    .sweeps_completed (sweeps_completed),
    .sweep_cycles     (sweep_cycles)
  );

  remap_config #(
    .RANGE_DEPTH (RANGE_DEPTH)
  ) u_config (
    .clk              (clk),
    .rst_n            (engine_rst_n),
    .scan_en          (scan_en),
    .config_write     (config_write),
    .config_read      (config_read),
    .config_address   (config_address),
    .config_wdata     (config_wdata[10:0]),
    .config_rdata     (config_rdata),
    .config_rvalid    (config_rvalid),
    .occupancy        (occupancy),
    .mask             (centre_mask),
    .sweeps_completed (sweeps_completed),
    .sweep_cycles     (sweep_cycles),
    .visited_index    (visited_index),
    .visit_valid      (visit_valid),
    .visit_plane      (visit_plane)
  );

endmodule
