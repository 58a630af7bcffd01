# SPARE CELLS OF RELEASE 3.0
# The scheme of release 2.0 on the slot's finished layout. The floorplan reserved the sites of
# every cluster (flow/spare_reserve.tcl), and the spare stage removes that reserve, places the
# clusters at its points, routes their ties and leaves with every other wire held and finishes
# the layout, as for 2.0. The stage folders keep the 2.0 stage names. COMPACT_SPARES_START may
# name a copy of the start, which then holds the floorplan's reserve report as well.
COMPACT_SPARES_DIR    := $(COMPACT_DIR)/spares
COMPACT_SPARES_START  ?= $(COMPACT_FLOW)
COMPACT_SPARE_RESERVE ?= $(COMPACT_SPARES_START)/reports/1_floorplan/spare_reserve.txt
COMPACT_SPARES_ENV     = FLOW_DIR=$(COMPACT_SPARES_DIR) START_DIR=$(COMPACT_SPARES_START) THREADS=$(THREADS) \
                         NETLIST=$(COMPACT_NETLIST) SDC=$(SDC) KIT=$(KIT) GRADE=compact PYTHON_EXE=$(PYTHON_EXE) \
                         SPARE_RESERVE=$(COMPACT_SPARE_RESERVE)
COMPACT_SPARES_REPORT := $(COMPACT_SPARES_DIR)/reports/fast_spares_finish

.PHONY: compact-spares compact-spares-reach compact-spares-reach-bad

$(eval $(call content_stamp,compact_spares_layout,flow/fast_spares.tcl flow/fast_spares_common.tcl flow/eco2_common.tcl \
  scripts/spare_drive.py scripts/spare_reach.py $(FLOW_COMMON) $(CONSTRAINTS) $(KIT_DIR)/manifest.sha256 \
  $(COMPACT_SPARES_START)/6_finish.def $(COMPACT_SPARES_START)/6_final_slow.spef $(COMPACT_SPARE_RESERVE)))

compact-spares: $(COMPACT_SPARES_DIR)/6_finish.odb

# Files that the floorplan and finish stages write beside their databases, which the spare stage
# reads
$(COMPACT_FLOW)/6_finish.def $(COMPACT_FLOW)/6_final_slow.spef $(COMPACT_FLOW)/6_final_fast.spef: $(COMPACT_FLOW)/6_finish.odb
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

$(COMPACT_FLOW)/reports/1_floorplan/spare_reserve.txt: $(COMPACT_FLOW)/1_floorplan.odb
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

# Reserve removed, clusters placed, with the tie nets and leaves to route
$(COMPACT_SPARES_DIR)/fast_spares_placed.odb: $(STAMPS)/compact_spares_layout.sha256 $(COMPACT_SPARES_START)/6_finish.odb
	rm -rf $(COMPACT_SPARES_DIR)
	@mkdir -p $(COMPACT_SPARES_DIR)/logs $(COMPACT_SPARES_DIR)/reports/fast_spares
	$(COMPACT_SPARES_ENV) $(PNR) -exit flow/fast_spares.tcl 2>&1 | tee $(COMPACT_SPARES_DIR)/logs/fast_spares.log > /dev/null \
	  || { tail -n 30 $(COMPACT_SPARES_DIR)/logs/fast_spares.log; exit 1; }

$(COMPACT_SPARES_DIR)/fast_spares_routed.def: $(COMPACT_SPARES_DIR)/fast_spares_placed.odb flow/fast_spares_route.tcl
	$(COMPACT_SPARES_ENV) $(PNR) -exit flow/fast_spares_route.tcl 2>&1 | tee $(COMPACT_SPARES_DIR)/logs/fast_spares_route.log > /dev/null \
	  || { tail -n 30 $(COMPACT_SPARES_DIR)/logs/fast_spares_route.log; exit 1; }

$(COMPACT_SPARES_DIR)/fast_spares_spliced.def: $(COMPACT_SPARES_DIR)/fast_spares_routed.def scripts/def_splice.py
	python3 scripts/def_splice.py $(COMPACT_SPARES_DIR)/fast_spares_placed.def $< \
	  $(COMPACT_SPARES_DIR)/reports/fast_spares/touched_nets.txt $@

$(COMPACT_SPARES_DIR)/6_finish.odb: $(COMPACT_SPARES_DIR)/fast_spares_spliced.def flow/fast_spares_finish.tcl \
                                    flow/fast_spares_common.tcl flow/eco2_common.tcl flow/eco1_common.tcl
	$(COMPACT_SPARES_ENV) $(PNR) -exit flow/fast_spares_finish.tcl 2>&1 | tee $(COMPACT_SPARES_DIR)/logs/fast_spares_finish.log > /dev/null \
	  || { tail -n 30 $(COMPACT_SPARES_DIR)/logs/fast_spares_finish.log; exit 1; }
	@test -f $(COMPACT_SPARES_DIR)/6_finish.def -a -f $(COMPACT_SPARES_DIR)/6_final.gds || { echo "compact-spares wrote no DEF or GDS"; exit 1; }
	cp $(COMPACT_SPARES_DIR)/reports/fast_spares/spare_cells.tsv $(COMPACT_SPARES_DIR)/spare_cells.tsv

