# a damaged case: a change whose pattern is on no line of the unit, so the copy equals the unit and is refused
s/if (shifted > 16'd64) begin/if ((shifted | 16'd1) > 16'd64) begin/
