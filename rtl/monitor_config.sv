// Configuration registers of a plane monitor and their bus port.
module monitor_config (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         config_write,
  input  logic         config_read,
  input  logic [7:0]   config_address,
  input  logic [31:0]  config_wdata,
  output logic [31:0]  config_rdata,
  output logic         config_rvalid,
  input  logic         report_sent,
  output logic [255:0] active,
  output logic [255:0] active_next,   // ACTIVE after the coming edge
  output logic [255:0] activate,      // paths made active at the coming edge
  output logic [7:0]   active_load,   // ACTIVE rows written at the coming edge
  output logic [31:0]  active_word,   // ACTIVE row of a write at the coming edge
  output logic [6:0]   threshold,
  output logic [9:0]   minimum_sends,
  output logic [3:0]   heartbeat_limit,
  output logic         rearm
);

  localparam logic [7:0] AddressLoss = 8'h08;
  localparam logic [7:0] AddressHeartbeatLimit = 8'h09;
  localparam logic [7:0] AddressRearm = 8'h0A;
  localparam logic [7:0] AddressReports = 8'h0B;

  // INPUT REGISTERS
  // The address and data registers take the free clock. A gate on them took
  // its enable straight from the bus pins, whose budget leaves no room for a
  // clock gate's early clock (-53.1 ps on monitor-15).
  logic        write_q;
  logic        read_q;
  logic [7:0]  address_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      write_q <= config_write;
      read_q <= config_read;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= config_address;
    wdata_q <= config_wdata;
  end

  // ACTIVE ROWS
  logic [7:0][31:0] active_row;

  for (genvar row = 0; row < 8; row++) begin : g_active
    logic        row_clock;
    logic [31:0] row_bits;

    assign active_load[row] = write_q & (address_q == 8'(row));

    clock_gate u_row_gate (
      .clk       (clk),
      .enable    (reset | active_load[row]),
      .scan_en   (scan_en),
      .gated_clk (row_clock)
    );

    always_ff @(posedge row_clock) begin
      if (reset) begin
        row_bits <= '0;
      end else begin
        row_bits <= wdata_q;
      end
    end

    assign active_row[row] = row_bits;
    assign active[32*row +: 32] = row_bits;
    assign active_next[32*row +: 32] = active_load[row] ? wdata_q : active_row[row];
  end

  assign activate = active_next & ~active;
  assign active_word = wdata_q;

  // LOSS AND HEARTBEAT LIMIT
  logic       loss_load;
  logic       loss_clock;
  logic [3:0] heartbeat_limit_q;

  assign loss_load = write_q & (address_q == AddressLoss);

  clock_gate u_loss_gate (
    .clk       (clk),
    .enable    (reset | loss_load),
    .scan_en   (scan_en),
    .gated_clk (loss_clock)
  );

  always_ff @(posedge loss_clock) begin
    if (reset) begin
      threshold <= 7'h1A;
      minimum_sends <= 10'h010;
    end else begin
      threshold <= wdata_q[6:0];
      minimum_sends <= wdata_q[25:16];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      heartbeat_limit_q <= 4'd3;
    end else if (write_q & (address_q == AddressHeartbeatLimit)) begin
      heartbeat_limit_q <= wdata_q[3:0];
    end
  end

  assign heartbeat_limit = (heartbeat_limit_q == 4'd0) ? 4'd1 : heartbeat_limit_q;
  assign rearm = write_q & (address_q == AddressRearm);

  // REPORT COUNTER
  logic [31:0] reports;
  logic        reports_clock;

  clock_gate u_reports_gate (
    .clk       (clk),
    .enable    (reset | report_sent),
    .scan_en   (scan_en),
    .gated_clk (reports_clock)
  );

  always_ff @(posedge reports_clock) begin
    if (reset) begin
      reports <= '0;
    end else begin
      reports <= reports + 32'd1;
    end
  end

  // READ PORT
  logic [31:0] read_value;
  logic        rdata_clock;

  always_comb begin
    read_value = '0;
    if (address_q < 8'h08) begin
      read_value = active_row[address_q[2:0]];
    end else if (address_q == AddressLoss) begin
      read_value = {6'b0, minimum_sends, 9'b0, threshold};
    end else if (address_q == AddressHeartbeatLimit) begin
      read_value = {28'b0, heartbeat_limit_q};
    end else if (address_q == AddressReports) begin
      read_value = reports;
    end
  end

  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (reset | read_q),
    .scan_en   (scan_en),
    .gated_clk (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (reset) begin
      config_rdata <= '0;
    end else begin
      config_rdata <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      config_rvalid <= 1'b0;
    end else begin
      config_rvalid <= read_q;
    end
  end

endmodule
