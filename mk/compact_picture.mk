# RELEASE 3.0 PICTURE
.PHONY: compact-picture

compact-picture: $(COMPACT_LAYOUT)/6_finish.def
	QT_QPA_PLATFORM=offscreen KIT=$(KIT) DEF=$(COMPACT_LAYOUT)/6_finish.def IMAGE=runs/compact_layout.png IMAGE_WIDTH=1200 \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(COMPACT_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(COMPACT_DIR)/picture.log; exit 1; }
