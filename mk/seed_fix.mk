# SEED RELOAD FIX (RELEASES 1.4, 2.1 AND 3.0)
# The spectrum acknowledges a seed reload in the cycle of the load. The RTL and bench patches in
# eco/release_1_4 apply to a copy of the release 1.3 sources, which releases 1.4, 2.1 and 3.0
# share. Each of the three layouts takes the fix in metal through the stage scripts of the 1.3
# fix: the functional load of the seed_taken flop moves onto the flop's D net, the touched nets
# are routed with every other wire held, and the layout is finished. The connection table of
# each layout is written by scripts/seed_fix_connections.py from its start.
ECO4_NAME     := $(TOP)_eco4
ECO4_CONFIG   := signoff/$(ECO4_NAME).toml
ECO4_DESIGN   := eco/release_1_4/design.json
ECO4_DIR      := build/eco4
ECO4_SRC      := $(ECO4_DIR)/src
ECO4_PATCHES  := $(sort $(wildcard eco/release_1_4/*.patch))
ECO4_RTL      := $(patsubst rtl/%,$(ECO4_SRC)/rtl/%,$(RTL))
ECO4_SYNTH    := $(ECO4_DIR)/synth
ECO4_NETLIST  := $(ECO4_SYNTH)/$(TOP).v
ECO4_FLOW     := $(ECO4_DIR)/flow
ECO4_START    := eco/release_1_3.sha256
eco4_field     = $(shell python3 -c 'import json,sys; v=eval("d" + sys.argv[1], {"d": json.load(open("$(ECO4_DESIGN)"))}); print(v if isinstance(v, str) else " ".join(v))' '$(1)')

FAST_ECO1_NAME    := $(TOP)_fast_eco1
FAST_ECO1_CONFIG  := signoff/$(FAST_ECO1_NAME).toml
FAST_ECO1_DESIGN  := eco/release_2_1/design.json
FAST_ECO1_DIR     := build/fast_eco1
FAST_ECO1_SRC     := $(FAST_ECO1_DIR)/src
FAST_ECO1_PATCHES := $(sort $(wildcard eco/release_2_1/*.patch))
FAST_ECO1_RTL     := $(patsubst rtl/%,$(FAST_ECO1_SRC)/rtl/%,$(RTL))
FAST_ECO1_SYNTH   := $(FAST_ECO1_DIR)/synth
FAST_ECO1_NETLIST := $(FAST_ECO1_SYNTH)/$(TOP).v
FAST_ECO1_FLOW    := $(FAST_ECO1_DIR)/flow
FAST_ECO1_START   := eco/release_2_0.sha256
fast_eco1_field    = $(shell python3 -c 'import json,sys; v=eval("d" + sys.argv[1], {"d": json.load(open("$(FAST_ECO1_DESIGN)"))}); print(v if isinstance(v, str) else " ".join(v))' '$(1)')

COMPACT_FIX_FLOW  := $(COMPACT_DIR)/fix
COMPACT_FIX_START := eco/release_3_0_spares.sha256

.PHONY: eco4-src eco4-synth eco4-bench fast-eco1-src fast-eco1-synth fast-eco1-bench

# SOURCES
# A copy of the 1.3 sources with the fix's patches, the same copy with the patches of 2.1, and
# the 3.0 copy from the same fixed sources with the patches of 3.0.
define fixed_sources
$(eval $(call content_stamp,$(1)_src,$(2)/sources.sha256 $(4)))

$(3)/sources.sha256: $(STAMPS)/$(1)_src.sha256
	rm -rf $(3)
	@mkdir -p $(3)
	cd $(2) && cp -r rtl tb model tests $(CURDIR)/$(3)/
	for patch in $(4); do \
	  patch -d $(3) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$$$patch > $(3)/patch.log 2>&1 \
	    || { cat $(3)/patch.log; echo "$(1): $$$$patch does not apply"; exit 1; }; \
	  ! grep -q -E "offset|fuzz" $(3)/patch.log || { cat $(3)/patch.log; echo "$(1): $$$$patch applies only loosely"; exit 1; }; \
	done
	cd $(3) && find rtl tb model tests -type f | sort | xargs sha256sum > sources.sha256
endef
$(eval $(call fixed_sources,eco4,$(ECO3_SRC),$(ECO4_SRC),$(ECO4_PATCHES)))
$(eval $(call fixed_sources,fast_eco1,$(ECO4_SRC),$(FAST_ECO1_SRC),$(FAST_ECO1_PATCHES)))
$(eval $(call fixed_sources,compact,$(ECO4_SRC),$(COMPACT_SRC),$(COMPACT_PATCHES)))

eco4-src: $(ECO4_SRC)/sources.sha256
fast-eco1-src: $(FAST_ECO1_SRC)/sources.sha256

# SYNTHESIS
# The fixed RTL synthesized again, at 12.207 ns for 1.4 and 3.0 and at the grade's period for 2.1,
# for the sign-off's comparison with the layouts and for the equivalence hints.
define fixed_synthesis
$(eval $(call content_stamp,$(1)_synth,$(2)/sources.sha256 $(CONSTRAINTS) tools/synth.tcl $(KIT_DIR)/manifest.sha256))

$(3)/$(TOP).v: $(STAMPS)/$(1)_synth.sha256
	@mkdir -p $(3)
	rm -rf $(3)/hints
	KIT=$(KIT) SDC=$(5) RTL="$(4)" SYNTH_DIR=$(3) THREADS=$(SYNTH_THREADS) \
	  $(SYNTH_FLAT) > $(3)/flat.log 2>&1 || { tail -n 20 $(3)/flat.log; exit 1; }
	scripts/check_no_512.sh $$@
endef
$(eval $(call fixed_synthesis,eco4,$(ECO4_SRC),$(ECO4_SYNTH),$(ECO4_RTL),$(SDC)))
$(eval $(call fixed_synthesis,fast_eco1,$(FAST_ECO1_SRC),$(FAST_ECO1_SYNTH),$(FAST_ECO1_RTL),$(FAST_SDC)))

eco4-synth: $(ECO4_NETLIST)
fast-eco1-synth: $(FAST_ECO1_NETLIST)

# BENCH
# Each run of the bench on the fixed copies in the four-state simulator, the 2.1 runs at the
# grade's periods
FAST_ECO1_BENCH_PERIODS = $(shell python3 -c 'import json; c = json.load(open("$(FAST_ECO1_DESIGN)"))["clocks"]; print("+period_ns=%s +fabric_period_ns=%s" % (c[0]["period_ns"], c[1]["period_ns"]))')

define fixed_bench
$(1)-bench: $(KIT_DIR)/manifest.sha256 $(2)/sources.sha256
	@mkdir -p $(3)/bench
	@python3 -c 'import json; [print(p) for p in json.load(open("$(4)"))["bench"]["plusargs"]]' > $(3)/bench/runs.txt
	@failed=0; while read -r plusargs; do \
	  name=$$$$(echo "$$$$plusargs" | tr -d '+' | tr ' =' ',='); \
	  log=$(3)/bench/$$$$name.log; start=$$$$(date +%s); \
	  if $(SIM_RUN) $$(call $(5),["bench"]["files"]) $$(call $(5),["files"]) --top $$(call $(5),["bench"]["top"]) $$$$plusargs $(6) > $$$$log 2>&1 \
	     && grep -qx "BENCH PASS" $$$$log && ! grep -q "BENCH FAIL" $$$$log; then \
	    echo "$(1) bench $$$$plusargs: pass ($$$$(( $$$$(date +%s) - start )) s)"; \
	  else \
	    echo "$(1) bench $$$$plusargs: FAIL ($$$$(( $$$$(date +%s) - start )) s), see $$$$log"; failed=1; \
	  fi; \
	done < $(3)/bench/runs.txt; exit $$$$failed
endef
$(eval $(call fixed_bench,eco4,$(ECO4_SRC),$(ECO4_DIR),$(ECO4_DESIGN),eco4_field,))
$(eval $(call fixed_bench,fast-eco1,$(FAST_ECO1_SRC),$(FAST_ECO1_DIR),$(FAST_ECO1_DESIGN),fast_eco1_field,$$(FAST_ECO1_BENCH_PERIODS)))

# METAL FIX
# For each layout: the start against its checksums, the connection table made again from the
# start and compared with the committed one, the rewire, the route of the touched nets alone,
# the splice and the finish. $(1) names the targets, $(2) is the folder, $(3) the start, $(4) its
# checksums, $(5) the committed table and $(6) the stage scripts' settings.
define seed_fix_layout
$(eval $(call content_stamp,$(1)_layout,flow/eco3.tcl flow/eco3_common.tcl flow/eco2_common.tcl $(FLOW_COMMON) $(CONSTRAINTS) \
  $(KIT_DIR)/manifest.sha256 $(4) $(5) $(3)/6_finish.def $(3)/6_final.v))

$(1)-connections: $(3)/6_finish.odb
	@mkdir -p $(2)
	python3 scripts/seed_fix_connections.py --def $(3)/6_finish.def --release "$(7)" --out $(2)/connections.tsv
	diff $(5) $(2)/connections.tsv

$(2)/eco3_placed.odb: $(STAMPS)/$(1)_layout.sha256 $(3)/6_finish.odb
	scripts/check_start.sh $(4) $(3)
	$(MAKE) --no-print-directory $(1)-connections
	@mkdir -p $(2)/logs $(2)/reports/eco3
	FLOW_DIR=$(2) START_DIR=$(3) THREADS=$(THREADS) KIT=$(KIT) CONNECTIONS=$(5) $(6) \
	  $(PNR) -exit flow/eco3.tcl 2>&1 | tee $(2)/logs/eco3.log > /dev/null || { tail -n 30 $(2)/logs/eco3.log; exit 1; }

$(2)/eco3_routed.def: $(2)/eco3_placed.odb flow/eco3_route.tcl
	FLOW_DIR=$(2) START_DIR=$(3) THREADS=$(THREADS) KIT=$(KIT) CONNECTIONS=$(5) $(6) \
	  $(PNR) -exit flow/eco3_route.tcl 2>&1 | tee $(2)/logs/eco3_route.log > /dev/null || { tail -n 30 $(2)/logs/eco3_route.log; exit 1; }

$(2)/eco3_spliced.def: $(2)/eco3_routed.def scripts/def_splice.py
	python3 scripts/def_splice.py $(2)/eco3_placed.def $$< $(2)/reports/eco3/touched_nets.txt $$@

$(2)/6_finish.odb: $(2)/eco3_spliced.def flow/eco3_finish.tcl flow/eco3_common.tcl
	FLOW_DIR=$(2) START_DIR=$(3) THREADS=$(THREADS) KIT=$(KIT) CONNECTIONS=$(5) $(6) \
	  $(PNR) -exit flow/eco3_finish.tcl 2>&1 | tee $(2)/logs/eco3_finish.log > /dev/null || { tail -n 30 $(2)/logs/eco3_finish.log; exit 1; }
	@test -f $(2)/6_finish.def -a -f $(2)/6_final.gds || { echo "$(1): no DEF or GDS written"; exit 1; }
	cp $(2)/reports/eco3/spare_cells.tsv $(2)/spare_cells.tsv

$(2)/6_finish.def $(2)/6_final.v $(2)/6_final.gds $(2)/spare_cells.tsv: $(2)/6_finish.odb
	@test -f $$@ || { echo "$$@ was not written with $$<"; exit 1; }

$(2)/6_finish.v: $(2)/6_finish.odb
	KIT=$(KIT) DEF=$(2)/6_finish.def NETLIST_OUT=$$@ $(PNR) -exit scripts/netlist_from_def.tcl \
	  > $(2)/logs/6_finish_netlist.log 2>&1 || { tail -n 20 $(2)/logs/6_finish_netlist.log; exit 1; }
	scripts/check_no_512.sh $$@

$(1)-layout: $(2)/6_finish.odb

# The base layers of the fixed GDS against those of the start
$(1)-masks: $(2)/6_finish.odb
	$(PYTHON_EXE) scripts/mask_xor.py $(3)/6_final.gds $(2)/6_final.gds --top $(TOP) | tee $(2)/reports/eco3_finish/mask_xor.txt

# The start check on a copy of the start whose DEF differs by one line
$(1)-start-bad: $(3)/6_finish.odb
	rm -rf $(2)_start_bad
	@mkdir -p $(2)_start_bad
	cp $(3)/6_finish.def $(3)/6_final.v $(2)_start_bad/
	echo "# a line that the release does not have" >> $(2)_start_bad/6_finish.def
	@if scripts/check_start.sh $(4) $(2)_start_bad; then \
	  echo "$(1)-start-bad: the start check passed a start that differs"; exit 1; \
	else echo "$(1)-start-bad: the start check failed on a start that differs, as it must"; fi

# The scan chains of the fixed netlist, shifted through
$(1)-scan-shift: $(KIT_DIR)/manifest.sha256 $(2)/6_finish.v
	SIM="$(SIM_RUN)" SCAN_SHIFT_DIR=$(2)_checks/scan_shift \
	  scripts/run_scan_shift.sh $(2)/6_finish.v $(2)/reports/eco3_finish/scan_chains.txt
endef

# Release 1.4 on the 1.3 layout, 2.1 on the 2.0 layout with its spares, 3.0 on the slot's layout
# with its spares
$(eval $(call seed_fix_layout,eco4,$(ECO4_FLOW),$(ECO3_FLOW),$(ECO4_START),eco/release_1_4/connections.tsv,\
  NETLIST=$(NETLIST) SDC=$(SDC),1.3))
$(eval $(call seed_fix_layout,fast-eco1,$(FAST_ECO1_FLOW),$(FAST_SPARES_DIR),$(FAST_ECO1_START),eco/release_2_1/connections.tsv,\
  NETLIST=$(FAST_NETLIST) SDC=$(FAST_SDC) GRADE=fast,2.0))
$(eval $(call seed_fix_layout,compact-fix,$(COMPACT_FIX_FLOW),$(COMPACT_SPARES_DIR),$(COMPACT_FIX_START),eco/release_3_0/connections.tsv,\
  NETLIST=$(COMPACT_NETLIST) SDC=$(SDC) GRADE=compact,3.0 spare-cell))

.PHONY: eco4 fast-eco1 compact-fix eco4-equivalence fast-eco1-equivalence compact-fix-equivalence

eco4: eco4-layout
fast-eco1: fast-eco1-layout
compact-fix: compact-fix-layout

# EQUIVALENCE
# Each fixed layout's netlist against the fixed RTL, with the hints of its synthesis
eco4-equivalence: $(ECO4_FLOW)/6_finish.odb $(ECO4_NETLIST) $(ECO4_SRC)/sources.sha256
	$(EQUIV) $(ECO4_DIR)/equivalence $(ECO4_FLOW)/6_final.v $(ECO4_SYNTH)/hints $(KIT_DIR) $(ECO4_RTL)

fast-eco1-equivalence: $(FAST_ECO1_FLOW)/6_finish.odb $(FAST_ECO1_NETLIST) $(FAST_ECO1_SRC)/sources.sha256
	$(EQUIV) $(FAST_ECO1_DIR)/equivalence $(FAST_ECO1_FLOW)/6_final.v $(FAST_ECO1_SYNTH)/hints $(KIT_DIR) $(FAST_ECO1_RTL)

compact-fix-equivalence: $(COMPACT_FIX_FLOW)/6_finish.odb $(ECO4_NETLIST) $(COMPACT_SRC)/sources.sha256
	$(EQUIV) $(COMPACT_DIR)/equivalence $(COMPACT_FIX_FLOW)/6_final.v $(ECO4_SYNTH)/hints $(KIT_DIR) $(COMPACT_RTL)

# VIEWS AND HAND-OFF
# Each corner in a session of its own, as for the releases that each layout comes from
define fixed_views
$(2)/$(TOP)_fast.lib: $(1)/6_finish.odb flow/views.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	@mkdir -p $(2) $(1)/reports/views
	for corner in slow fast; do \
	  FLOW_DIR=$(1) VIEW_DIR=$(2) THREADS=$(THREADS) KIT=$(KIT) $(3) VIEW_CORNER=$$$$corner $(PNR) -exit flow/views.tcl 2>&1 \
	    | tee $(1)/reports/views/views_$$$$corner.log > /dev/null \
	    || { tail -n 30 $(1)/reports/views/views_$$$$corner.log; exit 1; }; \
	done
	@for file in $(subst $(VIEW_DIR),$(2),$(VIEW_FILES)); do test -s $$$$file || { echo "views: $$$$file was not written"; exit 1; }; done

$(2)/$(TOP)_shift.sdc: $(1)/6_finish.odb flow/views.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	@mkdir -p $(2) $(1)/reports/views
	FLOW_DIR=$(1) VIEW_DIR=$(2) THREADS=$(THREADS) KIT=$(KIT) $(3) VIEW_CORNER=slow VIEW_MODE=shift $(PNR) -exit flow/views.tcl 2>&1 \
	  | tee $(1)/reports/views/views_shift.log > /dev/null \
	  || { tail -n 30 $(1)/reports/views/views_shift.log; exit 1; }
	@test -s $$@ || { echo "views: $$@ was not written"; exit 1; }
endef
ECO4_VIEWS      := $(ECO4_DIR)/views
ECO4_HANDOFF    := $(ECO4_DIR)/handoff
FAST_ECO1_VIEWS   := $(FAST_ECO1_DIR)/views
FAST_ECO1_HANDOFF := $(FAST_ECO1_DIR)/handoff
$(eval $(call fixed_views,$(ECO4_FLOW),$(ECO4_VIEWS),NETLIST=$(NETLIST) SDC=$(SDC)))
$(eval $(call fixed_views,$(FAST_ECO1_FLOW),$(FAST_ECO1_VIEWS),NETLIST=$(FAST_NETLIST) SDC=$(FAST_SDC) GRADE=fast))

.PHONY: eco4-handoff eco4-read-back fast-eco1-handoff fast-eco1-read-back

eco4-handoff: $(ECO4_VIEWS)/$(TOP)_fast.lib $(ECO4_VIEWS)/$(TOP)_shift.sdc
	FLOW_DIR=$(ECO4_FLOW) VIEW_DIR=$(ECO4_VIEWS) RELEASE=1.4 HANDOFF_TARGET="make $@" \
	  CHAINS_REPORT=$(ECO4_FLOW)/reports/eco3_finish/scan_chains.txt CHAINS_LOG=$(ECO4_FLOW)/logs/eco3_finish.log \
	  FINISH_LOG=$(ECO4_FLOW)/logs/eco3_finish.log SPARE_LIST=$(ECO4_FLOW)/spare_cells.tsv \
	  scripts/handoff.sh $(ECO4_HANDOFF)

eco4-read-back: eco4-handoff
	READ_BACK_DIR=$(ECO4_DIR)/read_back THREADS=$(THREADS) scripts/read_back.sh $(ECO4_HANDOFF)

fast-eco1-handoff: $(FAST_ECO1_VIEWS)/$(TOP)_fast.lib $(FAST_ECO1_VIEWS)/$(TOP)_shift.sdc
	FLOW_DIR=$(FAST_ECO1_FLOW) VIEW_DIR=$(FAST_ECO1_VIEWS) RELEASE=2.1 HANDOFF_TARGET="make $@" \
	  CHAINS_REPORT=$(FAST_ECO1_FLOW)/reports/eco3_finish/scan_chains.txt CHAINS_LOG=$(FAST_ECO1_FLOW)/logs/eco3_finish.log \
	  CHAINS_SDC=constraints/shift_fast.sdc FINISH_LOG=$(FAST_ECO1_FLOW)/logs/eco3_finish.log \
	  SPARE_LIST=$(FAST_ECO1_FLOW)/spare_cells.tsv scripts/handoff.sh $(FAST_ECO1_HANDOFF)

fast-eco1-read-back: fast-eco1-handoff
	READ_BACK_DIR=$(FAST_ECO1_DIR)/read_back FLAT_SDC=$(FAST_SDC) THREADS=$(THREADS) scripts/read_back.sh $(FAST_ECO1_HANDOFF)

# FOUR-STATE RESET
# On the fixed sources and on each fixed layout's netlist, reading every spare flop
.PHONY: eco4-reset-x fast-eco1-reset-x

eco4-reset-x: $(KIT_DIR)/manifest.sha256 $(ECO4_SRC)/sources.sha256 $(ECO4_FLOW)/6_finish.v
	SIM="$(SIM_RUN)" DESIGN=$(ECO4_DESIGN) RESET_X_DIR=$(ECO4_DIR)/checks/reset_x scripts/run_reset_x.sh
	SIM="$(SIM_RUN)" RESET_X_DIR=$(ECO4_DIR)/checks/reset_x_final scripts/run_reset_x.sh $(ECO4_FLOW)/6_finish.v

fast-eco1-reset-x: $(KIT_DIR)/manifest.sha256 $(FAST_ECO1_SRC)/sources.sha256 $(FAST_ECO1_FLOW)/6_finish.v
	SIM="$(SIM_RUN)" DESIGN=$(FAST_ECO1_DESIGN) RESET_X_DIR=$(FAST_ECO1_DIR)/checks/reset_x scripts/run_reset_x.sh
	SIM="$(SIM_RUN)" DESIGN=$(FAST_ECO1_DESIGN) RESET_X_DIR=$(FAST_ECO1_DIR)/checks/reset_x_final \
	  scripts/run_reset_x.sh $(FAST_ECO1_FLOW)/6_finish.v

# SIGN-OFF
# Each fixed layout: the start check and its failing case, the connection table made again, the
# configuration, the equivalence proof, the base layers against the start, scan shift, the
# four-state reset check, and the package with its read-back.
ECO4_SIGNOFF      = signoff run $(ECO4_CONFIG) -j $(SIGNOFF_CORES) -D flow=$(FLOW_DIR) -D eco1=$(ECO1_FLOW) -D eco2=$(ECO2_FLOW) \
                    -D eco3=$(ECO3_FLOW) -D eco4=$(ECO4_FLOW) $(SIGNOFF_FLAGS)
FAST_ECO1_SIGNOFF = signoff run $(FAST_ECO1_CONFIG) -j $(SIGNOFF_CORES) -D flow=$(FLOW_DIR) -D eco1=$(ECO1_FLOW) -D eco2=$(ECO2_FLOW) \
                    -D eco3=$(ECO3_FLOW) -D fast=$(FAST_FLOW) -D spares=$(FAST_SPARES_DIR) -D layout=$(FAST_ECO1_FLOW) $(SIGNOFF_FLAGS)

.PHONY: signoff-14 signoff-21 eco4-signoff-ci fast-eco1-signoff-ci

signoff-14: $(ECO4_FLOW)/6_finish.v $(POWER_SOURCES) $(ECO4_NETLIST) $(ECO4_SRC)/sources.sha256
	@failed=0; \
	$(MAKE) --no-print-directory eco4-start-bad || failed=1; \
	$(MAKE) --no-print-directory eco4-connections || failed=1; \
	$(ECO4_SIGNOFF) || failed=1; \
	$(MAKE) --no-print-directory eco4-equivalence || failed=1; \
	$(MAKE) --no-print-directory eco4-masks || failed=1; \
	$(MAKE) --no-print-directory eco4-scan-shift || failed=1; \
	$(MAKE) --no-print-directory eco4-reset-x || failed=1; \
	$(MAKE) --no-print-directory eco4-read-back || failed=1; \
	exit $$failed

signoff-21: $(FAST_ECO1_FLOW)/6_finish.v $(FAST_POWER_SOURCES) $(FAST_ECO1_NETLIST) $(FAST_ECO1_SRC)/sources.sha256
	@failed=0; \
	$(MAKE) --no-print-directory fast-eco1-start-bad || failed=1; \
	$(MAKE) --no-print-directory fast-eco1-connections || failed=1; \
	$(FAST_ECO1_SIGNOFF) || failed=1; \
	$(MAKE) --no-print-directory fast-eco1-equivalence || failed=1; \
	$(MAKE) --no-print-directory fast-eco1-masks || failed=1; \
	$(MAKE) --no-print-directory fast-eco1-scan-shift || failed=1; \
	$(MAKE) --no-print-directory fast-eco1-reset-x || failed=1; \
	$(MAKE) --no-print-directory fast-eco1-read-back || failed=1; \
	exit $$failed

eco4-signoff-ci: $(POWER_SOURCES) $(ECO4_SRC)/sources.sha256
	$(ECO4_SIGNOFF) --only lock,design,bench --out build/signoff/eco4_ci

fast-eco1-signoff-ci: $(FAST_POWER_SOURCES) $(FAST_ECO1_SRC)/sources.sha256
	$(FAST_ECO1_SIGNOFF) --only lock,design,bench --out build/signoff/fast_eco1_ci

# The fixed copies are made before the lanes of CI start
ci-sources: $(ECO4_SRC)/sources.sha256 $(FAST_ECO1_SRC)/sources.sha256

# The fixed layouts of 1.3 and 2.0 are held to their checksums with the earlier releases
release-checksums: $(ECO4_FLOW)/6_finish.odb $(FAST_ECO1_FLOW)/6_finish.odb
