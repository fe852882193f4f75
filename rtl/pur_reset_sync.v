// Core reset synchronizer with a stretched release.
module pur_reset_sync (
  input      clk,
  input      rst_n,
  output reg rst
);

  wire       released;
  reg  [4:0] hold_count;

  // The raw reset is sampled as data, because no scan flop has an asynchronous reset.
  pur_sync u_release_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  // STRETCH
  always @(posedge clk) begin
    if (!released) begin
      hold_count <= 5'd0;
    end else if (!hold_count[4]) begin
      hold_count <= hold_count + 5'd1;
    end
  end

  always @(posedge clk) begin
    rst <= !released || !hold_count[4];
  end

endmodule
