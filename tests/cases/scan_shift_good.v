// Small scan netlist: 32 chains, one through buffers and one through an inverter pair
module razgrad_uoc (clk, rst_n, hclk, hresetn, lkp_valid, lkp_addr, lkp_flush, lkp_resume,
  lkp_ready, lkp_miss_valid, lkp_miss_addr, bld_valid, bld_thread, bld_addr, bld_count, bld_uops,
  bld_ready, ren_valid, ren_thread, ren_uops, ren_ready, lsu_l1_miss, lsu_l2_miss, lsu_inv_valid,
  lsu_inv_thread, fill_in_valid, fill_in_data, fill_in_addr, fill_in_ecc, fill_out_valid,
  fill_out_data, fill_out_addr, fill_out_ecc, hsel, haddr, htrans, hwrite, hsize, hburst, hprot,
  hwdata, hready, hreadyout, hrdata, hresp, scan_en, scan_in, scan_out);
  input clk, rst_n, hclk, hresetn;
  input [3:0] lkp_valid, lkp_flush, lkp_resume;
  input [171:0] lkp_addr;
  output [3:0] lkp_ready, lkp_miss_valid;
  output [171:0] lkp_miss_addr;
  input bld_valid;
  input [1:0] bld_thread;
  input [42:0] bld_addr;
  input [2:0] bld_count;
  input [255:0] bld_uops;
  output bld_ready;
  output [5:0] ren_valid;
  output [1:0] ren_thread;
  output [383:0] ren_uops;
  input ren_ready;
  input [3:0] lsu_l1_miss, lsu_l2_miss;
  input lsu_inv_valid;
  input [1:0] lsu_inv_thread;
  input fill_in_valid;
  input [511:0] fill_in_data;
  input [47:0] fill_in_addr;
  input [63:0] fill_in_ecc;
  output fill_out_valid;
  output [511:0] fill_out_data;
  output [47:0] fill_out_addr;
  output [63:0] fill_out_ecc;
  input hsel, hwrite, hready;
  input [11:0] haddr;
  input [1:0] htrans;
  input [2:0] hsize, hburst;
  input [3:0] hprot;
  input [31:0] hwdata;
  output hreadyout, hresp;
  output [31:0] hrdata;
  input scan_en;
  input [31:0] scan_in;
  output [31:0] scan_out;
  wire tie_low, gated_clk, scan_buffered, first_inverted, second_inverted;
  wire [31:0] data;

  TIELOx1_ASAP7_75t_L tie (.L(tie_low));
  ICGx2_ASAP7_75t_L gate (.CLK(clk), .ENA(tie_low), .SE(scan_en), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R input_buffer (.A(scan_in[0]), .Y(scan_buffered));
  SDFHx1_ASAP7_75t_L \flop[0]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_buffered), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L \flop[1]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[1]), .QN(data[1]));
  INVx1_ASAP7_75t_SL inverter_0 (.A(data[1]), .Y(first_inverted));
  INVx1_ASAP7_75t_SL inverter_1 (.A(first_inverted), .Y(second_inverted));
  SDFHx1_ASAP7_75t_L \flop[32]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(second_inverted), .QN(scan_out[1]));
  TAPCELL_ASAP7_75t_L tap ();
  SDFHx1_ASAP7_75t_L \flop[2]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_L \flop[3]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_L \flop[4]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_L \flop[5]  (.CLK(gated_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_L \flop[6]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_L \flop[7]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_L \flop[8]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_L \flop[9]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_L \flop[10]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_L \flop[11]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_L \flop[12]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_L \flop[13]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_L \flop[14]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_L \flop[15]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));
  SDFHx1_ASAP7_75t_L \flop[16]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[16]), .QN(scan_out[16]));
  SDFHx1_ASAP7_75t_L \flop[17]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[17]), .QN(scan_out[17]));
  SDFHx1_ASAP7_75t_L \flop[18]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[18]), .QN(scan_out[18]));
  SDFHx1_ASAP7_75t_L \flop[19]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[19]), .QN(scan_out[19]));
  SDFHx1_ASAP7_75t_L \flop[20]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[20]), .QN(scan_out[20]));
  SDFHx1_ASAP7_75t_L \flop[21]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[21]), .QN(scan_out[21]));
  SDFHx1_ASAP7_75t_L \flop[22]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[22]), .QN(scan_out[22]));
  SDFHx1_ASAP7_75t_L \flop[23]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[23]), .QN(scan_out[23]));
  SDFHx1_ASAP7_75t_L \flop[24]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[24]), .QN(scan_out[24]));
  SDFHx1_ASAP7_75t_L \flop[25]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[25]), .QN(scan_out[25]));
  SDFHx1_ASAP7_75t_L \flop[26]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[26]), .QN(scan_out[26]));
  SDFHx1_ASAP7_75t_L \flop[27]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[27]), .QN(scan_out[27]));
  SDFHx1_ASAP7_75t_L \flop[28]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[28]), .QN(scan_out[28]));
  SDFHx1_ASAP7_75t_L \flop[29]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[29]), .QN(scan_out[29]));
  SDFHx1_ASAP7_75t_L \flop[30]  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[30]), .QN(scan_out[30]));
  SDFHx1_ASAP7_75t_L \flop[31]  (.CLK(hclk), .D(tie_low), .SE(scan_en), .SI(scan_in[31]), .QN(scan_out[31]));
endmodule
