// History writer and fitter read port of the two sample history banks.
module pur_history (
  input             clk,
  input             rst,
  input             scan_en,
  input             d_valid,
  input      [15:0] d_data,
  input             rd_en,
  input             rd_live,     // the fitter still needs the words of this read
  input      [7:0]  rd_even_addr,
  input      [7:0]  rd_odd_addr,
  output reg [63:0] rd_even_data,
  output reg [63:0] rd_odd_data
);

  // SAMPLE POSITION
  reg [10:0] position_q;  // sample count modulo 2048

  always @(posedge clk) begin
    if (rst) begin
      position_q <= 11'd0;
    end else if (d_valid) begin
      position_q <= position_q + 11'd1;
    end
  end

  wire word_done = d_valid & (position_q[1:0] == 2'd3);

  // WORD PACKING
  wire       pack_clk;
  reg [47:0] lanes_q;      // lanes 0 to 2, shifted in from the top
  reg [63:0] word_q;
  reg [7:0]  word_addr_q;
  reg        word_odd_q;

  pur_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (d_valid),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always @(posedge pack_clk) begin
    if (d_valid) begin
      lanes_q <= {d_data, lanes_q[47:16]};
    end
  end

  always @(posedge pack_clk) begin
    if (word_done) begin
      word_q <= {d_data, lanes_q};
      word_addr_q <= position_q[10:3];
      word_odd_q <= position_q[2];
    end
  end

  // WRITE SCHEDULING
  // A finished word waits while the fitter reads. The fitter leaves a free cycle in every eight, so the
  // write always goes out before the next word replaces word_q.
  reg write_pending_q;

  wire write_go = write_pending_q & ~rd_en;
  wire write_even = write_go & ~word_odd_q;
  wire write_odd = write_go & word_odd_q;

  always @(posedge clk) begin
    if (rst) begin
      write_pending_q <= 1'b0;
    end else if (word_done) begin
      write_pending_q <= 1'b1;
    end else if (write_go) begin
      write_pending_q <= 1'b0;
    end
  end

  // BANKS
  wire [63:0] even_rdata;
  wire [63:0] odd_rdata;

  pur_sram_256x64 u_hist_even (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      ((rd_en & rd_live) | write_even),
    .we      (write_even),
    .addr    (rd_en ? rd_even_addr : word_addr_q),
    .wdata   (word_q),
    .rdata   (even_rdata)
  );

  pur_sram_256x64 u_hist_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      ((rd_en & rd_live) | write_odd),
    .we      (write_odd),
    .addr    (rd_en ? rd_odd_addr : word_addr_q),
    .wdata   (word_q),
    .rdata   (odd_rdata)
  );

  // READ REGISTERS
  reg read_q;

  always @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= rd_en & rd_live;
    end
  end

  wire read_clk;

  pur_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    rd_even_data <= even_rdata;
    rd_odd_data <= odd_rdata;
  end

endmodule
