`timescale 1ns/1ps

// Prints the cycle and period cycle of every swap request that reaches the engine after the timeline has started,
// and of every take. Cycles are counted from the first clk edge, as the bench counts them.
module swap_boundary_probe (
  input       clk,
  input       started,
  input       swap_req,
  input       swap_take,
  input [5:0] period_cycle
);

  longint edge_count;

  initial edge_count = 0;

  // Values read at an edge are those of the cycle that the edge ends.
  always @(posedge clk) begin
    if (started === 1'b1 && swap_req === 1'b1) begin
      $display("SWAP REQUEST in cycle %0d, period cycle %0d", edge_count - 1, period_cycle);
    end
    if (swap_take === 1'b1) begin
      $display("SWAP TAKEN in cycle %0d, period cycle %0d", edge_count - 1, period_cycle);
    end
    edge_count <= edge_count + 1;
  end

endmodule

bind pur_conv_engine swap_boundary_probe u_swap_boundary_probe (
  .clk          (clk),
  .started      (started),
  .swap_req     (swap_req),
  .swap_take    (swap_take),
  .period_cycle (period_cycle)
);
