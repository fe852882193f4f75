// Pile-up recovery pulse processor for one ADC channel.
module gigha_pur (
  input          clk,
  input          rst_n,

  input          s_valid,
  input  [11:0]  s_data,

  output [1:0]   ev_valid,
  output [127:0] ev_data,

  input          hclk,
  input          hresetn,
  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output         ahb_hreadyout,
  output         ahb_hresp,
  output [31:0]  ahb_hrdata,

  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // SCAN PORTS
  // The chains are stitched after placement, which drives scan_out from the last flop of each chain.
  assign scan_out = 16'd0;

  // CORE RESET
  wire rst;

  pur_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // SAMPLE INPUT
  wire        started;
  wire        slot;
  wire [11:0] sample;
  wire [39:0] sample_count;
  wire [5:0]  cell_phase;
  wire [34:0] cell_index;
  wire        gap_event;

  pur_sample_in u_sample_in (
    .clk          (clk),
    .rst          (rst),
    .s_valid      (s_valid),
    .s_data       (s_data),
    .started      (started),
    .slot         (slot),
    .sample       (sample),
    .sample_count (sample_count),
    .cell_phase   (cell_phase),
    .cell_index   (cell_index),
    .gap_event    (gap_event)
  );

  // BASELINE RESTORER
  wire [11:0] bl_thresh;
  wire [7:0]  gain;
  wire        r_valid;
  wire [7:0]  r_data;
  wire        d_valid;
  wire [15:0] d_data;

  pur_baseline u_baseline (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .slot      (slot),
    .sample    (sample),
    .started   (started),
    .bl_thresh (bl_thresh),
    .gain      (gain),
    .r_valid   (r_valid),
    .r_data    (r_data),
    .d_data    (d_data),
    .d_valid   (d_valid)
  );

  // FIRST LAYER
  wire [255:0] c1_weight;
  wire [127:0] c1_bias;
  wire [4:0]   c1_shift;
  wire         c1_valid;
  wire [2:0]   c1_position;
  wire         c1_cell_odd;
  wire [63:0]  c1_data;

  pur_conv_front u_conv_front (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .r_valid     (r_valid),
    .r_data      (r_data),
    .cell_phase  (cell_phase),
    .c1_weight   (c1_weight),
    .c1_bias     (c1_bias),
    .c1_shift    (c1_shift),
    .c1_valid    (c1_valid),
    .c1_position (c1_position),
    .c1_cell_odd (c1_cell_odd),
    .c1_data     (c1_data)
  );

  // SAMPLE HISTORY
  wire        rd_en;
  wire        rd_live;
  wire [7:0]  rd_even_addr;
  wire [7:0]  rd_odd_addr;
  wire [63:0] rd_even_data;
  wire [63:0] rd_odd_data;

  pur_history u_history (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .d_valid      (d_valid),
    .d_data       (d_data),
    .rd_en        (rd_en),
    .rd_live      (rd_live),
    .rd_even_addr (rd_even_addr),
    .rd_odd_addr  (rd_odd_addr),
    .rd_even_data (rd_even_data),
    .rd_odd_data  (rd_odd_data)
  );

  // CONVOLUTION ENGINE
  wire         swap_req;
  wire         wt_req;
  wire         wt_write;
  wire [5:0]   wt_addr;
  wire [255:0] wt_wdata;
  wire         wt_ack;
  wire [255:0] wt_rdata;
  wire         swap_busy;
  wire         active_bank;
  wire [31:0]  new_net_cell;
  wire         res_valid;
  wire [34:0]  res_cell;
  wire [7:0]   res_conf0;
  wire [9:0]   res_off0;
  wire [7:0]   res_conf1;
  wire [9:0]   res_off1;
  wire         res_transition;

  pur_conv_engine u_engine (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .started        (started),
    .cell_phase     (cell_phase),
    .cell_index     (cell_index),
    .c1_valid       (c1_valid),
    .c1_position    (c1_position),
    .c1_cell_odd    (c1_cell_odd),
    .c1_data        (c1_data),
    .swap_req       (swap_req),
    .wt_req         (wt_req),
    .wt_write       (wt_write),
    .wt_addr        (wt_addr),
    .wt_wdata       (wt_wdata),
    .c1_weight      (c1_weight),
    .c1_bias        (c1_bias),
    .c1_shift       (c1_shift),
    .wt_ack         (wt_ack),
    .wt_rdata       (wt_rdata),
    .swap_busy      (swap_busy),
    .active_bank    (active_bank),
    .new_net_cell   (new_net_cell),
    .res_valid      (res_valid),
    .res_cell       (res_cell),
    .res_conf0      (res_conf0),
    .res_off0       (res_off0),
    .res_conf1      (res_conf1),
    .res_off1       (res_off1),
    .res_transition (res_transition)
  );

  // PEAK PICKER
  wire        run_open;
  wire [7:0]  conf_thresh;
  wire [9:0]  sep_min;
  wire [1:0]  accept;
  wire [44:0] stamp0;
  wire [44:0] stamp1;
  wire        transition;

  pur_peak_picker u_picker (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst            (rst),
    .res_valid      (res_valid),
    .res_cell       (res_cell),
    .res_conf0      (res_conf0),
    .res_off0       (res_off0),
    .res_conf1      (res_conf1),
    .res_off1       (res_off1),
    .res_transition (res_transition),
    .run_open       (run_open),
    .conf_thresh    (conf_thresh),
    .sep_min        (sep_min),
    .accept         (accept),
    .stamp0         (stamp0),
    .stamp1         (stamp1),
    .transition     (transition)
  );

  // AMPLITUDE FITTER
  wire [4:0]   fit_shift;
  wire [4:0]   rebuild_shift;
  wire         tp_req;
  wire         tp_write;
  wire [6:0]   tp_addr;
  wire [63:0]  tp_wdata;
  wire         tp_ack;
  wire [63:0]  tp_rdata;
  wire [15:0]  amp0;
  wire [15:0]  amp1;
  wire [1:0]   amp_sat;
  wire [303:0] residual_diff;
  wire [1:0]   residual_strobe;

  pur_fitter u_fitter (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .res_valid       (res_valid),
    .res_cell        (res_cell[5:0]),
    .res_off0        (res_off0),
    .res_off1        (res_off1),
    .accept          (accept),
    .fit_shift       (fit_shift),
    .rebuild_shift   (rebuild_shift),
    .rd_en           (rd_en),
    .rd_live         (rd_live),
    .rd_even_addr    (rd_even_addr),
    .rd_odd_addr     (rd_odd_addr),
    .rd_even_data    (rd_even_data),
    .rd_odd_data     (rd_odd_data),
    .tp_req          (tp_req),
    .tp_write        (tp_write),
    .tp_addr         (tp_addr),
    .tp_wdata        (tp_wdata),
    .tp_ack          (tp_ack),
    .tp_rdata        (tp_rdata),
    .amp0            (amp0),
    .amp1            (amp1),
    .amp_sat         (amp_sat),
    .residual_diff   (residual_diff),
    .residual_strobe (residual_strobe)
  );

  // RESIDUAL VALIDATOR
  wire [15:0] res_thresh;
  wire [1:0]  residual_flag;

  pur_validator u_validator (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .res_valid       (res_valid),
    .res_thresh      (res_thresh),
    .residual_diff   (residual_diff),
    .residual_strobe (residual_strobe),
    .residual_flag   (residual_flag)
  );

  // EVENT OUTPUT
  pur_event_out u_event_out (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst           (rst),
    .res_valid     (res_valid),
    .accept        (accept),
    .stamp0        (stamp0),
    .stamp1        (stamp1),
    .transition    (transition),
    .amp0          (amp0),
    .amp1          (amp1),
    .amp_sat       (amp_sat),
    .residual_flag (residual_flag),
    .ev_valid      (ev_valid),
    .ev_data       (ev_data)
  );

  // AHB-LITE SLAVE
  wire        xfer_start;
  wire        xfer_write;
  wire [11:2] xfer_addr;
  wire [31:0] xfer_wdata;
  wire        core_idle;
  wire        xfer_done;
  wire [31:0] xfer_rdata;
  wire        core_reset;

  pur_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans[1]),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .xfer_start    (xfer_start),
    .xfer_write    (xfer_write),
    .xfer_addr     (xfer_addr),
    .xfer_wdata    (xfer_wdata),
    .core_idle     (core_idle),
    .xfer_done     (xfer_done),
    .xfer_rdata    (xfer_rdata),
    .core_reset    (core_reset)
  );

  // CLOCK DOMAIN CROSSING
  wire        req_valid;
  wire        req_write;
  wire [11:2] req_addr;
  wire [31:0] req_wdata;
  wire        rsp_valid;
  wire [31:0] rsp_rdata;

  pur_cdc_bridge u_cdc_bridge (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .xfer_start (xfer_start),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .core_idle  (core_idle),
    .xfer_done  (xfer_done),
    .xfer_rdata (xfer_rdata),
    .core_reset (core_reset),
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_rdata  (rsp_rdata)
  );

  // REGISTERS
  pur_regs u_regs (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_rdata     (rsp_rdata),
    .swap_busy     (swap_busy),
    .active_bank   (active_bank),
    .new_net_cell  (new_net_cell),
    .started       (started),
    .gap_event     (gap_event),
    .event_strobe  (ev_valid),
    .run_open      (run_open),
    .swap_req      (swap_req),
    .bl_thresh     (bl_thresh),
    .gain          (gain),
    .conf_thresh   (conf_thresh),
    .sep_min       (sep_min),
    .fit_shift     (fit_shift),
    .rebuild_shift (rebuild_shift),
    .res_thresh    (res_thresh),
    .wt_req        (wt_req),
    .wt_write      (wt_write),
    .wt_addr       (wt_addr),
    .wt_wdata      (wt_wdata),
    .wt_ack        (wt_ack),
    .wt_rdata      (wt_rdata),
    .tp_req        (tp_req),
    .tp_write      (tp_write),
    .tp_addr       (tp_addr),
    .tp_wdata      (tp_wdata),
    .tp_ack        (tp_ack),
    .tp_rdata      (tp_rdata)
  );

endmodule
