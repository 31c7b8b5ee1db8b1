// Loss report latches and the report register of a plane monitor.
module monitor_report (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [7:0]   pick_path,     // path of the compare after next
  input  logic [7:0]   next_path,     // path of the next compare
  input  logic         sum_valid,
  input  logic [7:0]   sum_path,
  input  logic         crossing,
  input  logic         scan_request,
  input  logic [7:0]   scan_path,
  input  logic [255:0] activate,
  input  logic [255:0] active_next,
  input  logic [7:0]   active_load,
  input  logic [31:0]  active_word,   // ACTIVE row of a write at the coming edge
  input  logic         rearm,
  output logic         loss_report,
  output logic         report_valid,
  output logic [8:0]   report_word     // cause in 8, path in 7:0
);

  // LOSS LATCHES
  // The latch array is written one edge after the compare, to keep the
  // compare off the array's fanout. A clear at the compare edge cancels the
  // held result.
  logic [255:0] latches;
  logic         held_valid;
  logic [7:0]   held_path;
  logic         held_crossing;

  // LATCH OF THE NEXT COMPARE
  // The latch that a compare reads is picked over two cycles, so that no
  // cycle holds a 256-way select. From the E4 path each latch row picks its
  // latch and ACTIVE bit as they will be after the coming edge. From the E5
  // path the row is taken, and the next edge's clears and writes apply.
  logic [255:0] latch_next;
  logic [7:0]   row_latch;
  logic [7:0]   row_active;
  logic         next_activate;
  logic         next_latch;
  logic         compare_latch;

  for (genvar row = 0; row < 8; row++) begin : g_pick
    always_ff @(posedge clk) begin
      row_latch[row] <= latch_next[{3'(row), pick_path[4:0]}];
      row_active[row] <= !reset & active_next[{3'(row), pick_path[4:0]}];
    end
  end

  assign next_activate = active_load[next_path[7:5]] & active_word[next_path[4:0]] & ~row_active[next_path[7:5]];

  always_comb begin
    if (reset | rearm | next_activate) begin
      next_latch = 1'b0;
    end else if (sum_valid & (sum_path == next_path)) begin
      next_latch = crossing;
    end else if (held_valid & (held_path == next_path)) begin
      next_latch = held_crossing;
    end else begin
      next_latch = row_latch[next_path[7:5]];
    end
  end

  always_ff @(posedge clk) begin
    compare_latch <= next_latch;
  end

  assign loss_report = sum_valid & crossing & ~compare_latch;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= sum_valid & ~rearm & ~activate[sum_path];
    end
  end

  always_ff @(posedge clk) begin
    held_path <= sum_path;
    held_crossing <= crossing;
  end

  for (genvar row = 0; row < 8; row++) begin : g_row
    logic row_enable;
    logic row_clock;

    assign row_enable = reset | rearm | active_load[row] | (held_valid & (held_path[7:5] == 3'(row)));

    clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_enable),
      .scan_en   (scan_en),
      .gated_clk (row_clock)
    );

    for (genvar column = 0; column < 32; column++) begin : g_path
      localparam int Path = 32 * row + column;
      logic latch;

      // Each acknowledgment leaves the latch equal to its crossing, and clears win
      always_comb begin
        if (reset | rearm | activate[Path]) begin
          latch_next[Path] = 1'b0;
        end else if (held_valid & (held_path == 8'(Path))) begin
          latch_next[Path] = held_crossing;
        end else begin
          latch_next[Path] = latch;
        end
      end

      always_ff @(posedge row_clock) begin
        latch <= latch_next[Path];
      end

      assign latches[Path] = latch;
    end
  end

  // REPORT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      report_valid <= 1'b0;
      report_word <= '0;
    end else if (loss_report) begin
      report_valid <= 1'b1;
      report_word <= {1'b0, sum_path};
    end else if (scan_request) begin
      report_valid <= 1'b1;
      report_word <= {1'b1, scan_path};
    end else begin
      report_valid <= 1'b0;
      report_word <= '0;
    end
  end

endmodule
