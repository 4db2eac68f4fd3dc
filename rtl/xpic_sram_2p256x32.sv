// Two-port 256x32 SRAM with read capture and same-edge write bypass.
module xpic_sram_2p256x32 (
  input  logic        clk,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,

  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] bist_dout
);

  logic        read_collide;
  logic        read_strobe;
  logic        bist_write;
  logic        bist_read;
  logic [31:0] dout_b;
  logic [31:0] unused_dout_a;
  logic [31:0] capture;
  logic [31:0] bypass_data;
  logic [31:0] bypass_data_q;
  logic        bypass_sel;
  logic        bypass_sel_q;

  // SAME-EDGE READ AND WRITE
  assign read_collide = rd_en & wr_en & (rd_addr == wr_addr);
  assign read_strobe  = rd_en & ~read_collide;

  assign bist_write = bist_men & bist_wen;
  assign bist_read  = bist_men & bist_ren;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (wr_en),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_dout_a),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_write),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (read_strobe),
    .B_WEN       (1'b0),
    .B_REN       (read_strobe),
    .B_ADDR      (rd_addr),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (dout_b),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_read),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_read),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ({32{1'b1}})
  );

  // The macro output goes straight into the capture flops because its
  // clock-to-output leaves no room for logic in front of them.
  always_ff @(posedge clk) begin
    capture <= dout_b;
  end

  // BYPASS COPY
  always_ff @(posedge clk) begin
    bypass_data   <= wr_data;
    bypass_data_q <= bypass_data;
    bypass_sel    <= read_collide;
    bypass_sel_q  <= bypass_sel;
  end

  assign rd_data   = bypass_sel_q ? bypass_data_q : capture;
  assign bist_dout = capture;

  // MACRO PORT CONFLICT
  logic       macro_write;
  logic       macro_read;
  logic [7:0] macro_write_addr;
  logic [7:0] macro_read_addr;

  assign macro_write      = bist_en ? bist_write : wr_en;
  assign macro_read       = bist_en ? bist_read : read_strobe;
  assign macro_write_addr = bist_en ? bist_addr : wr_addr;
  assign macro_read_addr  = bist_en ? bist_addr : rd_addr;

  ports_apart: assert property (@(posedge clk) 1'b1 |=> !(macro_write && macro_read && macro_write_addr == macro_read_addr));  // from the second edge, once a reset has cleared the enables

endmodule
