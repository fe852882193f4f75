// One lane of the convolution array, a multiply stage and an accumulate stage.
module pur_mac_lane (
  input             product_clk,   // runs while the group's activation is not zero
  input             acc_clk,       // runs for a live product or a seed
  input             product_live,  // the product register holds this cycle's product
  input      [7:0]  weight,
  input      [6:0]  activation,
  input             acc_first,
  input      [31:0] seed,
  output reg [31:0] acc
);

  // MULTIPLY
  // Activations are never negative, so a zero sign bit makes the product signed by the weight alone.
  reg [14:0] product;

  wire signed [7:0] weight_signed = weight;
  wire signed [7:0] activation_signed = {1'b0, activation};
  wire signed [14:0] product_full = weight_signed * activation_signed;

  always @(posedge product_clk) begin
    product <= product_full;
  end

  // ACCUMULATE
  // A zero activation leaves the product register stale. The accumulator then holds, or takes the seed
  // alone, so the adder's inputs stay still through a run of zero activations.
  wire [31:0] acc_base = acc_first ? seed : acc;
  wire        seed_alone = acc_first && !product_live;
  wire [31:0] product_wide = seed_alone ? 32'd0 : {{17{product[14]}}, product};

  always @(posedge acc_clk) begin
    acc <= acc_base + product_wide;
  end

endmodule
