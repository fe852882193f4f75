// Convolution engine with the period sequencer, weight banks, lane array and requantization.
module pur_conv_engine (
  input              clk,
  input              rst,
  input              scan_en,
  input              started,
  input      [5:0]   cell_phase,
  input      [34:0]  cell_index,
  input              c1_valid,
  input      [2:0]   c1_position,
  input              c1_cell_odd,
  input      [63:0]  c1_data,
  input              swap_req,
  input              wt_req,
  input              wt_write,
  input      [5:0]   wt_addr,
  input      [255:0] wt_wdata,
  output reg [255:0] c1_weight,
  output reg [127:0] c1_bias,
  output reg [4:0]   c1_shift,
  output reg         wt_ack,
  output reg [255:0] wt_rdata,
  output             swap_busy,
  output             active_bank,
  output reg [31:0]  new_net_cell,
  output reg         res_valid,
  output reg [34:0]  res_cell,
  output reg [7:0]   res_conf0,
  output reg [9:0]   res_off0,
  output reg [7:0]   res_conf1,
  output reg [9:0]   res_off1,
  output reg         res_transition
);

  genvar lane;
  genvar f;
  genvar g;
  genvar row;

  // Parameter words, one-hot tags
  localparam WORD52 = 0;
  localparam WORD53 = 1;
  localparam WORD54 = 2;
  localparam WORD61 = 3;
  localparam WORD62 = 4;

  // Layers, one-hot tags
  localparam CONV2 = 0;
  localparam CONV3 = 1;
  localparam CONV4 = 2;
  localparam CONV5 = 3;
  localparam CONV6 = 4;

  // Broadcast sources, one-hot tags
  localparam SOURCE_CONV1 = 0;
  localparam SOURCE_CONV2_OLDER = 1;
  localparam SOURCE_CONV2_NEWER = 2;
  localparam SOURCE_CONV3_OLDER = 3;
  localparam SOURCE_CONV3_NEWER = 4;
  localparam SOURCE_CONV5_OLDER = 5;
  localparam SOURCE_CONV5_NEWER = 6;
  localparam SOURCE_RESULT = 7;

  // PERIOD TIMING
  // The timeline starts in period cycle 58, which is cell phase 0 of cell 0.
  reg [5:0]  period_cycle;
  reg        cell_even;      // parity of conv2's cell
  reg [31:0] cell_ahead;     // cell_index + 1
  reg [34:0] cell_behind;    // cell_index - 5

  always @(posedge clk) begin
    period_cycle <= started ? (cell_phase - 6'd5) : 6'd58;
    cell_even <= ~cell_index[0];
    cell_ahead <= cell_index[31:0] + 32'd1;
    cell_behind <= cell_index - 35'd5;
  end

  wire [5:0] fetch_word = period_cycle + 6'd1;    // read in the next cycle
  wire [5:0] select_word = period_cycle - 6'd1;   // broadcast in the next cycle
  wire [5:0] seed_word = period_cycle - 6'd2;     // seeded in the next cycle
  wire [5:0] sum_word = period_cycle - 6'd4;      // reduced in the next cycle

  wire period_last = started && (period_cycle == 6'd63);

  // Period p runs with warmup p + 2 until it saturates. Layers working on cells before cell 0 must not
  // write, so each store checks it.
  reg [2:0] warmup;

  always @(posedge clk) begin
    if (rst) begin
      warmup <= 3'd0;
    end else if (period_last && warmup != 3'd6) begin
      warmup <= warmup + 3'd1;
    end
  end

  // BANK SWAP
  reg       swap_pending;
  reg       swap_running;
  reg [2:0] swap_stage;          // periods since the request was taken
  reg [5:0] layer_bank;          // bank of each switch stage, bit 5 is conv6's
  reg [5:0] layer_bank_next;
  reg [2:0] transition_periods;
  reg       conv6_transition;

  wire swap_take = started && swap_pending && !swap_running && (period_cycle == 6'd51);
  wire swap_early = !started && swap_req;
  wire stage_advance = period_last && swap_running;

  assign swap_busy = swap_pending | swap_running;
  assign active_bank = layer_bank[5];

  // One more stage each period
  always @(*) begin
    layer_bank_next = layer_bank;
    if (swap_early) begin
      layer_bank_next = ~layer_bank;
    end else if (swap_take) begin
      layer_bank_next[0] = ~layer_bank[0];
    end else if (stage_advance && swap_stage != 3'd5) begin
      layer_bank_next = layer_bank ^ (6'd2 << swap_stage);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      layer_bank <= 6'd0;
    end else begin
      layer_bank <= layer_bank_next;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      swap_pending <= 1'b0;
    end else begin
      swap_pending <= (swap_pending && !swap_take) || (swap_req && started);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      swap_running <= 1'b0;
      swap_stage <= 3'd0;
    end else if (swap_take) begin
      swap_running <= 1'b1;
      swap_stage <= 3'd0;
    end else if (stage_advance) begin
      swap_running <= (swap_stage != 3'd5);
      swap_stage <= swap_stage + 3'd1;
    end
  end

  wire new_net_clk;

  pur_clock_gate u_new_net_gate (
    .clk         (clk),
    .enable      (rst || swap_take),
    .test_enable (scan_en),
    .gated_clk   (new_net_clk)
  );

  always @(posedge new_net_clk) begin
    if (rst) begin
      new_net_cell <= 32'd0;
    end else begin
      new_net_cell <= cell_ahead;
    end
  end

  // Cells n-3 to n+2 reach conv6 in periods n to n+5
  always @(posedge clk) begin
    if (rst) begin
      transition_periods <= 3'd0;
    end else if (stage_advance && swap_stage == 3'd1) begin
      transition_periods <= 3'd6;
    end else if (period_last && transition_periods != 3'd0) begin
      transition_periods <= transition_periods - 3'd1;
    end
  end

  always @(posedge clk) begin
    if (period_last) begin
      conv6_transition <= (transition_periods != 3'd0);
    end
  end

  // PARAMETER REFRESH
  // The first conv1 set is taken in the first cycle of the timeline, before any period has read a bank, so
  // words 52, 53 and 62 of the active bank are read after reset and after each swap before the start.
  reg [1:0] refresh_step;

  always @(posedge clk) begin
    if (rst) begin
      refresh_step <= 2'd1;
    end else if (started) begin
      refresh_step <= 2'd0;
    end else if (swap_req) begin
      refresh_step <= 2'd1;
    end else if (refresh_step != 2'd0) begin
      refresh_step <= refresh_step + 2'd1;
    end
  end

  // READ SCHEDULE
  reg       read_main;
  reg       read_bank;
  reg [5:0] read_word;
  reg [4:0] read_tags;

  always @(*) begin
    read_main = 1'b0;
    read_bank = layer_bank_next[5];
    read_word = fetch_word;
    read_tags = 5'd0;
    if (started) begin
      read_main = 1'b1;
      if (fetch_word <= 6'd15) begin
        read_bank = layer_bank_next[2];
      end else if (fetch_word <= 6'd27) begin
        read_bank = layer_bank_next[3];
      end else if (fetch_word <= 6'd51) begin
        read_bank = layer_bank_next[4];
      end else begin
        case (fetch_word)
          6'd52: begin
            read_bank = layer_bank_next[0];
            read_tags[WORD52] = 1'b1;
          end
          6'd53: begin
            read_bank = layer_bank_next[0];
            read_tags[WORD53] = 1'b1;
          end
          6'd54: begin
            read_bank = layer_bank_next[2];
            read_tags[WORD54] = 1'b1;
          end
          6'd55, 6'd56, 6'd57, 6'd58: begin
            read_bank = layer_bank_next[4];
          end
          6'd61: begin
            read_bank = layer_bank_next[3];
            read_tags[WORD61] = 1'b1;
          end
          6'd62: begin
            read_bank = layer_bank_next[0];
            read_tags[WORD62] = 1'b1;
          end
          default: begin
            read_bank = layer_bank_next[5];
          end
        endcase
      end
    end else if (refresh_step != 2'd0) begin
      read_main = 1'b1;
      case (refresh_step)
        2'd1: begin
          read_word = 6'd52;
          read_tags[WORD52] = 1'b1;
        end
        2'd2: begin
          read_word = 6'd53;
          read_tags[WORD53] = 1'b1;
        end
        default: begin
          read_word = 6'd62;
          read_tags[WORD62] = 1'b1;
        end
      endcase
    end
  end

  // Words 53 and 62 come from conv1's bank. A field of a later stage loads only where that stage uses the
  // same bank, and otherwise keeps the value it read from the old bank.
  wire [4:1] read_match = {4{read_bank}} ~^ layer_bank_next[4:1];

  // conv1's shift for the first new cell is in word 62, which the period reads only after that cell's
  // t0. The new bank is idle in cycle 54 of the taking period, so word 62 is read from it there as well.
  wire side_read = started && swap_running && (swap_stage == 3'd0) && (fetch_word == 6'd54);
  wire side_bank = layer_bank_next[0];

  // WEIGHT PORT ARBITRATION
  reg wt_busy;

  wire shadow_bank = ~layer_bank[5];
  wire shadow_read = (read_main && read_bank == shadow_bank) || (side_read && side_bank == shadow_bank);
  wire wt_grant = wt_req && !wt_busy && !swap_busy && !swap_req && !shadow_read;

  // BANK PORTS
  reg [1:0] bank_ce;
  reg [1:0] bank_we;
  reg [5:0] bank0_addr;
  reg [5:0] bank1_addr;

  wire [1:0] main_hit = {read_main && read_bank, read_main && !read_bank};
  wire [1:0] side_hit = {side_read && side_bank, side_read && !side_bank};
  wire [1:0] port_hit = {wt_grant && shadow_bank, wt_grant && !shadow_bank};

  always @(posedge clk) begin
    if (rst) begin
      bank_ce <= 2'b00;
      bank_we <= 2'b00;
    end else begin
      bank_ce <= main_hit | side_hit | port_hit;
      bank_we <= port_hit & {2{wt_write}};
    end
  end

  always @(posedge clk) begin
    if (side_hit[0]) begin
      bank0_addr <= 6'd62;
    end else if (port_hit[0]) begin
      bank0_addr <= wt_addr;
    end else begin
      bank0_addr <= read_word;
    end
  end

  always @(posedge clk) begin
    if (side_hit[1]) begin
      bank1_addr <= 6'd62;
    end else if (port_hit[1]) begin
      bank1_addr <= wt_addr;
    end else begin
      bank1_addr <= read_word;
    end
  end

  wire [255:0] bank0_rdata;
  wire [255:0] bank1_rdata;

  pur_sram_64x256 u_wbank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank0_addr),
    .wdata   (wt_wdata),
    .rdata   (bank0_rdata)
  );

  pur_sram_64x256 u_wbank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank1_addr),
    .wdata   (wt_wdata),
    .rdata   (bank1_rdata)
  );

  // READ PIPELINE
  // Tags for the bank's clock edge (fetch), its read data (return) and the registered word (near)
  reg       fetch_bank;
  reg [4:0] fetch_tags;
  reg [4:1] fetch_match;
  reg       fetch_side;
  reg       fetch_side_bank;
  reg       return_bank;
  reg [4:0] return_tags;
  reg [4:1] return_match;
  reg       return_side;
  reg       return_side_bank;
  reg [4:0] near_tags;
  reg [4:1] near_match;

  always @(posedge clk) begin
    fetch_bank <= read_bank;
    fetch_tags <= read_tags;
    fetch_match <= read_match;
    fetch_side <= side_read;
    fetch_side_bank <= side_bank;
  end

  always @(posedge clk) begin
    return_bank <= fetch_bank;
    return_tags <= fetch_tags;
    return_match <= fetch_match;
    return_side <= fetch_side;
    return_side_bank <= fetch_side_bank;
  end

  always @(posedge clk) begin
    near_tags <= return_tags;
    near_match <= return_match;
  end

  // Weight word beside the banks, then in the middle of the lane array
  reg [255:0] weight_near;
  reg [255:0] weight_mid;
  reg         fetch_read;
  reg         return_read;
  reg         near_read;

  always @(posedge clk) begin
    if (rst) begin
      fetch_read <= 1'b0;
      return_read <= 1'b0;
      near_read <= 1'b0;
    end else begin
      fetch_read <= read_main | side_read;
      return_read <= fetch_read;
      near_read <= return_read;
    end
  end

  wire near_clk;
  wire mid_clk;

  pur_clock_gate u_near_gate (
    .clk         (clk),
    .enable      (return_read),
    .test_enable (scan_en),
    .gated_clk   (near_clk)
  );

  pur_clock_gate u_mid_gate (
    .clk         (clk),
    .enable      (near_read),
    .test_enable (scan_en),
    .gated_clk   (mid_clk)
  );

  always @(posedge near_clk) begin
    weight_near <= return_bank ? bank1_rdata : bank0_rdata;
  end

  always @(posedge mid_clk) begin
    weight_mid <= weight_near;
  end

  // WEIGHT PORT RETURN
  reg port_fetch;
  reg port_fetch_read;
  reg port_fetch_bank;
  reg port_return;
  reg port_return_read;
  reg port_return_bank;

  always @(posedge clk) begin
    if (rst) begin
      port_fetch <= 1'b0;
      port_return <= 1'b0;
      wt_ack <= 1'b0;
    end else begin
      port_fetch <= wt_grant;
      port_return <= port_fetch;
      wt_ack <= port_return;
    end
  end

  always @(posedge clk) begin
    port_fetch_read <= !wt_write;
    port_fetch_bank <= shadow_bank;
    port_return_read <= port_fetch_read;
    port_return_bank <= port_fetch_bank;
  end

  always @(posedge clk) begin
    if (rst) begin
      wt_busy <= 1'b0;
    end else if (wt_grant) begin
      wt_busy <= 1'b1;
    end else if (wt_ack) begin
      wt_busy <= 1'b0;
    end
  end

  wire port_capture = port_return && port_return_read;
  wire port_clk;

  pur_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_capture),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    wt_rdata <= port_return_bank ? bank1_rdata : bank0_rdata;
  end

  // PARAMETER REGISTERS
  reg [127:0] conv2_bias;
  reg [255:0] conv3_bias;
  reg [255:0] conv4_bias;
  reg [127:0] conv5_bias;
  reg [63:0]  conv6_bias;
  reg [4:0]   conv2_shift;
  reg [4:0]   conv3_shift;
  reg [4:0]   conv4_shift;
  reg [4:0]   conv5_shift;
  reg [4:0]   conv6_shift;

  wire load_c1_weight = near_tags[WORD52];
  wire load_c1_bias = near_tags[WORD53];
  wire load_conv2_bias = near_tags[WORD53] && near_match[1];
  wire load_conv3_bias = near_tags[WORD54];
  wire load_conv4_bias = near_tags[WORD61];
  wire load_conv5_bias = near_tags[WORD62] && near_match[3];
  wire load_conv6_bias = near_tags[WORD62] && near_match[4];

  wire c1_weight_clk;
  wire c1_bias_clk;
  wire conv2_bias_clk;
  wire conv3_bias_clk;
  wire conv4_bias_clk;
  wire conv5_bias_clk;
  wire conv6_bias_clk;

  pur_clock_gate u_c1_weight_gate (
    .clk         (clk),
    .enable      (load_c1_weight),
    .test_enable (scan_en),
    .gated_clk   (c1_weight_clk)
  );

  pur_clock_gate u_c1_bias_gate (
    .clk         (clk),
    .enable      (load_c1_bias),
    .test_enable (scan_en),
    .gated_clk   (c1_bias_clk)
  );

  pur_clock_gate u_conv2_bias_gate (
    .clk         (clk),
    .enable      (load_conv2_bias),
    .test_enable (scan_en),
    .gated_clk   (conv2_bias_clk)
  );

  pur_clock_gate u_conv3_bias_gate (
    .clk         (clk),
    .enable      (load_conv3_bias),
    .test_enable (scan_en),
    .gated_clk   (conv3_bias_clk)
  );

  pur_clock_gate u_conv4_bias_gate (
    .clk         (clk),
    .enable      (load_conv4_bias),
    .test_enable (scan_en),
    .gated_clk   (conv4_bias_clk)
  );

  pur_clock_gate u_conv5_bias_gate (
    .clk         (clk),
    .enable      (load_conv5_bias),
    .test_enable (scan_en),
    .gated_clk   (conv5_bias_clk)
  );

  pur_clock_gate u_conv6_bias_gate (
    .clk         (clk),
    .enable      (load_conv6_bias),
    .test_enable (scan_en),
    .gated_clk   (conv6_bias_clk)
  );

  // Word 52, conv1 weights
  always @(posedge c1_weight_clk) begin
    c1_weight <= weight_near;
  end

  // Word 53, biases 0 to 15
  always @(posedge c1_bias_clk) begin
    c1_bias <= weight_near[127:0];
  end

  always @(posedge conv2_bias_clk) begin
    conv2_bias <= weight_near[255:128];
  end

  // Word 54, biases 16 to 31
  always @(posedge conv3_bias_clk) begin
    conv3_bias <= weight_near;
  end

  // Word 61, biases 32 to 47
  always @(posedge conv4_bias_clk) begin
    conv4_bias <= weight_near;
  end

  // Word 62, biases 48 to 59 and the shifts
  always @(posedge conv5_bias_clk) begin
    conv5_bias <= weight_near[127:0];
  end

  always @(posedge conv6_bias_clk) begin
    conv6_bias <= weight_near[191:128];
  end

  always @(posedge clk) begin
    if (return_side) begin
      c1_shift <= return_side_bank ? bank1_rdata[196:192] : bank0_rdata[196:192];
    end else if (near_tags[WORD62]) begin
      c1_shift <= weight_near[196:192];
    end
  end

  always @(posedge clk) begin
    if (near_tags[WORD62] && near_match[1]) begin
      conv2_shift <= weight_near[201:197];
    end
  end

  always @(posedge clk) begin
    if (near_tags[WORD62] && near_match[2]) begin
      conv3_shift <= weight_near[206:202];
    end
  end

  always @(posedge clk) begin
    if (near_tags[WORD62] && near_match[3]) begin
      conv4_shift <= weight_near[211:207];
      conv5_shift <= weight_near[216:212];
    end
  end

  always @(posedge clk) begin
    if (near_tags[WORD62] && near_match[4]) begin
      conv6_shift <= weight_near[221:217];
    end
  end

  // LANE SEEDS
  // Group 0 of a layer starts from the bias plus the rounding constant, so the reduction after the layer
  // is only the group sum, the shift and the clamp.
  reg [4:0]   seed_layer;     // first product accumulated two cycles on
  reg         acc_first;
  reg [511:0] lane_seed;
  reg [4:0]   conv6_requant_shift;

  always @(posedge clk) begin
    seed_layer[CONV2] <= (seed_word == 6'd0);
    seed_layer[CONV3] <= (seed_word == 6'd16);
    seed_layer[CONV4] <= (seed_word == 6'd28);
    seed_layer[CONV5] <= (seed_word == 6'd55);
    seed_layer[CONV6] <= (seed_word == 6'd59);
  end

  always @(posedge clk) begin
    acc_first <= |seed_layer;
  end

  wire [4:0] seed_shift = ({5{seed_layer[CONV2]}} & conv2_shift)
                        | ({5{seed_layer[CONV3]}} & conv3_shift)
                        | ({5{seed_layer[CONV4]}} & conv4_shift)
                        | ({5{seed_layer[CONV5]}} & conv5_shift)
                        | ({5{seed_layer[CONV6]}} & conv6_shift);

  wire [31:0] seed_round = (seed_shift == 5'd0) ? 32'd0 : (32'd1 << (seed_shift - 5'd1));

  // Bias fields padded to 16 lanes
  wire [255:0] conv2_bias_lanes = {128'd0, conv2_bias};
  wire [255:0] conv5_bias_lanes = {128'd0, conv5_bias};
  wire [255:0] conv6_bias_lanes = {192'd0, conv6_bias};

  wire [511:0] seed_next;

  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_seed
      wire [15:0] bias = ({16{seed_layer[CONV2]}} & conv2_bias_lanes[16*lane+15:16*lane])
                       | ({16{seed_layer[CONV3]}} & conv3_bias[16*lane+15:16*lane])
                       | ({16{seed_layer[CONV4]}} & conv4_bias[16*lane+15:16*lane])
                       | ({16{seed_layer[CONV5]}} & conv5_bias_lanes[16*lane+15:16*lane])
                       | ({16{seed_layer[CONV6]}} & conv6_bias_lanes[16*lane+15:16*lane]);
      wire in_group0 = (lane < 4)
                     || (lane < 8 && !seed_layer[CONV6])
                     || seed_layer[CONV3]
                     || seed_layer[CONV4];
      wire [31:0] round = in_group0 ? seed_round : 32'd0;
      assign seed_next[32*lane+31:32*lane] = {{16{bias[15]}}, bias} + round;
    end
  endgenerate

  wire seed_load = |seed_layer;
  wire seed_clk;

  pur_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (seed_load),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always @(posedge seed_clk) begin
    lane_seed <= seed_next;
  end

  // conv6 is requantized in the next period, after word 62 has been loaded again, so its shift is held
  // from the time its bias is seeded.
  always @(posedge clk) begin
    if (seed_layer[CONV6]) begin
      conv6_requant_shift <= conv6_shift;
    end
  end

  // CONV1 DOUBLE BUFFER
  // Rows by cell parity and position, seven bits a channel
  wire [55:0]  c1_values;
  wire [895:0] conv1_rows;

  generate
    for (f = 0; f < 8; f = f + 1) begin : g_c1_value
      assign c1_values[7*f+6:7*f] = c1_data[8*f+6:8*f];
    end
  endgenerate

  // Bit 7 of each conv1 channel is always zero after the clamp
  wire unused_c1_msbs = c1_data[63] | c1_data[55] | c1_data[47] | c1_data[39]
                      | c1_data[31] | c1_data[23] | c1_data[15] | c1_data[7];

  generate
    for (row = 0; row < 16; row = row + 1) begin : g_conv1_row
      localparam [3:0] ROW = row;
      reg [55:0] values;
      wire row_clk;
      wire row_write = c1_valid && ({c1_cell_odd, c1_position} == ROW);

      pur_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_write),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always @(posedge row_clk) begin
        values <= c1_values;
      end

      assign conv1_rows[56*row+55:56*row] = values;
    end
  endgenerate

  // LANE ARRAY
  reg  [55:0]   act_broadcast;    // one activation for every four lanes
  wire          act_clk;
  wire [1023:0] lane_acc;
  wire [1023:0] lane_seed_all = {512'd0, lane_seed};

  // Four lanes share an activation. A group whose activation is zero would multiply to zero, so its product
  // registers keep their clock off and its accumulators add nothing. In parameter cycles every activation
  // is zero.
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_lane_group
      wire activation_live = |act_broadcast[7*g+6:7*g];
      reg  product_live;
      wire product_clk;
      wire acc_clk;

      always @(posedge act_clk) begin
        product_live <= activation_live;
      end

      pur_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (started && activation_live),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
      );

      pur_clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (started && (acc_first || product_live)),
        .test_enable (scan_en),
        .gated_clk   (acc_clk)
      );

      for (lane = 4 * g; lane < 4 * g + 4; lane = lane + 1) begin : u_lane
        pur_mac_lane u_mac (
          .product_clk  (product_clk),
          .acc_clk      (acc_clk),
          .product_live (product_live),
          .weight       (weight_mid[8*lane+7:8*lane]),
          .activation   (act_broadcast[7*g+6:7*g]),
          .acc_first    (acc_first),
          .seed         (lane_seed_all[32*lane+31:32*lane]),
          .acc          (lane_acc[32*lane+31:32*lane])
        );
      end
    end
  endgenerate

  // GROUP SUM
  // Filter f has its groups in lanes f, f+16 (G 2), then f+8, f+24 (G 4), then f+4, f+12, f+20, f+28 (G 8).
  reg [4:0]   sum_layer;
  reg         sum_four;
  reg [511:0] group_sum;
  reg [4:0]   requant_shift;

  always @(posedge clk) begin
    sum_layer[CONV2] <= (sum_word == 6'd15);
    sum_layer[CONV3] <= (sum_word == 6'd27);
    sum_layer[CONV4] <= (sum_word == 6'd51);
    sum_layer[CONV5] <= (sum_word == 6'd58);
    sum_layer[CONV6] <= (sum_word == 6'd63);
    sum_four <= (sum_word == 6'd15) || (sum_word == 6'd58) || (sum_word == 6'd63);
  end

  wire sum_eight = sum_layer[CONV6];

  wire [511:0] sum_next;

  generate
    for (f = 0; f < 16; f = f + 1) begin : g_sum
      if (f < 4) begin : g_eight
        assign sum_next[32*f+31:32*f] = lane_acc[32*f+31:32*f]
                                      + lane_acc[32*(f+16)+31:32*(f+16)]
                                      + ({32{sum_four}} & lane_acc[32*(f+8)+31:32*(f+8)])
                                      + ({32{sum_four}} & lane_acc[32*(f+24)+31:32*(f+24)])
                                      + ({32{sum_eight}} & lane_acc[32*(f+4)+31:32*(f+4)])
                                      + ({32{sum_eight}} & lane_acc[32*(f+12)+31:32*(f+12)])
                                      + ({32{sum_eight}} & lane_acc[32*(f+20)+31:32*(f+20)])
                                      + ({32{sum_eight}} & lane_acc[32*(f+28)+31:32*(f+28)]);
      end else if (f < 8) begin : g_four
        assign sum_next[32*f+31:32*f] = lane_acc[32*f+31:32*f]
                                      + lane_acc[32*(f+16)+31:32*(f+16)]
                                      + ({32{sum_four}} & lane_acc[32*(f+8)+31:32*(f+8)])
                                      + ({32{sum_four}} & lane_acc[32*(f+24)+31:32*(f+24)]);
      end else begin : g_two
        assign sum_next[32*f+31:32*f] = lane_acc[32*f+31:32*f]
                                      + lane_acc[32*(f+16)+31:32*(f+16)];
      end
    end
  endgenerate

  wire sum_load = |sum_layer;
  wire sum_clk;

  wire [4:0] sum_shift = ({5{sum_layer[CONV2]}} & conv2_shift)
                       | ({5{sum_layer[CONV3]}} & conv3_shift)
                       | ({5{sum_layer[CONV4]}} & conv4_shift)
                       | ({5{sum_layer[CONV5]}} & conv5_shift)
                       | ({5{sum_layer[CONV6]}} & conv6_requant_shift);

  pur_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always @(posedge sum_clk) begin
    group_sum <= sum_next;
    requant_shift <= sum_shift;
  end

  // REQUANTIZATION
  // Held until the next group sum
  wire [111:0] result_relu;
  wire [127:0] result_shifted;

  generate
    for (f = 0; f < 16; f = f + 1) begin : g_requant
      wire signed [31:0] total = group_sum[32*f+31:32*f];
      wire [31:0] shifted = total >>> requant_shift;
      wire over = !shifted[31] && (|shifted[30:7]);

      assign result_relu[7*f+6:7*f] = shifted[31] ? 7'd0 : (over ? 7'd127 : shifted[6:0]);

      if (f < 4) begin : g_conv6
        assign result_shifted[32*f+31:32*f] = shifted;
      end
    end
  endgenerate

  // conv6 channels: confidences to -128..127, offsets to 0..1023
  wire [7:0] result_conf0;
  wire [9:0] result_off0;
  wire [7:0] result_conf1;
  wire [9:0] result_off1;

  wire [31:0] shifted_conf0 = result_shifted[31:0];
  wire [31:0] shifted_off0 = result_shifted[63:32];
  wire [31:0] shifted_conf1 = result_shifted[95:64];
  wire [31:0] shifted_off1 = result_shifted[127:96];

  wire conf0_low = shifted_conf0[31] && !(&shifted_conf0[30:7]);
  wire conf0_high = !shifted_conf0[31] && (|shifted_conf0[30:7]);
  wire conf1_low = shifted_conf1[31] && !(&shifted_conf1[30:7]);
  wire conf1_high = !shifted_conf1[31] && (|shifted_conf1[30:7]);
  wire off0_high = !shifted_off0[31] && (|shifted_off0[30:10]);
  wire off1_high = !shifted_off1[31] && (|shifted_off1[30:10]);

  assign result_conf0 = conf0_low ? 8'h80 : (conf0_high ? 8'h7f : shifted_conf0[7:0]);
  assign result_conf1 = conf1_low ? 8'h80 : (conf1_high ? 8'h7f : shifted_conf1[7:0]);
  assign result_off0 = shifted_off0[31] ? 10'd0 : (off0_high ? 10'd1023 : shifted_off0[9:0]);
  assign result_off1 = shifted_off1[31] ? 10'd0 : (off1_high ? 10'd1023 : shifted_off1[9:0]);

  // ACTIVATION HISTORY
  // Cells before cell 0 must read zero, so these buffers are cleared by reset.
  reg [55:0]  conv2_older;
  reg [55:0]  conv2_newer;
  reg [111:0] conv3_older;
  reg [111:0] conv3_newer;
  reg [55:0]  conv5_older;
  reg [55:0]  conv5_newer;

  wire conv2_store = started && (period_cycle == 6'd30) && (warmup >= 3'd2);
  wire conv3_store = started && (period_cycle == 6'd50) && (warmup >= 3'd3);
  wire conv5_store = started && (period_cycle == 6'd2) && (warmup >= 3'd5);

  wire conv2_clk;
  wire conv3_clk;
  wire conv5_clk;

  pur_clock_gate u_conv2_gate (
    .clk         (clk),
    .enable      (conv2_store | rst),
    .test_enable (scan_en),
    .gated_clk   (conv2_clk)
  );

  pur_clock_gate u_conv3_gate (
    .clk         (clk),
    .enable      (conv3_store | rst),
    .test_enable (scan_en),
    .gated_clk   (conv3_clk)
  );

  pur_clock_gate u_conv5_gate (
    .clk         (clk),
    .enable      (conv5_store | rst),
    .test_enable (scan_en),
    .gated_clk   (conv5_clk)
  );

  always @(posedge conv2_clk) begin
    if (rst) begin
      conv2_older <= 56'd0;
      conv2_newer <= 56'd0;
    end else begin
      conv2_older <= conv2_newer;
      conv2_newer <= result_relu[55:0];
    end
  end

  always @(posedge conv3_clk) begin
    if (rst) begin
      conv3_older <= 112'd0;
      conv3_newer <= 112'd0;
    end else begin
      conv3_older <= conv3_newer;
      conv3_newer <= result_relu;
    end
  end

  always @(posedge conv5_clk) begin
    if (rst) begin
      conv5_older <= 56'd0;
      conv5_newer <= 56'd0;
    end else begin
      conv5_older <= conv5_newer;
      conv5_newer <= result_relu[55:0];
    end
  end

  // BROADCAST SELECT
  // Word i gives group g input q = G*i + g
  reg [7:0] source_next;
  reg [2:0] base_next;   // channel bits 3 to 1
  reg       four_next;
  reg       eight_next;

  wire [3:0] conv3_index = select_word[3:0];
  wire [4:0] conv4_index = select_word[4:0] - 5'd28;
  wire [1:0] conv5_index = select_word[1:0] - 2'd3;

  always @(*) begin
    source_next = 8'd0;
    base_next = 3'd0;
    four_next = 1'b0;
    eight_next = 1'b0;
    if (select_word <= 6'd15) begin
      source_next[SOURCE_CONV1] = 1'b1;
      base_next = {1'b0, select_word[0], 1'b0};
      four_next = 1'b1;
    end else if (select_word <= 6'd27) begin
      base_next = {1'b0, conv3_index[1:0]};
      case (conv3_index[3:2])
        2'd0: source_next[SOURCE_CONV2_OLDER] = 1'b1;
        2'd1: source_next[SOURCE_CONV2_NEWER] = 1'b1;
        default: source_next[SOURCE_RESULT] = 1'b1;
      endcase
    end else if (select_word <= 6'd51) begin
      base_next = conv4_index[2:0];
      case (conv4_index[4:3])
        2'd0: source_next[SOURCE_CONV3_OLDER] = 1'b1;
        2'd1: source_next[SOURCE_CONV3_NEWER] = 1'b1;
        default: source_next[SOURCE_RESULT] = 1'b1;
      endcase
    end else if (select_word >= 6'd55 && select_word <= 6'd58) begin
      source_next[SOURCE_RESULT] = 1'b1;
      base_next = {conv5_index, 1'b0};
      four_next = 1'b1;
    end else if (select_word == 6'd59) begin
      source_next[SOURCE_CONV5_OLDER] = 1'b1;
      eight_next = 1'b1;
    end else if (select_word == 6'd60) begin
      source_next[SOURCE_CONV5_NEWER] = 1'b1;
      eight_next = 1'b1;
    end else if (select_word == 6'd63) begin
      source_next[SOURCE_RESULT] = 1'b1;
      eight_next = 1'b1;
    end
  end

  // conv2 reads the conv1 row of its own cell
  wire [3:0]  row_next = {cell_even, select_word[3:1]};
  wire [31:0] channel_next;

  generate
    for (g = 0; g < 8; g = g + 1) begin : g_channel
      localparam [2:0] GROUP = g;
      assign channel_next[4*g+3:4*g] = eight_next ? {base_next[2], GROUP}
                                     : four_next ? {base_next[2:1], GROUP[2:1]}
                                     : {base_next, GROUP[2]};
    end
  endgenerate

  reg [7:0]  act_source;
  reg [3:0]  act_row;
  reg [31:0] act_channel;

  // Nothing is broadcast before the first sample.
  pur_clock_gate u_act_gate (
    .clk         (clk),
    .enable      (started),
    .test_enable (scan_en),
    .gated_clk   (act_clk)
  );

  always @(posedge act_clk) begin
    act_source <= source_next;
    act_row <= row_next;
    act_channel <= channel_next;
  end

  wire [55:0] conv1_selected = conv1_rows[56*act_row +: 56];
  wire [55:0] broadcast_next;

  generate
    for (g = 0; g < 8; g = g + 1) begin : g_broadcast
      wire [3:0] channel = act_channel[4*g+3:4*g];
      wire [6:0] from_conv1 = conv1_selected[7*channel[2:0] +: 7];
      wire [6:0] from_conv2_older = conv2_older[7*channel[2:0] +: 7];
      wire [6:0] from_conv2_newer = conv2_newer[7*channel[2:0] +: 7];
      wire [6:0] from_conv3_older = conv3_older[7*channel +: 7];
      wire [6:0] from_conv3_newer = conv3_newer[7*channel +: 7];
      wire [6:0] from_conv5_older = conv5_older[7*channel[2:0] +: 7];
      wire [6:0] from_conv5_newer = conv5_newer[7*channel[2:0] +: 7];
      wire [6:0] from_result = result_relu[7*channel +: 7];

      assign broadcast_next[7*g+6:7*g] = ({7{act_source[SOURCE_CONV1]}} & from_conv1)
                                       | ({7{act_source[SOURCE_CONV2_OLDER]}} & from_conv2_older)
                                       | ({7{act_source[SOURCE_CONV2_NEWER]}} & from_conv2_newer)
                                       | ({7{act_source[SOURCE_CONV3_OLDER]}} & from_conv3_older)
                                       | ({7{act_source[SOURCE_CONV3_NEWER]}} & from_conv3_newer)
                                       | ({7{act_source[SOURCE_CONV5_OLDER]}} & from_conv5_older)
                                       | ({7{act_source[SOURCE_CONV5_NEWER]}} & from_conv5_newer)
                                       | ({7{act_source[SOURCE_RESULT]}} & from_result);
    end
  endgenerate

  always @(posedge act_clk) begin
    act_broadcast <= broadcast_next;
  end

  // RESULTS
  // conv6 of cell k is requantized in cycle 5 of period k+4 and leaves in cycle 6, t0(k)+332.
  wire result_take = started && (period_cycle == 6'd5) && (warmup == 3'd6);

  always @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_take;
    end
  end

  wire result_clk;

  pur_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_take),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk) begin
    res_cell <= cell_behind;
    res_conf0 <= result_conf0;
    res_off0 <= result_off0;
    res_conf1 <= result_conf1;
    res_off1 <= result_off1;
    res_transition <= conv6_transition;
  end

endmodule
