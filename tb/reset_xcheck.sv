`timescale 1ns/1ps

module reset_xcheck;
  localparam real PERIOD_NS = 0.84;
  localparam int RESET_EDGES = 16;
  localparam int IDLE_EDGES = 400;
  localparam int CONTROLS = 17;

  // Reset reaches the monitors last, through the synchronizer, the partition
  // reset register and the monitor's own reset register, so it has taken
  // effect everywhere after edge 4 and the checks start at edge 5.
  localparam int CHECK_FROM = 5;
  localparam int LAST_EDGE = RESET_EDGES + IDLE_EDGES;

  // DUT PORTS WITH IDLE INPUTS
  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [3:0]        event_valid = '0;
  logic [3:0][63:0]  event_data = '0;
  logic [3:0]        event_ready;
  logic              lookup_valid = 1'b0;
  logic [63:0]       lookup_data = '0;
  logic              lookup_ready;
  logic              insert_valid = 1'b0;
  logic [63:0]       insert_data = '0;
  logic              insert_ready;
  logic              response_valid;
  logic [63:0]       response_data;
  logic              response_ready = 1'b1;
  logic              notify_valid;
  logic [63:0]       notify_data;
  logic              notify_ready = 1'b1;
  logic              config_valid = 1'b0;
  logic [31:0]       config_data = '0;
  logic              config_ready;
  logic              scan_en = 1'b0;
  logic [7:0]        scan_in = '0;
  logic [7:0]        scan_out;

  frr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .event0_valid   (event_valid[0]),
    .event0_data    (event_data[0]),
    .event0_ready   (event_ready[0]),
    .event1_valid   (event_valid[1]),
    .event1_data    (event_data[1]),
    .event1_ready   (event_ready[1]),
    .event2_valid   (event_valid[2]),
    .event2_data    (event_data[2]),
    .event2_ready   (event_ready[2]),
    .event3_valid   (event_valid[3]),
    .event3_data    (event_data[3]),
    .event3_ready   (event_ready[3]),
    .lookup_valid   (lookup_valid),
    .lookup_data    (lookup_data),
    .lookup_ready   (lookup_ready),
    .insert_valid   (insert_valid),
    .insert_data    (insert_data),
    .insert_ready   (insert_ready),
    .response_valid (response_valid),
    .response_data  (response_data),
    .response_ready (response_ready),
    .notify_valid   (notify_valid),
    .notify_data    (notify_data),
    .notify_ready   (notify_ready),
    .config_valid   (config_valid),
    .config_data    (config_data),
    .config_ready   (config_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // CONTROL OUTPUTS
  // The scan outputs are held low in functional mode and are checked too.
  logic [CONTROLS-1:0] control;
  assign control = {event_ready[0], event_ready[1], event_ready[2], event_ready[3],
                    lookup_ready, insert_ready, response_valid, notify_valid, config_ready, scan_out};

  function automatic string control_name(int index);
    case (index)
      16: return "event0_ready";
      15: return "event1_ready";
      14: return "event2_ready";
      13: return "event3_ready";
      12: return "lookup_ready";
      11: return "insert_ready";
      10: return "response_valid";
      9:  return "notify_valid";
      8:  return "config_ready";
      default: return $sformatf("scan_out[%0d]", index);
    endcase
  endfunction

  // RESET SEQUENCE
  // Edge 1 is the first rising edge with rst_n low. Inputs change at the
  // falling edge, away from the edges at which outputs are sampled.
  int edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  initial begin
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // A plusarg forces the configuration decoder's ready register unknown for
  // a few cycles after reset, so that the check can be seen to fail.
  initial begin
    if ($test$plusargs("break_control")) begin
      repeat (RESET_EDGES + 50) @(posedge clk);
      @(negedge clk);
      force dut.u_decoder.config_ready = 1'bx;
      repeat (4) @(negedge clk);
      release dut.u_decoder.config_ready;
    end
  end

  // CHECKS
  // Outputs are sampled at each rising edge before it updates the design, so
  // the value checked at edge n is the one presented to the receiver there.
  int checks = 0;
  int errors = 0;
  int response_edges = 0;
  int notify_edges = 0;
  int known_from [CONTROLS];

  initial begin
    for (int i = 0; i < CONTROLS; i++) known_from[i] = -1;
  end

  always @(posedge clk) begin
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control[i])) known_from[i] = -1;
      else if (known_from[i] < 0) known_from[i] = edge_count + 1;
    end

    if (edge_count + 1 >= CHECK_FROM) begin
      checks++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) begin
          errors++;
          if (errors <= 20) $display("XCHECK edge %0d: %s is %b", edge_count + 1, control_name(i), control[i]);
        end
      end
      if (response_valid === 1'b1) begin
        response_edges++;
        if ($isunknown(response_data)) begin
          errors++;
          if (errors <= 20) $display("XCHECK edge %0d: response_data is %h with response_valid high", edge_count + 1, response_data);
        end
      end
      if (notify_valid === 1'b1) begin
        notify_edges++;
        if ($isunknown(notify_data)) begin
          errors++;
          if (errors <= 20) $display("XCHECK edge %0d: notify_data is %h with notify_valid high", edge_count + 1, notify_data);
        end
      end
    end
  end

  // RESULT
  initial begin
    repeat (LAST_EDGE) @(posedge clk);
    #(PERIOD_NS / 4);
    for (int i = CONTROLS - 1; i >= 0; i--) begin
      $display("XCHECK %s known from edge %0d", control_name(i), known_from[i]);
    end
    $display("XCHECK rst_n high from edge %0d, response_valid high at %0d edges, notify_valid high at %0d edges",
             RESET_EDGES + 1, response_edges, notify_edges);
    if (errors == 0 && checks == LAST_EDGE - CHECK_FROM + 1) begin
      $display("XCHECK PASS: %0d control outputs known at edges %0d to %0d", CONTROLS, CHECK_FROM, LAST_EDGE);
      $finish;
    end
    $display("XCHECK FAIL: %0d unknown values at edges %0d to %0d", errors, CHECK_FROM, LAST_EDGE);
    $fatal(1);
  end

endmodule
