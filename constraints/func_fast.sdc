# Functional mode of the 98.304 MHz speed grade (release 2.0): core_clk at 10.172 ns, eight
# times the 12.288 MSa/s echo rate. Everything else, the crossing and reset bounds derived from
# the period among them, is the functional mode's own.
set core_period 10.172
source constraints/func.sdc
