# The write data are taken in every WAIT cycle, after the request has risen
s/^    if ((state == DATA) & bridge_idle) begin$/    if (state == WAIT) begin/
