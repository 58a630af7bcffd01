# TYPICAL-ONLY VIEW
# The SRAMs have a typical view only, so they take twice the derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# ADDRESS AND MASK SLEW
# The macro's own 0.04 ns limit on addr0, addr1 and wmask0 is below any cell's output slew.
# The timer takes a slew limit only on the design, its ports and clocks, so these pins are held
# to a design-wide 1.0 ns, two thirds of the cells' own limit at the slow corner. The layout's
# copy of the SRAM view keeps the macro's 0.5 ns default on them, so repair aims tighter still.
set_max_transition 1.0 [current_design]
