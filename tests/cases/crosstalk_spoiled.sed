# A slack line that lost its figure
0,/^clk  *-\{0,1\}[0-9]/s/^\(clk  *\)-\{0,1\}[0-9][0-9.]*$/\1n\/a/
