// Heartbeat ages, heartbeat report latches and the missed-heartbeat scanner.
module monitor_heartbeat (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         heartbeat_valid,
  input  logic [7:0]   heartbeat_path,
  input  logic [255:0] active,
  input  logic [255:0] active_next,
  input  logic [255:0] activate,
  input  logic [7:0]   active_load,
  input  logic         rearm,
  input  logic [3:0]   heartbeat_limit,
  input  logic         loss_report,
  output logic         scan_request,
  output logic [7:0]   scan_path
);

  // SCANNER
  logic [255:0][3:0] ages;
  logic [255:0]      latches;
  logic              scan_cleared;
  logic              held_set;
  logic [7:0]        held_path;

  assign scan_request = active[scan_path] & ~latches[scan_path] & (ages[scan_path] >= heartbeat_limit);
  // An activation needs an inactive path, which never requests, so only
  // REARM and a heartbeat can cancel a request's latch.
  assign scan_cleared = rearm | (heartbeat_valid & (heartbeat_path == scan_path));

  // The latch of a reported path is set one edge after its report, which is
  // safe because the scanner only comes back to that path 256 cycles later.
  // A clear at the report edge cancels the set.
  always_ff @(posedge clk) begin
    if (reset) begin
      held_set <= 1'b0;
    end else begin
      held_set <= scan_request & ~loss_report & ~scan_cleared;
    end
  end

  always_ff @(posedge clk) begin
    held_path <= scan_path;
  end

  // A loss report takes the report register, so the scanner holds its path for another look
  always_ff @(posedge clk) begin
    if (reset) begin
      scan_path <= 8'd0;
    end else if (~loss_report) begin
      scan_path <= scan_path + 8'd1;
    end
  end

  // AGES AND LATCHES, ONE GATED ROW PER 32 PATHS
  for (genvar row = 0; row < 8; row++) begin : g_row
    logic heartbeat_row;
    logic age_enable;
    logic age_clock;
    logic latch_enable;
    logic latch_clock;

    assign heartbeat_row = heartbeat_valid & (heartbeat_path[7:5] == 3'(row));
    assign age_enable = reset | advance | active_load[row] | heartbeat_row;
    assign latch_enable = reset | rearm | active_load[row] | heartbeat_row | (held_set & (held_path[7:5] == 3'(row)));

    clock_gate u_age_gate (
      .clk       (clk),
      .enable    (age_enable),
      .scan_en   (scan_en),
      .gated_clk (age_clock)
    );

    clock_gate u_latch_gate (
      .clk       (clk),
      .enable    (latch_enable),
      .scan_en   (scan_en),
      .gated_clk (latch_clock)
    );

    for (genvar column = 0; column < 32; column++) begin : g_path
      localparam int Path = 32 * row + column;
      logic       heartbeat_hit;
      logic [3:0] age;
      logic       latch;

      assign heartbeat_hit = heartbeat_valid & (heartbeat_path == 8'(Path));

      // Inactive paths hold 0, and a heartbeat wins over a tick
      always_ff @(posedge age_clock) begin
        if (reset | ~active_next[Path] | activate[Path] | heartbeat_hit) begin
          age <= 4'd0;
        end else if (advance & (age != 4'd15)) begin
          age <= age + 4'd1;
        end
      end

      // Clears win over a report at the same edge
      always_ff @(posedge latch_clock) begin
        if (reset | rearm | activate[Path] | heartbeat_hit) begin
          latch <= 1'b0;
        end else if (held_set & (held_path == 8'(Path))) begin
          latch <= 1'b1;
        end
      end

      assign ages[Path] = age;
      assign latches[Path] = latch;
    end
  end

endmodule
