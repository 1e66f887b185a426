module vanderhoof_hpu (clk, rst_n, ring_clk, ring_rst_n, hist_tdata, hist_tvalid, hist_tlast,
    hist_tready, echo_tdata, echo_tuser, echo_tvalid, echo_tlast, echo_tready, img_in_data,
    img_in_valid, img_out_data, img_out_valid, ring_in_valid, ring_in_data, ring_out_valid,
    ring_out_data, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input ring_clk;
 input ring_rst_n;
 input [63:0] hist_tdata;
 input hist_tvalid;
 input hist_tlast;
 output hist_tready;
 output [63:0] echo_tdata;
 output [15:0] echo_tuser;
 output echo_tvalid;
 output echo_tlast;
 input echo_tready;
 input [255:0] img_in_data;
 input img_in_valid;
 output [255:0] img_out_data;
 output img_out_valid;
 input ring_in_valid;
 input [63:0] ring_in_data;
 output ring_out_valid;
 output [63:0] ring_out_data;
 input scan_en;
 input test_mode;
 input [8:0] scan_in;
 output [8:0] scan_out;

 wire low;
 wire toggle;
 wire image1;
 wire image2;
 TIELOx1_ASAP7_75t_R tie (.L(low));
 BUFx2_ASAP7_75t_R ready (.A(rst_n), .Y(hist_tready));
 DFFHQNx1_ASAP7_75t_R valid (.CLK(clk), .D(toggle), .QN(toggle));
 BUFx2_ASAP7_75t_R valid_out (.A(toggle), .Y(echo_tvalid));
 BUFx2_ASAP7_75t_R last_out (.A(low), .Y(echo_tlast));
 BUFx2_ASAP7_75t_R ring_valid_out (.A(low), .Y(ring_out_valid));
 DFFHQNx1_ASAP7_75t_R image_stage1 (.CLK(clk), .D(img_in_valid), .QN(image1));
 DFFHQNx1_ASAP7_75t_R image_stage2 (.CLK(clk), .D(image1), .QN(image2));
 DFFHQNx1_ASAP7_75t_R image_stage3 (.CLK(clk), .D(image2), .QN(img_out_valid));
endmodule
