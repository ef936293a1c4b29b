# Takes the reset off the valid flag of every register slice, the token port's among them.
/^      main_valid <= 1'b0;$/d