$(COMPACT_SPARES_DIR)/6_finish.def $(COMPACT_SPARES_DIR)/6_final.v $(COMPACT_SPARES_DIR)/spare_cells.tsv: $(COMPACT_SPARES_DIR)/6_finish.odb
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

$(COMPACT_SPARES_DIR)/6_finish.v: $(COMPACT_SPARES_DIR)/6_finish.odb
	KIT=$(KIT) DEF=$(COMPACT_SPARES_DIR)/6_finish.def NETLIST_OUT=$@ $(PNR) -exit scripts/netlist_from_def.tcl \
	  > $(COMPACT_SPARES_DIR)/logs/6_finish_netlist.log 2>&1 || { tail -n 20 $(COMPACT_SPARES_DIR)/logs/6_finish_netlist.log; exit 1; }
	scripts/check_no_512.sh $@

# Reach and drive budgets as for 2.0, with the flop reach of 1,050 um. Each bad case leaves out
# one cluster on which its check must fail: a full grid cluster for the reach, and a buffer
# beside a weak driver for the budget. Cluster 111 stands in the north strip over column 2, among
# the tile FIFO's flops, and cluster 007 beside a weak driver. The numbers belong to one layout, so
# a new layout may need new ones, and a bad case that passes says so.
COMPACT_SPARE_DRIVE := python3 scripts/spare_drive.py check --liberty $(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                       --nets $(COMPACT_SPARES_REPORT)/drivers_after.tsv \
                       --not-tapped $(COMPACT_SPARES_DIR)/reports/fast_spares/untappable.txt $(SPARE_LEFS)
COMPACT_SPARES_BAD            := $(COMPACT_DIR)/reach_bad
COMPACT_SPARES_DROPPED        ?= 111
COMPACT_SPARES_DROPPED_BUFFER ?= 007

compact-spares-reach: $(COMPACT_SPARES_DIR)/6_finish.odb
	@failed=0; \
	python3 scripts/spare_reach.py --def $(COMPACT_SPARES_DIR)/6_finish.def $(SPARE_LEFS) $(FAST_SPARE_REACH) \
	  --report $(COMPACT_SPARES_REPORT)/reach.txt || failed=1; \
	$(COMPACT_SPARE_DRIVE) --def $(COMPACT_SPARES_DIR)/6_finish.def --report $(COMPACT_SPARES_REPORT)/drive.txt > /dev/null || failed=1; \
	head -n 2 $(COMPACT_SPARES_REPORT)/drive.txt; tail -n 1 $(COMPACT_SPARES_REPORT)/drive.txt; exit $$failed

compact-spares-reach-bad: $(COMPACT_SPARES_DIR)/6_finish.odb
	@test -n "$(COMPACT_SPARES_DROPPED)" -a -n "$(COMPACT_SPARES_DROPPED_BUFFER)" \
	  || { echo "compact-spares-reach-bad: COMPACT_SPARES_DROPPED and COMPACT_SPARES_DROPPED_BUFFER name no cluster"; exit 1; }
	rm -rf $(COMPACT_SPARES_BAD)
	@mkdir -p $(COMPACT_SPARES_BAD)
	python3 scripts/def_drop_cluster.py $(COMPACT_SPARES_DIR)/6_finish.def $(COMPACT_SPARES_DROPPED) $(COMPACT_SPARES_BAD)/reach.def
	python3 scripts/def_drop_cluster.py $(COMPACT_SPARES_DIR)/6_finish.def $(COMPACT_SPARES_DROPPED_BUFFER) $(COMPACT_SPARES_BAD)/drive.def
	@failed=0; \
	if python3 scripts/spare_reach.py --def $(COMPACT_SPARES_BAD)/reach.def $(SPARE_LEFS) $(FAST_SPARE_REACH) \
	     --report $(COMPACT_SPARES_BAD)/reach.txt > /dev/null; then \
	  echo "compact-spares-reach-bad: the reach check passed a layout without cluster $(COMPACT_SPARES_DROPPED)"; failed=1; \
	elif grep -q " FAIL$$" $(COMPACT_SPARES_BAD)/reach.txt; then \
	  echo "compact-spares-reach-bad: the reach check failed without cluster $(COMPACT_SPARES_DROPPED), as it must"; \
	else echo "compact-spares-reach-bad: the reach check stopped without a failing type"; failed=1; fi; \
	if $(COMPACT_SPARE_DRIVE) --def $(COMPACT_SPARES_BAD)/drive.def --report $(COMPACT_SPARES_BAD)/drive.txt > /dev/null; then \
	  echo "compact-spares-reach-bad: the drive check passed a layout without cluster $(COMPACT_SPARES_DROPPED_BUFFER)"; failed=1; \
	elif grep -q "^DRIVE FAIL$$" $(COMPACT_SPARES_BAD)/drive.txt; then \
	  echo "compact-spares-reach-bad: the drive check failed without cluster $(COMPACT_SPARES_DROPPED_BUFFER), as it must"; \
	else echo "compact-spares-reach-bad: the drive check stopped without a failing net"; failed=1; fi; \
	exit $$failed
