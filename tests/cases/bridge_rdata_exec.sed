# The read data register loads in every core cycle except EXEC, so also
# while the acknowledge is high
/^      bridge_rdata <= write ? 32'd0 : read_value;$/d
/^    if (take) begin$/i\
\    if (state != EXEC) begin\
\      bridge_rdata <= write ? 32'd0 : read_value;\
\    end
