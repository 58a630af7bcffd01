# Scan shift of the 98.304 MHz speed grade (release 2.0): the shift clocks are those of every
# grade, and the crossing bound left for unmasked functional crossings follows the 10.172 ns
# functional core period.
set core_period 10.172
source constraints/shift.sdc
