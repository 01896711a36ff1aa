# Take away the refusal of a position change while armed
s/^\(  assign inject_refused = \).*/\11'b0;/
/^ *&& ((apb_wdata\[5:0\] != inject_position_0)/d
