include tools/tools.mk

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP        := echo_synthesizer
CONFIG     := signoff/$(TOP).toml
KIT_DIR    := build/kit
KIT        := $(KIT_DIR)/kit.tcl
SYNTH_DIR  := build/synth
FLOW_DIR   ?= build/flow
STAMPS     ?= build/stamps
THREADS    ?= 8
PYTHON_EXE ?= python3
SDC        := constraints/func.sdc
NETLIST    := $(SYNTH_DIR)/$(TOP).v
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)

# design.json holds the one list of RTL files, in order, and the testbench's runs.
design_field = $(shell python3 -c 'import json,sys; v=eval("d" + sys.argv[1], {"d": json.load(open("design.json"))}); print(v if isinstance(v, str) else " ".join(v))' '$(1)')
RTL         := $(call design_field,["files"])
BENCH_FILES := $(call design_field,["bench"]["files"])
BENCH_TOP   := $(call design_field,["bench"]["top"])

.PHONY: all kit synth floorplan pdn gpl place cts route finish equivalence bench early \
        check-floorplan scan-shift reset-x reset-x-bad check-512 signoff signoff-ci mutants ci tools-check \
        views eco picture worst-paths clean FORCE

all: place

# CONTENT STAMPS
# A stamp holds the hashes of a step's inputs and is rewritten only when they change, so a step
# reruns on a change of content and not of dates. Each make writes its own temporary file, since
# the lanes of CI check the same stamps at once.
define content_stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $(STAMPS)
	@new=$$$$(mktemp $$@.new.XXXXXX); sha256sum $(2) > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "stamp: inputs of $(1) changed"; fi
endef

# KIT
$(eval $(call content_stamp,kit,scripts/setup_kit.sh scripts/check_no_512.sh))

kit: $(KIT_DIR)/manifest.sha256

$(KIT_DIR)/manifest.sha256: $(STAMPS)/kit.sha256
	scripts/setup_kit.sh $(KIT_DIR)

