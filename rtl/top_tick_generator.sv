// Epoch and heartbeat tick counters and their tick registers.
module top_tick_generator (
  input  logic        clk,
  input  logic        reset,
  input  logic [23:0] epoch_last,
  input  logic        epoch_running,
  input  logic        epoch_restart,
  input  logic [23:0] heartbeat_last,
  input  logic        heartbeat_running,
  input  logic        heartbeat_restart,
  output logic [3:0]  epoch_tick,
  output logic [3:0]  heartbeat_tick
);

  logic [23:0] epoch_count;
  logic [23:0] heartbeat_count;
  logic        epoch_end;
  logic        heartbeat_end;
  logic        epoch_source;
  logic        heartbeat_source;

  assign epoch_end = epoch_count >= epoch_last;
  assign heartbeat_end = heartbeat_count >= heartbeat_last;

  // COUNTERS
  always_ff @(posedge clk) begin
    if (reset || epoch_restart || !epoch_running || epoch_end) begin
      epoch_count <= 24'd0;
    end else begin
      epoch_count <= epoch_count + 24'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || heartbeat_restart || !heartbeat_running || heartbeat_end) begin
      heartbeat_count <= 24'd0;
    end else begin
      heartbeat_count <= heartbeat_count + 24'd1;
    end
  end

  // TICK DISTRIBUTION
  // One register stage to every monitor, so all four see a tick at the same
  // edge. Synthesis merges the four equal bits of each tick into one register.
  always_ff @(posedge clk) begin
    if (reset) begin
      epoch_source <= 1'b0;
      heartbeat_source <= 1'b0;
      epoch_tick <= 4'd0;
      heartbeat_tick <= 4'd0;
    end else begin
      epoch_source <= epoch_running & epoch_end & !epoch_restart;
      heartbeat_source <= heartbeat_running & heartbeat_end & !heartbeat_restart;
      epoch_tick <= {4{epoch_source}};
      heartbeat_tick <= {4{heartbeat_source}};
    end
  end

endmodule
