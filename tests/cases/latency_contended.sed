# The collector counts a verdict from a stream skid as uncontended
s/assign stream_contended\[e\] = stream_skid_valid\[e\] | vrd_contended\[e\];/assign stream_contended[e] = vrd_contended[e];/
