# OFF goes ahead of check 4, a window past the packet's end
s/~past_end & engine_off\[s3_ring\] & ~retire_valid;/engine_off[s3_ring] \& ~retire_valid;/
s/past_end & ~retire_valid;/past_end \& ~engine_off[s3_ring] \& ~retire_valid;/
