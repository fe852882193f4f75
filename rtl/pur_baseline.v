// Baseline restorer with gain, rounding and INT8 saturation.
module pur_baseline (
  input             clk,
  input             rst,
  input             scan_en,
  input             slot,
  input      [11:0] sample,
  input             started,
  input      [11:0] bl_thresh,
  input      [7:0]  gain,
  output reg        r_valid,
  output reg [7:0]  r_data,
  output reg [15:0] d_data,
  output            d_valid
);

  integer i;

  // WINDOW STATE
  reg [14:0] sum_q;          // sum of the accepted window
  reg [11:0] window_q [0:7]; // newest first
  reg [4:0]  index_q;        // slot within the cell
  reg        filled_q;       // first eight slots done
  reg [11:0] thresh_q;
  reg [7:0]  gain_q;

  wire clear = rst | ~started;

  // SUBTRACT
  // The window is never reset. While it fills, the oldest entry reads as zero, and the first eight slots
  // overwrite every entry.
  wire [11:0] oldest = filled_q ? window_q[7] : 12'd0;
  wire [15:0] difference = {1'b0, sample, 3'b000} - {1'b0, sum_q};
  wire [14:0] sum_accepted = sum_q + {3'b000, sample} - {3'b000, oldest};

  reg        stage1_valid_q;
  reg        stage1_fill_q;
  reg [15:0] stage1_d_q;
  reg [11:0] stage1_code_q;
  reg [14:0] stage1_sum_q;

  always @(posedge clk) begin
    if (rst) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= slot;
    end
  end

  always @(posedge clk) begin
    stage1_fill_q <= ~filled_q;
    stage1_d_q <= difference;
    stage1_code_q <= sample;
    stage1_sum_q <= sum_accepted;
  end

  always @(posedge clk) begin
    if (clear) begin
      index_q <= 5'd0;
      filled_q <= 1'b0;
    end else if (slot) begin
      index_q <= index_q + 5'd1;
      if (index_q == 5'd7) begin
        filled_q <= 1'b1;
      end
    end
  end

  // Threshold and gain are taken at each cell's first sample and held for the cell.
  always @(posedge clk) begin
    if (slot && index_q == 5'd0) begin
      thresh_q <= bl_thresh;
      gain_q <= gain;
    end
  end

  // ACCEPT
  wire accept = stage1_fill_q | ($signed(stage1_d_q) < $signed({1'b0, thresh_q, 3'b000}));

  always @(posedge clk) begin
    if (clear) begin
      sum_q <= 15'd0;
    end else if (stage1_valid_q && accept) begin
      sum_q <= stage1_sum_q;
    end
  end

  wire window_clk;

  pur_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (stage1_valid_q & accept),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always @(posedge window_clk) begin
    for (i = 7; i > 0; i = i - 1) begin
      window_q[i] <= window_q[i - 1];
    end
    window_q[0] <= stage1_code_q;
  end

  // GAIN
  // The 16x8 product is split into high and low byte products, and the rounding term rides on the low one.
  reg        stage2_valid_q;
  reg [15:0] stage2_d_q;
  reg [16:0] product_high_q;
  reg [15:0] product_low_q;

  always @(posedge clk) begin
    if (rst) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
    end
  end

  always @(posedge clk) begin
    stage2_d_q <= stage1_d_q;
    product_high_q <= $signed(stage1_d_q[15:8]) * $signed({1'b0, gain_q});
    product_low_q <= stage1_d_q[7:0] * gain_q + 16'd64;
  end

  // ROUND AND SATURATE
  // Limits of 128 and -128 after the shift by 7 are compared before it.
  wire signed [24:0] scaled = $signed({product_high_q, 8'd0}) + $signed({9'd0, product_low_q});
  wire               above = (scaled > 25'sd16383);
  wire               below = (scaled < -25'sd16384);

  always @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= stage2_valid_q;
    end
  end

  always @(posedge clk) begin
    if (stage2_valid_q) begin
      d_data <= stage2_d_q;
      if (above) begin
        r_data <= 8'h7f;
      end else if (below) begin
        r_data <= 8'h80;
      end else begin
        r_data <= scaled[14:7];
      end
    end
  end

  assign d_valid = r_valid;

endmodule
