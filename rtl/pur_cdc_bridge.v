// Four-phase request and acknowledge crossing between the fabric and core clocks.
module pur_cdc_bridge (
  // FABRIC SIDE
  input             hclk,
  input             hresetn,
  input             xfer_start,
  input             xfer_write,
  input      [11:2] xfer_addr,
  input      [31:0] xfer_wdata,
  output            core_idle,
  output            xfer_done,
  output     [31:0] xfer_rdata,
  output            core_reset,

  // CORE SIDE
  input             clk,
  input             rst,
  input             scan_en,
  output reg        req_valid,
  output reg        req_write,
  output reg [11:2] req_addr,
  output reg [31:0] req_wdata,
  input             rsp_valid,
  input      [31:0] rsp_rdata
);

  // FABRIC SIDE REGISTERS
  reg        request;
  reg        held_write;
  reg [11:2] held_addr;
  reg [31:0] held_wdata;
  wire       acknowledge_seen;
  wire       busy_seen;

  // CORE SIDE REGISTERS
  reg        armed;
  reg        busy;
  reg        acknowledge;
  reg [31:0] held_rdata;
  wire       request_seen;
  wire       take;

  // SYNCHRONIZERS
  pur_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  pur_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  pur_sync u_busy_sync (
    .clk (hclk),
    .d   (busy),
    .q   (busy_seen)
  );

  pur_sync u_core_reset_sync (
    .clk (hclk),
    .d   (rst),
    .q   (core_reset)
  );

  // FABRIC REQUEST
  always @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (core_reset) begin
      request <= 1'b0;
    end else if (xfer_start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // The payload keeps its value through a fabric reset, because the core may still be copying it.
  always @(posedge hclk) begin
    if (xfer_start) begin
      held_write <= xfer_write;
      held_addr <= xfer_addr;
      held_wdata <= xfer_wdata;
    end
  end

  assign core_idle = !acknowledge_seen && !busy_seen;
  assign xfer_done = request && acknowledge_seen;
  assign xfer_rdata = held_rdata;

  // CORE HANDSHAKE
  assign take = request_seen && armed && !busy;

  always @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      req_valid <= take;

      if (take) begin
        armed <= 1'b0;
      end else if (!request_seen) begin
        armed <= 1'b1;
      end

      if (take) begin
        busy <= 1'b1;
      end else if (acknowledge && !request_seen) begin
        busy <= 1'b0;
      end

      if (rsp_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // PAYLOAD COPY
  wire payload_clk;

  pur_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always @(posedge payload_clk) begin
    req_write <= held_write;
    req_addr <= held_addr;
    req_wdata <= held_wdata;
  end

  // READ DATA
  wire read_data_clk;

  pur_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always @(posedge read_data_clk) begin
    held_rdata <= rsp_rdata;
  end

endmodule
