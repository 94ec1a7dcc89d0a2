# Five rule slots per engine
s/localparam int SLOTS = 3;/localparam int SLOTS = 5;/
