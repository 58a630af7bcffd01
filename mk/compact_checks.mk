# CHECKS AND HAND-OFF OF RELEASE 3.0
# The project's own checks of release 2.0 on the slot's final layout, which is the seed reload
# fix's folder. With COMPACT_LAYOUT=$(COMPACT_DIR)/spares the targets take the spare-cell stage,
# and with COMPACT_LAYOUT=$(COMPACT_FLOW) the finish stage, which has no spare list and keeps its
# reports, logs and chain report elsewhere. Each location can also be given on its own. The targets only read the layout folders and write everything
# else under $(COMPACT_DIR).
COMPACT_CHECKS         ?= $(COMPACT_DIR)/checks
COMPACT_VIEWS          ?= $(COMPACT_DIR)/views
COMPACT_HANDOFF        ?= $(COMPACT_DIR)/handoff
COMPACT_READ_BACK      ?= $(COMPACT_DIR)/read_back
COMPACT_FINISH_NETLIST := $(COMPACT_DIR)/finish_netlist/6_finish.v
ifeq ($(COMPACT_LAYOUT:/=),$(COMPACT_FLOW))
COMPACT_FINAL_NETLIST ?= $(COMPACT_FINISH_NETLIST)
COMPACT_FINAL_REPORTS ?= $(COMPACT_FLOW)/reports/6_finish
COMPACT_CLOCK_REPORT  ?= $(COMPACT_FINAL_REPORTS)/clock_report.txt
COMPACT_FINISH_LOG    ?= $(COMPACT_FLOW)/logs/6_finish.log
COMPACT_FINAL_CHAINS  ?= $(COMPACT_FLOW)/reports/3_gpl/scan_chains.txt
COMPACT_CHAINS_LOG    ?= $(COMPACT_FLOW)/logs/3_gpl.log
COMPACT_SPARE_LIST    ?=
else ifeq ($(COMPACT_LAYOUT:/=),$(COMPACT_DIR)/spares)
COMPACT_FINAL_NETLIST ?= $(COMPACT_LAYOUT)/6_finish.v
COMPACT_FINAL_REPORTS ?= $(COMPACT_LAYOUT)/reports/fast_spares_finish
COMPACT_CLOCK_REPORT  ?= $(COMPACT_FINAL_REPORTS)/clock_after.txt
COMPACT_FINISH_LOG    ?= $(COMPACT_LAYOUT)/logs/fast_spares_finish.log
COMPACT_FINAL_CHAINS  ?= $(COMPACT_FINAL_REPORTS)/scan_chains.txt
COMPACT_CHAINS_LOG    ?= $(COMPACT_FINISH_LOG)
COMPACT_SPARE_LIST    ?= $(COMPACT_LAYOUT)/spare_cells.tsv
else
COMPACT_FINAL_NETLIST ?= $(COMPACT_LAYOUT)/6_finish.v
COMPACT_FINAL_REPORTS ?= $(COMPACT_LAYOUT)/reports/eco3_finish
COMPACT_CLOCK_REPORT  ?= $(COMPACT_FINAL_REPORTS)/clock_after.txt
COMPACT_FINISH_LOG    ?= $(COMPACT_LAYOUT)/logs/eco3_finish.log
COMPACT_FINAL_CHAINS  ?= $(COMPACT_FINAL_REPORTS)/scan_chains.txt
COMPACT_CHAINS_LOG    ?= $(COMPACT_FINISH_LOG)
COMPACT_SPARE_LIST    ?= $(COMPACT_LAYOUT)/spare_cells.tsv
endif

.PHONY: compact-scan-shift compact-reset-x compact-reset-x-final compact-reset-order compact-reset-order-bad \
        compact-arrival compact-views compact-handoff compact-read-back signoff-3x-checks compact-worst-paths

# The finish stage's netlist without taps and fill, kept out of the stage's folder
$(COMPACT_FINISH_NETLIST): $(COMPACT_FLOW)/6_finish.odb
	@mkdir -p $(dir $@)
	KIT=$(KIT) DEF=$(COMPACT_FLOW)/6_finish.def NETLIST_OUT=$@ $(PNR) -exit scripts/netlist_from_def.tcl \
	  > $(dir $@)netlist.log 2>&1 || { tail -n 20 $(dir $@)netlist.log; exit 1; }
	scripts/check_no_512.sh $@

