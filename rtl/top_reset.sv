// Reset synchronizer of the top and the registered reset of each partition.
module top_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       reset,             // top logic, active high
  output logic [3:0] monitor_rst_n,
  output logic       remap_rst_n
);

  logic       synchronized_rst_n;
  logic [2:0] reset_history;            // synchronized reset of the last three edges

  synchronizer u_reset_synchronizer (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (synchronized_rst_n)
  );

  // MINIMUM RESET LENGTH
  // A reset that fewer than three edges sample is held for three. The
  // partitions take their reset one and two edges after the top, so a
  // shorter one would let the top leave reset while a partition still shows
  // registers loaded before its own reset.
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], !synchronized_rst_n};
  end

  assign reset = !synchronized_rst_n
               || ((reset_history[0] || reset_history[1]) && !reset_history[2]);

  // PARTITION RESETS
  always_ff @(posedge clk) begin
    monitor_rst_n <= {4{!reset}};
  end

  // The remap engine registers its reset at its own pins, so it takes the
  // top's reset and still leaves reset one edge after the top.
  assign remap_rst_n = !reset;

endmodule
