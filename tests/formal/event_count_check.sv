module event_count_check (
  input          rst,
  input          scan_en,
  input          req_valid,
  input          req_write,
  input  [11:2]  req_addr,
  input  [31:0]  req_wdata,
  input          swap_busy,
  input          active_bank,
  input  [31:0]  new_net_cell,
  input          started,
  input          gap_event,
  input  [1:0]   event_strobe,
  input          wt_ack,
  input  [255:0] wt_rdata,
  input          tp_ack,
  input  [63:0]  tp_rdata
);

  // CLOCK
  // One global step is half a clock period, and every input is free in every step, so it may change in either
  // half. The gates' latches then see the same enables as the registers behind them sample.
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  always @* assume (!scan_en);

  // REGISTER BLOCK
  wire [31:0] rsp_rdata;
  wire [31:0] event_count;

  pur_regs u_regs (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .rsp_rdata    (rsp_rdata),
    .swap_busy    (swap_busy),
    .active_bank  (active_bank),
    .new_net_cell (new_net_cell),
    .started      (started),
    .gap_event    (gap_event),
    .event_strobe (event_strobe),
    .wt_ack       (wt_ack),
    .wt_rdata     (wt_rdata),
    .tp_ack       (tp_ack),
    .tp_rdata     (tp_rdata),
    .event_count  (event_count)
  );

  // PAST CYCLES
  wire       count_read = req_valid && !req_write && req_addr == 10'h309;
  wire [1:0] words = {1'b0, event_strobe[0]} + {1'b0, event_strobe[1]};

  reg        read_q = 1'b0;
  reg        read_qq = 1'b0;
  reg        rst_q = 1'b0;
  reg        rst_qq = 1'b0;
  reg [1:0]  words_q;
  reg [1:0]  words_qq;
  reg [31:0] rdata_q;

  always @(posedge clk) begin
    read_q <= count_read;
    read_qq <= read_q;
    rst_q <= rst;
    rst_qq <= rst_q;
    words_q <= words;
    words_qq <= words_q;
    rdata_q <= rsp_rdata;
  end

  // STEP AND CLEAR
  // A read in cycle t returns the count of cycle t in cycle t + 1, so reads in two cycles in a row show one step.
  always @* begin
    if (read_q && read_qq && !rst_qq) begin
      assert (rsp_rdata == rdata_q + {30'd0, words_qq});
    end
    if (read_q && rst_qq) begin
      assert (rsp_rdata == 32'd0);
    end
  end

  // EXPECTED COUNT
  // The count is known from the first read or reset on, and every later read must return it, whatever transfers,
  // acknowledges and idle cycles lie between.
  reg        known = 1'b0;
  reg [31:0] expected;
  reg        prior_known = 1'b0;
  reg [31:0] prior;

  wire [31:0] read_count = rst_q ? 32'd0 : rsp_rdata + {30'd0, words_q};
  wire        current_known = known || read_q;
  wire [31:0] current = known ? expected : read_count;

  always @(posedge clk) begin
    known <= current_known || rst;
    expected <= rst ? 32'd0 : current + {30'd0, words};
    prior_known <= current_known;
    prior <= current;
  end

  always @* begin
    if (read_q && prior_known) begin
      assert (rsp_rdata == prior);
    end
  end

  // COUNTER LEMMAS
  // k-induction needs the counter itself, because an induction trace need not read it.
`ifdef LEMMAS
  always @* begin
    if (known) begin
      assert (event_count == expected);
    end
    if (read_q) begin
      assert (event_count == read_count);
    end
  end
`endif

  // WRAP
  always @* begin
    cover (read_q && read_qq && !rst_qq && rdata_q == 32'hFFFFFFFF && words_qq == 2'd1 && rsp_rdata == 32'd0);
    cover (read_q && read_qq && !rst_qq && rdata_q == 32'hFFFFFFFF && words_qq == 2'd2 && rsp_rdata == 32'd1);
    cover (read_q && read_qq && !rst_qq && rdata_q == 32'hFFFFFFFE && words_qq == 2'd2 && rsp_rdata == 32'd0);
  end

endmodule
