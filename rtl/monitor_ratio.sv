// Window sums, threshold product and loss ratio compare of an updated path.
module monitor_ratio (
  input  logic        clk,
  input  logic        reset,
  input  logic        update_valid,
  input  logic [7:0]  update_path,
  input  logic [63:0] counter_word,
  input  logic [55:0] window_word,
  input  logic [6:0]  threshold,
  input  logic [9:0]  minimum_sends,
  output logic [7:0]  total_path,
  output logic        sum_valid,
  output logic [7:0]  sum_path,
  output logic        crossing
);

  // WINDOW SUMS
  logic [10:0] send_total;
  logic [9:0]  loss_total;

  always_comb begin
    send_total = '0;
    loss_total = '0;
    for (int slot = 0; slot < 8; slot++) begin
      send_total = send_total + 11'(counter_word[8*slot +: 8]);
      loss_total = loss_total + 10'(window_word[7*slot +: 7]);
    end
  end

  // E5 REGISTER
  // The compare stages take the free clock. Behind a gate they were clocked
  // 107 ps after the report and scanner registers on monitor-14, and the path
  // from the E6 register through the latch array to those missed by 47 ps.
  logic        total_valid;
  logic [10:0] send_sum;
  logic [9:0]  loss_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    total_path <= update_path;
    send_sum <= send_total;
    loss_sum <= loss_total;
  end

  // THRESHOLD PRODUCT AND MINIMUM SENDS
  logic [17:0] scaled_total;
  logic        enough_total;

  assign scaled_total = 18'(threshold) * 18'(send_sum);
  assign enough_total = send_sum >= 11'(minimum_sends);

  // E6 REGISTER
  logic [17:0] scaled_sends;
  logic [9:0]  compare_losses;
  logic        enough_sends;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_path <= total_path;
    scaled_sends <= scaled_total;
    compare_losses <= loss_sum;
    enough_sends <= enough_total;
  end

  // RATIO COMPARE
  assign crossing = enough_sends & ({compare_losses, 8'd0} > scaled_sends);

endmodule
