# Top settings under which the final hold repair ends under its margin
# The repair still aims at the routed margin of 0.1 ns, and the stage then asks for 0.5 ns.
set hold_margin 0.5
