// First convolution layer, computed on the restored samples as they arrive.
module pur_conv_front (
  input              clk,
  input              rst,
  input              scan_en,
  input              r_valid,
  input      [7:0]   r_data,
  input      [5:0]   cell_phase,
  input      [255:0] c1_weight,
  input      [127:0] c1_bias,
  input      [4:0]   c1_shift,
  output reg         c1_valid,
  output reg [2:0]   c1_position,
  output reg         c1_cell_odd,
  output     [63:0]  c1_data
);

  genvar f;

  // PARAMETER CAPTURE
  // The set present at a cell's t0 serves that cell. Behind the restorer's three cycles, the last sample
  // of position 7 and its requantization land after the next cell's t0, so they read tail copies of the
  // previous set. The cell phase rests at 0 until the timeline starts, and the set follows the inputs
  // until then.
  reg [255:0] weight_q;
  reg [127:0] bias_q;
  reg [4:0]   shift_q;
  reg [63:0]  tail_weight_q;  // tap 3 of every filter
  reg [4:0]   tail_shift_q;
  reg [16:0]  round_q;        // rounding term of shift_q

  wire capture = (cell_phase == 6'd0);
  wire capture_clk;

  pur_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    weight_q <= c1_weight;
    bias_q <= c1_bias;
    shift_q <= c1_shift;
    tail_shift_q <= shift_q;
  end

  generate
    for (f = 0; f < 8; f = f + 1) begin : g_tail
      always @(posedge capture_clk) begin
        tail_weight_q[8*f+7:8*f] <= weight_q[32*f+31:32*f+24];
      end
    end
  endgenerate

  // Shifts of 18 and more leave zero after the clamp with or without a rounding term, so they get none and
  // the accumulator stays at 19 bits.
  always @(posedge clk) begin
    if (shift_q == 5'd0 || shift_q > 5'd17) begin
      round_q <= 17'd0;
    end else begin
      round_q <= 17'd1 << (shift_q - 5'd1);
    end
  end

  // SAMPLE POSITION
  reg [4:0] index_q;  // sample within the cell
  reg       odd_q;    // cell parity

  always @(posedge clk) begin
    if (rst) begin
      index_q <= 5'd0;
      odd_q <= 1'b0;
    end else if (r_valid) begin
      index_q <= index_q + 5'd1;
      if (index_q == 5'd31) begin
        odd_q <= ~odd_q;
      end
    end
  end

  wire       last_sample = (index_q == 5'd31);
  wire [1:0] tap = index_q[1:0];

  // MULTIPLY
  reg       product_valid_q;
  reg       product_first_q;
  reg       product_last_q;
  reg [2:0] product_position_q;
  reg       product_odd_q;

  always @(posedge clk) begin
    if (rst) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= r_valid;
    end
  end

  always @(posedge clk) begin
    product_first_q <= (tap == 2'd0);
    product_last_q <= (tap == 2'd3);
    product_position_q <= index_q[4:2];
    product_odd_q <= odd_q;
  end

  // ACCUMULATE CONTROL
  reg       done_q;
  reg [2:0] done_position_q;
  reg       done_odd_q;

  always @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
    end else begin
      done_q <= product_valid_q & product_last_q;
    end
  end

  always @(posedge clk) begin
    done_position_q <= product_position_q;
    done_odd_q <= product_odd_q;
  end

  // REQUANTIZE CONTROL
  wire [4:0] requant_shift = (done_position_q == 3'd7) ? tail_shift_q : shift_q;

  always @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= done_q;
    end
  end

  always @(posedge clk) begin
    if (done_q) begin
      c1_position <= done_position_q;
      c1_cell_odd <= done_odd_q;
    end
  end

  // FILTER CLOCK GATES
  wire sample_clk;
  wire accumulate_clk;
  wire clamp_clk;

  pur_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  pur_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (product_valid_q),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  pur_clock_gate u_clamp_gate (
    .clk         (clk),
    .enable      (done_q),
    .test_enable (scan_en),
    .gated_clk   (clamp_clk)
  );

  // FILTERS
  generate
    for (f = 0; f < 8; f = f + 1) begin : g_filter
      wire        [7:0]  weight = last_sample ? tail_weight_q[8*f+7:8*f] : weight_q[32*f+8*tap+:8];
      reg  signed [15:0] product_q;
      reg  signed [18:0] acc_q;
      reg         [6:0]  value_q;

      wire signed [18:0] bias = {{3{bias_q[16*f+15]}}, bias_q[16*f+15:16*f]};
      wire signed [18:0] base = product_first_q ? bias : acc_q;
      wire signed [18:0] round = product_first_q ? {2'b00, round_q} : 19'sd0;
      wire signed [18:0] product = {{3{product_q[15]}}, product_q};
      wire signed [18:0] scaled = acc_q >>> requant_shift;

      always @(posedge sample_clk) begin
        product_q <= $signed(weight) * $signed(r_data);
      end

      always @(posedge accumulate_clk) begin
        acc_q <= base + round + product;
      end

      // Clamp to 0..127
      always @(posedge clamp_clk) begin
        if (scaled < 0) begin
          value_q <= 7'd0;
        end else if (scaled > 19'sd127) begin
          value_q <= 7'd127;
        end else begin
          value_q <= scaled[6:0];
        end
      end

      assign c1_data[8*f+7:8*f] = {1'b0, value_q};
    end
  endgenerate

endmodule