# SCAN SHIFT
compact-scan-shift: $(KIT_DIR)/manifest.sha256 $(COMPACT_FINAL_NETLIST)
	SIM="$(SIM_RUN)" SCAN_SHIFT_DIR=$(COMPACT_CHECKS)/scan_shift \
	  scripts/run_scan_shift.sh $(COMPACT_FINAL_NETLIST) $(COMPACT_FINAL_CHAINS)

# FOUR-STATE RESET
# On the RTL copy and on the final netlist, with core_clk at the period of the design file. Where
# the layout has a spare list, the netlist run must read as many spare flops as the list holds.
compact-reset-x: $(KIT_DIR)/manifest.sha256 $(COMPACT_SRC)/sources.sha256
	SIM="$(SIM_RUN)" DESIGN=$(COMPACT_DESIGN) RESET_X_DIR=$(COMPACT_CHECKS)/reset_x scripts/run_reset_x.sh

compact-reset-x-final: $(KIT_DIR)/manifest.sha256 $(COMPACT_FINAL_NETLIST)
	@mkdir -p $(COMPACT_CHECKS)/reset_x_final
	SIM="$(SIM_RUN)" DESIGN=$(COMPACT_DESIGN) RESET_X_DIR=$(COMPACT_CHECKS)/reset_x_final \
	  scripts/run_reset_x.sh $(COMPACT_FINAL_NETLIST) | tee $(COMPACT_CHECKS)/reset_x_final/reset_x.txt
ifneq ($(COMPACT_SPARE_LIST),)
	@listed=$$(awk -F'\t' 'NR > 1 && $$2 ~ /__sdfrtp_/' $(COMPACT_SPARE_LIST) | wc -l); \
	counted=$$(sed -n 's/^reset_x: \([0-9]*\) spare flops in .*/\1/p' $(COMPACT_CHECKS)/reset_x_final/reset_x.txt); \
	if [[ $$listed -gt 0 && $$counted == "$$listed" ]]; then echo "reset_x: all $$listed spare flops of $(COMPACT_SPARE_LIST) read"; \
	else echo "reset_x: FAIL $(COMPACT_SPARE_LIST) lists $$listed spare flops, the netlist run read $${counted:-none}"; exit 1; fi
endif

# RESET ORDER AT THE DATA_OPEN GATE
# The probe of release 2.0 on the slot's layout and SPEF at ss and ff, read as they stand. It also
# gives the slot's own figures for cut transfers: the window near an edge (the output budget plus
# the later of the fabric_rst_n paths to hreadyout and hresp at ss) and the settle bound of a cut
# core-side write (the fabric_rst_n path to the first stage of u_core_run at ss with that flop's
# setup time, plus four core periods of the SDC). The bad case adds 10 ns to the wire into the gate's reset pin and passes
# only if the check fails on the order.
COMPACT_ORDER_DIR := $(COMPACT_CHECKS)/reset_order
COMPACT_ORDER_BAD := $(COMPACT_CHECKS)/reset_order_bad
COMPACT_ORDER_ENV  = KIT=$(KIT) LAYOUT=$(COMPACT_LAYOUT)/6_finish.odb SPEF=$(COMPACT_LAYOUT)/6_final SDC=$(SDC) \
                     CUT_WRITE_SETTLE=1

compact-reset-order:
	@mkdir -p $(COMPACT_ORDER_DIR)
	$(COMPACT_ORDER_ENV) REPORT=$(COMPACT_ORDER_DIR)/reset_order.txt $(PNR) -exit scripts/reset_order.tcl \
	  > $(COMPACT_ORDER_DIR)/reset_order.log 2>&1 || { tail -n 20 $(COMPACT_ORDER_DIR)/reset_order.log; exit 1; }
	@grep "^reset_order: " $(COMPACT_ORDER_DIR)/reset_order.log
	@for figure in "transfer_cut window at ss" "cut write settle at ss" "first stage of u_core_run"; do \
	  grep "^$$figure: " $(COMPACT_ORDER_DIR)/reset_order.txt \
	    || { echo "compact-reset-order: no line '$$figure' in $(COMPACT_ORDER_DIR)/reset_order.txt"; exit 1; }; \
	done

