# Drops the reset of the engine's count of waiting descriptors, on which dsp_ready depends
0,/next_count <= '0;/{//d}
