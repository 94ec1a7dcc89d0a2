# A class count that lost its figure
s/^\(class data \)[0-9][0-9]*/\1n\/a/
