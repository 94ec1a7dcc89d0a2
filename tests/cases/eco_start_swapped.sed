# Two CSR address flip-flops of one size trade places in a copy of the top's
# DEF: the netlist is the same, the layout is not.
s/^\(    - u_csr\.addr\\\[0\\\]\$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED \)( 285444 104220 ) N ;$/\1( 285336 105570 ) FS ;/
t
s/^\(    - u_csr\.addr\\\[1\\\]\$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED \)( 285336 105570 ) FS ;$/\1( 285444 104220 ) N ;/
