// Sample input register, slot phase and channel timeline.
module pur_sample_in (
  input         clk,
  input         rst,
  input         s_valid,
  input  [11:0] s_data,
  output        started,
  output        slot,
  output [11:0] sample,
  output [39:0] sample_count,
  output [5:0]  cell_phase,
  output [34:0] cell_index,
  output reg    gap_event
);

  // INPUT REGISTER
  // No reset and no enable, so that nothing sits between the port and the flop.
  reg        valid_q;
  reg [11:0] data_q;

  always @(posedge clk) begin
    valid_q <= s_valid;
    data_q <= s_data;
  end

  // TIMELINE
  reg        started_q;
  reg [5:0]  phase_q;   // cycle within the cell
  reg [39:0] count_q;   // sample in the input register's slot
  reg [11:0] code_q;    // last slot's code

  wire first = valid_q & ~started_q;

  assign started = started_q | first;
  assign slot = started & ~phase_q[0];
  assign sample = valid_q ? data_q : code_q;

  always @(posedge clk) begin
    if (rst) begin
      started_q <= 1'b0;
    end else if (first) begin
      started_q <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      phase_q <= 6'd0;
    end else if (started) begin
      phase_q <= phase_q + 6'd1;
    end
  end

  // The count steps after the off-phase cycle, so that its cell bits hold for all 64 cycles of a cell.
  always @(posedge clk) begin
    if (rst) begin
      count_q <= 40'd0;
    end else if (started_q && phase_q[0]) begin
      count_q <= count_q + 40'd1;
    end
  end

  always @(posedge clk) begin
    if (slot) begin
      code_q <= sample;
    end
  end

  assign sample_count = count_q;
  assign cell_phase = phase_q;
  assign cell_index = count_q[39:5];

  // GAPS
  // A slot without a valid, or a valid between slots
  always @(posedge clk) begin
    if (rst) begin
      gap_event <= 1'b0;
    end else begin
      gap_event <= started_q && (valid_q == phase_q[0]);
    end
  end

endmodule
