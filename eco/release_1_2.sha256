# Copied from the hand-off manifest of release 1.2, from its list of files:
# the files of the hand-off that the routed top and the engine's views determine byte for byte.
b3a16636ffd1677c5d87614ab3ec02a8be9e6f38a06b1100c47c9a6260fa726a  lef/rve_engine.lef
4ab3e68ca8ac00ac803a21569501dd19997e04272e05f164bc641b793c32f5b7  lef/rve_top.lef
b6bfadf53e1e25171a147b8e026146eb6346f7359e764b9c0e8a4704041f2a4e  lib/rve_engine_FF.lib
70d7470af856edb630210024255589321d234f7d36ef199ccff5ed3b18fd815a  lib/rve_engine_SS.lib
52f398b6c8bd01c169bcc427f5cdabe48e5ea958c2d54fbcbd13bbe597ec59a7  lib/rve_engine_TT.lib
8d04bd441ab4844499d679a092a516ab6ee719c9a9d9f78401d5e71845a88e22  lib/rve_top_FF.lib
b1d9488e2d173989843cb4bc2196a207586bfe36daae14baa6d59ebebe282fcb  lib/rve_top_SS.lib
62ff278b9ba170557191ac174043b49dbdc3206c33fdd6e99ef5d3b46c9b039a  lib/rve_top_TT.lib
2ff96cc0a8449ea8b6c8a075431bacb66f3a22b82273b54400e9500deef7230f  netlist/rve_engine.pg.v
f86fa6fab0c777cf6fbd418b7c4ab58982debf7b8d3022e739b82e2e5603adfd  netlist/rve_engine.v
e79bf707f5d5a65a88d3b330d0f99625654401390a6fd14e12ed5b25d23291e3  netlist/rve_top.pg.v
d46cf4f3b24212537c8c01dbdc002eea078deab3b2aea143335953c68caf8f68  netlist/rve_top.v
# Not in the manifest: the hand-off GDS of release 1.2, whose sum the manifest gives as
# 6bb08d5c0fea7a2098aaf0c750385e287d2a7b1b081abeea6aa6bd69d6deed51, with its dates cleared by flow/gds_undated.py.
a53118866012573819b8305abbc200ac53535f42cdece7b1cee9ee3bfdfc8ddc  gds/rve_top.undated.gds
