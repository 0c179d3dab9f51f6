// Chip-side wrapper that registers a few ports of the hardened tas_top.
module tas_top_wrapper (
  input core_clk,
  input ahb_clk,
  input rst_n,

  // REGISTERED INPUTS
  input pho_ready_d,
  input trk_valid_d,
  input hit_valid_d,
  input ahb_sel_d,

  // REGISTERED OUTPUTS
  output pho_valid_q,
  output trk_ready_q,
  output hit_ready_q,
  output ahb_readyout_q,

  // PASSED THROUGH
  input core_rst_n,
  input scan_en,
  input test_mode,
  input [20:0] scan_in,
  output [20:0] scan_out,
  input [1023:0] hit_data,
  input [31:1] hit_valid,
  output [31:1] hit_ready,
  input [63:0] trk_data,
  output [63:0] pho_data,
  output pho_last,
  input ahb_resetn,
  input [11:0] ahb_addr,
  input [1:0] ahb_trans,
  input ahb_write,
  input [2:0] ahb_size,
  input [2:0] ahb_burst,
  input [3:0] ahb_prot,
  input [31:0] ahb_wdata,
  input ahb_ready,
  output ahb_resp,
  output [31:0] ahb_rdata
);

  wire pho_ready;
  wire trk_valid;
  wire hit_valid_0;
  wire ahb_sel;
  wire pho_valid;
  wire trk_ready;
  wire hit_ready_0;
  wire ahb_readyout;

  // CORE_CLK REGISTERS
  sg13g2_dfrbpq_1 r_pho_ready (.CLK(core_clk), .RESET_B(rst_n), .D(pho_ready_d), .Q(pho_ready));
  sg13g2_dfrbpq_1 r_trk_valid (.CLK(core_clk), .RESET_B(rst_n), .D(trk_valid_d), .Q(trk_valid));
  sg13g2_dfrbpq_1 r_hit_valid (.CLK(core_clk), .RESET_B(rst_n), .D(hit_valid_d), .Q(hit_valid_0));
  sg13g2_dfrbpq_1 r_pho_valid (.CLK(core_clk), .RESET_B(rst_n), .D(pho_valid), .Q(pho_valid_q));
  sg13g2_dfrbpq_1 r_trk_ready (.CLK(core_clk), .RESET_B(rst_n), .D(trk_ready), .Q(trk_ready_q));
  sg13g2_dfrbpq_1 r_hit_ready (.CLK(core_clk), .RESET_B(rst_n), .D(hit_ready_0), .Q(hit_ready_q));

  // AHB_CLK REGISTERS
  sg13g2_dfrbpq_1 r_ahb_sel (.CLK(ahb_clk), .RESET_B(rst_n), .D(ahb_sel_d), .Q(ahb_sel));
  sg13g2_dfrbpq_1 r_ahb_readyout (.CLK(ahb_clk), .RESET_B(rst_n), .D(ahb_readyout), .Q(ahb_readyout_q));

  tas_top u_top (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hit_data(hit_data),
    .hit_valid({hit_valid, hit_valid_0}),
    .hit_ready({hit_ready, hit_ready_0}),
    .trk_data(trk_data),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .pho_data(pho_data),
    .pho_valid(pho_valid),
    .pho_ready(pho_ready),
    .pho_last(pho_last),
    .ahb_clk(ahb_clk),
    .ahb_resetn(ahb_resetn),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_burst(ahb_burst),
    .ahb_prot(ahb_prot),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata)
  );

endmodule
