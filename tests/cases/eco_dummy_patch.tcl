# Stand-in for the gate-level patch of the ECO, for tests of the stage

# Two scan flip-flops behind an AND of two CSR address bits
make_instance {u_csr.test_reg\[0\]$_DFF_P_} SDFHx1_ASAP7_75t_L
make_instance {u_csr.test_reg\[1\]$_DFF_P_} SDFHx1_ASAP7_75t_L
make_instance u_csr.test_and AND2x2_ASAP7_75t_L
make_net u_csr.test_and_y
make_net u_csr.test_q0
make_net u_csr.test_q1
connect_pin _04036_ u_csr.test_and/A
connect_pin _04037_ u_csr.test_and/B
connect_pin u_csr.test_and_y u_csr.test_and/Y
connect_pin u_csr.test_and_y {u_csr.test_reg\[0\]$_DFF_P_/D}
connect_pin u_csr.test_q0 {u_csr.test_reg\[0\]$_DFF_P_/QN}
connect_pin u_csr.test_q0 {u_csr.test_reg\[1\]$_DFF_P_/D}
connect_pin u_csr.test_q1 {u_csr.test_reg\[1\]$_DFF_P_/QN}

# A buffer ahead of bit 30 of the verdict register
make_instance u_collect.test_buf BUFx2_ASAP7_75t_L
make_net u_collect.test_vd30
disconnect_pin _08899_ {u_collect.vd_data\[30\]$_DFFE_PP_/D}
connect_pin _08899_ u_collect.test_buf/A
connect_pin u_collect.test_vd30 u_collect.test_buf/Y
connect_pin u_collect.test_vd30 {u_collect.vd_data\[30\]$_DFFE_PP_/D}
