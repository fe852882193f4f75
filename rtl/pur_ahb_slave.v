// AHB-Lite slave that decodes transfers and holds them for the core crossing.
module pur_ahb_slave (
  input             hclk,
  input             hresetn,

  // AHB-LITE
  input             ahb_hsel,
  input      [11:0] ahb_haddr,
  input      [1:1]  ahb_htrans, // NONSEQ or SEQ
  input             ahb_hwrite,
  input      [2:0]  ahb_hsize,
  input      [31:0] ahb_hwdata,
  input             ahb_hready,
  output reg        ahb_hreadyout,
  output reg        ahb_hresp,
  output reg [31:0] ahb_hrdata,

  // BRIDGE
  output            xfer_start,
  output reg        xfer_write,
  output reg [11:2] xfer_addr,
  output     [31:0] xfer_wdata,
  input             core_idle,
  input             xfer_done,
  input      [31:0] xfer_rdata,
  input             core_reset
);

  localparam [2:0] STATE_IDLE         = 3'd0;
  localparam [2:0] STATE_HOLD         = 3'd1; // accepted, no request yet
  localparam [2:0] STATE_REQUEST      = 3'd2;
  localparam [2:0] STATE_ERROR_FIRST  = 3'd3;
  localparam [2:0] STATE_ERROR_SECOND = 3'd4;

  reg  [2:0] state;
  reg  [2:0] settle_count;
  wire       settled;
  wire       address_phase;
  wire       refused;

  // TRANSFER DECODE
  assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1];

  assign refused = ahb_hsize != 3'd2
                || ahb_haddr[1:0] != 2'd0
                || (ahb_haddr[11:10] == 2'b11 && ahb_haddr[9:2] > 8'd9)
                || core_reset;

  always @(posedge hclk) begin
    if (address_phase) begin
      xfer_write <= ahb_hwrite;
      xfer_addr <= ahb_haddr[11:2];
    end
  end

  // SETTLING AFTER FABRIC RESET
  // Hold off the first request for four edges. An acknowledge or busy level from a transfer that the core
  // took just before the reset needs that long to reach the synchronizers.
  always @(posedge hclk) begin
    if (!hresetn) begin
      settle_count <= 3'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = settle_count[2];

  // REQUEST
  assign xfer_start = state == STATE_HOLD && settled && core_idle && !core_reset;
  assign xfer_wdata = ahb_hwdata;

  // RESPONSE
  always @(posedge hclk) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        STATE_HOLD, STATE_REQUEST: begin
          if (core_reset) begin
            state <= STATE_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (xfer_start) begin
            state <= STATE_REQUEST;
          end else if (state == STATE_REQUEST && xfer_done) begin
            state <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end

        STATE_ERROR_FIRST: begin
          state <= STATE_ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          if (address_phase) begin
            state <= refused ? STATE_ERROR_FIRST : STATE_HOLD;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= refused;
          end else begin
            state <= STATE_IDLE;
            ahb_hresp <= 1'b0;
          end
        end
      endcase
    end
  end

  // READ DATA
  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (state == STATE_REQUEST && xfer_done && !xfer_write && !core_reset) begin
      ahb_hrdata <= xfer_rdata;
    end
  end

endmodule
