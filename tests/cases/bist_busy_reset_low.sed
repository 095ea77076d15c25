# The spine's copy of the tiles' BIST busy is reset to 0 rather than to the tiles' own reset value of 1.
s/busy <= 4'hF;/busy <= 4'd0;/
