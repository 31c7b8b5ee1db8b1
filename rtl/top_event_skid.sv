// Two-entry skid buffer of one plane's event port.
module top_event_skid (
  input  logic        clk,
  input  logic        reset,            // registered reset of the monitor behind
  input  logic        scan_en,
  input  logic        enable,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,
  output logic        accepted          // accept of the previous edge
);

  logic        accept;
  logic        ready;
  logic        drain;
  logic        main_load;
  logic        spare_load;
  logic        main_valid_next;
  logic        spare_valid_next;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        main_clock;
  logic        spare_clock;

  // The reset gates the registered ready, so that the first edge of the
  // monitor's reset takes no event.
  assign in_ready = ready & !reset;
  assign accept = in_valid & in_ready;
  assign drain = !out_valid | out_ready;

  // NEXT STATE
  // A registered ready is high only while the spare entry is empty, so an
  // accepted word finds room even when the main entry is held.
  assign main_load = drain & (spare_valid | accept);
  assign spare_load = !drain & accept;
  assign main_valid_next = drain ? (spare_valid | accept) : out_valid;
  assign spare_valid_next = !drain & (spare_valid | accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      out_valid <= main_valid_next;
      spare_valid <= spare_valid_next;
      ready <= enable & !spare_valid_next;
    end
  end

  // PAYLOAD
  clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clock)
  );

  always_ff @(posedge main_clock) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data <= in_data;
  end

  // ACCEPT REGISTER
  // The event counter counts this register, so that the event pins do not
  // drive its carry chain, and the counter can stand beside the register
  // read multiplexer.
  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
    end else begin
      accepted <= accept;
    end
  end

endmodule
