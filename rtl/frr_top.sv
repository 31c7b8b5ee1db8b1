// Kunzite-FRR top level: event distribution, health aggregator, notifications and configuration.
module frr_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        event0_valid,
  input  logic [63:0] event0_data,
  output logic        event0_ready,
  input  logic        event1_valid,
  input  logic [63:0] event1_data,
  output logic        event1_ready,
  input  logic        event2_valid,
  input  logic [63:0] event2_data,
  output logic        event2_ready,
  input  logic        event3_valid,
  input  logic [63:0] event3_data,
  output logic        event3_ready,

  input  logic        lookup_valid,
  input  logic [63:0] lookup_data,
  output logic        lookup_ready,
  input  logic        insert_valid,
  input  logic [63:0] insert_data,
  output logic        insert_ready,
  output logic        response_valid,
  output logic [63:0] response_data,
  input  logic        response_ready,

  output logic        notify_valid,
  output logic [63:0] notify_data,
  input  logic        notify_ready,

  input  logic        config_valid,
  input  logic [31:0] config_data,
  output logic        config_ready,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESET
  logic        reset;
  logic [3:0]  monitor_rst_n;
  logic        remap_rst_n;

  top_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset         (reset),
    .monitor_rst_n (monitor_rst_n),
    .remap_rst_n   (remap_rst_n)
  );

  // CONFIGURATION DECODER
  logic        op_valid;
  logic        op_write;
  logic [3:0]  op_target;
  logic [7:0]  op_register;
  logic [31:0] op_wdata;
  logic        return_valid;
  logic [31:0] return_data;
  logic        merged_valid;
  logic [31:0] merged_data;
  logic        read_word_valid;
  logic [43:0] read_word;
  logic        read_word_taken;
  logic        error_valid;
  logic [1:0]  error_kind;
  logic [15:0] timeout;

  top_config_decoder u_decoder (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .timeout         (timeout),
    .config_valid    (config_valid),
    .config_data     (config_data),
    .config_ready    (config_ready),
    .op_valid        (op_valid),
    .op_write        (op_write),
    .op_target       (op_target),
    .op_register     (op_register),
    .op_wdata        (op_wdata),
    .return_valid    (return_valid),
    .return_data     (return_data),
    .read_word_valid (read_word_valid),
    .read_word       (read_word),
    .read_word_taken (read_word_taken),
    .error_valid     (error_valid),
    .error_kind      (error_kind)
  );

  // TOP REGISTERS
  logic         top_return_valid;
  logic [31:0]  top_return_data;
  logic [127:0] events;
  logic [3:0]   accepted;
  logic [31:0]  dropped_total;
  logic [3:0]   mask;
  logic [3:0]   policy;
  logic [3:0]   enable;
  logic [23:0]  epoch_last;
  logic         epoch_running;
  logic         epoch_restart;
  logic [23:0]  heartbeat_last;
  logic         heartbeat_running;
  logic         heartbeat_restart;
  logic [3:0]   policy_limit;
  logic [3:0]   policy_limit_minus_one;
  logic         window_zero;
  logic         window_short;
  logic [15:0]  window_minus_two;
  logic         hold_zero;
  logic [15:0]  hold_minus_one;
  logic [3:0]   mask_clear;
  logic [3:0]   mask_set;

  top_config_registers u_registers (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .op_valid               (op_valid),
    .op_write               (op_write),
    .op_target              (op_target),
    .op_register            (op_register),
    .op_wdata               (op_wdata[23:0]),
    .return_valid           (top_return_valid),
    .return_data            (top_return_data),
    .events                 (events),
    .dropped_total          (dropped_total),
    .error_valid            (error_valid),
    .mask                   (mask),
    .policy                 (policy),
    .enable                 (enable),
    .epoch_last             (epoch_last),
    .epoch_running          (epoch_running),
    .epoch_restart          (epoch_restart),
    .heartbeat_last         (heartbeat_last),
    .heartbeat_running      (heartbeat_running),
    .heartbeat_restart      (heartbeat_restart),
    .policy_limit           (policy_limit),
    .policy_limit_minus_one (policy_limit_minus_one),
    .window_zero            (window_zero),
    .window_short           (window_short),
    .window_minus_two       (window_minus_two),
    .hold_zero              (hold_zero),
    .hold_minus_one         (hold_minus_one),
    .timeout                (timeout),
    .mask_clear             (mask_clear),
    .mask_set               (mask_set)
  );

  // TICKS
  logic [3:0] epoch_tick;
  logic [3:0] heartbeat_tick;

  top_tick_generator u_ticks (
    .clk               (clk),
    .reset             (reset),
    .epoch_last        (epoch_last),
    .epoch_running     (epoch_running),
    .epoch_restart     (epoch_restart),
    .heartbeat_last    (heartbeat_last),
    .heartbeat_running (heartbeat_running),
    .heartbeat_restart (heartbeat_restart),
    .epoch_tick        (epoch_tick),
    .heartbeat_tick    (heartbeat_tick)
  );

  // PLANE PORTS
  logic [3:0]   plane_valid;
  logic [255:0] plane_data;
  logic [3:0]   plane_ready;
  logic [3:0]   monitor_event_valid;
  logic [255:0] monitor_event_data;
  logic [3:0]   monitor_event_ready;
  logic [3:0]   monitor_report_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] monitor_report_data;          // cause and path in 8:0 of each
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]   monitor_write;
  logic [3:0]   monitor_read;
  logic [31:0]  monitor_address;
  logic [127:0] monitor_wdata;
  logic [127:0] monitor_rdata;
  logic [3:0]   monitor_rvalid;
  logic [31:0]  monitor_scan_out;
  logic [3:0]   spine_valid;
  logic [3:0]   spine_cause;
  logic [31:0]  spine_path;
  logic [3:0]   rearm;

  assign plane_valid = {event3_valid, event2_valid, event1_valid, event0_valid};
  assign plane_data = {event3_data, event2_data, event1_data, event0_data};
  assign event0_ready = plane_ready[0];
  assign event1_ready = plane_ready[1];
  assign event2_ready = plane_ready[2];
  assign event3_ready = plane_ready[3];

  // A MASK clear re-arms its monitor's report latches.
  assign rearm = {4{op_valid & op_write & (op_target == 4'd0) & (op_register == 8'h07)}} & op_wdata[3:0];

  for (genvar q = 0; q < 4; q++) begin : gen_plane
    top_event_skid u_skid (
      .clk       (clk),
      .reset     (!monitor_rst_n[q]),
      .scan_en   (scan_en),
      .enable    (enable[q]),
      .in_valid  (plane_valid[q]),
      .in_data   (plane_data[64*q +: 64]),
      .in_ready  (plane_ready[q]),
      .out_valid (monitor_event_valid[q]),
      .out_data  (monitor_event_data[64*q +: 64]),
      .out_ready (monitor_event_ready[q]),
      .accepted  (accepted[q])
    );

    top_event_counter u_counter (
      .clk      (clk),
      .reset    (!monitor_rst_n[q]),
      .accepted (accepted[q]),
      .events   (events[32*q +: 32])
    );

    top_report_spine u_spine (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .report_valid (monitor_report_valid[q]),
      .report_data  (monitor_report_data[32*q +: 9]),
      .spine_valid  (spine_valid[q]),
      .spine_cause  (spine_cause[q]),
      .spine_path   (spine_path[8*q +: 8])
    );

    top_config_port #(
      .TARGET (4'(q + 1))
    ) u_config_port (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .op_valid       (op_valid),
      .op_write       (op_write),
      .op_target      (op_target),
      .op_register    (op_register),
      .op_wdata       (op_wdata),
      .rearm          (rearm[q]),
      .config_write   (monitor_write[q]),
      .config_read    (monitor_read[q]),
      .config_address (monitor_address[8*q +: 8]),
      .config_wdata   (monitor_wdata[32*q +: 32])
    );
  end

  // PLANE MONITORS
  plane_monitor u_monitor_0 (
    .clk            (clk),
    .rst_n          (monitor_rst_n[0]),
    .event_valid    (monitor_event_valid[0]),
    .event_data     (monitor_event_data[63:0]),
    .event_ready    (monitor_event_ready[0]),
    .report_valid   (monitor_report_valid[0]),
    .report_data    (monitor_report_data[31:0]),
    .config_write   (monitor_write[0]),
    .config_read    (monitor_read[0]),
    .config_address (monitor_address[7:0]),
    .config_wdata   (monitor_wdata[31:0]),
    .config_rdata   (monitor_rdata[31:0]),
    .config_rvalid  (monitor_rvalid[0]),
    .epoch_tick     (epoch_tick[0]),
    .heartbeat_tick (heartbeat_tick[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (monitor_scan_out[7:0])
  );

  plane_monitor u_monitor_1 (
    .clk            (clk),
    .rst_n          (monitor_rst_n[1]),
    .event_valid    (monitor_event_valid[1]),
    .event_data     (monitor_event_data[127:64]),
    .event_ready    (monitor_event_ready[1]),
    .report_valid   (monitor_report_valid[1]),
    .report_data    (monitor_report_data[63:32]),
    .config_write   (monitor_write[1]),
    .config_read    (monitor_read[1]),
    .config_address (monitor_address[15:8]),
    .config_wdata   (monitor_wdata[63:32]),
    .config_rdata   (monitor_rdata[63:32]),
    .config_rvalid  (monitor_rvalid[1]),
    .epoch_tick     (epoch_tick[1]),
    .heartbeat_tick (heartbeat_tick[1]),
    .scan_en        (scan_en),
    .scan_in        (monitor_scan_out[7:0]),
    .scan_out       (monitor_scan_out[15:8])
  );

  plane_monitor u_monitor_2 (
    .clk            (clk),
    .rst_n          (monitor_rst_n[2]),
    .event_valid    (monitor_event_valid[2]),
    .event_data     (monitor_event_data[191:128]),
    .event_ready    (monitor_event_ready[2]),
    .report_valid   (monitor_report_valid[2]),
    .report_data    (monitor_report_data[95:64]),
    .config_write   (monitor_write[2]),
    .config_read    (monitor_read[2]),
    .config_address (monitor_address[23:16]),
    .config_wdata   (monitor_wdata[95:64]),
    .config_rdata   (monitor_rdata[95:64]),
    .config_rvalid  (monitor_rvalid[2]),
    .epoch_tick     (epoch_tick[2]),
    .heartbeat_tick (heartbeat_tick[2]),
    .scan_en        (scan_en),
    .scan_in        (monitor_scan_out[15:8]),
    .scan_out       (monitor_scan_out[23:16])
  );

  plane_monitor u_monitor_3 (
    .clk            (clk),
    .rst_n          (monitor_rst_n[3]),
    .event_valid    (monitor_event_valid[3]),
    .event_data     (monitor_event_data[255:192]),
    .event_ready    (monitor_event_ready[3]),
    .report_valid   (monitor_report_valid[3]),
    .report_data    (monitor_report_data[127:96]),
    .config_write   (monitor_write[3]),
    .config_read    (monitor_read[3]),
    .config_address (monitor_address[31:24]),
    .config_wdata   (monitor_wdata[127:96]),
    .config_rdata   (monitor_rdata[127:96]),
    .config_rvalid  (monitor_rvalid[3]),
    .epoch_tick     (epoch_tick[3]),
    .heartbeat_tick (heartbeat_tick[3]),
    .scan_en        (scan_en),
    .scan_in        (monitor_scan_out[23:16]),
    .scan_out       (monitor_scan_out[31:24])
  );

  // HEALTH AGGREGATOR
  logic       endpoint_valid;
  logic [7:0] endpoint_path;
  logic [3:0] endpoint_planes;

  top_aggregator u_aggregator (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .spine_valid            (spine_valid),
    .spine_cause            (spine_cause),
    .spine_path             (spine_path),
    .policy_limit           (policy_limit),
    .policy_limit_minus_one (policy_limit_minus_one),
    .window_zero            (window_zero),
    .window_short           (window_short),
    .window_minus_two       (window_minus_two),
    .hold_zero              (hold_zero),
    .hold_minus_one         (hold_minus_one),
    .mask_clear             (mask_clear),
    .mask_set               (mask_set),
    .monitor_write          (monitor_write),
    .monitor_address        (monitor_address),
    .monitor_wdata          (monitor_wdata),
    .policy                 (policy),
    .mask                   (mask),
    .endpoint_valid         (endpoint_valid),
    .endpoint_path          (endpoint_path),
    .endpoint_planes        (endpoint_planes)
  );

  // REMAP ENGINE
  logic        remap_write;
  logic        remap_read;
  logic [7:0]  remap_address;
  logic [31:0] remap_wdata;
  logic [31:0] remap_rdata;
  logic        remap_rvalid;
  logic        status_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] status_data;                   // mask and cycles in 19:0
  // verilator lint_on UNUSEDSIGNAL

  top_config_port #(
    .TARGET (4'd5)
  ) u_remap_config_port (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .op_valid       (op_valid),
    .op_write       (op_write),
    .op_target      (op_target),
    .op_register    (op_register),
    .op_wdata       (op_wdata),
    .rearm          (1'b0),
    .config_write   (remap_write),
    .config_read    (remap_read),
    .config_address (remap_address),
    .config_wdata   (remap_wdata)
  );

  remap_engine u_remap (
    .clk            (clk),
    .rst_n          (remap_rst_n),
    .lookup_valid   (lookup_valid),
    .lookup_data    (lookup_data),
    .lookup_ready   (lookup_ready),
    .insert_valid   (insert_valid),
    .insert_data    (insert_data),
    .insert_ready   (insert_ready),
    .response_valid (response_valid),
    .response_data  (response_data),
    .response_ready (response_ready),
    .failed_mask    (mask),
    .config_write   (remap_write),
    .config_read    (remap_read),
    .config_address (remap_address),
    .config_wdata   (remap_wdata),
    .config_rdata   (remap_rdata),
    .config_rvalid  (remap_rvalid),
    .status_valid   (status_valid),
    .status_data    (status_data),
    .scan_en        (scan_en),
    .scan_in        (monitor_scan_out[31:24]),
    .scan_out       (scan_out)
  );

  // READ RETURN
  // Only one operation is outstanding, so the returns are merged by OR.
  always_comb begin
    merged_valid = top_return_valid | remap_rvalid;
    merged_data = (top_return_valid ? top_return_data : 32'd0) | (remap_rvalid ? remap_rdata : 32'd0);
    for (int q = 0; q < 4; q++) begin
      merged_valid = merged_valid | monitor_rvalid[q];
      merged_data = merged_data | (monitor_rvalid[q] ? monitor_rdata[32*q +: 32] : 32'd0);
    end
  end

  // The merged return is registered in the spine, so that neither the far
  // monitor's nor the remap engine's read data crosses the die to the decoder
  // in the cycle that it leaves its partition.
  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= merged_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= merged_data;
  end

  // NOTIFICATIONS
  top_notify_queue u_notify (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .read_word_valid (read_word_valid),
    .read_word       (read_word),
    .read_word_taken (read_word_taken),
    .mask            (mask),
    .policy          (policy),
    .sweep_valid     (status_valid),
    .sweep_status    (status_data[19:0]),
    .error_valid     (error_valid),
    .error_kind      (error_kind),
    .spine_valid     (spine_valid),
    .spine_cause     (spine_cause),
    .spine_path      (spine_path),
    .endpoint_valid  (endpoint_valid),
    .endpoint_path   (endpoint_path),
    .endpoint_planes (endpoint_planes),
    .notify_valid    (notify_valid),
    .notify_data     (notify_data),
    .notify_ready    (notify_ready),
    .dropped_total   (dropped_total)
  );

endmodule
