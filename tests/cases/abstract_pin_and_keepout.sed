# Drop one DAC pin and cut every Metal4 obstruction back to the keep-out's south edge
/^  PIN dac15_load$/,/^  END dac15_load$/d
/^    LAYER Metal4 ;$/,/^    LAYER /s/^\(     RECT  .*\) [0-9.]* ;$/\1 3400 ;/
