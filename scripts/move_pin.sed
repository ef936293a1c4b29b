# Moves the west pin restore_valid into the middle of the die, for the check that must fail.
/^    - restore_valid + NET/,/PLACED/ s/PLACED ( [0-9]* \([0-9]*\) )/PLACED ( 100000 \1 )/
