# Stand-alone constraints whose link-input budgets count from a register 0.11 ns late at the slow corner
# Both lines move, since OpenSTA keeps one reference pin for a port's maximum and minimum delay.
/ \$link_inputs$/s/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {cd_strobe_reg\/CLK}]/