# SYNTHESIS
$(eval $(call content_stamp,synth,$(RTL) $(CONSTRAINTS) tools/synth.tcl tools/cells_by_unit.tcl $(KIT_DIR)/manifest.sha256))

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/hints $(SYNTH_DIR)/units
	KIT=$(KIT) SDC=$(SDC) RTL="$(RTL)" SYNTH_DIR=$(SYNTH_DIR) THREADS=$(SYNTH_THREADS) \
	  $(SYNTH_FLAT) > $(SYNTH_DIR)/flat.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/flat.log; exit 1; }
	KIT=$(KIT) SDC=$(SDC) RTL="$(RTL)" SYNTH_DIR=$(SYNTH_DIR) THREADS=$(SYNTH_THREADS) \
	  $(SYNTH_UNITS) > $(SYNTH_DIR)/units.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/units.log; exit 1; }
	$(UNIT_TABLE) $(TOP) $(SYNTH_DIR)/units/usage.txt $(SYNTH_DIR)/units/$(TOP).v $(SYNTH_DIR)/cells_by_unit.txt
	scripts/check_no_512.sh $@
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# LAYOUT STAGES
# Each stage runs flow/STAGE.tcl from the repository root and reads the checkpoint before it.
STAGES        := 1_floorplan 2_pdn 3_gpl 3_place 4_cts 5_route 6_finish
STAGE_SCRIPTS := $(addprefix flow/,$(addsuffix .tcl,$(STAGES)))
AFTER_SCRIPTS := flow/views.tcl flow/eco.tcl $(wildcard flow/eco1*.tcl flow/eco2*.tcl flow/eco3*.tcl flow/fast_spares*.tcl)
FLOW_COMMON   := $(filter-out $(STAGE_SCRIPTS) $(AFTER_SCRIPTS),$(wildcard flow/*)) $(wildcard pins/*) \
                 scripts/clock_report.tcl
FLOW_ENV       = FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) NETLIST=$(NETLIST) SDC=$(SDC) KIT=$(KIT)

# The checkpoint that each stage starts from
start_1_floorplan := $(NETLIST)
start_2_pdn       := $(FLOW_DIR)/1_floorplan.odb
start_3_gpl       := $(FLOW_DIR)/2_pdn.odb
start_3_place     := $(FLOW_DIR)/3_gpl.odb
start_4_cts       := $(FLOW_DIR)/3_place.odb
start_5_route     := $(FLOW_DIR)/4_cts.odb
start_6_finish    := $(FLOW_DIR)/5_route.odb

define layout_stage
$(eval $(call content_stamp,$(1),flow/$(1).tcl $(FLOW_COMMON) $(CONSTRAINTS) $(KIT_DIR)/manifest.sha256 $(start_$(1))))

$(FLOW_DIR)/$(1).odb: $(STAMPS)/$(1).sha256
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports/$(1)
	$(FLOW_ENV) $(PNR) -exit flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log $(FLOW_DIR)/reports/$(1)/$(1).log > /dev/null \
	  || { tail -n 30 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@test -f $(FLOW_DIR)/$(1).def || { echo "$(1) wrote no DEF"; exit 1; }
	@touch $$@
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn:       $(FLOW_DIR)/2_pdn.odb
gpl:       $(FLOW_DIR)/3_gpl.odb
place:     $(FLOW_DIR)/3_place.odb
cts:       $(FLOW_DIR)/4_cts.odb
route:     $(FLOW_DIR)/5_route.odb
finish:    $(FLOW_DIR)/6_finish.odb

# NETLISTS OF THE LAYOUT
# Written from a stage's DEF without taps and fill, for the equivalence proof and simulation.
$(FLOW_DIR)/%.v: $(FLOW_DIR)/%.odb
	KIT=$(KIT) DEF=$(FLOW_DIR)/$*.def NETLIST_OUT=$@ $(PNR) -exit scripts/netlist_from_def.tcl \
	  > $(FLOW_DIR)/logs/$*_netlist.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/$*_netlist.log; exit 1; }
	scripts/check_no_512.sh $@

# HAND-OFF VIEWS
# Each corner's timing model comes from a session with that corner alone.
VIEW_DIR   := build/views
VIEW_FILES := $(addprefix $(VIEW_DIR)/$(TOP),.lef .v .sdc _slow.lib _fast.lib _max.spef _min.spef)

views: $(VIEW_DIR)/$(TOP)_fast.lib

$(VIEW_DIR)/$(TOP)_fast.lib: $(FLOW_DIR)/6_finish.odb flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEW_DIR) $(FLOW_DIR)/reports/views
	for corner in slow fast; do \
	  $(FLOW_ENV) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$$corner $(PNR) -exit flow/views.tcl 2>&1 \
	    | tee $(FLOW_DIR)/reports/views/views_$$corner.log > /dev/null \
	    || { tail -n 30 $(FLOW_DIR)/reports/views/views_$$corner.log; exit 1; }; \
	done
	@for file in $(VIEW_FILES); do test -s $$file || { echo "views: $$file was not written"; exit 1; }; done

# HAND-OFF PACKAGE
# One folder for the chip with the GDS, the views, the SDC of each mode, the kit set-up, the pin
# order and the scan chains, listed with their hashes in a manifest. The shift SDC is written in a
# session of its own, at the slow corner like the functional one.
HANDOFF_DIR := build/handoff
SHIFT_SDC   := $(VIEW_DIR)/$(TOP)_shift.sdc

.PHONY: handoff read-back read-back-bad

$(SHIFT_SDC): $(FLOW_DIR)/6_finish.odb flow/views.tcl $(FLOW_COMMON) constraints/shift.sdc
	@mkdir -p $(VIEW_DIR) $(FLOW_DIR)/reports/views
	$(FLOW_ENV) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=slow VIEW_MODE=shift $(PNR) -exit flow/views.tcl 2>&1 \
	  | tee $(FLOW_DIR)/reports/views/views_shift.log > /dev/null \
	  || { tail -n 30 $(FLOW_DIR)/reports/views/views_shift.log; exit 1; }
	@test -s $@ || { echo "views: $@ was not written"; exit 1; }

handoff: $(VIEW_DIR)/$(TOP)_fast.lib $(SHIFT_SDC) $(FLOW_DIR)/3_gpl.odb
	FLOW_DIR=$(FLOW_DIR) VIEW_DIR=$(VIEW_DIR) RELEASE=1.0 HANDOFF_TARGET="make $@" scripts/handoff.sh $(HANDOFF_DIR)

# READ-BACK
# Each view of the folder in the program that the chip reads it with. read-back-bad runs it on
# spoiled copies and passes only if every copy fails at its fault.
read-back: handoff
	THREADS=$(THREADS) scripts/read_back.sh $(HANDOFF_DIR)

read-back-bad: handoff
	THREADS=$(THREADS) scripts/read_back_bad.sh $(HANDOFF_DIR)

# ECO
# Repairs what sign-off still finds on the finished layout, from sign-off's own parasitics.
SIGNOFF_OUT := build/signoff/$(TOP)
ECO_SPEF    := $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef $(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef

eco: $(FLOW_DIR)/7_eco.odb

$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/6_finish.odb flow/eco.tcl $(FLOW_COMMON) $(ECO_SPEF)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports/7_eco
	$(FLOW_ENV) SIGNOFF_DIR=$(SIGNOFF_OUT) $(PNR) -exit flow/eco.tcl 2>&1 \
	  | tee $(FLOW_DIR)/logs/7_eco.log $(FLOW_DIR)/reports/7_eco/7_eco.log > /dev/null \
	  || { tail -n 30 $(FLOW_DIR)/logs/7_eco.log; exit 1; }
	@test -f $(FLOW_DIR)/7_eco.def -a -f $(FLOW_DIR)/7_eco.gds || { echo "7_eco wrote no DEF or GDS"; exit 1; }

# LAYOUT PICTURE
# The README's picture, drawn from the final DEF.
picture: $(FLOW_DIR)/6_finish.odb
	QT_QPA_PLATFORM=offscreen KIT=$(KIT) DEF=$(FLOW_DIR)/6_finish.def IMAGE=runs/layout.png IMAGE_WIDTH=1200 \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/picture.log; exit 1; }

# EQUIVALENCE
# The last netlist of the flow against the RTL, by default that of placement.
EQ_STAGE ?= 3_place
EQ_DIR   := build/equivalence

equivalence: $(FLOW_DIR)/$(EQ_STAGE).v $(NETLIST)
	$(EQUIV) $(EQ_DIR) $(FLOW_DIR)/$(EQ_STAGE).v $(SYNTH_DIR)/hints $(KIT_DIR) $(RTL)

# TESTBENCH
# Each run of design.json's bench, in the four-state simulator, must end with BENCH PASS.
BENCH_DIR := build/bench

bench: $(KIT_DIR)/manifest.sha256
	@mkdir -p $(BENCH_DIR)
	@python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > $(BENCH_DIR)/runs.txt
	@failed=0; while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',='); \
	  log=$(BENCH_DIR)/$$name.log; start=$$(date +%s); \
	  if $(SIM_RUN) $(BENCH_FILES) $(RTL) --top $(BENCH_TOP) $$plusargs > $$log 2>&1 \
	     && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "bench $$plusargs: pass ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    echo "bench $$plusargs: FAIL ($$(( $$(date +%s) - start )) s), see $$log"; failed=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; exit $$failed

# SIGN-OFF
# The configuration includes the feed points that the power grid step found at both ends of
# every met5 strap. A run empties its output folder, so each partial run gets a folder of its own.
POWER_SOURCES := $(FLOW_DIR)/power_sources.toml
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF        = signoff run $(CONFIG) -j $(SIGNOFF_CORES) -D flow=$(FLOW_DIR) $(SIGNOFF_FLAGS)

$(POWER_SOURCES): $(FLOW_DIR)/2_pdn.odb
	@mkdir -p $(dir $@)
	{ echo "[power]"; grep '^sources\.' $(FLOW_DIR)/reports/2_pdn/power_sources.txt; } > $@.new
	@grep -q '^sources\.vccd1 = ' $@.new && grep -q '^sources\.vssd1 = ' $@.new \
	  || { echo "no feed points for vccd1 and vssd1 in the power grid report"; exit 1; }
	mv $@.new $@

signoff-ci: $(POWER_SOURCES)
	$(SIGNOFF) --only lock,design,bench,coverage --out build/signoff/ci

mutants: $(POWER_SOURCES)
	$(SIGNOFF) --only mutants --out build/signoff/mutants

early: $(FLOW_DIR)/3_place.odb $(POWER_SOURCES)
	$(SIGNOFF) --early $(FLOW_DIR)/3_place.def --out build/signoff/early

# FUNCTIONAL CHANGE 1 (RELEASE 1.1)
# Release 1.0 stays as it is, so the rules above rebuild its database. The change is a set of
# patches in eco/, applied to a copy of the release 1.0 sources under build/eco1/src, and a
# layout stage on the 1.0 finished database.
ECO1_NAME     := $(TOP)_eco1
ECO1_CONFIG   := signoff/$(ECO1_NAME).toml
ECO1_DIR      := build/eco1
ECO1_SRC      := $(ECO1_DIR)/src
ECO1_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO1_RTL      := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))
ECO1_SYNTH    := $(ECO1_DIR)/synth
ECO1_NETLIST  := $(ECO1_SYNTH)/$(TOP).v
ECO1_SOURCES  := $(RTL) $(BENCH_FILES) $(wildcard tests/*/*.sv tests/*/*.f)

.PHONY: eco1-src eco1-synth

$(eval $(call content_stamp,eco1_src,$(ECO1_SOURCES) $(ECO1_PATCHES)))

eco1-src: $(ECO1_SRC)/sources.sha256

# The copy is made afresh and every patch must apply without fuzz or offset.
$(ECO1_SRC)/sources.sha256: $(STAMPS)/eco1_src.sha256
	rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch > $(ECO1_SRC)/patch.log 2>&1 \
	    || { cat $(ECO1_SRC)/patch.log; echo "eco1: $$patch does not apply"; exit 1; }; \
	  ! grep -q -E "offset|fuzz" $(ECO1_SRC)/patch.log || { cat $(ECO1_SRC)/patch.log; echo "eco1: $$patch applies only loosely"; exit 1; }; \
	done
	cd $(ECO1_SRC) && find rtl tb model tests -type f | sort | xargs sha256sum > sources.sha256

$(eval $(call content_stamp,eco1_synth,$(ECO1_SRC)/sources.sha256 $(CONSTRAINTS) tools/synth.tcl $(KIT_DIR)/manifest.sha256))

eco1-synth: $(ECO1_NETLIST)

$(ECO1_NETLIST): $(STAMPS)/eco1_synth.sha256
	@mkdir -p $(ECO1_SYNTH)
	rm -rf $(ECO1_SYNTH)/hints
	KIT=$(KIT) SDC=$(SDC) RTL="$(ECO1_RTL)" SYNTH_DIR=$(ECO1_SYNTH) THREADS=$(SYNTH_THREADS) \
	  $(SYNTH_FLAT) > $(ECO1_SYNTH)/flat.log 2>&1 || { tail -n 20 $(ECO1_SYNTH)/flat.log; exit 1; }
	scripts/check_no_512.sh $@

# Each run of the change's bench on the patched copy, in the four-state simulator.
ECO1_BENCH_DIR := $(ECO1_DIR)/bench
eco1_field      = $(shell python3 -c 'import json,sys; v=eval("d" + sys.argv[1], {"d": json.load(open("eco/design.json"))}); print(v if isinstance(v, str) else " ".join(v))' '$(1)')

.PHONY: eco1-bench

eco1-bench: $(KIT_DIR)/manifest.sha256 $(ECO1_SRC)/sources.sha256
	@mkdir -p $(ECO1_BENCH_DIR)
	@python3 -c 'import json; [print(p) for p in json.load(open("eco/design.json"))["bench"]["plusargs"]]' > $(ECO1_BENCH_DIR)/runs.txt
	@failed=0; while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',='); \
	  log=$(ECO1_BENCH_DIR)/$$name.log; start=$$(date +%s); \
	  if $(SIM_RUN) $(call eco1_field,["bench"]["files"]) $(call eco1_field,["files"]) --top $(call eco1_field,["bench"]["top"]) $$plusargs > $$log 2>&1 \
	     && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "eco1 bench $$plusargs: pass ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    echo "eco1 bench $$plusargs: FAIL ($$(( $$(date +%s) - start )) s), see $$log"; failed=1; \
	  fi; \
	done < $(ECO1_BENCH_DIR)/runs.txt; exit $$failed

# The change's layout stage, on the release 1.0 finished database once its checksums match.
ECO1_FLOW  := $(ECO1_DIR)/flow
ECO1_START := eco/start.sha256

.PHONY: eco1 eco1-start-bad

$(eval $(call content_stamp,eco1_layout,flow/eco1.tcl flow/eco1_common.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(KIT_DIR)/manifest.sha256 \
  $(ECO1_START) $(FLOW_DIR)/6_finish.def $(FLOW_DIR)/6_final.v))

eco1: $(ECO1_FLOW)/6_finish.odb

ECO1_ENV = FLOW_DIR=$(ECO1_FLOW) START_DIR=$(FLOW_DIR) THREADS=$(THREADS) NETLIST=$(NETLIST) SDC=$(SDC) KIT=$(KIT)

# Edits and placement on the start, with the touched nets' wires removed
$(ECO1_FLOW)/eco1_placed.odb: $(STAMPS)/eco1_layout.sha256 $(FLOW_DIR)/6_finish.odb
	scripts/check_start.sh $(ECO1_START) $(FLOW_DIR)
	@mkdir -p $(ECO1_FLOW)/logs $(ECO1_FLOW)/reports/eco1
	$(ECO1_ENV) $(PNR) -exit flow/eco1.tcl 2>&1 | tee $(ECO1_FLOW)/logs/eco1.log > /dev/null \
	  || { tail -n 30 $(ECO1_FLOW)/logs/eco1.log; exit 1; }

# The touched nets routed with every other wire held
$(ECO1_FLOW)/eco1_routed.def: $(ECO1_FLOW)/eco1_placed.odb flow/eco1_route.tcl
	$(ECO1_ENV) $(PNR) -exit flow/eco1_route.tcl 2>&1 | tee $(ECO1_FLOW)/logs/eco1_route.log > /dev/null \
	  || { tail -n 30 $(ECO1_FLOW)/logs/eco1_route.log; exit 1; }

$(ECO1_FLOW)/eco1_spliced.def: $(ECO1_FLOW)/eco1_routed.def scripts/def_splice.py
	python3 scripts/def_splice.py $(ECO1_FLOW)/eco1_placed.def $< $(ECO1_FLOW)/reports/eco1/touched_nets.txt $@

# Checks, extraction, timing, the scan chain report and the GDS of the changed layout
$(ECO1_FLOW)/6_finish.odb: $(ECO1_FLOW)/eco1_spliced.def flow/eco1_finish.tcl flow/eco1_common.tcl
	$(ECO1_ENV) $(PNR) -exit flow/eco1_finish.tcl 2>&1 | tee $(ECO1_FLOW)/logs/eco1_finish.log > /dev/null \
	  || { tail -n 30 $(ECO1_FLOW)/logs/eco1_finish.log; exit 1; }
	@test -f $(ECO1_FLOW)/6_finish.def -a -f $(ECO1_FLOW)/6_final.gds || { echo "eco1 wrote no DEF or GDS"; exit 1; }

# The changed layout's netlist against the patched RTL
.PHONY: eco1-equivalence

eco1-equivalence: $(ECO1_FLOW)/6_finish.odb $(ECO1_NETLIST)
	$(EQUIV) $(ECO1_DIR)/equivalence $(ECO1_FLOW)/6_final.v $(ECO1_SYNTH)/hints $(KIT_DIR) $(ECO1_RTL)

# Hand-off package of release 1.1, from the changed layout as the 1.0 package is built
ECO1_VIEWS   := $(ECO1_DIR)/views
ECO1_HANDOFF := $(ECO1_DIR)/handoff
ECO1_VIEW_ENV = FLOW_DIR=$(ECO1_FLOW) THREADS=$(THREADS) NETLIST=$(NETLIST) SDC=$(SDC) KIT=$(KIT) VIEW_DIR=$(ECO1_VIEWS)

.PHONY: eco1-views eco1-handoff eco1-read-back

eco1-views: $(ECO1_VIEWS)/$(TOP)_fast.lib $(ECO1_VIEWS)/$(TOP)_shift.sdc

$(ECO1_VIEWS)/$(TOP)_fast.lib: $(ECO1_FLOW)/6_finish.odb flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(ECO1_VIEWS) $(ECO1_FLOW)/reports/views
	for corner in slow fast; do \
	  $(ECO1_VIEW_ENV) VIEW_CORNER=$$corner $(PNR) -exit flow/views.tcl 2>&1 \
	    | tee $(ECO1_FLOW)/reports/views/views_$$corner.log > /dev/null \
	    || { tail -n 30 $(ECO1_FLOW)/reports/views/views_$$corner.log; exit 1; }; \
	done
	@for file in $(subst $(VIEW_DIR),$(ECO1_VIEWS),$(VIEW_FILES)); do test -s $$file || { echo "views: $$file was not written"; exit 1; }; done

$(ECO1_VIEWS)/$(TOP)_shift.sdc: $(ECO1_FLOW)/6_finish.odb flow/views.tcl $(FLOW_COMMON) constraints/shift.sdc
	@mkdir -p $(ECO1_VIEWS) $(ECO1_FLOW)/reports/views
	$(ECO1_VIEW_ENV) VIEW_CORNER=slow VIEW_MODE=shift $(PNR) -exit flow/views.tcl 2>&1 \
	  | tee $(ECO1_FLOW)/reports/views/views_shift.log > /dev/null \
	  || { tail -n 30 $(ECO1_FLOW)/reports/views/views_shift.log; exit 1; }
	@test -s $@ || { echo "views: $@ was not written"; exit 1; }

eco1-handoff: eco1-views
	FLOW_DIR=$(ECO1_FLOW) VIEW_DIR=$(ECO1_VIEWS) RELEASE=1.1 HANDOFF_TARGET="make $@" \
	  CHAINS_REPORT=$(ECO1_FLOW)/reports/eco1_finish/scan_chains.txt CHAINS_LOG=$(ECO1_FLOW)/logs/eco1_finish.log \
	  FINISH_LOG=$(ECO1_FLOW)/logs/eco1_finish.log scripts/handoff.sh $(ECO1_HANDOFF)

eco1-read-back: eco1-handoff
	READ_BACK_DIR=$(ECO1_DIR)/read_back THREADS=$(THREADS) scripts/read_back.sh $(ECO1_HANDOFF)

# The start check on a copy of the start whose DEF differs by one line: passes only if the
# check fails.
eco1-start-bad: $(FLOW_DIR)/6_finish.odb
	rm -rf $(ECO1_DIR)/start_bad
	@mkdir -p $(ECO1_DIR)/start_bad
	cp $(FLOW_DIR)/6_finish.def $(FLOW_DIR)/6_final.v $(ECO1_DIR)/start_bad/
	echo "# a line that the release does not have" >> $(ECO1_DIR)/start_bad/6_finish.def
	@if scripts/check_start.sh $(ECO1_START) $(ECO1_DIR)/start_bad; then \
	  echo "eco1-start-bad: the start check passed a start that differs"; exit 1; \
	else echo "eco1-start-bad: the start check failed on a start that differs, as it must"; fi

# Pictures of the changed layout for runs/: the whole block, and the two regions of the change
# with only the rerouted nets' wires drawn (the status logic near the skip flag and the ID logic
# at the west edge, around the cells in reports/eco1/placed_cells.txt).
.PHONY: eco1-pictures

ECO1_PICTURE = QT_QPA_PLATFORM=offscreen KIT=$(KIT) DEF=$(ECO1_FLOW)/6_finish.def \
  openroad -no_init -no_splash -exit scripts/layout_picture.tcl >> $(ECO1_FLOW)/logs/pictures.log 2>&1 \
  || { tail -n 20 $(ECO1_FLOW)/logs/pictures.log; exit 1; }

eco1-pictures: $(ECO1_FLOW)/6_finish.odb
	rm -f $(ECO1_FLOW)/logs/pictures.log
	IMAGE=runs/eco1_layout.png IMAGE_WIDTH=1200 $(ECO1_PICTURE)
	IMAGE=runs/eco1_status_region.png IMAGE_WIDTH=1000 AREA="1380 600 1780 760" \
	  WIRES_OF=$(ECO1_FLOW)/reports/eco1/touched_nets.txt $(ECO1_PICTURE)
	IMAGE=runs/eco1_id_region.png IMAGE_WIDTH=1000 AREA="10 580 210 700" \
	  WIRES_OF=$(ECO1_FLOW)/reports/eco1/touched_nets.txt $(ECO1_PICTURE)

# SPARE CELLS (RELEASE 1.2)
# Spare-cell clusters in the free sites of the release 1.1 layout. There is no RTL change, so the
# configuration names the patched copy and synthesis of release 1.1. The layout stage starts from
# the 1.1 finished database once its checksums match.
ECO2_NAME   := $(TOP)_eco2
ECO2_CONFIG := signoff/$(ECO2_NAME).toml
ECO2_DIR    := build/eco2
ECO2_FLOW   := $(ECO2_DIR)/flow
ECO2_START  := eco/release_1_1.sha256
ECO2_ENV     = FLOW_DIR=$(ECO2_FLOW) START_DIR=$(ECO1_FLOW) THREADS=$(THREADS) NETLIST=$(NETLIST) SDC=$(SDC) KIT=$(KIT)

.PHONY: eco2 eco2-start-bad eco2-reach eco2-reach-bad

$(eval $(call content_stamp,eco2_layout,flow/eco2.tcl flow/eco2_common.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(KIT_DIR)/manifest.sha256 \
  $(ECO2_START) $(ECO1_FLOW)/6_finish.def $(ECO1_FLOW)/6_final.v))

eco2: $(ECO2_FLOW)/6_finish.odb

# Clusters placed in free sites, with the tie nets and leaves to route
$(ECO2_FLOW)/eco2_placed.odb: $(STAMPS)/eco2_layout.sha256 $(ECO1_FLOW)/6_finish.odb
	scripts/check_start.sh $(ECO2_START) $(ECO1_FLOW)
	@mkdir -p $(ECO2_FLOW)/logs $(ECO2_FLOW)/reports/eco2
	$(ECO2_ENV) $(PNR) -exit flow/eco2.tcl 2>&1 | tee $(ECO2_FLOW)/logs/eco2.log > /dev/null \
	  || { tail -n 30 $(ECO2_FLOW)/logs/eco2.log; exit 1; }

# The tie nets and leaves routed with every other wire held
$(ECO2_FLOW)/eco2_routed.def: $(ECO2_FLOW)/eco2_placed.odb flow/eco2_route.tcl
	$(ECO2_ENV) $(PNR) -exit flow/eco2_route.tcl 2>&1 | tee $(ECO2_FLOW)/logs/eco2_route.log > /dev/null \
	  || { tail -n 30 $(ECO2_FLOW)/logs/eco2_route.log; exit 1; }

$(ECO2_FLOW)/eco2_spliced.def: $(ECO2_FLOW)/eco2_routed.def scripts/def_splice.py
	python3 scripts/def_splice.py $(ECO2_FLOW)/eco2_placed.def $< $(ECO2_FLOW)/reports/eco2/touched_nets.txt $@

# Checks, extraction, timing, clocks, the scan chain report and the GDS
$(ECO2_FLOW)/6_finish.odb: $(ECO2_FLOW)/eco2_spliced.def flow/eco2_finish.tcl flow/eco2_common.tcl
	$(ECO2_ENV) $(PNR) -exit flow/eco2_finish.tcl 2>&1 | tee $(ECO2_FLOW)/logs/eco2_finish.log > /dev/null \
	  || { tail -n 30 $(ECO2_FLOW)/logs/eco2_finish.log; exit 1; }
	@test -f $(ECO2_FLOW)/6_finish.def -a -f $(ECO2_FLOW)/6_final.gds || { echo "eco2 wrote no DEF or GDS"; exit 1; }
	cp $(ECO2_FLOW)/reports/eco2/spare_cells.tsv $(ECO2_FLOW)/spare_cells.tsv

$(ECO2_FLOW)/6_finish.v: $(ECO2_FLOW)/6_finish.odb
	KIT=$(KIT) DEF=$(ECO2_FLOW)/6_finish.def NETLIST_OUT=$@ $(PNR) -exit scripts/netlist_from_def.tcl \
	  > $(ECO2_FLOW)/logs/6_finish_netlist.log 2>&1 || { tail -n 20 $(ECO2_FLOW)/logs/6_finish_netlist.log; exit 1; }
	scripts/check_no_512.sh $@

# Reach of every cell type of the mix from every logic cell of the final DEF. The bad case is
# the same DEF without one cluster of the channel, on which the script must fail.
SPARE_REACH := --reach sdfrtp_1=950 --reach nand2_1=120 --reach nor2_1=120 --reach inv_1=120 \
               --reach a22oi_1=120 --reach a21oi_1=120 --reach nand3_1=120 --reach buf_4=120
SPARE_LEFS  := --lef $(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(KIT_DIR)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
SPARE_DROPPED_CLUSTER ?= 100

eco2-reach: $(ECO2_FLOW)/6_finish.odb
	python3 scripts/spare_reach.py --def $(ECO2_FLOW)/6_finish.def $(SPARE_LEFS) $(SPARE_REACH) \
	  --report $(ECO2_FLOW)/reports/eco2_finish/reach.txt

eco2-reach-bad: $(ECO2_FLOW)/6_finish.odb
	@mkdir -p $(ECO2_DIR)/reach_bad
	python3 scripts/def_drop_cluster.py $(ECO2_FLOW)/6_finish.def $(SPARE_DROPPED_CLUSTER) $(ECO2_DIR)/reach_bad/6_finish.def
	@if python3 scripts/spare_reach.py --def $(ECO2_DIR)/reach_bad/6_finish.def $(SPARE_LEFS) $(SPARE_REACH) \
	     --report $(ECO2_DIR)/reach_bad/reach.txt; then \
	  echo "eco2-reach-bad: the reach check passed a layout without cluster $(SPARE_DROPPED_CLUSTER)"; exit 1; \
	else echo "eco2-reach-bad: the reach check failed without cluster $(SPARE_DROPPED_CLUSTER), as it must"; fi

# The start check on a copy of the 1.1 start whose DEF differs by one line
eco2-start-bad: $(ECO1_FLOW)/6_finish.odb
	rm -rf $(ECO2_DIR)/start_bad
	@mkdir -p $(ECO2_DIR)/start_bad
	cp $(ECO1_FLOW)/6_finish.def $(ECO1_FLOW)/6_final.v $(ECO2_DIR)/start_bad/
	echo "# a line that the release does not have" >> $(ECO2_DIR)/start_bad/6_finish.def
	@if scripts/check_start.sh $(ECO2_START) $(ECO2_DIR)/start_bad; then \
	  echo "eco2-start-bad: the start check passed a start that differs"; exit 1; \
	else echo "eco2-start-bad: the start check failed on a start that differs, as it must"; fi

# The layout's netlist against the release 1.1 RTL
.PHONY: eco2-equivalence

eco2-equivalence: $(ECO2_FLOW)/6_finish.odb $(ECO1_NETLIST)
	$(EQUIV) $(ECO2_DIR)/equivalence $(ECO2_FLOW)/6_final.v $(ECO1_SYNTH)/hints $(KIT_DIR) $(ECO1_RTL)

# Hand-off package of release 1.2, with the spare-cell list beside the other files
ECO2_VIEWS   := $(ECO2_DIR)/views
ECO2_HANDOFF := $(ECO2_DIR)/handoff
ECO2_VIEW_ENV = FLOW_DIR=$(ECO2_FLOW) THREADS=$(THREADS) NETLIST=$(NETLIST) SDC=$(SDC) KIT=$(KIT) VIEW_DIR=$(ECO2_VIEWS)

.PHONY: eco2-views eco2-handoff eco2-read-back eco2-pictures

eco2-views: $(ECO2_VIEWS)/$(TOP)_fast.lib $(ECO2_VIEWS)/$(TOP)_shift.sdc

$(ECO2_VIEWS)/$(TOP)_fast.lib: $(ECO2_FLOW)/6_finish.odb flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(ECO2_VIEWS) $(ECO2_FLOW)/reports/views
	for corner in slow fast; do \
	  $(ECO2_VIEW_ENV) VIEW_CORNER=$$corner $(PNR) -exit flow/views.tcl 2>&1 \
	    | tee $(ECO2_FLOW)/reports/views/views_$$corner.log > /dev/null \
	    || { tail -n 30 $(ECO2_FLOW)/reports/views/views_$$corner.log; exit 1; }; \
	done
	@for file in $(subst $(VIEW_DIR),$(ECO2_VIEWS),$(VIEW_FILES)); do test -s $$file || { echo "views: $$file was not written"; exit 1; }; done

$(ECO2_VIEWS)/$(TOP)_shift.sdc: $(ECO2_FLOW)/6_finish.odb flow/views.tcl $(FLOW_COMMON) constraints/shift.sdc
	@mkdir -p $(ECO2_VIEWS) $(ECO2_FLOW)/reports/views
	$(ECO2_VIEW_ENV) VIEW_CORNER=slow VIEW_MODE=shift $(PNR) -exit flow/views.tcl 2>&1 \
	  | tee $(ECO2_FLOW)/reports/views/views_shift.log > /dev/null \
	  || { tail -n 30 $(ECO2_FLOW)/reports/views/views_shift.log; exit 1; }
	@test -s $@ || { echo "views: $@ was not written"; exit 1; }

eco2-handoff: eco2-views
	FLOW_DIR=$(ECO2_FLOW) VIEW_DIR=$(ECO2_VIEWS) RELEASE=1.2 HANDOFF_TARGET="make $@" \
	  CHAINS_REPORT=$(ECO2_FLOW)/reports/eco2_finish/scan_chains.txt CHAINS_LOG=$(ECO2_FLOW)/logs/eco2_finish.log \
	  FINISH_LOG=$(ECO2_FLOW)/logs/eco2_finish.log SPARE_LIST=$(ECO2_FLOW)/spare_cells.tsv \
	  scripts/handoff.sh $(ECO2_HANDOFF)

eco2-read-back: eco2-handoff
	READ_BACK_DIR=$(ECO2_DIR)/read_back THREADS=$(THREADS) scripts/read_back.sh $(ECO2_HANDOFF)

# Pictures for runs/: the whole block with the clusters marked, and one cluster with its tie net.
# Marks and labels exist only in the GUI, so those pictures are drawn there, off screen.
MARKED_PICTURE = QT_QPA_PLATFORM=offscreen KIT=$(KIT) \
  openroad -gui -no_init -no_splash -no_settings -exit scripts/marked_picture.tcl
ECO2_PICTURE = QT_QPA_PLATFORM=offscreen KIT=$(KIT) DEF=$(ECO2_FLOW)/6_finish.def \
  openroad -no_init -no_splash -exit scripts/layout_picture.tcl >> $(ECO2_FLOW)/logs/pictures.log 2>&1 \
  || { tail -n 20 $(ECO2_FLOW)/logs/pictures.log; exit 1; }
SPARE_PICTURE_CLUSTER ?= 100

eco2-pictures: $(ECO2_FLOW)/6_finish.odb
	rm -f $(ECO2_FLOW)/logs/pictures.log
	DEF=$(ECO2_FLOW)/6_finish.def IMAGE=runs/eco2_layout.png IMAGE_WIDTH=1200 GROUPS_OF='^spare_([0-9]+)_' \
	  $(MARKED_PICTURE) >> $(ECO2_FLOW)/logs/pictures.log 2>&1 || { tail -n 20 $(ECO2_FLOW)/logs/pictures.log; exit 1; }
	awk -F'\t' -v c=$(SPARE_PICTURE_CLUSTER) 'NR > 1 && $$3 == c { print "spare_" c "_tie_low" }' \
	  $(ECO2_FLOW)/spare_cells.tsv | sort -u > $(ECO2_FLOW)/reports/eco2/picture_nets.txt
	IMAGE=runs/eco2_cluster.png IMAGE_WIDTH=1000 \
	  AREA="$$(awk -F'\t' -v c=$(SPARE_PICTURE_CLUSTER) 'NR > 1 && $$3 == c { if (!n++) { a = b = $$4; d = e = $$5 } \
	    if ($$4 < a) a = $$4; if ($$4 > b) b = $$4; if ($$5 < d) d = $$5; if ($$5 > e) e = $$5 } \
	    END { printf "%d %d %d %d", a - 25, d - 20, b + 35, e + 23 }' $(ECO2_FLOW)/spare_cells.tsv)" \
	  WIRES_OF=$(ECO2_FLOW)/reports/eco2/picture_nets.txt $(ECO2_PICTURE)

# The new configuration's lock and design checks
.PHONY: eco2-signoff-ci
ECO2_SIGNOFF = signoff run $(ECO2_CONFIG) -j $(SIGNOFF_CORES) -D flow=$(FLOW_DIR) -D eco1=$(ECO1_FLOW) -D eco2=$(ECO2_FLOW) $(SIGNOFF_FLAGS)

eco2-signoff-ci: $(POWER_SOURCES) $(ECO1_SRC)/sources.sha256
	$(ECO2_SIGNOFF) --only lock,design --out build/signoff/eco2_ci

# METAL FIX (RELEASE 1.3)
# The fix of the fabric reset's cut transfers on the spare cells of release 1.2. The RTL and
# bench patches in eco/release_1_3 are applied to a copy of the release 1.1 sources, and the
# layout stage rewires spares of the 1.2 finished database once its checksums match.
ECO3_NAME        := $(TOP)_eco3
ECO3_CONFIG      := signoff/$(ECO3_NAME).toml
ECO3_DESIGN      := eco/release_1_3/design.json
ECO3_DIR         := build/eco3
ECO3_SRC         := $(ECO3_DIR)/src
ECO3_PATCHES     := $(sort $(wildcard eco/release_1_3/*.patch))
ECO3_RTL         := $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(RTL))
ECO3_SYNTH       := $(ECO3_DIR)/synth
ECO3_NETLIST     := $(ECO3_SYNTH)/$(TOP).v
ECO3_FLOW        := $(ECO3_DIR)/flow
ECO3_START       := eco/release_1_2.sha256
ECO3_CONNECTIONS ?= eco/release_1_3/connections.tsv
eco3_field        = $(shell python3 -c 'import json,sys; v=eval("d" + sys.argv[1], {"d": json.load(open("$(ECO3_DESIGN)"))}); print(v if isinstance(v, str) else " ".join(v))' '$(1)')

.PHONY: eco3-src eco3-synth eco3-bench eco3 eco3-connections eco3-trial eco3-masks eco3-masks-bad eco3-start-bad eco3-equivalence eco3-reach \
        eco3-views eco3-handoff eco3-read-back eco3-pictures eco3-signoff-ci eco3-mutants

$(eval $(call content_stamp,eco3_src,$(ECO1_SRC)/sources.sha256 $(ECO3_PATCHES)))

eco3-src: $(ECO3_SRC)/sources.sha256

$(ECO3_SRC)/sources.sha256: $(STAMPS)/eco3_src.sha256
	rm -rf $(ECO3_SRC)
	@mkdir -p $(ECO3_SRC)
	cd $(ECO1_SRC) && cp -r rtl tb model tests $(CURDIR)/$(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do \
	  patch -d $(ECO3_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch > $(ECO3_SRC)/patch.log 2>&1 \
	    || { cat $(ECO3_SRC)/patch.log; echo "eco3: $$patch does not apply"; exit 1; }; \
	  ! grep -q -E "offset|fuzz" $(ECO3_SRC)/patch.log || { cat $(ECO3_SRC)/patch.log; echo "eco3: $$patch applies only loosely"; exit 1; }; \
	done
	cd $(ECO3_SRC) && find rtl tb model tests -type f | sort | xargs sha256sum > sources.sha256

$(eval $(call content_stamp,eco3_synth,$(ECO3_SRC)/sources.sha256 $(CONSTRAINTS) tools/synth.tcl $(KIT_DIR)/manifest.sha256))

eco3-synth: $(ECO3_NETLIST)

$(ECO3_NETLIST): $(STAMPS)/eco3_synth.sha256
	@mkdir -p $(ECO3_SYNTH)
	rm -rf $(ECO3_SYNTH)/hints
	KIT=$(KIT) SDC=$(SDC) RTL="$(ECO3_RTL)" SYNTH_DIR=$(ECO3_SYNTH) THREADS=$(SYNTH_THREADS) \
	  $(SYNTH_FLAT) > $(ECO3_SYNTH)/flat.log 2>&1 || { tail -n 20 $(ECO3_SYNTH)/flat.log; exit 1; }
	scripts/check_no_512.sh $@

# Each run of the fix's bench on the patched copy, in the four-state simulator
eco3-bench: $(KIT_DIR)/manifest.sha256 $(ECO3_SRC)/sources.sha256
	@mkdir -p $(ECO3_DIR)/bench
	@python3 -c 'import json; [print(p) for p in json.load(open("$(ECO3_DESIGN)"))["bench"]["plusargs"]]' > $(ECO3_DIR)/bench/runs.txt
	@failed=0; while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',='); \
	  log=$(ECO3_DIR)/bench/$$name.log; start=$$(date +%s); \
	  if $(SIM_RUN) $(call eco3_field,["bench"]["files"]) $(call eco3_field,["files"]) --top $(call eco3_field,["bench"]["top"]) $$plusargs > $$log 2>&1 \
	     && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "eco3 bench $$plusargs: pass ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    echo "eco3 bench $$plusargs: FAIL ($$(( $$(date +%s) - start )) s), see $$log"; failed=1; \
	  fi; \
	done < $(ECO3_DIR)/bench/runs.txt; exit $$failed

# The choice of spares, made again from the 1.2 layout, must equal the committed table
SPARE_PICK = python3 scripts/spare_pick.py --def $(ECO2_FLOW)/6_finish.def $(SPARE_LEFS) \
  --spares $(ECO2_FLOW)/spare_cells.tsv --fix eco/release_1_3/fix.tsv \
  --chains $(ECO2_FLOW)/reports/eco2_finish/scan_chains.txt

eco3-connections: $(ECO2_FLOW)/6_finish.odb
	@mkdir -p $(ECO3_DIR)
	$(SPARE_PICK) --out $(ECO3_DIR)/connections.tsv | tee $(ECO3_DIR)/spare_pick.txt
	diff eco/release_1_3/connections.tsv $(ECO3_DIR)/connections.tsv

# Rewiring of the spares on the start, with the touched nets' wires removed
ECO3_ENV = FLOW_DIR=$(ECO3_FLOW) START_DIR=$(ECO2_FLOW) THREADS=$(THREADS) NETLIST=$(NETLIST) SDC=$(SDC) KIT=$(KIT) \
  CONNECTIONS=$(ECO3_CONNECTIONS)

$(eval $(call content_stamp,eco3_layout,flow/eco3.tcl flow/eco3_common.tcl flow/eco2_common.tcl $(FLOW_COMMON) $(CONSTRAINTS) \
  $(KIT_DIR)/manifest.sha256 $(ECO3_START) $(ECO3_CONNECTIONS) $(ECO2_FLOW)/6_finish.def $(ECO2_FLOW)/6_final.v))

eco3: $(ECO3_FLOW)/6_finish.odb

$(ECO3_FLOW)/eco3_placed.odb: $(STAMPS)/eco3_layout.sha256 $(ECO2_FLOW)/6_finish.odb
	scripts/check_start.sh $(ECO3_START) $(ECO2_FLOW)
	@mkdir -p $(ECO3_FLOW)/logs $(ECO3_FLOW)/reports/eco3
	$(ECO3_ENV) $(PNR) -exit flow/eco3.tcl 2>&1 | tee $(ECO3_FLOW)/logs/eco3.log > /dev/null \
	  || { tail -n 30 $(ECO3_FLOW)/logs/eco3.log; exit 1; }

# The touched nets routed with every other wire held
$(ECO3_FLOW)/eco3_routed.def: $(ECO3_FLOW)/eco3_placed.odb flow/eco3_route.tcl
	$(ECO3_ENV) $(PNR) -exit flow/eco3_route.tcl 2>&1 | tee $(ECO3_FLOW)/logs/eco3_route.log > /dev/null \
	  || { tail -n 30 $(ECO3_FLOW)/logs/eco3_route.log; exit 1; }

$(ECO3_FLOW)/eco3_spliced.def: $(ECO3_FLOW)/eco3_routed.def scripts/def_splice.py
	python3 scripts/def_splice.py $(ECO3_FLOW)/eco3_placed.def $< $(ECO3_FLOW)/reports/eco3/touched_nets.txt $@

# Checks, extraction, timing, clocks, the scan chain report, the drive of the touched nets and
# the GDS
$(ECO3_FLOW)/6_finish.odb: $(ECO3_FLOW)/eco3_spliced.def flow/eco3_finish.tcl flow/eco3_common.tcl
	$(ECO3_ENV) $(PNR) -exit flow/eco3_finish.tcl 2>&1 | tee $(ECO3_FLOW)/logs/eco3_finish.log > /dev/null \
	  || { tail -n 30 $(ECO3_FLOW)/logs/eco3_finish.log; exit 1; }
	@test -f $(ECO3_FLOW)/6_finish.def -a -f $(ECO3_FLOW)/6_final.gds || { echo "eco3 wrote no DEF or GDS"; exit 1; }
	cp $(ECO3_FLOW)/reports/eco3/spare_cells.tsv $(ECO3_FLOW)/spare_cells.tsv

$(ECO3_FLOW)/6_finish.v: $(ECO3_FLOW)/6_finish.odb
	KIT=$(KIT) DEF=$(ECO3_FLOW)/6_finish.def NETLIST_OUT=$@ $(PNR) -exit scripts/netlist_from_def.tcl \
	  > $(ECO3_FLOW)/logs/6_finish_netlist.log 2>&1 || { tail -n 20 $(ECO3_FLOW)/logs/6_finish_netlist.log; exit 1; }
	scripts/check_no_512.sh $@

# Layout trial of one rewired spare, through the same stage scripts into a folder of its own
ECO3_TRIAL := $(ECO3_DIR)/trial

eco3-trial: $(ECO2_FLOW)/6_finish.odb
	scripts/check_start.sh $(ECO3_START) $(ECO2_FLOW)
	rm -rf $(ECO3_TRIAL)
	@mkdir -p $(ECO3_TRIAL)/logs
	$(ECO3_ENV) FLOW_DIR=$(ECO3_TRIAL) CONNECTIONS=eco/release_1_3/trial_connections.tsv \
	  $(PNR) -exit flow/eco3.tcl > $(ECO3_TRIAL)/logs/eco3.log 2>&1 || { tail -n 30 $(ECO3_TRIAL)/logs/eco3.log; exit 1; }
	$(ECO3_ENV) FLOW_DIR=$(ECO3_TRIAL) $(PNR) -exit flow/eco3_route.tcl > $(ECO3_TRIAL)/logs/eco3_route.log 2>&1 \
	  || { tail -n 30 $(ECO3_TRIAL)/logs/eco3_route.log; exit 1; }
	python3 scripts/def_splice.py $(ECO3_TRIAL)/eco3_placed.def $(ECO3_TRIAL)/eco3_routed.def \
	  $(ECO3_TRIAL)/reports/eco3/touched_nets.txt $(ECO3_TRIAL)/eco3_spliced.def
	$(ECO3_ENV) FLOW_DIR=$(ECO3_TRIAL) $(PNR) -exit flow/eco3_finish.tcl > $(ECO3_TRIAL)/logs/eco3_finish.log 2>&1 \
	  || { tail -n 30 $(ECO3_TRIAL)/logs/eco3_finish.log; exit 1; }

# The start check on a copy of the 1.2 start whose DEF differs by one line
eco3-start-bad: $(ECO2_FLOW)/6_finish.odb
	rm -rf $(ECO3_DIR)/start_bad
	@mkdir -p $(ECO3_DIR)/start_bad
	cp $(ECO2_FLOW)/6_finish.def $(ECO2_FLOW)/6_final.v $(ECO3_DIR)/start_bad/
	echo "# a line that the release does not have" >> $(ECO3_DIR)/start_bad/6_finish.def
	@if scripts/check_start.sh $(ECO3_START) $(ECO3_DIR)/start_bad; then \
	  echo "eco3-start-bad: the start check passed a start that differs"; exit 1; \
	else echo "eco3-start-bad: the start check failed on a start that differs, as it must"; fi

# The fixed layout's netlist against the release 1.3 RTL
eco3-equivalence: $(ECO3_FLOW)/6_finish.odb $(ECO3_NETLIST)
	$(EQUIV) $(ECO3_DIR)/equivalence $(ECO3_FLOW)/6_final.v $(ECO3_SYNTH)/hints $(KIT_DIR) $(ECO3_RTL)

# The base layers of the 1.3 GDS against those of 1.2, and, as the case that must fail, those of
# 1.2 against 1.1, where the spare cells were added
eco3-masks: $(ECO3_FLOW)/6_finish.odb
	$(PYTHON_EXE) scripts/mask_xor.py $(ECO2_FLOW)/6_final.gds $(ECO3_FLOW)/6_final.gds --top $(TOP) \
	  | tee $(ECO3_FLOW)/reports/eco3_finish/mask_xor.txt

eco3-masks-bad: $(ECO2_FLOW)/6_finish.odb
	@mkdir -p $(ECO3_DIR)/masks_bad
	@if $(PYTHON_EXE) scripts/mask_xor.py $(ECO1_FLOW)/6_final.gds $(ECO2_FLOW)/6_final.gds --top $(TOP) \
	     > $(ECO3_DIR)/masks_bad/mask_xor.txt; then \
	  cat $(ECO3_DIR)/masks_bad/mask_xor.txt; echo "eco3-masks-bad: the mask comparison passed layouts that differ"; exit 1; \
	else cat $(ECO3_DIR)/masks_bad/mask_xor.txt; echo "eco3-masks-bad: the mask comparison failed on layouts that differ, as it must"; fi

# Reach of the spares still free, reported for the next fix
eco3-reach: $(ECO3_FLOW)/6_finish.odb
	python3 scripts/spare_reach.py --def $(ECO3_FLOW)/6_finish.def $(SPARE_LEFS) $(SPARE_REACH) \
	  --used $(ECO3_FLOW)/spare_cells.tsv --report $(ECO3_FLOW)/reports/eco3_finish/reach_free.txt \
	  || echo "eco3-reach: the free spares leave cells beyond the reach (reported, see the plan)"

# Hand-off package of release 1.3, with the spare-cell list marking each spare used or free
ECO3_VIEWS    := $(ECO3_DIR)/views
ECO3_HANDOFF  := $(ECO3_DIR)/handoff
ECO3_VIEW_ENV  = FLOW_DIR=$(ECO3_FLOW) THREADS=$(THREADS) NETLIST=$(NETLIST) SDC=$(SDC) KIT=$(KIT) VIEW_DIR=$(ECO3_VIEWS)

eco3-views: $(ECO3_VIEWS)/$(TOP)_fast.lib $(ECO3_VIEWS)/$(TOP)_shift.sdc

$(ECO3_VIEWS)/$(TOP)_fast.lib: $(ECO3_FLOW)/6_finish.odb flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(ECO3_VIEWS) $(ECO3_FLOW)/reports/views
	for corner in slow fast; do \
	  $(ECO3_VIEW_ENV) VIEW_CORNER=$$corner $(PNR) -exit flow/views.tcl 2>&1 \
	    | tee $(ECO3_FLOW)/reports/views/views_$$corner.log > /dev/null \
	    || { tail -n 30 $(ECO3_FLOW)/reports/views/views_$$corner.log; exit 1; }; \
	done
	@for file in $(subst $(VIEW_DIR),$(ECO3_VIEWS),$(VIEW_FILES)); do test -s $$file || { echo "views: $$file was not written"; exit 1; }; done

$(ECO3_VIEWS)/$(TOP)_shift.sdc: $(ECO3_FLOW)/6_finish.odb flow/views.tcl $(FLOW_COMMON) constraints/shift.sdc
	@mkdir -p $(ECO3_VIEWS) $(ECO3_FLOW)/reports/views
	$(ECO3_VIEW_ENV) VIEW_CORNER=slow VIEW_MODE=shift $(PNR) -exit flow/views.tcl 2>&1 \
	  | tee $(ECO3_FLOW)/reports/views/views_shift.log > /dev/null \
	  || { tail -n 30 $(ECO3_FLOW)/reports/views/views_shift.log; exit 1; }
	@test -s $@ || { echo "views: $@ was not written"; exit 1; }

eco3-handoff: eco3-views
	FLOW_DIR=$(ECO3_FLOW) VIEW_DIR=$(ECO3_VIEWS) RELEASE=1.3 HANDOFF_TARGET="make $@" \
	  CHAINS_REPORT=$(ECO3_FLOW)/reports/eco3_finish/scan_chains.txt CHAINS_LOG=$(ECO3_FLOW)/logs/eco3_finish.log \
	  FINISH_LOG=$(ECO3_FLOW)/logs/eco3_finish.log SPARE_LIST=$(ECO3_FLOW)/spare_cells.tsv \
	  scripts/handoff.sh $(ECO3_HANDOFF)

eco3-read-back: eco3-handoff
	READ_BACK_DIR=$(ECO3_DIR)/read_back THREADS=$(THREADS) scripts/read_back.sh $(ECO3_HANDOFF)

# Picture of the fix region for runs/: the used spares filled and named, with the wires of the
# rerouted nets
ECO3_PICTURE_AREA ?= 0 220 200 1220

eco3-pictures: $(ECO3_FLOW)/6_finish.odb
	awk -F'\t' '$$1 ~ /^spare_/ { print $$1 }' $(ECO3_CONNECTIONS) > $(ECO3_FLOW)/reports/eco3/picture_cells.txt
	DEF=$(ECO3_FLOW)/6_finish.def IMAGE=runs/eco3_fix.png IMAGE_WIDTH=400 AREA="$(ECO3_PICTURE_AREA)" \
	  FILLED_CELLS=$(ECO3_FLOW)/reports/eco3/picture_cells.txt WIRES_OF=$(ECO3_FLOW)/reports/eco3/touched_nets.txt \
	  $(MARKED_PICTURE) > $(ECO3_FLOW)/logs/pictures.log 2>&1 || { tail -n 20 $(ECO3_FLOW)/logs/pictures.log; exit 1; }

# The fix's configuration: lock, design and bench in CI, mutants on their own
ECO3_SIGNOFF = signoff run $(ECO3_CONFIG) -j $(SIGNOFF_CORES) -D flow=$(FLOW_DIR) -D eco1=$(ECO1_FLOW) -D eco2=$(ECO2_FLOW) \
  -D eco3=$(ECO3_FLOW) $(SIGNOFF_FLAGS)

eco3-signoff-ci: $(POWER_SOURCES) $(ECO3_SRC)/sources.sha256
	$(ECO3_SIGNOFF) --only lock,design,bench --out build/signoff/eco3_ci

eco3-mutants: $(POWER_SOURCES) $(ECO3_SRC)/sources.sha256
	$(ECO3_SIGNOFF) --only mutants,coverage --out build/signoff/eco3_mutants

# SPEED GRADE 98.304 MHZ (RELEASE 2.0)
# A new netlist and layout of the release 1.3 function with core_clk at 10.172 ns, closed from the
# RTL on the outline, pins and macro places of 1.x. The sources are a copy of the release 1.3
# sources with the patches in eco/release_2_0 applied, and the layout runs the stage scripts of
# 1.x with GRADE=fast, which selects the grade's SDCs, slack targets and area guard.
FAST_NAME     := $(TOP)_fast
FAST_CONFIG   := signoff/$(FAST_NAME).toml
FAST_DESIGN   := eco/release_2_0/design.json
FAST_DIR      := build/fast
FAST_SRC      := $(FAST_DIR)/src
FAST_PATCHES  := $(sort $(wildcard eco/release_2_0/*.patch))
FAST_RTL      := $(patsubst rtl/%,$(FAST_SRC)/rtl/%,$(RTL))
FAST_SYNTH    := $(FAST_DIR)/synth
FAST_NETLIST  := $(FAST_SYNTH)/$(TOP).v
FAST_SDC      := constraints/func_fast.sdc
FAST_FLOW     := $(FAST_DIR)/flow
FAST_ENV       = FLOW_DIR=$(FAST_FLOW) THREADS=$(THREADS) NETLIST=$(FAST_NETLIST) SDC=$(FAST_SDC) KIT=$(KIT) GRADE=fast
fast_field     = $(shell python3 -c 'import json,sys; v=eval("d" + sys.argv[1], {"d": json.load(open("$(FAST_DESIGN)"))}); print(v if isinstance(v, str) else " ".join(v))' '$(1)')

.PHONY: fast-src fast-synth fast-floorplan fast-place fast-cts fast-route fast-finish fast-bench

$(eval $(call content_stamp,fast_src,$(ECO3_SRC)/sources.sha256 $(FAST_PATCHES)))

fast-src: $(FAST_SRC)/sources.sha256

$(FAST_SRC)/sources.sha256: $(STAMPS)/fast_src.sha256
	rm -rf $(FAST_SRC)
	@mkdir -p $(FAST_SRC)
	cd $(ECO3_SRC) && cp -r rtl tb model tests $(CURDIR)/$(FAST_SRC)/
	for patch in $(FAST_PATCHES); do \
	  patch -d $(FAST_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch > $(FAST_SRC)/patch.log 2>&1 \
	    || { cat $(FAST_SRC)/patch.log; echo "fast: $$patch does not apply"; exit 1; }; \
	  ! grep -q -E "offset|fuzz" $(FAST_SRC)/patch.log || { cat $(FAST_SRC)/patch.log; echo "fast: $$patch applies only loosely"; exit 1; }; \
	done
	cd $(FAST_SRC) && find rtl tb model tests -type f | sort | xargs sha256sum > sources.sha256

$(eval $(call content_stamp,fast_synth,$(FAST_SRC)/sources.sha256 $(CONSTRAINTS) tools/synth.tcl tools/cells_by_unit.tcl $(KIT_DIR)/manifest.sha256))

fast-synth: $(FAST_NETLIST)

# The flat netlist for the layout, and a pass that keeps the units for the area by unit
$(FAST_NETLIST): $(STAMPS)/fast_synth.sha256
	@mkdir -p $(FAST_SYNTH)
	rm -rf $(FAST_SYNTH)/hints $(FAST_SYNTH)/units
	KIT=$(KIT) SDC=$(FAST_SDC) RTL="$(FAST_RTL)" SYNTH_DIR=$(FAST_SYNTH) THREADS=$(SYNTH_THREADS) \
	  $(SYNTH_FLAT) > $(FAST_SYNTH)/flat.log 2>&1 || { tail -n 20 $(FAST_SYNTH)/flat.log; exit 1; }
	KIT=$(KIT) SDC=$(FAST_SDC) RTL="$(FAST_RTL)" SYNTH_DIR=$(FAST_SYNTH) THREADS=$(SYNTH_THREADS) \
	  $(SYNTH_UNITS) > $(FAST_SYNTH)/units.log 2>&1 || { tail -n 20 $(FAST_SYNTH)/units.log; exit 1; }
	$(UNIT_TABLE) $(TOP) $(FAST_SYNTH)/units/usage.txt $(FAST_SYNTH)/units/$(TOP).v $(FAST_SYNTH)/cells_by_unit.txt
	scripts/check_no_512.sh $@

# Each run of the grade's bench on the copy, in the four-state simulator. The bench runs at
# 12.207 ns unless told otherwise, so every run gets the periods of the grade's clocks, core_clk
# first as in design.json.
FAST_BENCH_PERIODS = $(shell python3 -c 'import json; c = json.load(open("$(FAST_DESIGN)"))["clocks"]; print("+period_ns=%s +fabric_period_ns=%s" % (c[0]["period_ns"], c[1]["period_ns"]))')

fast-bench: $(KIT_DIR)/manifest.sha256 $(FAST_SRC)/sources.sha256
	@test -n "$(FAST_BENCH_PERIODS)" || { echo "fast-bench: no clock periods in $(FAST_DESIGN)"; exit 1; }
	@mkdir -p $(FAST_DIR)/bench
	@python3 -c 'import json; [print(p) for p in json.load(open("$(FAST_DESIGN)"))["bench"]["plusargs"]]' > $(FAST_DIR)/bench/runs.txt
	@failed=0; while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',='); \
	  log=$(FAST_DIR)/bench/$$name.log; start=$$(date +%s); \
	  if $(SIM_RUN) $(call fast_field,["bench"]["files"]) $(call fast_field,["files"]) --top $(call fast_field,["bench"]["top"]) $$plusargs $(FAST_BENCH_PERIODS) > $$log 2>&1 \
	     && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "fast bench $$plusargs: pass ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    echo "fast bench $$plusargs: FAIL ($$(( $$(date +%s) - start )) s), see $$log"; failed=1; \
	  fi; \
	done < $(FAST_DIR)/bench/runs.txt; exit $$failed

# Four-state reset check at the grade's core period, on the RTL copy and on a layout netlist
FAST_FINAL_NETLIST ?= $(FAST_FLOW)/6_finish.v

.PHONY: fast-reset-x fast-reset-x-final

fast-reset-x: $(KIT_DIR)/manifest.sha256 $(FAST_SRC)/sources.sha256
	SIM="$(SIM_RUN)" DESIGN=$(FAST_DESIGN) RESET_X_DIR=$(FAST_DIR)/checks/reset_x scripts/run_reset_x.sh

fast-reset-x-final: $(KIT_DIR)/manifest.sha256 $(FAST_FINAL_NETLIST)
	SIM="$(SIM_RUN)" DESIGN=$(FAST_DESIGN) RESET_X_DIR=$(FAST_DIR)/checks/reset_x_final scripts/run_reset_x.sh $(FAST_FINAL_NETLIST)

# Layout stages, each from the checkpoint before it, as for 1.x
fast_start_1_floorplan := $(FAST_NETLIST)
fast_start_2_pdn       := $(FAST_FLOW)/1_floorplan.odb
fast_start_3_gpl       := $(FAST_FLOW)/2_pdn.odb
fast_start_3_place     := $(FAST_FLOW)/3_gpl.odb
fast_start_4_cts       := $(FAST_FLOW)/3_place.odb
fast_start_5_route     := $(FAST_FLOW)/4_cts.odb
fast_start_6_finish    := $(FAST_FLOW)/5_route.odb

define fast_stage
$(eval $(call content_stamp,fast_$(1),flow/$(1).tcl $(FLOW_COMMON) $(CONSTRAINTS) $(KIT_DIR)/manifest.sha256 $(fast_start_$(1))))

$(FAST_FLOW)/$(1).odb: $(STAMPS)/fast_$(1).sha256
	@mkdir -p $(FAST_FLOW)/logs $(FAST_FLOW)/reports/$(1)
	$(FAST_ENV) $(PNR) -exit flow/$(1).tcl 2>&1 | tee $(FAST_FLOW)/logs/$(1).log > /dev/null \
	  || { tail -n 30 $(FAST_FLOW)/logs/$(1).log; exit 1; }
	@test -f $(FAST_FLOW)/$(1).def || { echo "$(1) wrote no DEF"; exit 1; }
	@touch $$@
endef
$(foreach stage,$(STAGES),$(eval $(call fast_stage,$(stage))))

fast-floorplan: $(FAST_FLOW)/1_floorplan.odb
fast-place:     $(FAST_FLOW)/3_place.odb
fast-cts:       $(FAST_FLOW)/4_cts.odb
fast-route:     $(FAST_FLOW)/5_route.odb
fast-finish:    $(FAST_FLOW)/6_finish.odb

# RESET ORDER AT THE DATA_OPEN GATE
# With preset and clear arcs, the fabric reset must reach the data_open gate before any hready
# rise that it causes through the slave's clears, at ss and ff. The layout is read as it stands
# and not built here. The bad case adds 10 ns to the wire into the gate's reset pin and passes
# only if the check fails on the order.
FAST_ORDER_FLOW ?= $(FAST_FLOW)
FAST_ORDER_SDC  ?= $(FAST_SDC)
FAST_ORDER_DIR  := $(FAST_DIR)/checks/reset_order
FAST_ORDER_BAD  := $(FAST_DIR)/checks/reset_order_bad
FAST_ORDER_ENV   = KIT=$(KIT) LAYOUT=$(FAST_ORDER_FLOW)/6_finish.odb SPEF=$(FAST_ORDER_FLOW)/6_final SDC=$(FAST_ORDER_SDC)

.PHONY: fast-reset-order fast-reset-order-bad

fast-reset-order:
	@mkdir -p $(FAST_ORDER_DIR)
	$(FAST_ORDER_ENV) REPORT=$(FAST_ORDER_DIR)/reset_order.txt $(PNR) -exit scripts/reset_order.tcl \
	  > $(FAST_ORDER_DIR)/reset_order.log 2>&1 || { tail -n 20 $(FAST_ORDER_DIR)/reset_order.log; exit 1; }
	@grep "^reset_order: " $(FAST_ORDER_DIR)/reset_order.log

fast-reset-order-bad:
	@mkdir -p $(FAST_ORDER_BAD)
	@if $(FAST_ORDER_ENV) ORDER_EXTRA=scripts/reset_order_late.tcl REPORT=$(FAST_ORDER_BAD)/reset_order.txt \
	     $(PNR) -exit scripts/reset_order.tcl > $(FAST_ORDER_BAD)/reset_order.log 2>&1; then \
	  echo "fast-reset-order-bad: the order check passed a reset that arrives late"; exit 1; \
	elif grep "^reset_order: FAIL the fabric reset reaches the data_open gate" $(FAST_ORDER_BAD)/reset_order.log; then \
	  echo "fast-reset-order-bad: the order check failed on a late reset, as it must"; \
	else tail -n 20 $(FAST_ORDER_BAD)/reset_order.log; echo "fast-reset-order-bad: the order check failed for another reason"; exit 1; fi

$(FAST_FLOW)/6_finish.def $(FAST_FLOW)/6_final.v $(FAST_FLOW)/6_final_slow.spef $(FAST_FLOW)/6_final_fast.spef: $(FAST_FLOW)/6_finish.odb
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

$(FAST_FLOW)/6_finish.v: $(FAST_FLOW)/6_finish.odb
	KIT=$(KIT) DEF=$(FAST_FLOW)/6_finish.def NETLIST_OUT=$@ $(PNR) -exit scripts/netlist_from_def.tcl \
	  > $(FAST_FLOW)/logs/6_finish_netlist.log 2>&1 || { tail -n 20 $(FAST_FLOW)/logs/6_finish_netlist.log; exit 1; }
	scripts/check_no_512.sh $@

# DROP-IN REFERENCE
# The grade's sign-off compares ports, pins, pin order and outline with the release 1.3 layout,
# which make rebuilds from the 1.0 sources. That start must carry the 1.3 release checksums, and
# the check must fail on a start that differs by one line.
FAST_START := eco/release_1_3.sha256

.PHONY: fast-start fast-start-bad

fast-start: $(ECO3_FLOW)/6_finish.odb
	scripts/check_start.sh $(FAST_START) $(ECO3_FLOW)

fast-start-bad: $(ECO3_FLOW)/6_finish.odb
	rm -rf $(FAST_DIR)/start_bad
	@mkdir -p $(FAST_DIR)/start_bad
	cp $(ECO3_FLOW)/6_finish.def $(ECO3_FLOW)/6_final.v $(FAST_DIR)/start_bad/
	echo "# a line that the release does not have" >> $(FAST_DIR)/start_bad/6_finish.def
	@if scripts/check_start.sh $(FAST_START) $(FAST_DIR)/start_bad; then \
	  echo "fast-start-bad: the start check passed a start that differs"; exit 1; \
	else echo "fast-start-bad: the start check failed on a start that differs, as it must"; fi

# Feed points of the grade's power grid, as for 1.x
FAST_POWER_SOURCES := $(FAST_FLOW)/power_sources.toml

$(FAST_POWER_SOURCES): $(FAST_FLOW)/2_pdn.odb
	@mkdir -p $(dir $@)
	{ echo "[power]"; grep '^sources\.' $(FAST_FLOW)/reports/2_pdn/power_sources.txt; } > $@.new
	@grep -q '^sources\.vccd1 = ' $@.new && grep -q '^sources\.vssd1 = ' $@.new \
	  || { echo "no feed points for vccd1 and vssd1 in the power grid report"; exit 1; }
	mv $@.new $@

# The grade's configuration
FAST_SIGNOFF = signoff run $(FAST_CONFIG) -j $(SIGNOFF_CORES) -D flow=$(FLOW_DIR) -D eco1=$(ECO1_FLOW) -D eco2=$(ECO2_FLOW) \
  -D eco3=$(ECO3_FLOW) -D fast=$(FAST_FLOW) -D layout=$(FAST_FINAL_FLOW) $(SIGNOFF_FLAGS)

.PHONY: fast-signoff-ci

fast-signoff-ci: $(FAST_POWER_SOURCES) $(FAST_SRC)/sources.sha256
	$(FAST_SIGNOFF) --only lock,design,bench --out build/signoff/fast_ci


# SPARE CELLS OF THE 98.304 MHZ GRADE (RELEASE 2.0)
# Spare-cell clusters in the free sites of the grade's finished layout, placed and routed by a
# stage after the finish as in release 1.2. Every spare flop is on a free-running leaf, every
# tappable net has a spare buf_4 within the wire that its driver can still take, and the clusters
# of the fabric zone hold the mix twice. FAST_SPARES_START may name a copy of the start.
FAST_SPARES_DIR   := $(FAST_DIR)/spares
FAST_SPARES_START ?= $(FAST_FLOW)
FAST_SPARES_ENV    = FLOW_DIR=$(FAST_SPARES_DIR) START_DIR=$(FAST_SPARES_START) THREADS=$(THREADS) NETLIST=$(FAST_NETLIST) \
                     SDC=$(FAST_SDC) KIT=$(KIT) GRADE=fast PYTHON_EXE=$(PYTHON_EXE)
FAST_SPARES_REPORT := $(FAST_SPARES_DIR)/reports/fast_spares_finish

.PHONY: fast-spares fast-spares-reach fast-spares-reach-bad

$(eval $(call content_stamp,fast_spares_layout,flow/fast_spares.tcl flow/fast_spares_common.tcl flow/eco2_common.tcl \
  scripts/spare_drive.py scripts/spare_reach.py $(FLOW_COMMON) $(CONSTRAINTS) $(KIT_DIR)/manifest.sha256 \
  $(FAST_SPARES_START)/6_finish.def $(FAST_SPARES_START)/6_final_slow.spef))

fast-spares: $(FAST_SPARES_DIR)/6_finish.odb

# Clusters placed in free sites, with the tie nets and leaves to route
$(FAST_SPARES_DIR)/fast_spares_placed.odb: $(STAMPS)/fast_spares_layout.sha256 $(FAST_SPARES_START)/6_finish.odb
	rm -rf $(FAST_SPARES_DIR)
	@mkdir -p $(FAST_SPARES_DIR)/logs $(FAST_SPARES_DIR)/reports/fast_spares
	$(FAST_SPARES_ENV) $(PNR) -exit flow/fast_spares.tcl 2>&1 | tee $(FAST_SPARES_DIR)/logs/fast_spares.log > /dev/null \
	  || { tail -n 30 $(FAST_SPARES_DIR)/logs/fast_spares.log; exit 1; }

# The tie nets and leaves routed with every other wire held
$(FAST_SPARES_DIR)/fast_spares_routed.def: $(FAST_SPARES_DIR)/fast_spares_placed.odb flow/fast_spares_route.tcl
	$(FAST_SPARES_ENV) $(PNR) -exit flow/fast_spares_route.tcl 2>&1 | tee $(FAST_SPARES_DIR)/logs/fast_spares_route.log > /dev/null \
	  || { tail -n 30 $(FAST_SPARES_DIR)/logs/fast_spares_route.log; exit 1; }

$(FAST_SPARES_DIR)/fast_spares_spliced.def: $(FAST_SPARES_DIR)/fast_spares_routed.def scripts/def_splice.py
	python3 scripts/def_splice.py $(FAST_SPARES_DIR)/fast_spares_placed.def $< \
	  $(FAST_SPARES_DIR)/reports/fast_spares/touched_nets.txt $@

# Checks, extraction, timing against the start, clocks, the scan chain report, the drive table
# and the GDS
$(FAST_SPARES_DIR)/6_finish.odb: $(FAST_SPARES_DIR)/fast_spares_spliced.def flow/fast_spares_finish.tcl \
                                 flow/fast_spares_common.tcl flow/eco2_common.tcl flow/eco1_common.tcl
	$(FAST_SPARES_ENV) $(PNR) -exit flow/fast_spares_finish.tcl 2>&1 | tee $(FAST_SPARES_DIR)/logs/fast_spares_finish.log > /dev/null \
	  || { tail -n 30 $(FAST_SPARES_DIR)/logs/fast_spares_finish.log; exit 1; }
	@test -f $(FAST_SPARES_DIR)/6_finish.def -a -f $(FAST_SPARES_DIR)/6_final.gds || { echo "fast-spares wrote no DEF or GDS"; exit 1; }
	cp $(FAST_SPARES_DIR)/reports/fast_spares/spare_cells.tsv $(FAST_SPARES_DIR)/spare_cells.tsv

$(FAST_SPARES_DIR)/6_finish.def $(FAST_SPARES_DIR)/6_final.v $(FAST_SPARES_DIR)/spare_cells.tsv: $(FAST_SPARES_DIR)/6_finish.odb
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

$(FAST_SPARES_DIR)/6_finish.v: $(FAST_SPARES_DIR)/6_finish.odb
	KIT=$(KIT) DEF=$(FAST_SPARES_DIR)/6_finish.def NETLIST_OUT=$@ $(PNR) -exit scripts/netlist_from_def.tcl \
	  > $(FAST_SPARES_DIR)/logs/6_finish_netlist.log 2>&1 || { tail -n 20 $(FAST_SPARES_DIR)/logs/6_finish_netlist.log; exit 1; }
	scripts/check_no_512.sh $@

# Reach of every type of the mix from every logic cell, as for release 1.2, and the distance from
# every tappable net's driver to the nearest spare buf_4 against the net's own budget at
# ss_100C_1v60. Each bad case leaves out one cluster, on which its check must fail: a full cluster
# of the lanes for the reach, and a buffer beside a weak driver for the budget.
FAST_SPARE_DRIVE := python3 scripts/spare_drive.py check --liberty $(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                    --nets $(FAST_SPARES_REPORT)/drivers_after.tsv --not-tapped $(FAST_SPARES_DIR)/reports/fast_spares/untappable.txt \
                    $(SPARE_LEFS)
FAST_SPARE_REACH           := $(subst sdfrtp_1=950,sdfrtp_1=1050,$(SPARE_REACH))
FAST_SPARES_DROPPED        ?= 111
FAST_SPARES_DROPPED_BUFFER ?= 006

fast-spares-reach: $(FAST_SPARES_DIR)/6_finish.odb
	@failed=0; \
	python3 scripts/spare_reach.py --def $(FAST_SPARES_DIR)/6_finish.def $(SPARE_LEFS) $(FAST_SPARE_REACH) \
	  --report $(FAST_SPARES_REPORT)/reach.txt || failed=1; \
	$(FAST_SPARE_DRIVE) --def $(FAST_SPARES_DIR)/6_finish.def --report $(FAST_SPARES_REPORT)/drive.txt > /dev/null || failed=1; \
	head -n 2 $(FAST_SPARES_REPORT)/drive.txt; tail -n 1 $(FAST_SPARES_REPORT)/drive.txt; exit $$failed

fast-spares-reach-bad: $(FAST_SPARES_DIR)/6_finish.odb
	rm -rf $(FAST_DIR)/reach_bad
	@mkdir -p $(FAST_DIR)/reach_bad
	python3 scripts/def_drop_cluster.py $(FAST_SPARES_DIR)/6_finish.def $(FAST_SPARES_DROPPED) $(FAST_DIR)/reach_bad/reach.def
	python3 scripts/def_drop_cluster.py $(FAST_SPARES_DIR)/6_finish.def $(FAST_SPARES_DROPPED_BUFFER) $(FAST_DIR)/reach_bad/drive.def
	@failed=0; \
	if python3 scripts/spare_reach.py --def $(FAST_DIR)/reach_bad/reach.def $(SPARE_LEFS) $(FAST_SPARE_REACH) \
	     --report $(FAST_DIR)/reach_bad/reach.txt > /dev/null; then \
	  echo "fast-spares-reach-bad: the reach check passed a layout without cluster $(FAST_SPARES_DROPPED)"; failed=1; \
	else echo "fast-spares-reach-bad: the reach check failed without cluster $(FAST_SPARES_DROPPED), as it must"; fi; \
	if $(FAST_SPARE_DRIVE) --def $(FAST_DIR)/reach_bad/drive.def --report $(FAST_DIR)/reach_bad/drive.txt > /dev/null; then \
	  echo "fast-spares-reach-bad: the drive check passed a layout without cluster $(FAST_SPARES_DROPPED_BUFFER)"; failed=1; \
	else echo "fast-spares-reach-bad: the drive check failed without cluster $(FAST_SPARES_DROPPED_BUFFER), as it must"; fi; \
	exit $$failed

# HAND-OFF AND REVIEW CHECKS OF THE 98.304 MHZ GRADE (RELEASE 2.0)
# The grade's final layout is the spare-cell stage's folder. With FAST_FINAL_FLOW=$(FAST_FLOW) the
# targets take the finish stage's layout instead, which has no spare list and keeps its reports,
# logs and scan chain report elsewhere. Each of these locations can also be given on its own.
FAST_FINAL_FLOW ?= $(FAST_SPARES_DIR)
ifeq ($(FAST_FINAL_FLOW),$(FAST_FLOW))
FAST_FINAL_REPORTS ?= $(FAST_FLOW)/reports/6_finish
FAST_CLOCK_REPORT  ?= $(FAST_FINAL_REPORTS)/clock_report.txt
FAST_FINISH_LOG    ?= $(FAST_FLOW)/logs/6_finish.log
FAST_FINAL_CHAINS  ?= $(FAST_FLOW)/reports/3_gpl/scan_chains.txt
FAST_CHAINS_LOG    ?= $(FAST_FLOW)/logs/3_gpl.log
FAST_SPARE_LIST    ?=
else
FAST_FINAL_REPORTS ?= $(FAST_FINAL_FLOW)/reports/fast_spares_finish
FAST_CLOCK_REPORT  ?= $(FAST_FINAL_REPORTS)/clock_after.txt
FAST_FINISH_LOG    ?= $(FAST_FINAL_FLOW)/logs/fast_spares_finish.log
FAST_FINAL_CHAINS  ?= $(FAST_FINAL_REPORTS)/scan_chains.txt
FAST_CHAINS_LOG    ?= $(FAST_FINISH_LOG)
FAST_SPARE_LIST    ?= $(FAST_FINAL_FLOW)/spare_cells.tsv
endif

.PHONY: fast-views fast-handoff fast-read-back fast-arrival fast-arrival-bad fast-area fast-area-bad fast-picture

# Views at the grade's period, each corner in a session of its own as for 1.x
FAST_VIEWS     ?= $(FAST_DIR)/views
FAST_HANDOFF   ?= $(FAST_DIR)/handoff
FAST_READ_BACK ?= $(FAST_DIR)/read_back
FAST_VIEW_ENV   = FLOW_DIR=$(FAST_FINAL_FLOW) THREADS=$(THREADS) NETLIST=$(FAST_NETLIST) SDC=$(FAST_SDC) KIT=$(KIT) \
                  GRADE=fast VIEW_DIR=$(FAST_VIEWS)

fast-views: $(FAST_VIEWS)/$(TOP)_fast.lib $(FAST_VIEWS)/$(TOP)_shift.sdc

$(FAST_VIEWS)/$(TOP)_fast.lib: $(FAST_FINAL_FLOW)/6_finish.odb flow/views.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	@mkdir -p $(FAST_VIEWS) $(FAST_FINAL_FLOW)/reports/views
	for corner in slow fast; do \
	  $(FAST_VIEW_ENV) VIEW_CORNER=$$corner $(PNR) -exit flow/views.tcl 2>&1 \
	    | tee $(FAST_FINAL_FLOW)/reports/views/views_$$corner.log > /dev/null \
	    || { tail -n 30 $(FAST_FINAL_FLOW)/reports/views/views_$$corner.log; exit 1; }; \
	done
	@for file in $(subst $(VIEW_DIR),$(FAST_VIEWS),$(VIEW_FILES)); do test -s $$file || { echo "views: $$file was not written"; exit 1; }; done

$(FAST_VIEWS)/$(TOP)_shift.sdc: $(FAST_FINAL_FLOW)/6_finish.odb flow/views.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	@mkdir -p $(FAST_VIEWS) $(FAST_FINAL_FLOW)/reports/views
	$(FAST_VIEW_ENV) VIEW_CORNER=slow VIEW_MODE=shift $(PNR) -exit flow/views.tcl 2>&1 \
	  | tee $(FAST_FINAL_FLOW)/reports/views/views_shift.log > /dev/null \
	  || { tail -n 30 $(FAST_FINAL_FLOW)/reports/views/views_shift.log; exit 1; }
	@test -s $@ || { echo "views: $@ was not written"; exit 1; }

# Hand-off package of release 2.0, with the spare-cell list and the grade's shift conditions
fast-handoff: fast-views
	FLOW_DIR=$(FAST_FINAL_FLOW) VIEW_DIR=$(FAST_VIEWS) RELEASE=2.0 HANDOFF_TARGET="make $@" \
	  CHAINS_REPORT=$(FAST_FINAL_CHAINS) CHAINS_LOG=$(FAST_CHAINS_LOG) CHAINS_SDC=constraints/shift_fast.sdc \
	  FINISH_LOG=$(FAST_FINISH_LOG) SPARE_LIST=$(FAST_SPARE_LIST) \
	  scripts/handoff.sh $(FAST_HANDOFF)

fast-read-back: fast-handoff
	READ_BACK_DIR=$(FAST_READ_BACK) FLAT_SDC=$(FAST_SDC) THREADS=$(THREADS) scripts/read_back.sh $(FAST_HANDOFF)

# CLOCK ARRIVAL OF THE GRADE
# Mean core_clk arrival at the registers in the finished layout's clock report, against the chip's
# tree of release 1.x. The layout is read as it stands. The bad case moves the ss mean of a copy of
# the report by 0.3 ns and passes only if the check fails on it.
FAST_ARRIVAL_TARGETS   := ss_100C_1v60=4.227 ff_n40C_1v95=1.586
FAST_ARRIVAL_TOLERANCE := 0.15
FAST_ARRIVAL_DIR       := $(FAST_DIR)/checks/arrival
FAST_ARRIVAL_BAD       := $(FAST_DIR)/checks/arrival_bad
FAST_ARRIVAL_CHECK      = python3 scripts/clock_arrival.py --clock core_clk $(addprefix --target ,$(FAST_ARRIVAL_TARGETS)) \
                          --tolerance $(FAST_ARRIVAL_TOLERANCE)

fast-arrival:
	$(FAST_ARRIVAL_CHECK) $(FAST_CLOCK_REPORT) --out $(FAST_ARRIVAL_DIR)/arrival.txt

fast-arrival-bad:
	rm -rf $(FAST_ARRIVAL_BAD)
	@mkdir -p $(FAST_ARRIVAL_BAD)
	@test -f $(FAST_CLOCK_REPORT) || { echo "fast-arrival-bad: no clock report $(FAST_CLOCK_REPORT) to spoil"; exit 1; }
	awk '$$1 == "core_clk" && $$2 == "func_slow" && $$3 == "registers" { $$6 = sprintf("%.3f", $$6 + 0.3) } { print }' \
	  $(FAST_CLOCK_REPORT) > $(FAST_ARRIVAL_BAD)/clock_report.txt
	! cmp -s $(FAST_CLOCK_REPORT) $(FAST_ARRIVAL_BAD)/clock_report.txt
	@if $(FAST_ARRIVAL_CHECK) $(FAST_ARRIVAL_BAD)/clock_report.txt --out $(FAST_ARRIVAL_BAD)/arrival.txt > /dev/null; then \
	  echo "fast-arrival-bad: the arrival check passed a mean moved by 0.3 ns"; exit 1; \
	elif grep "^arrival: FAIL ss_100C_1v60 mean arrival" $(FAST_ARRIVAL_BAD)/arrival.txt; then \
	  echo "fast-arrival-bad: the arrival check failed on a mean moved by 0.3 ns, as it must"; \
	else cat $(FAST_ARRIVAL_BAD)/arrival.txt; echo "fast-arrival-bad: the arrival check failed for another reason"; exit 1; fi

# AREA OF THE GRADE
# Standard-cell area against release 1.3 within the grade's growth in flow/settings.tcl: the
# synthesis at the floorplan and by unit, the finished layout's cells and utilization, and no
# overflow at global route. For the comparison by unit the 1.3 sources are synthesized again at
# 12.207 ns, with the units kept. The bad case gives the finished layout 20% more cell area than
# 1.3 in a copy of its figures and passes only if the check fails on it.
FAST_BASE_UNITS       := $(FAST_DIR)/synth_1_3
FAST_FLOORPLAN_REPORT ?= $(FAST_FLOW)/reports/1_floorplan/floorplan.txt
FAST_ROUTE_REPORTS    ?= $(FAST_FLOW)/reports/5_route
FAST_AREA_BASE        ?= $(ECO3_FLOW)/reports/eco3_finish/figures.txt
FAST_AREA_DIR         := $(FAST_DIR)/checks/area
FAST_AREA_BAD         := $(FAST_DIR)/checks/area_bad
FAST_AREA_CHECK        = python3 scripts/area_budget.py --settings flow/settings.tcl --floorplan $(FAST_FLOORPLAN_REPORT) \
                         --units $(FAST_SYNTH)/cells_by_unit.txt --base-units $(FAST_BASE_UNITS)/cells_by_unit.txt \
                         --base-finish $(FAST_AREA_BASE) --route $(FAST_ROUTE_REPORTS)/figures.txt \
                         --congestion $(FAST_ROUTE_REPORTS)/congestion_summary.txt

$(eval $(call content_stamp,fast_base_units,$(ECO3_SRC)/sources.sha256 $(CONSTRAINTS) tools/synth.tcl tools/cells_by_unit.tcl $(KIT_DIR)/manifest.sha256))

$(FAST_BASE_UNITS)/cells_by_unit.txt: $(STAMPS)/fast_base_units.sha256
	rm -rf $(FAST_BASE_UNITS)/units
	@mkdir -p $(FAST_BASE_UNITS)
	KIT=$(KIT) SDC=$(SDC) RTL="$(ECO3_RTL)" SYNTH_DIR=$(FAST_BASE_UNITS) THREADS=$(SYNTH_THREADS) \
	  $(SYNTH_UNITS) > $(FAST_BASE_UNITS)/units.log 2>&1 || { tail -n 20 $(FAST_BASE_UNITS)/units.log; exit 1; }
	$(UNIT_TABLE) $(TOP) $(FAST_BASE_UNITS)/units/usage.txt $(FAST_BASE_UNITS)/units/$(TOP).v $@

fast-area: $(FAST_BASE_UNITS)/cells_by_unit.txt
	$(FAST_AREA_CHECK) --finish $(FAST_FINAL_REPORTS)/figures.txt --out $(FAST_AREA_DIR)/area.txt

fast-area-bad: $(FAST_BASE_UNITS)/cells_by_unit.txt
	rm -rf $(FAST_AREA_BAD)
	@mkdir -p $(FAST_AREA_BAD)
	@test -f $(FAST_FINAL_REPORTS)/figures.txt -a -f $(FAST_AREA_BASE) || { echo "fast-area-bad: no figures to spoil"; exit 1; }
	base=$$(awk '$$1 == "cell_area_um2" { print $$2 }' $(FAST_AREA_BASE)); \
	awk -v area="$$base" '$$1 == "cell_area_um2" { $$2 = sprintf("%.0f", 1.2 * area) } { print }' \
	  $(FAST_FINAL_REPORTS)/figures.txt > $(FAST_AREA_BAD)/figures.txt
	! cmp -s $(FAST_FINAL_REPORTS)/figures.txt $(FAST_AREA_BAD)/figures.txt
	@if $(FAST_AREA_CHECK) --finish $(FAST_AREA_BAD)/figures.txt --out $(FAST_AREA_BAD)/area.txt > /dev/null; then \
	  echo "fast-area-bad: the area check passed a layout with 20% more cell area"; exit 1; \
	elif grep "^area: FAIL finished layout, standard cells" $(FAST_AREA_BAD)/area.txt; then \
	  echo "fast-area-bad: the area check failed on 20% more cell area, as it must"; \
	else cat $(FAST_AREA_BAD)/area.txt; echo "fast-area-bad: the area check failed for another reason"; exit 1; fi

# Picture of the 2.0 layout for runs/, drawn from the final DEF
fast-picture: $(FAST_FINAL_FLOW)/6_finish.odb
	QT_QPA_PLATFORM=offscreen KIT=$(KIT) DEF=$(FAST_FINAL_FLOW)/6_finish.def IMAGE=runs/fast_layout.png IMAGE_WIDTH=1200 \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(FAST_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(FAST_DIR)/picture.log; exit 1; }

# SIGN-OFF OF THE FIVE RELEASES
# RELEASE 3.0, THE SECOND CHIP'S SLOT
# The release 1.3 sources, copied with the patches in eco/release_3_0 (none but a planted fault),
# synthesized again at 12.207 ns and laid out by the stage scripts of 1.x with GRADE=compact,
# which selects the fixed die, zones and pin edges of the slot.
COMPACT_NAME    := $(TOP)_compact
COMPACT_CONFIG  := signoff/$(COMPACT_NAME).toml
COMPACT_DESIGN  := eco/release_3_0/design.json
COMPACT_DIR     := build/compact
COMPACT_SRC     := $(COMPACT_DIR)/src
COMPACT_PATCHES := $(sort $(wildcard eco/release_3_0/*.patch))
COMPACT_RTL     := $(patsubst rtl/%,$(COMPACT_SRC)/rtl/%,$(RTL))
COMPACT_BASE    := $(COMPACT_DIR)/base_src
COMPACT_BASE_RTL := $(patsubst rtl/%,$(COMPACT_BASE)/rtl/%,$(RTL))
COMPACT_SYNTH   := $(COMPACT_DIR)/synth
COMPACT_NETLIST := $(COMPACT_SYNTH)/$(TOP).v
COMPACT_FLOW    := $(COMPACT_DIR)/flow
COMPACT_ENV      = FLOW_DIR=$(COMPACT_FLOW) THREADS=$(THREADS) NETLIST=$(COMPACT_NETLIST) SDC=$(SDC) KIT=$(KIT) GRADE=compact
compact_field    = $(shell python3 -c 'import json,sys; v=eval("d" + sys.argv[1], {"d": json.load(open("$(COMPACT_DESIGN)"))}); print(v if isinstance(v, str) else " ".join(v))' '$(1)')

.PHONY: compact-src compact-synth compact-bench compact-floorplan compact-place compact-cts compact-route compact-finish

# The layout was made from a copy of the 1.3 sources, before the seed reload fix, which the
# layout takes in metal (mk/seed_fix.mk). The 3.0 sources of the bench and sign-off, COMPACT_SRC,
# are the fixed sources with the patches in eco/release_3_0.
$(eval $(call content_stamp,compact_base_src,$(ECO3_SRC)/sources.sha256))

compact-src: $(COMPACT_SRC)/sources.sha256

$(COMPACT_BASE)/sources.sha256: $(STAMPS)/compact_base_src.sha256
	rm -rf $(COMPACT_BASE)
	@mkdir -p $(COMPACT_BASE)
	cd $(ECO3_SRC) && cp -r rtl tb model tests $(CURDIR)/$(COMPACT_BASE)/
	cd $(COMPACT_BASE) && find rtl tb model tests -type f | sort | xargs sha256sum > sources.sha256

$(eval $(call content_stamp,compact_synth,$(COMPACT_BASE)/sources.sha256 $(CONSTRAINTS) tools/synth.tcl tools/cells_by_unit.tcl $(KIT_DIR)/manifest.sha256))

compact-synth: $(COMPACT_NETLIST)

$(COMPACT_NETLIST): $(STAMPS)/compact_synth.sha256
	@mkdir -p $(COMPACT_SYNTH)
	rm -rf $(COMPACT_SYNTH)/hints $(COMPACT_SYNTH)/units
	KIT=$(KIT) SDC=$(SDC) RTL="$(COMPACT_BASE_RTL)" SYNTH_DIR=$(COMPACT_SYNTH) THREADS=$(SYNTH_THREADS) \
	  $(SYNTH_FLAT) > $(COMPACT_SYNTH)/flat.log 2>&1 || { tail -n 20 $(COMPACT_SYNTH)/flat.log; exit 1; }
	KIT=$(KIT) SDC=$(SDC) RTL="$(COMPACT_BASE_RTL)" SYNTH_DIR=$(COMPACT_SYNTH) THREADS=$(SYNTH_THREADS) \
	  $(SYNTH_UNITS) > $(COMPACT_SYNTH)/units.log 2>&1 || { tail -n 20 $(COMPACT_SYNTH)/units.log; exit 1; }
	$(UNIT_TABLE) $(TOP) $(COMPACT_SYNTH)/units/usage.txt $(COMPACT_SYNTH)/units/$(TOP).v $(COMPACT_SYNTH)/cells_by_unit.txt
	scripts/check_no_512.sh $@

# Each run of the bench on the copy, in the four-state simulator
compact-bench: $(KIT_DIR)/manifest.sha256 $(COMPACT_SRC)/sources.sha256
	@mkdir -p $(COMPACT_DIR)/bench
	@python3 -c 'import json; [print(p) for p in json.load(open("$(COMPACT_DESIGN)"))["bench"]["plusargs"]]' > $(COMPACT_DIR)/bench/runs.txt
	@failed=0; while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',='); \
	  log=$(COMPACT_DIR)/bench/$$name.log; start=$$(date +%s); \
	  if $(SIM_RUN) $(call compact_field,["bench"]["files"]) $(call compact_field,["files"]) --top $(call compact_field,["bench"]["top"]) $$plusargs > $$log 2>&1 \
	     && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "compact bench $$plusargs: pass ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    echo "compact bench $$plusargs: FAIL ($$(( $$(date +%s) - start )) s), see $$log"; failed=1; \
	  fi; \
	done < $(COMPACT_DIR)/bench/runs.txt; exit $$failed

# Feed points of the power grid, and the configuration
COMPACT_POWER_SOURCES := $(COMPACT_FLOW)/power_sources.toml
COMPACT_LAYOUT        ?= $(COMPACT_DIR)/fix
COMPACT_SIGNOFF        = signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) -D flow=$(COMPACT_FLOW) -D layout=$(COMPACT_LAYOUT) $(SIGNOFF_FLAGS)

$(COMPACT_POWER_SOURCES): $(COMPACT_FLOW)/2_pdn.odb
	@mkdir -p $(dir $@)
	{ echo "[power]"; grep '^sources\.' $(COMPACT_FLOW)/reports/2_pdn/power_sources.txt; } > $@.new
	@grep -q '^sources\.vccd1 = ' $@.new && grep -q '^sources\.vssd1 = ' $@.new \
	  || { echo "no feed points for vccd1 and vssd1 in the power grid report"; exit 1; }
	mv $@.new $@

.PHONY: compact-signoff-ci compact-early

compact-signoff-ci: $(COMPACT_POWER_SOURCES) $(COMPACT_SRC)/sources.sha256
	$(COMPACT_SIGNOFF) --only lock,design,bench --out build/signoff/compact_ci

compact-early: $(COMPACT_FLOW)/3_place.odb $(COMPACT_POWER_SOURCES)
	$(COMPACT_SIGNOFF) --early $(COMPACT_FLOW)/3_place.def --out build/signoff/compact_early

compact_start_1_floorplan := $(COMPACT_NETLIST)
compact_start_2_pdn       := $(COMPACT_FLOW)/1_floorplan.odb
compact_start_3_gpl       := $(COMPACT_FLOW)/2_pdn.odb
compact_start_3_place     := $(COMPACT_FLOW)/3_gpl.odb
compact_start_4_cts       := $(COMPACT_FLOW)/3_place.odb
compact_start_5_route     := $(COMPACT_FLOW)/4_cts.odb
compact_start_6_finish    := $(COMPACT_FLOW)/5_route.odb

define compact_stage
$(eval $(call content_stamp,compact_$(1),flow/$(1).tcl $(FLOW_COMMON) flow/fast_spares_common.tcl flow/eco2_common.tcl \
  $(CONSTRAINTS) $(KIT_DIR)/manifest.sha256 $(compact_start_$(1))))

$(COMPACT_FLOW)/$(1).odb: $(STAMPS)/compact_$(1).sha256
	@mkdir -p $(COMPACT_FLOW)/logs $(COMPACT_FLOW)/reports/$(1)
	$(COMPACT_ENV) $(PNR) -exit flow/$(1).tcl 2>&1 | tee $(COMPACT_FLOW)/logs/$(1).log > /dev/null \
	  || { tail -n 30 $(COMPACT_FLOW)/logs/$(1).log; exit 1; }
	@test -f $(COMPACT_FLOW)/$(1).def || { echo "$(1) wrote no DEF"; exit 1; }
	@touch $$@
endef
$(foreach stage,$(STAGES),$(eval $(call compact_stage,$(stage))))

compact-floorplan: $(COMPACT_FLOW)/1_floorplan.odb
compact-place:     $(COMPACT_FLOW)/3_place.odb
compact-cts:       $(COMPACT_FLOW)/4_cts.odb
compact-route:     $(COMPACT_FLOW)/5_route.odb
compact-finish:    $(COMPACT_FLOW)/6_finish.odb

# SIGN-OFF
# make signoff rebuilds every release and holds each layout to the checksums of its release,
# and beside that signs off the layouts with the seed reload fix, releases 1.4, 2.1 and 3.0, each
# with its own checks. make signoff-releases signs off the configurations of releases 1.0 to 2.0
# again, the 1.x line beside the 2.0 line. At most two sign-offs run side by side, since three
# took 46.9 of the 48 GB while compiling their fault benches at once (R52). Every part runs: the
# target fails if any part failed.
.PHONY: signoff signoff-releases release-checksums signoff-1x signoff-2x signoff-3x

signoff:
	$(MAKE) --no-print-directory -k -j 2 release-checksums signoff-14 signoff-21 signoff-3x SIGNOFF_CORES=6

signoff-releases:
	$(MAKE) --no-print-directory -k -j 2 signoff-1x signoff-2x SIGNOFF_CORES=7

# Releases 1.0 to 1.3 build on each other, and release 2.0 on its own synthesis. Each finished
# DEF and netlist must carry its release's checksums, those of 2.0 for the finish stage and for
# the spare cells, and those of the seed reload fix on 1.3 and 2.0 (releases 1.4 and 2.1).
release-checksums: $(FLOW_DIR)/6_finish.odb $(ECO1_FLOW)/6_finish.odb $(ECO2_FLOW)/6_finish.odb $(ECO3_FLOW)/6_finish.odb \
                   $(FAST_FLOW)/6_finish.odb $(FAST_SPARES_DIR)/6_finish.odb
	@failed=0; \
	scripts/check_start.sh eco/start.sha256 $(FLOW_DIR) || failed=1; \
	scripts/check_start.sh eco/release_1_1.sha256 $(ECO1_FLOW) || failed=1; \
	scripts/check_start.sh eco/release_1_2.sha256 $(ECO2_FLOW) || failed=1; \
	scripts/check_start.sh eco/release_1_3.sha256 $(ECO3_FLOW) || failed=1; \
	scripts/check_start.sh eco/release_2_0_finish.sha256 $(FAST_FLOW) || failed=1; \
	scripts/check_start.sh eco/release_2_0.sha256 $(FAST_SPARES_DIR) || failed=1; \
	scripts/check_start.sh eco/release_1_4.sha256 $(ECO4_FLOW) || failed=1; \
	scripts/check_start.sh eco/release_2_1.sha256 $(FAST_ECO1_FLOW) || failed=1; \
	exit $$failed

# Release 3.0: the configuration on the final layout with the spare cells, then the project's
# own checks with their failing cases, the package and its read-back.
signoff-3x: $(COMPACT_LAYOUT)/6_finish.def $(COMPACT_POWER_SOURCES) $(COMPACT_NETLIST) $(COMPACT_SRC)/sources.sha256
	@failed=0; \
	$(COMPACT_SIGNOFF) || failed=1; \
	$(MAKE) --no-print-directory signoff-3x-checks || failed=1; \
	exit $$failed

# The whole sign-off of release 1.0, then the project's own checks on its final netlist, then
# the same for the release 1.1 change on top of it, for the release 1.2 spare cells on top of
# that, with the reach of the spares, and for the release 1.3 fix on the spares.
ECO1_SIGNOFF = signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) -D flow=$(FLOW_DIR) -D eco=$(ECO1_FLOW) $(SIGNOFF_FLAGS)

signoff-1x: $(FLOW_DIR)/6_finish.v $(POWER_SOURCES) $(ECO1_FLOW)/6_finish.v $(ECO1_NETLIST) $(ECO1_SRC)/sources.sha256 \
         $(ECO2_FLOW)/6_finish.v $(ECO3_FLOW)/6_finish.v $(ECO3_NETLIST) $(ECO3_SRC)/sources.sha256
	@failed=0; \
	$(SIGNOFF) || failed=1; \
	SIM="$(SIM_RUN)" SCAN_SHIFT_DIR=build/checks/scan_shift_final \
	  scripts/run_scan_shift.sh $(FLOW_DIR)/6_finish.v $(FLOW_DIR)/reports/3_gpl/scan_chains.txt || failed=1; \
	SIM="$(SIM_RUN)" scripts/run_reset_x.sh || failed=1; \
	SIM="$(SIM_RUN)" scripts/run_reset_x.sh $(FLOW_DIR)/6_finish.v || failed=1; \
	$(MAKE) --no-print-directory handoff || failed=1; \
	THREADS=$(THREADS) scripts/read_back.sh $(HANDOFF_DIR) || failed=1; \
	$(MAKE) --no-print-directory eco1-start-bad || failed=1; \
	$(ECO1_SIGNOFF) || failed=1; \
	SIM="$(SIM_RUN)" SCAN_SHIFT_DIR=$(ECO1_DIR)/checks/scan_shift \
	  scripts/run_scan_shift.sh $(ECO1_FLOW)/6_finish.v $(ECO1_FLOW)/reports/eco1_finish/scan_chains.txt || failed=1; \
	SIM="$(SIM_RUN)" DESIGN=eco/design.json RESET_X_DIR=$(ECO1_DIR)/checks/reset_x scripts/run_reset_x.sh || failed=1; \
	SIM="$(SIM_RUN)" RESET_X_DIR=$(ECO1_DIR)/checks/reset_x_final scripts/run_reset_x.sh $(ECO1_FLOW)/6_finish.v || failed=1; \
	$(MAKE) --no-print-directory eco1-handoff || failed=1; \
	READ_BACK_DIR=$(ECO1_DIR)/read_back THREADS=$(THREADS) scripts/read_back.sh $(ECO1_HANDOFF) || failed=1; \
	$(MAKE) --no-print-directory eco2-start-bad || failed=1; \
	$(ECO2_SIGNOFF) || failed=1; \
	$(MAKE) --no-print-directory eco2-reach || failed=1; \
	$(MAKE) --no-print-directory eco2-reach-bad || failed=1; \
	SIM="$(SIM_RUN)" SCAN_SHIFT_DIR=$(ECO2_DIR)/checks/scan_shift \
	  scripts/run_scan_shift.sh $(ECO2_FLOW)/6_finish.v $(ECO2_FLOW)/reports/eco2_finish/scan_chains.txt || failed=1; \
	SIM="$(SIM_RUN)" RESET_X_DIR=$(ECO2_DIR)/checks/reset_x_final scripts/run_reset_x.sh $(ECO2_FLOW)/6_finish.v || failed=1; \
	$(MAKE) --no-print-directory eco2-handoff || failed=1; \
	READ_BACK_DIR=$(ECO2_DIR)/read_back THREADS=$(THREADS) scripts/read_back.sh $(ECO2_HANDOFF) || failed=1; \
	$(MAKE) --no-print-directory reset-x-bad || failed=1; \
	$(MAKE) --no-print-directory eco3-start-bad || failed=1; \
	$(MAKE) --no-print-directory eco3-connections || failed=1; \
	$(ECO3_SIGNOFF) || failed=1; \
	$(MAKE) --no-print-directory eco3-equivalence || failed=1; \
	$(MAKE) --no-print-directory eco3-reach || failed=1; \
	$(MAKE) --no-print-directory eco3-masks || failed=1; \
	$(MAKE) --no-print-directory eco3-masks-bad || failed=1; \
	SIM="$(SIM_RUN)" SCAN_SHIFT_DIR=$(ECO3_DIR)/checks/scan_shift \
	  scripts/run_scan_shift.sh $(ECO3_FLOW)/6_finish.v $(ECO3_FLOW)/reports/eco3_finish/scan_chains.txt || failed=1; \
	SIM="$(SIM_RUN)" DESIGN=$(ECO3_DESIGN) RESET_X_DIR=$(ECO3_DIR)/checks/reset_x scripts/run_reset_x.sh || failed=1; \
	SIM="$(SIM_RUN)" RESET_X_DIR=$(ECO3_DIR)/checks/reset_x_final scripts/run_reset_x.sh $(ECO3_FLOW)/6_finish.v || failed=1; \
	$(MAKE) --no-print-directory eco3-handoff || failed=1; \
	READ_BACK_DIR=$(ECO3_DIR)/read_back THREADS=$(THREADS) scripts/read_back.sh $(ECO3_HANDOFF) || failed=1; \
	exit $$failed

# Release 2.0: the start check and its failing case, the configuration on the final layout (with
# the spare cells), then scan shift, the four-state reset check on the sources and the final
# netlist, the spares' reach and drive with their failing cases, the clock arrival and area
# reports, the reset order at the data_open gate, and the package with its read-back.
signoff-2x: $(FAST_FINAL_FLOW)/6_finish.v $(FAST_POWER_SOURCES) $(FAST_NETLIST) $(FAST_SRC)/sources.sha256 \
            $(ECO3_FLOW)/6_finish.def $(ECO3_FLOW)/6_final.v
	@failed=0; \
	$(MAKE) --no-print-directory fast-start || failed=1; \
	$(MAKE) --no-print-directory fast-start-bad || failed=1; \
	$(FAST_SIGNOFF) || failed=1; \
	SIM="$(SIM_RUN)" SCAN_SHIFT_DIR=$(FAST_DIR)/checks/scan_shift \
	  scripts/run_scan_shift.sh $(FAST_FINAL_FLOW)/6_finish.v $(FAST_FINAL_CHAINS) || failed=1; \
	$(MAKE) --no-print-directory fast-reset-x || failed=1; \
	$(MAKE) --no-print-directory fast-reset-x-final FAST_FINAL_NETLIST=$(FAST_FINAL_FLOW)/6_finish.v || failed=1; \
	$(MAKE) --no-print-directory fast-spares-reach || failed=1; \
	$(MAKE) --no-print-directory fast-spares-reach-bad || failed=1; \
	$(MAKE) --no-print-directory fast-arrival || failed=1; \
	$(MAKE) --no-print-directory fast-arrival-bad || failed=1; \
	$(MAKE) --no-print-directory fast-area || failed=1; \
	$(MAKE) --no-print-directory fast-area-bad || failed=1; \
	$(MAKE) --no-print-directory fast-reset-order FAST_ORDER_FLOW=$(FAST_FINAL_FLOW) || failed=1; \
	$(MAKE) --no-print-directory fast-reset-order-bad FAST_ORDER_FLOW=$(FAST_FINAL_FLOW) || failed=1; \
	$(MAKE) --no-print-directory fast-handoff || failed=1; \
	$(MAKE) --no-print-directory fast-read-back || failed=1; \
	exit $$failed

# Files that a stage writes beside its database
$(FLOW_DIR)/6_finish.def $(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_finish.odb
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }
$(ECO1_FLOW)/6_finish.def $(ECO1_FLOW)/6_final.v: $(ECO1_FLOW)/6_finish.odb
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }
$(ECO2_FLOW)/6_finish.def $(ECO2_FLOW)/6_final.v $(ECO2_FLOW)/spare_cells.tsv: $(ECO2_FLOW)/6_finish.odb
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }
$(ECO3_FLOW)/6_finish.def $(ECO3_FLOW)/6_final.v: $(ECO3_FLOW)/6_finish.odb
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

# The changed layout's netlist without taps and fill, as for release 1.0
$(ECO1_FLOW)/6_finish.v: $(ECO1_FLOW)/6_finish.odb
	KIT=$(KIT) DEF=$(ECO1_FLOW)/6_finish.def NETLIST_OUT=$@ $(PNR) -exit scripts/netlist_from_def.tcl \
	  > $(ECO1_FLOW)/logs/6_finish_netlist.log 2>&1 || { tail -n 20 $(ECO1_FLOW)/logs/6_finish_netlist.log; exit 1; }
	scripts/check_no_512.sh $@

# The change's configuration on the patched copy
.PHONY: eco1-signoff-ci eco1-mutants

eco1-signoff-ci: $(POWER_SOURCES) $(ECO1_SRC)/sources.sha256
	$(ECO1_SIGNOFF) --only lock,design,bench,coverage --out build/signoff/eco1_ci

eco1-mutants: $(POWER_SOURCES) $(ECO1_SRC)/sources.sha256
	$(ECO1_SIGNOFF) --only mutants --out build/signoff/eco1_mutants

# WORST PATHS
# The excerpt in runs/ comes from the last whole sign-off run's timing reports; RUN names it.
# WORST_PATHS_FROM picks the configuration's output folder, by default that of release 1.0.
WORST_PATHS_FROM ?= $(SIGNOFF_OUT)

worst-paths:
	@test -n "$(RUN)" || { echo "worst-paths: give RUN, the name of the sign-off run"; exit 1; }
	python3 scripts/worst_paths.py $(WORST_PATHS_FROM)/timing --run "$(RUN)" > runs/worst_paths.rst.new
	mv runs/worst_paths.rst.new runs/worst_paths.rst

# The same excerpt for release 2.0, beside that of 1.x
fast-worst-paths:
	@test -n "$(RUN)" || { echo "fast-worst-paths: give RUN, the name of the sign-off run"; exit 1; }
	python3 scripts/worst_paths.py build/signoff/$(FAST_NAME)/timing --run "$(RUN)" > runs/worst_paths_2_0.rst.new
	mv runs/worst_paths_2_0.rst.new runs/worst_paths_2_0.rst

# OWN CHECKS
check-floorplan: $(FLOW_DIR)/3_place.odb
	$(FLOW_ENV) $(PNR) -exit scripts/check_floorplan.tcl

scan-shift: $(FLOW_DIR)/3_place.v
	SIM="$(SIM_RUN)" scripts/run_scan_shift.sh $(FLOW_DIR)/3_place.v $(FLOW_DIR)/reports/3_gpl/scan_chains.txt

reset-x: $(KIT_DIR)/manifest.sha256
	SIM="$(SIM_RUN)" scripts/run_reset_x.sh

# The reset check must fail on a 1.2 netlist whose spare_008_00 flop has D and RESET_B open,
# and on an RTL copy whose FABRIC_STATUS[2] reads 1
RESET_X_BAD := $(ECO2_DIR)/checks/reset_x_bad

reset-x-bad: $(KIT_DIR)/manifest.sha256 $(ECO2_FLOW)/6_finish.v
	@rm -rf $(RESET_X_BAD); mkdir -p $(RESET_X_BAD)/rtl
	sed '/^ sky130_fd_sc_hd__sdfrtp_1 spare_008_00_sdfrtp_1 /,/;$$/{s/(\.D([^)]*),/(/;/\.RESET_B(/d}' $(ECO2_FLOW)/6_finish.v \
	  > $(RESET_X_BAD)/6_finish.v
	sed "s/{30'd0, fifo_empty, core_ready}/{29'd0, 1'b1, fifo_empty, core_ready}/" rtl/ahb_slave.sv > $(RESET_X_BAD)/rtl/ahb_slave.sv
	python3 -c 'import json, sys; d = json.load(open("design.json")); d["files"] = [sys.argv[1] if f == "rtl/ahb_slave.sv" else f for f in d["files"]]; json.dump(d, open(sys.argv[2], "w"))' \
	  $(RESET_X_BAD)/rtl/ahb_slave.sv $(RESET_X_BAD)/design.json
	! cmp -s rtl/ahb_slave.sv $(RESET_X_BAD)/rtl/ahb_slave.sv
	! cmp -s $(ECO2_FLOW)/6_finish.v $(RESET_X_BAD)/6_finish.v
	@failed=0; \
	SIM="$(SIM_RUN)" RESET_X_DIR=$(RESET_X_BAD)/spare scripts/run_reset_x.sh $(RESET_X_BAD)/6_finish.v > $(RESET_X_BAD)/spare.txt 2>&1 \
	  && failed=1; cat $(RESET_X_BAD)/spare.txt; \
	grep -q "spare_008_00_sdfrtp_1.Q is x" $(RESET_X_BAD)/spare.txt || failed=1; \
	SIM="$(SIM_RUN)" DESIGN=$(RESET_X_BAD)/design.json RESET_X_DIR=$(RESET_X_BAD)/status scripts/run_reset_x.sh \
	  > $(RESET_X_BAD)/status.txt 2>&1 && failed=1; cat $(RESET_X_BAD)/status.txt; \
	grep -q "FABRIC_STATUS\[2\] (transfer_cut) reads 1" $(RESET_X_BAD)/status.txt || failed=1; \
	test $$failed -eq 0 && echo "reset-x-bad: both bad inputs were caught" || { echo "reset-x-bad: a bad input passed"; exit 1; }

check-512:
	scripts/check_no_512.sh

tools-check:
	@missing=0; for tool in $(TOOL_COMMANDS) signoff openroad python3 tclsh perl sha256sum; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; missing=1; }; done; exit $$missing

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, and the summary counts them. Mutants need a passing
# testbench, so they are counted as failed without a run while the bench fails. The placement,
# the power feeds and the source copies that several steps share are made first, one at a time,
# and then four lanes run side by side with four sign-off cores each, so that no two lanes make
# the same file. Release 3.0 has a fifth lane, from its placement to its floorplan check, so each
# lane gets three sign-off cores. The checks of release 2.1 follow those of 2.0, whose power
# feeds they share, and the bench checks of 1.3 and 1.4 go to the lanes with the most room.
CI_PREP         := tools-check place ci-sources
CI_LANE_MAIN    := signoff-ci mutants equivalence check-floorplan scan-shift reset-x check-512
CI_LANE_EARLY   := early eco2-signoff-ci eco4-signoff-ci
CI_LANE_ECO1    := eco1-signoff-ci eco1-mutants
CI_LANE_LATER   := fast-signoff-ci fast-eco1-signoff-ci
CI_LANE_COMPACT := compact-place compact-signoff-ci compact-early compact-check-floorplan compact-check-floorplan-bad \
                   eco3-signoff-ci
CI_DIR          := build/ci_scratch
CI_LOG          := $(CI_DIR)/steps.txt
CI_CORES        := 3

define ci_steps
for step in $(1); do \
  start=$$(date +%s); \
  if [[ $$step == mutants ]] && grep -q "^signoff-ci FAIL" $(CI_LOG); then \
    echo "ci: mutants not run, since the testbench fails"; result=FAIL; \
  elif [[ $$step == eco1-mutants ]] && grep -q "^eco1-signoff-ci FAIL" $(CI_LOG); then \
    echo "ci: eco1-mutants not run, since the change's testbench fails"; result=FAIL; \
  elif $(MAKE) --no-print-directory $$step SIGNOFF_CORES=$(CI_CORES) > $(CI_DIR)/$$step.log 2>&1; then result=pass; \
  else result=FAIL; echo "ci: last lines of $$step"; tail -n 60 $(CI_DIR)/$$step.log; fi; \
  echo "$$step $$result $$(( $$(date +%s) - start ))" >> $(CI_LOG); \
  echo "ci: $$step $$result"; \
done
endef

.PHONY: ci-sources ci-lane-main ci-lane-early ci-lane-eco1 ci-lane-later ci-lane-compact

ci:
	@mkdir -p $(CI_DIR); : > $(CI_LOG)
	@$(call ci_steps,$(CI_PREP))
	@$(MAKE) --no-print-directory -j 5 ci-lane-main ci-lane-early ci-lane-eco1 ci-lane-later ci-lane-compact
	@echo "ci: step result seconds"; cat $(CI_LOG)
	@! grep -q " FAIL " $(CI_LOG)

ci-sources: $(POWER_SOURCES) $(ECO1_SRC)/sources.sha256 $(ECO3_SRC)/sources.sha256 $(FAST_SRC)/sources.sha256 $(COMPACT_SRC)/sources.sha256

ci-lane-main:
	@$(call ci_steps,$(CI_LANE_MAIN))

ci-lane-early:
	@$(call ci_steps,$(CI_LANE_EARLY))

ci-lane-eco1:
	@$(call ci_steps,$(CI_LANE_ECO1))

ci-lane-later:
	@$(call ci_steps,$(CI_LANE_LATER))

ci-lane-compact:
	@$(call ci_steps,$(CI_LANE_COMPACT))

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMPS) build/equivalence build/bench build/signoff build/views \
	  build/handoff build/read_back build/read_back_bad build/eco1 build/eco2 build/eco3 build/eco4 build/fast build/fast_eco1 build/compact build/checks

# Release 3.0 checks and steps, each in a file of its own
include $(sort $(wildcard mk/*.mk))
