// Plane monitor partition, which watches the loss ratio and heartbeats of 256 paths of one plane.
module plane_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] event_data,      // reserved fields are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        event_ready,
  output logic        report_valid,
  output logic [31:0] report_data,
  input  logic        config_write,
  input  logic        config_read,
  input  logic [7:0]  config_address,
  input  logic [31:0] config_wdata,
  output logic [31:0] config_rdata,
  output logic        config_rvalid,
  input  logic        epoch_tick,
  input  logic        heartbeat_tick,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,         // chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam logic [1:0] KindAcknowledgment = 2'd0;
  localparam logic [1:0] KindHeartbeat = 2'd1;

  // RESET AND TICKS
  logic out_of_reset;
  logic reset;
  logic epoch_advance;
  logic heartbeat_advance;

  always_ff @(posedge clk) begin
    out_of_reset <= rst_n;
  end

  assign reset = ~out_of_reset;

  // Ready falls at the edge that samples rst_n low and rises one edge after the logic leaves reset
  always_ff @(posedge clk) begin
    event_ready <= rst_n & out_of_reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch_advance <= 1'b0;
      heartbeat_advance <= 1'b0;
    end else begin
      epoch_advance <= epoch_tick;
      heartbeat_advance <= heartbeat_tick;
    end
  end

  assign scan_out = 8'b0;

  // CONFIGURATION
  logic [255:0] active;
  logic [255:0] active_next;
  logic [31:0]  active_word;
  logic [255:0] activate;
  logic [7:0]   active_load;
  logic [6:0]   threshold;
  logic [9:0]   minimum_sends;
  logic [3:0]   heartbeat_limit;
  logic         rearm;

  monitor_config u_config (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .config_write    (config_write),
    .config_read     (config_read),
    .config_address  (config_address),
    .config_wdata    (config_wdata),
    .config_rdata    (config_rdata),
    .config_rvalid   (config_rvalid),
    .report_sent     (report_valid),
    .active          (active),
    .active_next     (active_next),
    .activate        (activate),
    .active_load     (active_load),
    .active_word     (active_word),
    .threshold       (threshold),
    .minimum_sends   (minimum_sends),
    .heartbeat_limit (heartbeat_limit),
    .rearm           (rearm)
  );

  // E1 INPUT REGISTER
  logic       e1_valid;
  logic [1:0] e1_kind;
  logic [7:0] e1_path;
  logic [7:0] e1_sends;
  logic [7:0] e1_losses;

  always_ff @(posedge clk) begin
    if (reset) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= event_valid & event_ready;
    end
  end

  always_ff @(posedge clk) begin
    e1_kind <= event_data[63:62];
    e1_path <= event_data[55:48];
    e1_sends <= event_data[15:8];
    e1_losses <= event_data[7:0];
  end

  // PATH STATE ARRAYS
  // Pair p holds the paths whose low bit is p. Reads are addressed from E1 and
  // writes from E4.
  logic              e4_write;
  logic [7:0]        e4_path;
  logic [63:0]       e4_counter;
  logic [55:0]       e4_window;
  logic [1:0][63:0]  counter_read;
  logic [1:0][63:0]  window_read;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic read_enable;
    logic write_enable;

    assign read_enable = e1_valid & (e1_kind == KindAcknowledgment) & (e1_path[0] == 1'(pair));
    assign write_enable = e4_write & (e4_path[0] == 1'(pair));

    path_regfile u_counter (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (e1_path[7:1]),
      .read_data     (counter_read[pair]),
      .write_enable  (write_enable),
      .write_address (e4_path[7:1]),
      .write_data    (e4_counter)
    );

    path_regfile u_window (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (e1_path[7:1]),
      .read_data     (window_read[pair]),
      .write_enable  (write_enable),
      .write_address (e4_path[7:1]),
      .write_data    ({8'd0, e4_window})
    );
  end

  // E2 READ STAGE
  logic       e2_valid;
  logic       e2_acknowledgment;
  logic       e2_heartbeat;
  logic [7:0] e2_path;
  logic [7:0] e2_sends;
  logic [7:0] e2_losses;

  always_ff @(posedge clk) begin
    if (reset) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    e2_acknowledgment <= e1_kind == KindAcknowledgment;
    e2_heartbeat <= e1_kind == KindHeartbeat;
    e2_path <= e1_path;
    e2_sends <= e1_sends;
    e2_losses <= (e1_losses > e1_sends) ? e1_sends : e1_losses;
  end

  // E3 READ DATA REGISTER
  // The event's ACTIVE bit and epoch age are read here, one cycle ahead of
  // the update, and the age is corrected for the edge in between.
  logic        e3_valid;
  logic        e3_acknowledgment;
  logic        e3_heartbeat;
  logic        e3_active;
  logic [7:0]  e3_path;
  logic [7:0]  e3_sends;
  logic [7:0]  e3_losses;
  logic [3:0]  e3_age;
  logic        e3_ticked;
  logic [63:0] e3_counter_read;
  logic [55:0] e3_window_read;
  logic        read_clock;
  logic [3:0]  age_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
    end
  end

  always_ff @(posedge clk) begin
    e3_acknowledgment <= e2_acknowledgment;
    e3_heartbeat <= e2_heartbeat;
    e3_active <= active[e2_path];
    e3_path <= e2_path;
    e3_sends <= e2_sends;
    e3_losses <= e2_losses;
    e3_age <= age_read;
    e3_ticked <= epoch_advance;
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (e2_valid & e2_acknowledgment),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    e3_counter_read <= e2_path[0] ? counter_read[1] : counter_read[0];
    e3_window_read <= e2_path[0] ? window_read[1][55:0] : window_read[0][55:0];
  end

  // E3 UPDATE STAGE
  logic        e3_write;
  logic        e3_heartbeat_hit;
  logic        stage_hit;
  logic [63:0] forward_counter;
  logic [55:0] forward_window;
  logic [3:0]  age_effective;
  logic [2:0]  epoch;
  logic [63:0] update_counter;
  logic [55:0] update_window;

  assign e3_write = e3_valid & e3_acknowledgment & e3_active;
  assign e3_heartbeat_hit = e3_valid & e3_heartbeat & e3_active;

  monitor_epoch u_epoch (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .advance      (epoch_advance),
    .update_valid (e3_write),
    .update_path  (e3_path),
    .activate     (activate),
    .active_load  (active_load),
    .read_path    (e2_path),
    .read_age     (age_read),
    .epoch        (epoch)
  );

  monitor_forward u_forward (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .read_path      (e2_path),
    .update_path    (e3_path),
    .update_write   (e3_write),
    .stage_path     (e4_path),
    .stage_write    (e4_write),
    .stage_counter  (e4_counter),
    .stage_window   (e4_window),
    .memory_counter (e3_counter_read),
    .memory_window  (e3_window_read),
    .stage_hit      (stage_hit),
    .counter_word   (forward_counter),
    .window_word    (forward_window)
  );

  // Age as the flops hold it after the edge that ended E2
  always_comb begin
    if (stage_hit) begin
      age_effective = {3'b000, e3_ticked};
    end else if (e3_ticked & ~e3_age[3]) begin
      age_effective = e3_age + 4'd1;
    end else begin
      age_effective = e3_age;
    end
  end

  monitor_update u_update (
    .counter_word    (forward_counter),
    .window_word     (forward_window),
    .epoch           (epoch),
    .age             (age_effective),
    .sends           (e3_sends),
    .losses          (e3_losses),
    .updated_counter (update_counter),
    .updated_window  (update_window)
  );

  // E4 UPDATE REGISTER
  logic update_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      e4_write <= 1'b0;
    end else begin
      e4_write <= e3_write;
    end
  end

  clock_gate u_update_gate (
    .clk       (clk),
    .enable    (e3_write),
    .scan_en   (scan_en),
    .gated_clk (update_clock)
  );

  always_ff @(posedge update_clock) begin
    e4_path <= e3_path;
    e4_counter <= update_counter;
    e4_window <= update_window;
  end

  // E5 SUMS, E6 PRODUCT AND E7 COMPARE
  logic [7:0] total_path;
  logic       sum_valid;
  logic [7:0] sum_path;
  logic       crossing;

  monitor_ratio u_ratio (
    .clk           (clk),
    .reset         (reset),
    .update_valid  (e4_write),
    .update_path   (e4_path),
    .counter_word  (e4_counter),
    .window_word   (e4_window),
    .threshold     (threshold),
    .minimum_sends (minimum_sends),
    .total_path    (total_path),
    .sum_valid     (sum_valid),
    .sum_path      (sum_path),
    .crossing      (crossing)
  );

  // HEARTBEATS
  logic       loss_report;
  logic       scan_request;
  logic [7:0] scan_path;

  monitor_heartbeat u_heartbeat (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .advance         (heartbeat_advance),
    .heartbeat_valid (e3_heartbeat_hit),
    .heartbeat_path  (e3_path),
    .active          (active),
    .active_next     (active_next),
    .activate        (activate),
    .active_load     (active_load),
    .rearm           (rearm),
    .heartbeat_limit (heartbeat_limit),
    .loss_report     (loss_report),
    .scan_request    (scan_request),
    .scan_path       (scan_path)
  );

  // REPORTS
  logic [8:0] report_word;

  monitor_report u_report (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .pick_path    (e4_path),
    .next_path    (total_path),
    .sum_valid    (sum_valid),
    .sum_path     (sum_path),
    .crossing     (crossing),
    .scan_request (scan_request),
    .scan_path    (scan_path),
    .activate     (activate),
    .active_next  (active_next),
    .active_load  (active_load),
    .active_word  (active_word),
    .rearm        (rearm),
    .loss_report  (loss_report),
    .report_valid (report_valid),
    .report_word  (report_word)
  );

  assign report_data = {23'd0, report_word};

endmodule
