`timescale 1ns/1ps

// Chip-enable duty of one SRAM wrapper inside a window of the run (+duty_from_ns, +duty_to_ns).
module duty_probe (
  input clk,
  input ce
);

  real from_ns;
  real to_ns;
  longint edges;
  longint enabled;

  initial begin
    if (!$value$plusargs("duty_from_ns=%f", from_ns))
      from_ns = 0.0;
    if (!$value$plusargs("duty_to_ns=%f", to_ns))
      to_ns = 1.0e12;
  end

  always @(posedge clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      edges++;
      if (ce === 1'b1)
        enabled++;
    end
  end

  final
    $display("DUTY %m edges %0d enabled %0d from %0.1f", edges, enabled, from_ns);

endmodule

bind pur_sram_64x256 duty_probe u_duty_probe (.clk(clk), .ce(ce));
bind pur_sram_256x64 duty_probe u_duty_probe (.clk(clk), .ce(ce));
bind pur_sram_128x64 duty_probe u_duty_probe (.clk(clk), .ce(ce));