compact-reset-order-bad:
	@mkdir -p $(COMPACT_ORDER_BAD)
	@if $(COMPACT_ORDER_ENV) ORDER_EXTRA=scripts/reset_order_late.tcl REPORT=$(COMPACT_ORDER_BAD)/reset_order.txt \
	     $(PNR) -exit scripts/reset_order.tcl > $(COMPACT_ORDER_BAD)/reset_order.log 2>&1; then \
	  echo "compact-reset-order-bad: the order check passed a reset that arrives late"; exit 1; \
	elif grep "^reset_order: FAIL the fabric reset reaches the data_open gate" $(COMPACT_ORDER_BAD)/reset_order.log; then \
	  echo "compact-reset-order-bad: the order check failed on a late reset, as it must"; \
	else tail -n 20 $(COMPACT_ORDER_BAD)/reset_order.log; echo "compact-reset-order-bad: the order check failed for another reason"; exit 1; fi

# CLOCK ARRIVAL
# Mean register arrival of both clocks at ss and ff in the final layout's clock report. No chip
# tree was built on earlier figures for this slot, so the means are reported and not checked.
compact-arrival:
	@failed=0; for clock in core_clk fabric_clk; do \
	  python3 scripts/clock_arrival.py $(COMPACT_CLOCK_REPORT) --clock $$clock \
	    --out $(COMPACT_CHECKS)/arrival/$$clock.txt || failed=1; \
	done; exit $$failed

# VIEWS
# Each corner in a session of its own as for 1.x, with the board driver left out of the SDC. The
# sessions read the layout folder and keep their logs with the views.
COMPACT_VIEW_LOGS := $(COMPACT_VIEWS)/reports/views
COMPACT_VIEW_ENV   = FLOW_DIR=$(COMPACT_VIEWS) VIEW_LAYOUT_DIR=$(COMPACT_LAYOUT) VIEW_DIR=$(COMPACT_VIEWS) THREADS=$(THREADS) \
                     NETLIST=$(COMPACT_NETLIST) SDC=$(SDC) KIT=$(KIT) GRADE=compact

compact-views: $(COMPACT_VIEWS)/$(TOP)_fast.lib $(COMPACT_VIEWS)/$(TOP)_shift.sdc

$(COMPACT_VIEWS)/$(TOP)_fast.lib: $(COMPACT_LAYOUT)/6_finish.odb flow/views.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	@mkdir -p $(COMPACT_VIEW_LOGS)
	for corner in slow fast; do \
	  $(COMPACT_VIEW_ENV) VIEW_CORNER=$$corner $(PNR) -exit flow/views.tcl 2>&1 \
	    | tee $(COMPACT_VIEW_LOGS)/views_$$corner.log > /dev/null \
	    || { tail -n 30 $(COMPACT_VIEW_LOGS)/views_$$corner.log; exit 1; }; \
	done
	@for file in $(subst $(VIEW_DIR),$(COMPACT_VIEWS),$(VIEW_FILES)); do test -s $$file || { echo "views: $$file was not written"; exit 1; }; done
	@! grep -n set_driving_cell $(COMPACT_VIEWS)/$(TOP).sdc || { echo "views: $(COMPACT_VIEWS)/$(TOP).sdc sets a driving cell"; exit 1; }

$(COMPACT_VIEWS)/$(TOP)_shift.sdc: $(COMPACT_LAYOUT)/6_finish.odb flow/views.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	@mkdir -p $(COMPACT_VIEW_LOGS)
	$(COMPACT_VIEW_ENV) VIEW_CORNER=slow VIEW_MODE=shift $(PNR) -exit flow/views.tcl 2>&1 \
	  | tee $(COMPACT_VIEW_LOGS)/views_shift.log > /dev/null \
	  || { tail -n 30 $(COMPACT_VIEW_LOGS)/views_shift.log; exit 1; }
	@test -s $@ || { echo "views: $@ was not written"; exit 1; }
	@! grep -n set_driving_cell $@ || { echo "views: $@ sets a driving cell"; exit 1; }

