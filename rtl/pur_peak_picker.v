// Peak picker: confidence threshold, same-cell separation and stamps of the two candidates.
module pur_peak_picker (
  input         clk,
  input         scan_en,
  input         rst,
  input         res_valid,
  input  [34:0] res_cell,
  input  [7:0]  res_conf0,
  input  [9:0]  res_off0,
  input  [7:0]  res_conf1,
  input  [9:0]  res_off1,
  input         res_transition,
  input         run_open,
  input  [7:0]  conf_thresh,
  input  [9:0]  sep_min,
  output [1:0]  accept,       // held from t0 + 333 until the next cell
  output [44:0] stamp0,
  output [44:0] stamp1,
  output        transition
);

  // DECISION CYCLE
  wire signed [7:0] conf0 = res_conf0;
  wire signed [7:0] conf1 = res_conf1;
  wire signed [7:0] threshold = conf_thresh;

  wire [10:0] offset_diff = {1'b0, res_off0} - {1'b0, res_off1};
  wire [9:0] distance = offset_diff[10] ? 10'd0 - offset_diff[9:0] : offset_diff[9:0];

  wire [1:0] wanted = {run_open & (conf1 > threshold), run_open & (conf0 > threshold)};
  wire close = distance < sep_min;
  wire prefer_one = conf1 > conf0;

  reg [1:0]  wanted_q;
  reg        close_q;
  reg        prefer_one_q;
  reg [34:0] cell_q;
  reg [9:0]  off0_q;
  reg [9:0]  off1_q;
  reg        transition_q;

  always @(posedge clk) begin
    if (rst) begin
      wanted_q <= 2'b00;
    end else if (res_valid) begin
      wanted_q <= wanted;
    end
  end

  wire decision_clk;

  pur_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (res_valid),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always @(posedge decision_clk) begin
    close_q <= close;
    prefer_one_q <= prefer_one;
    cell_q <= res_cell;
    off0_q <= res_off0;
    off1_q <= res_off1;
    transition_q <= res_transition;
  end

  // SEPARATION RULE
  // Of two close candidates the one with the lower confidence goes, candidate 1 on a tie.
  wire both_close = wanted_q[0] & wanted_q[1] & close_q;

  assign accept[0] = wanted_q[0] & ~(both_close & prefer_one_q);
  assign accept[1] = wanted_q[1] & ~(both_close & ~prefer_one_q);

  // STAMPS
  // The offset is below 1024, so 1024 times the cell index plus the offset is a plain concatenation.
  assign stamp0 = {cell_q, off0_q};
  assign stamp1 = {cell_q, off1_q};
  assign transition = transition_q;

endmodule
