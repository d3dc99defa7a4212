module scan_small (clk_core, clk_fabric, rst_core_n, rst_fabric_n, scan_en_i, test_mode_i, data_i, scan_in_i,
    scan_out_o, data_o);
  input clk_core;
  input clk_fabric;
  input rst_core_n;
  input rst_fabric_n;
  input scan_en_i;
  input test_mode_i;
  input data_i;
  input [7:0] scan_in_i;
  output [7:0] scan_out_o;
  output data_o;
  wire se;
  wire ck_core_0;
  wire ck_core_1;
  wire ck_core_2;
  wire ck_fabric_0;
  wire ck_gated;
  wire c0_q0;
  wire c0_q1;
  wire c0_q2;
  wire c0_n0;
  wire c1_q0;
  wire c1_q1;
  wire c1_l;
  wire c1_q2;
  wire c3_q0;
  wire c3_q1;
  wire c4_q0;
  wire c4_qn0;
  wire c4_q1;
  wire c5_i0;
  wire c5_i1;
  wire c5_q0;
  wire c5_q1;
  wire c5_d1;
  wire c5_q2;
  wire c6_q0;
  wire c6_q1;
  wire c6_n0;
  wire c6_n1;
  wire c7_q0;
  wire c7_q1;
  wire c7_l;
  wire c7_q2;
  wire c7_q3;

  // scan enable and clocks, with leaves at three depths and one gated branch
  sg13g2_buf_2 se_buf (.A(scan_en_i), .X(se));
  sg13g2_buf_8 ck_core_buf0 (.A(clk_core), .X(ck_core_0));
  sg13g2_buf_8 ck_core_buf1 (.A(ck_core_0), .X(ck_core_1));
  sg13g2_buf_8 ck_core_buf2 (.A(ck_core_1), .X(ck_core_2));
  sg13g2_buf_8 ck_fabric_buf0 (.A(clk_fabric), .X(ck_fabric_0));
  sg13g2_slgcp_1 ck_gate (.GATE(c3_q0), .CLK(ck_core_1), .SCE(test_mode_i), .GCLK(ck_gated));

  // chain 0: three flops and an output buffer
  sg13g2_sdfrbpq_1 c0_0 (.Q(c0_q0), .CLK(ck_core_0), .D(data_i), .SCD(scan_in_i[0]), .SCE(se), .RESET_B(rst_core_n));
  sg13g2_nand2_1 c0_nand (.A(c0_q0), .B(data_i), .Y(c0_n0));
  sg13g2_sdfrbpq_1 c0_1 (.Q(c0_q1), .CLK(ck_core_0), .D(c0_n0), .SCD(c0_q0), .SCE(se), .RESET_B(rst_core_n));
  sg13g2_sdfrbpq_1 c0_2 (.Q(c0_q2), .CLK(ck_core_0), .D(c0_q1), .SCD(c0_q1), .SCE(se), .RESET_B(rst_core_n));
  sg13g2_buf_1 c0_out (.A(c0_q2), .X(scan_out_o[0]));

  // chain 1: core into fabric through a lockup latch
  sg13g2_sdfrbpq_1 c1_0 (.Q(c1_q0), .CLK(ck_core_2), .D(data_i), .SCD(scan_in_i[1]), .SCE(se), .RESET_B(rst_core_n));
  sg13g2_sdfrbpq_1 c1_1 (.Q(c1_q1), .CLK(ck_core_0), .D(c1_q0), .SCD(c1_q0), .SCE(se), .RESET_B(rst_core_n));
  sg13g2_dllrq_1 c1_lockup (.D(c1_q1), .GATE_N(ck_core_0), .RESET_B(rst_core_n), .Q(c1_l));
  sg13g2_sdfrbpq_1 c1_2 (.Q(c1_q2), .CLK(ck_fabric_0), .D(data_i), .SCD(c1_l), .SCE(se), .RESET_B(rst_fabric_n));
  sg13g2_sdfrbpq_1 c1_3 (.Q(scan_out_o[1]), .CLK(ck_fabric_0), .D(c1_q2), .SCD(c1_q2), .SCE(se), .RESET_B(rst_fabric_n));

  // chain 2: one flop
  sg13g2_sdfrbpq_1 c2_0 (.Q(scan_out_o[2]), .CLK(ck_core_1), .D(data_i), .SCD(scan_in_i[2]), .SCE(se), .RESET_B(rst_core_n));

  // chain 3: behind the clock gate
  sg13g2_sdfrbpq_1 c3_0 (.Q(c3_q0), .CLK(ck_core_1), .D(data_i), .SCD(scan_in_i[3]), .SCE(se), .RESET_B(rst_core_n));
  sg13g2_sdfrbpq_1 c3_1 (.Q(c3_q1), .CLK(ck_gated), .D(c3_q0), .SCD(c3_q0), .SCE(se), .RESET_B(rst_core_n));
  sg13g2_sdfrbpq_1 c3_2 (.Q(scan_out_o[3]), .CLK(ck_gated), .D(c3_q1), .SCD(c3_q1), .SCE(se), .RESET_B(rst_core_n));

  // chain 4: stitched once from an inverted output
  sg13g2_sdfrbp_1 c4_0 (.Q(c4_q0), .Q_N(c4_qn0), .CLK(ck_core_0), .D(data_i), .SCD(scan_in_i[4]), .SCE(se), .RESET_B(rst_core_n));
  sg13g2_sdfrbpq_1 c4_1 (.Q(c4_q1), .CLK(ck_core_0), .D(c4_q0), .SCD(c4_qn0), .SCE(se), .RESET_B(rst_core_n));
  sg13g2_sdfrbpq_1 c4_2 (.Q(scan_out_o[4]), .CLK(ck_core_0), .D(c4_q1), .SCD(c4_q1), .SCE(se), .RESET_B(rst_core_n));

  // chain 5: an inverter pair and a delay cell on the path, and a shallow leaf launching into deep ones
  sg13g2_inv_1 c5_inv0 (.A(scan_in_i[5]), .Y(c5_i0));
  sg13g2_inv_2 c5_inv1 (.A(c5_i0), .Y(c5_i1));
  sg13g2_sdfrbpq_1 c5_0 (.Q(c5_q0), .CLK(ck_core_0), .D(data_i), .SCD(c5_i1), .SCE(se), .RESET_B(rst_core_n));
  sg13g2_sdfrbpq_1 c5_1 (.Q(c5_q1), .CLK(ck_core_2), .D(c5_q0), .SCD(c5_q0), .SCE(se), .RESET_B(rst_core_n));
  sg13g2_dlygate4sd3_1 c5_delay (.A(c5_q1), .X(c5_d1));
  sg13g2_sdfrbpq_1 c5_2 (.Q(c5_q2), .CLK(ck_core_2), .D(c5_q1), .SCD(c5_d1), .SCE(se), .RESET_B(rst_core_n));
  sg13g2_sdfrbpq_1 c5_3 (.Q(scan_out_o[5]), .CLK(ck_core_2), .D(c5_q2), .SCD(c5_q2), .SCE(se), .RESET_B(rst_core_n));

  // chain 6: fabric flops with functional logic on D
  sg13g2_nand2_1 c6_nand0 (.A(data_i), .B(c6_q1), .Y(c6_n0));
  sg13g2_sdfrbpq_1 c6_0 (.Q(c6_q0), .CLK(ck_fabric_0), .D(c6_n0), .SCD(scan_in_i[6]), .SCE(se), .RESET_B(rst_fabric_n));
  sg13g2_nand2_1 c6_nand1 (.A(c6_q0), .B(data_i), .Y(c6_n1));
  sg13g2_sdfrbpq_1 c6_1 (.Q(c6_q1), .CLK(ck_fabric_0), .D(c6_n1), .SCD(c6_q0), .SCE(se), .RESET_B(rst_fabric_n));
  sg13g2_buf_1 c6_out (.A(c6_q1), .X(scan_out_o[6]));
  sg13g2_buf_1 data_out (.A(c6_q1), .X(data_o));

  // chain 7: fabric into core through a lockup latch
  sg13g2_sdfrbpq_1 c7_0 (.Q(c7_q0), .CLK(ck_fabric_0), .D(data_i), .SCD(scan_in_i[7]), .SCE(se), .RESET_B(rst_fabric_n));
  sg13g2_sdfrbpq_1 c7_1 (.Q(c7_q1), .CLK(ck_fabric_0), .D(c7_q0), .SCD(c7_q0), .SCE(se), .RESET_B(rst_fabric_n));
  sg13g2_dllrq_1 c7_lockup (.D(c7_q1), .GATE_N(ck_fabric_0), .RESET_B(rst_fabric_n), .Q(c7_l));
  sg13g2_sdfrbpq_1 c7_2 (.Q(c7_q2), .CLK(ck_core_1), .D(c7_l), .SCD(c7_l), .SCE(se), .RESET_B(rst_core_n));
  sg13g2_sdfrbpq_1 c7_3 (.Q(c7_q3), .CLK(ck_core_1), .D(c7_q2), .SCD(c7_q2), .SCE(se), .RESET_B(rst_core_n));
  sg13g2_sdfrbpq_1 c7_4 (.Q(scan_out_o[7]), .CLK(ck_core_1), .D(c7_q3), .SCD(c7_q3), .SCE(se), .RESET_B(rst_core_n));
endmodule
