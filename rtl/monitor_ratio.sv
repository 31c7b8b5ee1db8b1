// Window sums and loss ratio compare of an updated path.
module monitor_ratio (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        update_valid,
  input  logic [7:0]  update_path,
  input  logic [63:0] counter_word,
  input  logic [55:0] window_word,
  input  logic [6:0]  threshold,
  input  logic [9:0]  minimum_sends,
  output logic        sum_valid,
  output logic [7:0]  sum_path,
  output logic        crossing
);

  // WINDOW SUMS AND THRESHOLD PRODUCT
  // The product and the minimum-sends test are taken before E5, so that E6
  // keeps only the compare ahead of the report register.
  logic [10:0] send_total;
  logic [9:0]  loss_total;
  logic [17:0] scaled_total;
  logic        enough_total;

  always_comb begin
    send_total = '0;
    loss_total = '0;
    for (int slot = 0; slot < 8; slot++) begin
      send_total = send_total + 11'(counter_word[8*slot +: 8]);
      loss_total = loss_total + 10'(window_word[7*slot +: 7]);
    end
  end

  assign scaled_total = 18'(threshold) * 18'(send_total);
  assign enough_total = send_total >= 11'(minimum_sends);

  // E5 REGISTER
  logic [17:0] scaled_sends;
  logic [9:0]  loss_sum;
  logic        enough_sends;
  logic        sum_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= update_valid;
    end
  end

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (update_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_path <= update_path;
    scaled_sends <= scaled_total;
    loss_sum <= loss_total;
    enough_sends <= enough_total;
  end

  // RATIO COMPARE
  assign crossing = enough_sends & ({loss_sum, 8'd0} > scaled_sends);

endmodule
