# Stand-alone constraints without their first maximum output delay
0,/^set_output_delay .* -max /{//d}
