# SYNTHESIS
SYNTH_TOOL    := gatesyn
SYNTH_THREADS := 4
SYNTH_FLAT     = $(SYNTH_TOOL) tools/synth.tcl flat
SYNTH_UNITS    = $(SYNTH_TOOL) tools/synth.tcl units
UNIT_TABLE     = tclsh tools/cells_by_unit.tcl

# LAYOUT
# A fixed thread count keeps runs repeatable and within the machine's share.
PNR_TOOL      := laypnr
PNR            = $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash

# SIMULATION
# Four-state simulation of the testbench. The kit's cell models stand in for the clock gate cell.
SIM_TOOL      := poppy
SIM_RUN        = $(SIM_TOOL) sim --threads 1 --seed 1 +define+FUNCTIONAL +define+UNIT_DELAY= \
                 -v $(KIT_DIR)/verilog/primitives.v -v $(KIT_DIR)/verilog/sky130_fd_sc_hd.v

# EQUIVALENCE
EQUIV          = tools/eqcheck.sh

TOOL_COMMANDS := $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) eqcheck
