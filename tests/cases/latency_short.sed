# The collector reports each latency one cycle short
s/assign latency = (age == 5'd31) ? 5'd31 : age + 5'd1;/assign latency = age;/
