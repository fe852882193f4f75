// Event output: both lanes' words leave together 352 cycles after the cell's first sample.
module pur_event_out (
  input              clk,
  input              scan_en,
  input              rst,
  input              res_valid,
  input      [1:0]   accept,
  input      [44:0]  stamp0,
  input      [44:0]  stamp1,
  input              transition,
  input      [15:0]  amp0,
  input      [15:0]  amp1,
  input      [1:0]   amp_sat,
  input      [1:0]   residual_flag,
  output reg [1:0]   ev_valid,
  output reg [127:0] ev_data
);

  // FIXED DELAY
  // The decision cycle is t0 + 332. The count reaches 1 in t0 + 351, and the output registers launch the
  // strobe at the next edge.
  reg [4:0] delay_q;

  always @(posedge clk) begin
    if (rst) begin
      delay_q <= 5'd0;
    end else if (res_valid) begin
      delay_q <= 5'd19;
    end else if (delay_q != 5'd0) begin
      delay_q <= delay_q - 5'd1;
    end
  end

  wire fire = delay_q == 5'd1;

  // EVENT WORDS
  wire [63:0] word0 = {residual_flag[0], transition, amp_sat[0], amp0, stamp0};
  wire [63:0] word1 = {residual_flag[1], transition, amp_sat[1], amp1, stamp1};

  wire [1:0] strobe = {fire & accept[1], fire & accept[0]};

  always @(posedge clk) begin
    if (rst) begin
      ev_valid <= 2'b00;
    end else begin
      ev_valid <= strobe;
    end
  end

  // The words are zero while ev_valid is low, so they are clocked only to take an event and to clear it.
  wire data_clk;

  pur_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (rst || (|strobe) || (|ev_valid)),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    if (rst) begin
      ev_data <= 128'd0;
    end else begin
      ev_data <= {word1 & {64{strobe[1]}}, word0 & {64{strobe[0]}}};
    end
  end

endmodule
