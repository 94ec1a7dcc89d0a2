# Busy falls once the pass has been sent, before its verdicts are taken
s/| (outstanding != 5'd0);/| sending[r];/
