`timescale 1ns/1ps

// The event output register as the run starts. It is read at the first core edge, ahead of that edge's update,
// so that the report can tell the start state the run took.
module gating_start_probe (
  input         clk,
  input [127:0] ev_data
);

  initial begin
    @(posedge clk);
    $display("GATING START ev_data %h", ev_data);
  end

endmodule

bind gigha_pur_tb gating_start_probe u_start_probe (
  .clk     (clk),
  .ev_data (ev_data)
);