# HAND-OFF PACKAGE AND READ-BACK
# The package of release 2.0 with the slot's outline in the LEF and GDS, its pin order and the
# shift conditions of 1.x. The read-back must pass.
COMPACT_READ_BACK_RUN = READ_BACK_DIR=$(COMPACT_READ_BACK) FLAT_SDC=$(SDC) THREADS=$(THREADS) \
                        scripts/read_back.sh $(COMPACT_HANDOFF)

compact-handoff: compact-views
	FLOW_DIR=$(COMPACT_LAYOUT) VIEW_DIR=$(COMPACT_VIEWS) VIEW_LOGS=$(COMPACT_VIEW_LOGS) RELEASE=3.0 HANDOFF_TARGET="make $@" \
	  CHAINS_REPORT=$(COMPACT_FINAL_CHAINS) CHAINS_LOG=$(COMPACT_CHAINS_LOG) CHAINS_SDC=constraints/shift.sdc \
	  FINISH_LOG=$(COMPACT_FINISH_LOG) SPARE_LIST=$(COMPACT_SPARE_LIST) PIN_ORDER=pins/pin_order_compact.cfg \
	  scripts/handoff.sh $(COMPACT_HANDOFF)

compact-read-back: compact-handoff
	$(COMPACT_READ_BACK_RUN)

# WORST PATHS
# The excerpt of release 3.0 beside those of 1.x and 2.0, from a whole sign-off run's timing
# reports. RUN names the run and COMPACT_SIGNOFF_OUT its folder.
COMPACT_SIGNOFF_OUT ?= build/signoff/$(COMPACT_NAME)

compact-worst-paths:
	@test -n "$(RUN)" || { echo "compact-worst-paths: give RUN, the name of the sign-off run"; exit 1; }
	python3 scripts/worst_paths.py $(COMPACT_SIGNOFF_OUT)/timing --run "$(RUN)" > runs/worst_paths_3_0.rst.new
	mv runs/worst_paths_3_0.rst.new runs/worst_paths_3_0.rst

# ALL CHECKS OF RELEASE 3.0
# Every check runs even after a failure, and the target fails if any did. The sign-off run is not
# among them. The sub-makes take the files named in COMPACT_AS_BUILT as they stand, without
# remaking them, so that the checks can run beside a layout stage in progress.
COMPACT_AS_BUILT ?=
COMPACT_MAKE      = $(MAKE) --no-print-directory $(addprefix -o ,$(COMPACT_AS_BUILT))

signoff-3x-checks:
	@failed=0; \
	$(COMPACT_MAKE) compact-check-floorplan || failed=1; \
	$(COMPACT_MAKE) compact-check-floorplan-bad || failed=1; \
	$(COMPACT_MAKE) compact-fix-start-bad || failed=1; \
	$(COMPACT_MAKE) compact-fix-connections || failed=1; \
	$(COMPACT_MAKE) compact-fix-equivalence || failed=1; \
	$(COMPACT_MAKE) compact-fix-masks || failed=1; \
	$(COMPACT_MAKE) compact-scan-shift || failed=1; \
	$(COMPACT_MAKE) compact-reset-x || failed=1; \
	$(COMPACT_MAKE) compact-reset-x-final || failed=1; \
	$(COMPACT_MAKE) compact-spares-reach || failed=1; \
	$(COMPACT_MAKE) compact-spares-reach-bad || failed=1; \
	$(COMPACT_MAKE) compact-arrival || failed=1; \
	$(COMPACT_MAKE) compact-reset-order || failed=1; \
	$(COMPACT_MAKE) compact-reset-order-bad || failed=1; \
	if $(COMPACT_MAKE) compact-handoff; then \
	  $(COMPACT_READ_BACK_RUN) || failed=1; \
	else failed=1; echo "signoff-3x-checks: no read-back, since the hand-off failed"; fi; \
	exit $$failed
