// Amplitude fitter: window and template fetch, correlation, amplitudes and rebuilt pulses of both candidates.
module pur_fitter (
  input              clk,
  input              rst,
  input              scan_en,
  input              res_valid,
  input      [5:0]   res_cell,
  input      [9:0]   res_off0,
  input      [9:0]   res_off1,
  input      [1:0]   accept,
  input      [4:0]   fit_shift,
  input      [4:0]   rebuild_shift,
  output             rd_en,
  output             rd_live,
  output     [7:0]   rd_even_addr,
  output     [7:0]   rd_odd_addr,
  input      [63:0]  rd_even_data,
  input      [63:0]  rd_odd_data,
  input              tp_req,
  input              tp_write,
  input      [6:0]   tp_addr,
  input      [63:0]  tp_wdata,
  output reg         tp_ack,
  output reg [63:0]  tp_rdata,
  output reg [15:0]  amp0,
  output reg [15:0]  amp1,
  output reg [1:0]   amp_sat,
  output     [303:0] residual_diff,    // 16 lanes of 19 bits
  output     [1:0]   residual_strobe
);

  integer word;
  integer pair;

  // SATURATION
  function [15:0] sat16;
    input [18:0] value;
    begin
      if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
        sat16 = value[15:0];
      end else begin
        sat16 = value[18] ? 16'h8000 : 16'h7FFF;
      end
    end
  endfunction

  // CARRY-SAVE ADDER
  function [35:0] csa_sum;
    input [35:0] a;
    input [35:0] b;
    input [35:0] c;
    begin
      csa_sum = a ^ b ^ c;
    end
  endfunction

  function [35:0] csa_carry;
    input [35:0] a;
    input [35:0] b;
    input [35:0] c;
    begin
      csa_carry = (a & b | a & c | b & c) << 1;
    end
  endfunction

  // TAP ALIGNMENT
  // Lane i of the result takes tap i + shift, or zero outside the 16 taps. A negative shift reverses the
  // lanes around a single downward shifter.
  function [255:0] reverse_lanes;
    input [255:0] taps;
    integer i;
    begin
      for (i = 0; i < 16; i = i + 1) begin
        reverse_lanes[16*i +: 16] = taps[16*(15-i) +: 16];
      end
    end
  endfunction

  function [255:0] align_taps;
    input [255:0] taps;
    input [6:0]   shift;
    reg   [6:0]   magnitude;
    reg   [255:0] moved;
    begin
      magnitude = shift[6] ? 7'd0 - shift : shift;
      moved = (shift[6] ? reverse_lanes(taps) : taps) >> {magnitude[3:0], 4'd0};
      if (magnitude[6:4] != 3'd0) begin
        align_taps = 256'd0;
      end else begin
        align_taps = shift[6] ? reverse_lanes(moved) : moved;
      end
    end
  endfunction

  // CELL STEPS
  // step_q[n] is high in cycle t0 + 332 + n of the cell being fitted.
  reg [17:1] step_q;

  always @(posedge clk) begin
    if (rst) begin
      step_q <= 17'd0;
    end else begin
      step_q <= {step_q[16:1], res_valid};
    end
  end

  // CELL REGISTERS
  reg [5:0] cell_q;
  reg [4:0] start0_q;  // window start within the cell
  reg [9:0] off1_q;
  reg [4:0] fit_shift_q;
  reg [4:0] rebuild_shift_q;

  always @(posedge clk) begin
    if (res_valid) begin
      cell_q <= res_cell;
      start0_q <= res_off0[9:5];
      off1_q <= res_off1;
      fit_shift_q <= fit_shift;
      rebuild_shift_q <= rebuild_shift;
    end
  end

  wire [4:0] start1 = off1_q[9:5];

  // CELLS WITHOUT AN ACCEPTED CANDIDATE
  // The picker decides in step 1, after the first reads have left. A cell whose candidates are both rejected
  // rebuilds nothing, so from step 1 on its reads go to no macro, its window, multiplier and tree registers
  // keep their clocks off, and its tail is zero. The read cycles stay reserved, so that bus accesses and
  // history writes keep their timing.
  wire fit_live = res_valid | (|accept);

  // HISTORY READS
  // Three word pairs cover a 16-sample window at any alignment, window 0 in steps 0 to 2 and window 1 in
  // steps 3 to 5. The first read leaves in the decision cycle, straight from the network's offset.
  reg       read_more_q;
  reg [7:0] read_pair_q;

  wire [7:0] first_pair = {res_cell, res_off0[9:8]};

  always @(posedge clk) begin
    if (rst) begin
      read_more_q <= 1'b0;
    end else begin
      read_more_q <= res_valid | (|step_q[4:1]);
    end
  end

  always @(posedge clk) begin
    if (res_valid) begin
      read_pair_q <= first_pair + 8'd1;
    end else if (step_q[2]) begin
      read_pair_q <= {cell_q, off1_q[9:8]};
    end else if (read_more_q) begin
      read_pair_q <= read_pair_q + 8'd1;
    end
  end

  assign rd_en = res_valid | read_more_q;
  assign rd_live = fit_live;
  assign rd_even_addr = res_valid ? first_pair : read_pair_q;
  assign rd_odd_addr = rd_even_addr;

  // TEMPLATE STORE
  // Candidate 0's four words are read in steps 0 to 3 and candidate 1's in steps 4 to 7, whatever the
  // picker decides.
  reg       fetch_more_q;
  reg [6:0] fetch_addr_q;

  always @(posedge clk) begin
    if (rst) begin
      fetch_more_q <= 1'b0;
    end else begin
      fetch_more_q <= res_valid | (|step_q[6:1]);
    end
  end

  always @(posedge clk) begin
    if (res_valid) begin
      fetch_addr_q <= {res_off0[4:0], 2'd1};
    end else if (step_q[3]) begin
      fetch_addr_q <= {off1_q[4:0], 2'd0};
    end else if (fetch_more_q) begin
      fetch_addr_q[1:0] <= fetch_addr_q[1:0] + 2'd1;
    end
  end

  wire       fit_read = res_valid | fetch_more_q;
  wire [6:0] fit_addr = res_valid ? {res_off0[4:0], 2'd0} : fetch_addr_q;

  // A register access takes the first cycle without a fitter read and is acknowledged two cycles later,
  // with read data from a register. The fitter reads 8 cycles in 64, so no access waits longer than that.
  reg port_wait_q;
  reg port_read_q;

  wire        port_go = tp_req & ~fit_read & ~port_wait_q & ~tp_ack;
  wire [63:0] template_data;

  always @(posedge clk) begin
    if (rst) begin
      port_wait_q <= 1'b0;
      tp_ack <= 1'b0;
    end else begin
      port_wait_q <= port_go;
      tp_ack <= port_wait_q;
    end
  end

  always @(posedge clk) begin
    if (port_go) begin
      port_read_q <= ~tp_write;
    end
  end

  wire port_read_clk;

  pur_clock_gate u_port_read_gate (
    .clk         (clk),
    .enable      (port_wait_q & port_read_q),
    .test_enable (scan_en),
    .gated_clk   (port_read_clk)
  );

  always @(posedge port_read_clk) begin
    tp_rdata <= template_data;
  end

  pur_sram_128x64 u_template (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      ((fit_read & fit_live) | port_go),
    .we      (port_go & tp_write),
    .addr    (fit_read ? fit_addr : tp_addr),
    .wdata   (tp_wdata),
    .rdata   (template_data)
  );

  // CLOCK GATES
  wire window_clk;
  wire multiply_clk;
  wire tree_clk;

  pur_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (fit_live & ((|step_q[10:1]) | step_q[16] | step_q[17])),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  pur_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (fit_live & (|step_q[16:2])),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  pur_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (fit_live & (step_q[6] | step_q[11])),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  // TEMPLATE TAPS
  reg [255:0] taps0_q;
  reg [255:0] taps1_q;

  always @(posedge window_clk) begin
    for (word = 0; word < 4; word = word + 1) begin
      if (step_q[word+1]) begin
        taps0_q[64*word +: 64] <= template_data;
      end
      if (step_q[word+5]) begin
        taps1_q[64*word +: 64] <= template_data;
      end
    end
  end

  // A rejected candidate rebuilds with zero taps, so its pulse is zero wherever it is subtracted.
  wire [255:0] taps0_kept = accept[0] ? taps0_q : 256'd0;
  wire [255:0] taps1_kept = accept[1] ? taps1_q : 256'd0;

  // PREVIOUS CELL TAIL
  // Lane t holds minus the sum of the previous cell's rebuilt pulses at sample 32c + t. Pulses of cell c-1
  // reach no further than sample 32c + 14.
  reg [287:0] tail_q;
  reg         tail_valid_q;

  always @(posedge clk) begin
    if (rst) begin
      tail_valid_q <= 1'b0;
    end else if (step_q[17]) begin
      tail_valid_q <= fit_live;
    end
  end

  // WINDOW ASSEMBLY
  // A word pair is eight samples. The tail is added to the pair, which is then rotated so that window
  // sample i lands in lane i mod 8 of the pair.
  wire fill0 = step_q[2] | step_q[3] | step_q[4];
  wire fill1 = step_q[5] | step_q[6] | step_q[7];

  wire [1:0] fill_read = (step_q[2] | step_q[5]) ? 2'd0 : (step_q[3] | step_q[6]) ? 2'd1 : 2'd2;
  wire [4:0] fill_start = fill1 ? start1 : start0_q;
  wire [2:0] fill_pair = {1'b0, fill_start[4:3]} + {1'b0, fill_read};

  wire [127:0] pair_data = {rd_odd_data, rd_even_data};
  wire [143:0] tail_pair = !tail_valid_q ? 144'd0
                         : (fill_pair == 3'd0) ? tail_q[143:0]
                         : (fill_pair == 3'd1) ? tail_q[287:144]
                         : 144'd0;

  reg [151:0] pair_sum;

  always @(*) begin
    for (pair = 0; pair < 8; pair = pair + 1) begin
      pair_sum[19*pair +: 19] = {{3{pair_data[16*pair+15]}}, pair_data[16*pair +: 16]}
                              + {tail_pair[18*pair+17], tail_pair[18*pair +: 18]};
    end
  end

  wire [151:0] turned_one = fill_start[0] ? {pair_sum[18:0], pair_sum[151:19]} : pair_sum;
  wire [151:0] turned_two = fill_start[1] ? {turned_one[37:0], turned_one[151:38]} : turned_one;
  wire [151:0] pair_turned = fill_start[2] ? {turned_two[75:0], turned_two[151:76]} : turned_two;

  // MULTIPLIER OPERANDS
  // Passes: step 5 window 0 fit, 8 candidate 0 in window 1, 9 candidate 0 in its own window, 10 window 1
  // fit, 13 candidate 1 in its own window, 14 candidate 1 in window 0, 15 and 16 the tails of candidates
  // 1 and 0. Operands are loaded in the step before their pass.
  wire [6:0] to_window1 = {2'b00, start1} - {2'b00, start0_q};
  wire [6:0] to_window0 = {2'b00, start0_q} - {2'b00, start1};
  wire [6:0] tail_shift0 = 7'd32 - {2'b00, start0_q};
  wire [6:0] tail_shift1 = 7'd32 - {2'b00, start1};

  wire [255:0] taps_pick = (step_q[7] | step_q[8] | step_q[15]) ? taps0_kept : taps1_kept;
  wire [6:0] shift_pick = step_q[7] ? to_window1
                        : step_q[13] ? to_window0
                        : step_q[14] ? tail_shift1
                        : step_q[15] ? tail_shift0
                        : 7'd0;
  wire [255:0] taps_aligned = align_taps(taps_pick, shift_pick);

  wire [30:0] rebuild_round = {30'd0, |rebuild_shift_q} << (rebuild_shift_q - 5'd1);

  wire load_taps = step_q[7] | step_q[8] | step_q[9] | step_q[12] | step_q[13] | step_q[14] | step_q[15];
  wire load_amp = step_q[7] | step_q[12];

  reg [255:0] operand_a_q;
  reg [255:0] operand_b_q;
  reg [30:0]  operand_round_q;

  wire [15:0]  amp_next;
  wire [303:0] rebuild_diff;

  always @(posedge multiply_clk) begin
    if (step_q[4]) begin
      operand_b_q <= {template_data, taps0_q[191:0]};
      operand_round_q <= 31'd0;
    end else if (load_taps) begin
      operand_b_q <= taps_aligned;
      operand_round_q <= step_q[9] ? 31'd0 : rebuild_round;
    end
  end

  // LANES
  reg [527:0] product_q;  // 16 lanes of 33 bits

  wire [17:0] rebuild_mask = {18{1'b1}} << rebuild_shift_q;

  genvar i;

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_lane
      localparam [3:0] LANE = i;

      // Window fill
      wire        crosses = {1'b0, LANE[2:0]} + {1'b0, fill_start[2:0]} > 4'd7;
      wire        fill_here = {1'b0, LANE[3]} + {1'b0, crosses} == fill_read;
      wire [18:0] fill_value = pair_turned[19*(i%8) +: 19];

      // Multiply
      wire signed [15:0] factor_a = operand_a_q[16*i +: 16];
      wire signed [15:0] factor_b = operand_b_q[16*i +: 16];
      wire signed [32:0] round = {2'b00, operand_round_q};
      wire signed [32:0] product_next = factor_a * factor_b + round;

      always @(posedge multiply_clk) begin
        product_q[33*i +: 33] <= product_next;
      end

      // Rebuild, clamp and subtract
      wire        [32:0] product = product_q[33*i +: 33];
      wire        [46:0] product_wide = {{14{product[32]}}, product};
      wire        [15:0] shifted = product_wide[{1'b0, rebuild_shift_q} +: 16];
      wire        [17:0] high = product[32:15] ^ {18{product[32]}};
      wire               over = |(high & rebuild_mask);
      wire        [15:0] rebuilt = over ? (product[32] ? 16'h8000 : 16'h7FFF) : shifted;

      reg [18:0] base;
      reg [18:0] remain0_q;  // window 0 less the known pulses, exact
      reg [18:0] remain1_q;

      always @(*) begin
        if (step_q[9] || step_q[14]) begin
          base = remain1_q;
        end else if (step_q[10] || step_q[15]) begin
          base = remain0_q;
        end else if (step_q[17]) begin
          base = {tail_q[18*i+17], tail_q[18*i +: 18]};
        end else begin
          base = 19'd0;
        end
      end

      wire [18:0] diff = base - {{3{rebuilt[15]}}, rebuilt};

      assign rebuild_diff[19*i +: 19] = diff;

      always @(posedge window_clk) begin
        if (fill0 && fill_here) begin
          remain0_q <= fill_value;
        end else if (step_q[10]) begin
          remain0_q <= diff;
        end
      end

      always @(posedge window_clk) begin
        if (fill1 && fill_here) begin
          remain1_q <= fill_value;
        end else if (step_q[9]) begin
          remain1_q <= diff;
        end
      end

      always @(posedge window_clk) begin
        if (step_q[16] || step_q[17]) begin
          tail_q[18*i +: 18] <= diff[17:0];
        end
      end

      // Multiplier operand A
      always @(posedge multiply_clk) begin
        if (fill0 && fill_here) begin
          operand_a_q[16*i +: 16] <= sat16(fill_value);
        end else if (load_amp) begin
          operand_a_q[16*i +: 16] <= amp_next;
        end else if (step_q[9]) begin
          operand_a_q[16*i +: 16] <= sat16(diff);
        end else if (step_q[15]) begin
          operand_a_q[16*i +: 16] <= amp0;
        end
      end
    end
  endgenerate

  // CORRELATION TREE
  // The sixteen products and the rounding constant are reduced to carry-save form in one step, and the
  // carry-propagate add, shift and clamp take the next.
  wire [35:0] fit_round = {35'd0, |fit_shift_q} << (fit_shift_q - 5'd1);

  wire [35:0] level0 [0:16];
  wire [35:0] level1 [0:11];
  wire [35:0] level2 [0:7];
  wire [35:0] level3 [0:5];
  wire [35:0] level4 [0:3];
  wire [35:0] level5 [0:2];

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_level0
      assign level0[i] = {{3{product_q[33*i+32]}}, product_q[33*i +: 33]};
    end

    for (i = 0; i < 5; i = i + 1) begin : g_level1
      assign level1[2*i] = csa_sum(level0[3*i], level0[3*i+1], level0[3*i+2]);
      assign level1[2*i+1] = csa_carry(level0[3*i], level0[3*i+1], level0[3*i+2]);
    end

    for (i = 0; i < 4; i = i + 1) begin : g_level2
      assign level2[2*i] = csa_sum(level1[3*i], level1[3*i+1], level1[3*i+2]);
      assign level2[2*i+1] = csa_carry(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end

    for (i = 0; i < 2; i = i + 1) begin : g_level3
      assign level3[2*i] = csa_sum(level2[3*i], level2[3*i+1], level2[3*i+2]);
      assign level3[2*i+1] = csa_carry(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end

    for (i = 0; i < 2; i = i + 1) begin : g_level4
      assign level4[2*i] = csa_sum(level3[3*i], level3[3*i+1], level3[3*i+2]);
      assign level4[2*i+1] = csa_carry(level3[3*i], level3[3*i+1], level3[3*i+2]);
    end
  endgenerate

  assign level1[10] = level0[15];
  assign level1[11] = level0[16];
  assign level0[16] = fit_round;
  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  assign level5[0] = csa_sum(level4[0], level4[1], level4[2]);
  assign level5[1] = csa_carry(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];

  reg [35:0] fit_sum_q;
  reg [35:0] fit_carry_q;

  always @(posedge tree_clk) begin
    fit_sum_q <= csa_sum(level5[0], level5[1], level5[2]);
    fit_carry_q <= csa_carry(level5[0], level5[1], level5[2]);
  end

  // AMPLITUDE
  wire [35:0]        corr = fit_sum_q + fit_carry_q;
  wire [46:0]        corr_wide = {{11{corr[35]}}, corr};
  wire [15:0]        corr_shifted = corr_wide[{1'b0, fit_shift_q} +: 16];
  wire [20:0]        fit_high = corr[35:15] ^ {21{corr[35]}};
  wire [20:0]        fit_mask = {21{1'b1}} << fit_shift_q;
  wire               fit_over = |(fit_high & fit_mask);

  assign amp_next = fit_over ? (corr[35] ? 16'h8000 : 16'h7FFF) : corr_shifted;

  wire amp_clk;

  pur_clock_gate u_amp_gate (
    .clk         (clk),
    .enable      (fit_live & (step_q[7] | step_q[12])),
    .test_enable (scan_en),
    .gated_clk   (amp_clk)
  );

  always @(posedge amp_clk) begin
    if (step_q[7]) begin
      amp0 <= amp_next;
      amp_sat[0] <= fit_over;
    end
    if (step_q[12]) begin
      amp1 <= amp_next;
      amp_sat[1] <= fit_over;
    end
  end

  // RESIDUAL OUTPUT
  assign residual_diff = rebuild_diff;
  assign residual_strobe = {step_q[14], step_q[15]};

endmodule
