module count_wrap_check (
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
  // One global step is half a clock period, and every input is free in every step.
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  always @* assume (!scan_en);

  // REGISTER BLOCK
  wire [31:0] rsp_rdata;
  wire [31:0] event_count;
  wire        count_wrap;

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
    .event_count  (event_count),
    .count_wrap   (count_wrap)
  );

  // TRANSFERS
  // STATUS as the block decodes it. The slave refuses the other addresses with bits 5 to 2 equal to 1.
  wire       status_target = req_addr[11:10] == 2'b11 && req_addr[5:2] == 4'd1;
  wire       status_read = req_valid && !req_write && status_target;
  wire       status_clear = req_valid && req_write && status_target && req_wdata[5];
  wire       count_read = req_valid && !req_write && req_addr == 10'h309;
  wire [1:0] words = {1'b0, event_strobe[0]} + {1'b0, event_strobe[1]};

  reg        rst_q = 1'b0;
  reg        status_read_q = 1'b0;
  reg        status_clear_q = 1'b0;
  reg        count_read_q = 1'b0;
  reg [1:0]  words_q;

  always @(posedge clk) begin
    rst_q <= rst;
    status_read_q <= status_read;
    status_clear_q <= status_clear;
    count_read_q <= count_read;
    words_q <= words;
  end

  // COUNTER AND FLAG OF THE CYCLE BEFORE
  reg        past = 1'b0;
  reg [31:0] counter_q;
  reg        wrap_q;

  always @(posedge clk) begin
    past <= 1'b1;
    counter_q <= event_count;
    wrap_q <= count_wrap;
  end

  // REFERENCE
  // The registers hold what is known of the count and of COUNT_WRAP in the cycle before. A read in that cycle
  // shows its value now, and the step by that cycle's words, clear and reset gives the values of this cycle.
  reg        count_known = 1'b0;
  reg [31:0] count_expected;
  reg        wrap_known = 1'b0;
  reg        wrap_expected;

`ifdef COUNTER_KNOWN
  // PDR takes the count from the counter itself, which the induction task ties to the reads at 0xC24.
  wire        before_count_known = past;
  wire [31:0] before_count = counter_q;
`else
  wire        before_count_known = count_known || count_read_q;
  wire [31:0] before_count = count_read_q ? rsp_rdata : count_expected;
`endif
  wire        before_wrap_known = wrap_known || status_read_q;
  wire        before_wrap = status_read_q ? rsp_rdata[5] : wrap_expected;

  wire [32:0] sum = {1'b0, before_count} + {31'd0, words_q};
  wire        wraps = before_count_known && sum[32];
  wire        no_wrap = (before_count_known && !sum[32]) || words_q == 2'd0;

  reg         current_wrap_known;
  reg         current_wrap;

  always @* begin
    if (rst_q) begin
      current_wrap_known = 1'b1;
      current_wrap = 1'b0;
    end else if (wraps) begin
      current_wrap_known = 1'b1;
      current_wrap = 1'b1;
    end else if (no_wrap && status_clear_q) begin
      current_wrap_known = 1'b1;
      current_wrap = 1'b0;
    end else if (no_wrap) begin
      current_wrap_known = before_wrap_known;
      current_wrap = before_wrap;
    end else begin
      // A wrap may have come, so only a set flag without a clear is known.
      current_wrap_known = before_wrap_known && before_wrap && !status_clear_q;
      current_wrap = 1'b1;
    end
  end

  wire        current_count_known = rst_q || before_count_known;
  wire [31:0] current_count = rst_q ? 32'd0 : sum[31:0];

  always @(posedge clk) begin
    count_known <= current_count_known;
    count_expected <= current_count;
    wrap_known <= current_wrap_known;
    wrap_expected <= current_wrap;
  end

  // READ PORT
  // A STATUS read in the cycle before returns COUNT_WRAP as it stood in that cycle.
  always @* begin
    if (status_read_q && wrap_known) begin
      assert (rsp_rdata[5] == wrap_expected);
    end
  end

  // REGISTER STEP AND LEMMAS
  // The flag against the counter itself, and both registers tied to the reference, which k-induction needs because
  // an induction trace need not read them.
`ifdef LEMMAS
  wire [32:0] counter_sum = {1'b0, counter_q} + {31'd0, words_q};

  always @* begin
    if (past && rst_q) begin
      assert (!count_wrap);
    end else if (past && counter_sum[32]) begin
      assert (count_wrap);
    end else if (past) begin
      assert (count_wrap == (wrap_q && !status_clear_q));
    end
    if (current_count_known) begin
      assert (event_count == current_count);
    end
    if (current_wrap_known) begin
      assert (count_wrap == current_wrap);
    end
  end
`endif

  // COVERS
  // Each step seen at the port by a STATUS read after it, with the flag and count known before it.
  reg        seen_wrap_known_q = 1'b0;
  reg        seen_wrap_q;
  reg        seen_count_known_q = 1'b0;
  reg [31:0] seen_count_q;
  reg [1:0]  seen_words_q;
  reg        seen_clear_q;
  reg        seen_rst_q;

  always @(posedge clk) begin
    seen_wrap_known_q <= before_wrap_known;
    seen_wrap_q <= before_wrap;
    seen_count_known_q <= before_count_known;
    seen_count_q <= before_count;
    seen_words_q <= words_q;
    seen_clear_q <= status_clear_q;
    seen_rst_q <= rst_q;
  end

  wire shown = status_read_q && seen_wrap_known_q && seen_count_known_q;

  always @* begin
    cover (shown && !seen_wrap_q && seen_count_q == 32'hFFFFFFFF && seen_words_q == 2'd1 && !seen_rst_q
           && rsp_rdata[5]);
    cover (shown && !seen_wrap_q && seen_count_q == 32'hFFFFFFFF && seen_words_q == 2'd2 && !seen_rst_q
           && rsp_rdata[5]);
    cover (shown && !seen_wrap_q && seen_count_q == 32'hFFFFFFFE && seen_words_q == 2'd2 && !seen_rst_q
           && rsp_rdata[5]);
    cover (shown && seen_wrap_q && seen_count_q == 32'hFFFFFFFF && seen_words_q == 2'd1 && seen_clear_q
           && !seen_rst_q && rsp_rdata[5]);
    cover (shown && seen_wrap_q && seen_count_q == 32'hFFFFFFFD && seen_words_q == 2'd2 && seen_clear_q
           && !seen_rst_q && !rsp_rdata[5]);
    cover (status_read_q && seen_wrap_known_q && seen_wrap_q && seen_rst_q && !rsp_rdata[5]);
  end

endmodule
