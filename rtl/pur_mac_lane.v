// One lane of the convolution array, a multiply stage and an accumulate stage.
module pur_mac_lane (
  input             clk,
  input             scan_en,
  input             enable,
  input      [7:0]  weight,
  input      [6:0]  activation,
  input             acc_first,
  input      [31:0] seed,
  output reg [31:0] acc
);

  // CLOCK GATE
  wire lane_clk;

  pur_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // MULTIPLY
  // Activations are never negative, so a zero sign bit makes the product signed by the weight alone.
  reg [14:0] product;

  wire signed [7:0] weight_signed = weight;
  wire signed [7:0] activation_signed = {1'b0, activation};
  wire signed [14:0] product_full = weight_signed * activation_signed;

  always @(posedge lane_clk) begin
    product <= product_full;
  end

  // ACCUMULATE
  wire [31:0] acc_base = acc_first ? seed : acc;
  wire [31:0] product_wide = {{17{product[14]}}, product};

  always @(posedge lane_clk) begin
    acc <= acc_base + product_wide;
  end

endmodule
