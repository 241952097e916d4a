# Drop one DAC pin and cut the Metal4 obstruction back to the keep-out's south edge
/^  PIN dac15_load$/,/^  END dac15_load$/d
/^    LAYER Metal4 ;$/{
n
s/ [0-9.]* ;$/ 3400 ;/
}
