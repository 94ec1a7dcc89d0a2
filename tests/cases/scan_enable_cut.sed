# Cuts the scan enable of the first scan flop, so that its chain shifts functional data
0,/\.SE([^)]*)/s//.SE(1'b0)/
