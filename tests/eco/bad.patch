net eco_net_0
net u_core.m_q
net eco_net_1
net eco_net_2
net eco_net_3
cell eco_0 sg13g2_and2_1
cell u_core.m_q$_DFFE_PN0P_ sg13g2_dfrbpq_1
cell eco_1 sg13g2_and2_1
cell eco_2 sg13g2_or2_1
cell eco_3 sg13g2_mux2_1
connect eco_0 X eco_net_0
connect eco_0 A u_core.p_q
connect eco_0 B b
connect output3 A eco_net_0
connect u_core.m_q$_DFFE_PN0P_ Q u_core.m_q
connect eco_1 X eco_net_1
connect eco_1 A c
connect eco_1 B a
connect _12_ B eco_net_1
connect eco_2 X eco_net_2
connect eco_2 A u_core.s_q
connect eco_2 B u_core.m_q
connect output2 A eco_net_2
connect eco_3 X eco_net_3
connect eco_3 A0 u_core.m_q
connect eco_3 A1 a
connect eco_3 S b
connect u_core.m_q$_DFFE_PN0P_ D eco_net_3
connect u_core.m_q$_DFFE_PN0P_ RESET_B rst_n
sweep _13_
