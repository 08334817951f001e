module eco_part (clk,
    rst_n,
    a,
    b,
    c,
    scan_en_i,
    test_mode_i,
    scan_in_i,
    y,
    z,
    scan_out_o);
 input clk;
 input rst_n;
 input a;
 input b;
 input c;
 input scan_en_i;
 input test_mode_i;
 input scan_in_i;
 output y;
 output z;
 output scan_out_o;

 wire _00_;
 wire _01_;
 wire _02_;
 wire _03_;
 wire net1;
 wire net2;
 wire \u_core.p_q ;
 wire \u_core.s_q ;

 sg13g2_buf_1 input1 (.A(scan_en_i),
    .X(net1));
 sg13g2_nand2_1 _10_ (.A(a),
    .B(b),
    .Y(_00_));
 sg13g2_inv_1 _11_ (.A(_00_),
    .Y(_01_));
 sg13g2_sdfrbpq_1 \u_core.p_q$_DFF_PN0_  (.Q(\u_core.p_q ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in_i),
    .D(_01_),
    .SCE(net1));
 sg13g2_xor2_1 _12_ (.A(\u_core.p_q ),
    .B(c),
    .X(_02_));
 sg13g2_sdfrbpq_1 \u_core.s_q$_DFF_PN0_  (.Q(\u_core.s_q ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\u_core.p_q ),
    .D(_02_),
    .SCE(net1));
 sg13g2_buf_2 output2 (.A(\u_core.s_q ),
    .X(y));
 sg13g2_xor2_1 _13_ (.A(\u_core.p_q ),
    .B(c),
    .X(_03_));
 sg13g2_buf_1 output3 (.A(_03_),
    .X(z));
 sg13g2_tiehi scan_lockup_tie_0 (.L_HI(net2));
 sg13g2_dllrq_1 scan_lockup_0 (.D(\u_core.s_q ),
    .GATE_N(clk),
    .RESET_B(net2),
    .Q(scan_out_o));
 sg13g2_antennanp ANTENNA_1 (.A(c));
 sg13g2_fill_2 FILLER_0_0 ();
endmodule
