# RELEASE 3.0 FLOORPLAN CHECK
# The check holds the placed 3.0 layout to the slot's die, pin edges and layers. The bad case
# moves hsel from the north edge to the south edge in a copy of the placed layout, and passes only
# if the check fails on that pin's edge and on nothing else.
COMPACT_FLOORPLAN_BAD := $(COMPACT_DIR)/checks/floorplan_bad

.PHONY: compact-check-floorplan compact-check-floorplan-bad

compact-check-floorplan: $(COMPACT_FLOW)/3_place.odb
	$(COMPACT_ENV) $(PNR) -exit scripts/check_floorplan.tcl

compact-check-floorplan-bad: $(COMPACT_FLOW)/3_place.odb
	@rm -rf $(COMPACT_FLOORPLAN_BAD)
	@mkdir -p $(COMPACT_FLOORPLAN_BAD)
	cp $(COMPACT_FLOW)/3_place.odb $(COMPACT_FLOORPLAN_BAD)/3_place.odb
	LAYOUT=$(COMPACT_FLOORPLAN_BAD)/3_place.odb PORT=hsel $(PNR) -exit scripts/pin_to_south.tcl \
	  > $(COMPACT_FLOORPLAN_BAD)/pin_to_south.log 2>&1 || { tail -n 20 $(COMPACT_FLOORPLAN_BAD)/pin_to_south.log; exit 1; }
	@if $(COMPACT_ENV) CHECK_DEF=$(COMPACT_FLOORPLAN_BAD)/3_place.def $(PNR) -exit scripts/check_floorplan.tcl \
	     > $(COMPACT_FLOORPLAN_BAD)/check_floorplan.log 2>&1; then \
	  echo "compact-check-floorplan-bad: the floorplan check passed hsel on the south edge"; exit 1; \
	elif ! grep "^FAIL pin sides .*hsel on south, wanted north" $(COMPACT_FLOORPLAN_BAD)/check_floorplan.log; then \
	  tail -n 20 $(COMPACT_FLOORPLAN_BAD)/check_floorplan.log; \
	  echo "compact-check-floorplan-bad: the floorplan check failed for another reason"; exit 1; \
	elif grep "^FAIL" $(COMPACT_FLOORPLAN_BAD)/check_floorplan.log | grep -v "^FAIL pin sides \|^FAIL pin-free edges "; then \
	  echo "compact-check-floorplan-bad: the floorplan check failed on more than the moved pin"; exit 1; \
	else \
	  grep "^FAIL pin-free edges " $(COMPACT_FLOORPLAN_BAD)/check_floorplan.log || true; \
	  grep "^floorplan check: " $(COMPACT_FLOORPLAN_BAD)/check_floorplan.log; \
	  echo "compact-check-floorplan-bad: the floorplan check failed on hsel on the south edge, as it must"; \
	fi
