# The engine's bit gates take_pass with the wrong sense, so a candidate of an
# engine in service waits at the ring head
s/^ NAND2x[0-9p]*_ASAP7_75t_[A-Z]* \\u_dispatch\.pass_blocked_nand / AND2x2_ASAP7_75t_L \\u_dispatch.pass_blocked_nand /
