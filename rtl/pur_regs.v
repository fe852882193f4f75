// Core-side register file, slice staging and memory port requests of bus transfers.
module pur_regs (
  input              clk,
  input              rst,
  input              scan_en,

  // TRANSFERS FROM THE BRIDGE
  input              req_valid,
  input              req_write,
  input      [11:2]  req_addr,
  input      [31:0]  req_wdata,
  output reg         rsp_valid,
  output reg [31:0]  rsp_rdata,

  // STATUS
  input              swap_busy,
  input              active_bank,
  input      [31:0]  new_net_cell,
  input              started,
  input              gap_event,
  input      [1:0]   event_strobe,

  // CONTROLS
  output             run_open,
  output reg         swap_req,
  output reg [11:0]  bl_thresh,
  output reg [7:0]   gain,
  output reg [7:0]   conf_thresh,
  output reg [9:0]   sep_min,
  output reg [4:0]   fit_shift,
  output reg [4:0]   rebuild_shift,
  output reg [15:0]  res_thresh,

  // WEIGHT PORT
  output reg         wt_req,
  output reg         wt_write,
  output reg [5:0]   wt_addr,
  output reg [255:0] wt_wdata,
  input              wt_ack,
  input      [255:0] wt_rdata,

  // TEMPLATE PORT
  output reg         tp_req,
  output reg         tp_write,
  output reg [6:0]   tp_addr,
  output reg [63:0]  tp_wdata,
  input              tp_ack,
  input      [63:0]  tp_rdata
);

  localparam [3:0] REG_CTRL         = 4'd0;
  localparam [3:0] REG_STATUS       = 4'd1;
  localparam [3:0] REG_NEW_NET_CELL = 4'd2;
  localparam [3:0] REG_BL_THRESH    = 4'd3;
  localparam [3:0] REG_GAIN         = 4'd4;
  localparam [3:0] REG_CONF_THRESH  = 4'd5;
  localparam [3:0] REG_SEP_MIN      = 4'd6;
  localparam [3:0] REG_SHIFTS       = 4'd7;
  localparam [3:0] REG_RES_THRESH   = 4'd8;
  localparam [3:0] REG_EVENT_COUNT  = 4'd9;

  // ADDRESS DECODE
  // Unmapped addresses and bad sizes are refused by the slave and never arrive here.
  wire       weight_target = !req_addr[11];
  wire       template_target = req_addr[11:10] == 2'b10;
  wire       register_target = req_addr[11:10] == 2'b11;
  wire [3:0] register_index = req_addr[5:2];
  wire [2:0] weight_slice = req_addr[4:2];
  wire       write_strobe = req_valid && req_write;
  wire       weight_access = weight_target && (!req_write || weight_slice == 3'd7);
  wire       template_access = template_target && (!req_write || req_addr[2]);

  wire       register_write = write_strobe && register_target;
  wire       ctrl_write = register_write && register_index == REG_CTRL;
  wire       status_write = register_write && register_index == REG_STATUS;

  // CONTROL AND STATUS
  reg        run;
  wire       count_wraps;
  reg [9:0]  open_count;
  reg        sample_gap;
  reg        count_wrap;

  always @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      swap_req <= 1'b0;
      sample_gap <= 1'b0;
      count_wrap <= 1'b0;
    end else begin
      if (ctrl_write) begin
        run <= req_wdata[0];
      end

      swap_req <= ctrl_write && req_wdata[1];

      if (gap_event) begin
        sample_gap <= 1'b1;
      end else if (status_write && req_wdata[4]) begin
        sample_gap <= 1'b0;
      end

      // A wrap in the cycle of the clearing write wins.
      if (count_wraps) begin
        count_wrap <= 1'b1;
      end else if (status_write && req_wdata[5]) begin
        count_wrap <= 1'b0;
      end
    end
  end

  // PICKER OPENING
  always @(posedge clk) begin
    if (!run) begin
      open_count <= 10'd0;
    end else if (!open_count[9]) begin
      open_count <= open_count + 10'd1;
    end
  end

  assign run_open = run && open_count[9];

  // GATED PARAMETER AND STAGING REGISTERS
  wire gated_clk;

  pur_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst || write_strobe),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    if (rst) begin
      bl_thresh <= 12'd16;
      gain <= 8'h10;
      conf_thresh <= 8'd0;
      sep_min <= 10'd32;
      fit_shift <= 5'd14;
      rebuild_shift <= 5'd14;
      res_thresh <= 16'hFFFF;
    end else if (register_write) begin
      case (register_index)
        REG_BL_THRESH: bl_thresh <= req_wdata[11:0];
        REG_GAIN: gain <= req_wdata[7:0];
        REG_CONF_THRESH: conf_thresh <= req_wdata[7:0];
        REG_SEP_MIN: sep_min <= req_wdata[9:0];
        REG_SHIFTS: begin
          fit_shift <= req_wdata[4:0];
          rebuild_shift <= req_wdata[12:8];
        end
        REG_RES_THRESH: res_thresh <= req_wdata[15:0];
        default: ;
      endcase
    end
  end

  // The committing slice is stored beside the staged ones, and the memory ports are driven from the whole word.
  integer s;

  always @(posedge gated_clk) begin
    if (rst) begin
      wt_wdata <= 256'd0;
      tp_wdata <= 64'd0;
    end else begin
      for (s = 0; s < 8; s = s + 1) begin
        if (write_strobe && weight_target && weight_slice == s[2:0]) begin
          wt_wdata[32*s +: 32] <= req_wdata;
        end
      end

      if (write_strobe && template_target && !req_addr[2]) begin
        tp_wdata[31:0] <= req_wdata;
      end

      if (write_strobe && template_target && req_addr[2]) begin
        tp_wdata[63:32] <= req_wdata;
      end
    end
  end

  // EVENT COUNT
  // Clocked only in a cycle with a word on either lane, and in reset to clear.
  reg  [31:0] event_count;
  wire [1:0]  event_words = {event_strobe[1] & event_strobe[0], event_strobe[1] ^ event_strobe[0]};
  // Carry out of the count's top bit
  wire [32:0] event_sum = {1'b0, event_count} + {31'd0, event_words};
  assign count_wraps = event_sum[32];
  wire        count_clk;

  pur_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rst || (|event_strobe)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk) begin
    if (rst) begin
      event_count <= 32'd0;
    end else begin
      event_count <= event_count + {30'd0, event_words};
    end
  end

  // MEMORY PORTS
  reg [2:0] read_slice;

  always @(posedge clk) begin
    if (rst) begin
      wt_req <= 1'b0;
      wt_write <= 1'b0;
      wt_addr <= 6'd0;
      tp_req <= 1'b0;
      tp_write <= 1'b0;
      tp_addr <= 7'd0;
    end else begin
      if (req_valid && weight_access) begin
        wt_req <= 1'b1;
        wt_write <= req_write;
        wt_addr <= req_addr[10:5];
      end else if (wt_ack) begin
        wt_req <= 1'b0;
      end

      if (req_valid && template_access) begin
        tp_req <= 1'b1;
        tp_write <= req_write;
        tp_addr <= req_addr[9:3];
      end else if (tp_ack) begin
        tp_req <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (req_valid) begin
      read_slice <= req_addr[4:2];
    end
  end

  // REGISTER READ
  reg [31:0] register_value;

  always @(*) begin
    register_value = 32'd0;
    case (register_index)
      REG_CTRL: register_value[1:0] = {swap_busy, run};
      REG_STATUS: register_value[5:0] = {count_wrap, sample_gap, run_open, started, swap_busy, active_bank};
      REG_NEW_NET_CELL: register_value = new_net_cell;
      REG_BL_THRESH: register_value[11:0] = bl_thresh;
      REG_GAIN: register_value[7:0] = gain;
      REG_CONF_THRESH: register_value[7:0] = conf_thresh;
      REG_SEP_MIN: register_value[9:0] = sep_min;
      REG_SHIFTS: register_value[12:0] = {rebuild_shift, 3'd0, fit_shift};
      REG_RES_THRESH: register_value[15:0] = res_thresh;
      REG_EVENT_COUNT: register_value = event_count;
      default: ;
    endcase
  end

  // RESPONSE
  always @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= (req_valid && !weight_access && !template_access)
                || wt_ack
                || tp_ack;
    end
  end

  wire rsp_data_clk;

  pur_clock_gate u_rsp_data_gate (
    .clk         (clk),
    .enable      (req_valid || wt_ack || tp_ack),
    .test_enable (scan_en),
    .gated_clk   (rsp_data_clk)
  );

  always @(posedge rsp_data_clk) begin
    if (req_valid) begin
      rsp_rdata <= register_value;
    end else if (wt_ack) begin
      rsp_rdata <= wt_rdata[32*read_slice +: 32];
    end else if (tp_ack) begin
      rsp_rdata <= read_slice[0] ? tp_rdata[63:32] : tp_rdata[31:0];
    end
  end

endmodule
