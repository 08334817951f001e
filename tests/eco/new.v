module eco_part(clk, rst_n, a, b, c, scan_en_i, test_mode_i, scan_in_i, y, z, scan_out_o);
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
  wire _30_;
  wire _31_;
  wire _32_;
  wire _33_;
  wire \u_core.p_q ;
  wire \u_core.s_q ;
  wire \u_core.m_q ;
  sg13g2_and2_1 _20_ (
    .A(a),
    .B(b),
    .X(_30_)
  );
  sg13g2_dfrbpq_1 \u_core.p_q$_DFF_PN0_  (
    .Q(\u_core.p_q ),
    .CLK(clk),
    .D(_30_),
    .RESET_B(rst_n)
  );
  sg13g2_mux2_1 _21_ (
    .A0(\u_core.m_q ),
    .A1(a),
    .S(b),
    .X(_31_)
  );
  sg13g2_dfrbpq_1 \u_core.m_q$_DFFE_PN0P_  (
    .Q(\u_core.m_q ),
    .CLK(clk),
    .D(_31_),
    .RESET_B(rst_n)
  );
  sg13g2_nand2_1 _22_ (
    .A(c),
    .B(\u_core.m_q ),
    .Y(_32_)
  );
  sg13g2_xnor2_1 _23_ (
    .A(\u_core.p_q ),
    .B(_32_),
    .Y(_33_)
  );
  sg13g2_dfrbpq_1 \u_core.s_q$_DFF_PN0_  (
    .Q(\u_core.s_q ),
    .CLK(clk),
    .D(_33_),
    .RESET_B(rst_n)
  );
  sg13g2_or2_1 _24_ (
    .A(\u_core.s_q ),
    .B(\u_core.m_q ),
    .X(y)
  );
  sg13g2_and2_1 _25_ (
    .A(\u_core.p_q ),
    .B(b),
    .X(z)
  );
  assign scan_out_o = 1'b0;
endmodule
