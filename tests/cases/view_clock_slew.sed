# Clock-to-output tables of a view take a tenth of the clock slew as their index
s/index_1("0,10,20,40,80,160,/index_1("0,1,2,4,8,16,/
