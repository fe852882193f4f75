// Residual validator: sum of absolute residuals of each window against every known pulse, and its flag.
module pur_validator (
  input              clk,
  input              rst,
  input              scan_en,
  input              res_valid,
  input      [15:0]  res_thresh,
  input      [303:0] residual_diff,    // 16 lanes of 19 bits
  input      [1:0]   residual_strobe,  // window whose residuals are on residual_diff
  output reg [1:0]   residual_flag
);

  // THRESHOLD OF THE CELL
  reg [15:0] thresh_q;

  always @(posedge clk) begin
    if (res_valid) begin
      thresh_q <= res_thresh;
    end
  end

  // PIPELINE CONTROL
  reg diff_live_q;
  reg diff_window_q;
  reg part_live_q;
  reg part_window_q;

  always @(posedge clk) begin
    if (rst) begin
      diff_live_q <= 1'b0;
      part_live_q <= 1'b0;
    end else begin
      diff_live_q <= |residual_strobe;
      part_live_q <= diff_live_q;
    end
  end

  always @(posedge clk) begin
    diff_window_q <= residual_strobe[1];
    part_window_q <= diff_window_q;
  end

  wire sum_clk;

  pur_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      ((|residual_strobe) | diff_live_q),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // RESIDUALS
  reg [303:0] diff_q;

  always @(posedge sum_clk) begin
    diff_q <= residual_diff;
  end

  // GROUP SUMS
  // The magnitude of a negative residual is its complement plus one, and the ones are added with the
  // group.
  reg [79:0] group_q;  // four groups of four lanes, 20 bits each

  genvar g;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_group
      wire [18:0] lane0 = diff_q[19*(4*g)   +: 19];
      wire [18:0] lane1 = diff_q[19*(4*g+1) +: 19];
      wire [18:0] lane2 = diff_q[19*(4*g+2) +: 19];
      wire [18:0] lane3 = diff_q[19*(4*g+3) +: 19];

      wire [17:0] magnitude0 = lane0[17:0] ^ {18{lane0[18]}};
      wire [17:0] magnitude1 = lane1[17:0] ^ {18{lane1[18]}};
      wire [17:0] magnitude2 = lane2[17:0] ^ {18{lane2[18]}};
      wire [17:0] magnitude3 = lane3[17:0] ^ {18{lane3[18]}};

      wire [19:0] sum = {2'b00, magnitude0} + {2'b00, magnitude1} + {2'b00, magnitude2} + {2'b00, magnitude3}
                      + {19'd0, lane0[18]} + {19'd0, lane1[18]} + {19'd0, lane2[18]} + {19'd0, lane3[18]};

      always @(posedge sum_clk) begin
        group_q[20*g +: 20] <= sum;
      end
    end
  endgenerate

  // THRESHOLD COMPARE
  // Adding the complement of the threshold leaves a non-negative total exactly when the residual exceeds it.
  wire signed [23:0] margin = {4'd0, group_q[19:0]} + {4'd0, group_q[39:20]} + {4'd0, group_q[59:40]}
                     + {4'd0, group_q[79:60]} + {8'hFF, ~thresh_q};

  always @(posedge clk) begin
    if (rst) begin
      residual_flag <= 2'b00;
    end else if (part_live_q) begin
      residual_flag[part_window_q] <= margin >= 24'sd0;
    end
  end

endmodule
