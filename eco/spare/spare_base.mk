# ============================================================================
# spare_base.mk : release 1.3's spare base on release 1.1's routed database
# ============================================================================

# Outside the build: the Makefile does not include this file. It is the
# spare base of release 1.3, which the speed grade's new layout does not
# need, and it runs as make signoff-1.3 at the commit that the README names.
SPARE_CONFIG        = signoff/flcs_spare.toml

.PHONY: spare spare-timing spare-list spare-measure spare-ir-maps spare-equiv spare-signoff-run \
        spare-picture spare-drc-extra

spare: $(SPARE_FLOW)/final.gds
	$(MAKE) --no-print-directory spare-timing spare-distance spare-list

# ---------------------------------------------------------------- checks of the spare base
spare-timing: $(SPARE_FLOW)/7_final.odb
	$(SPARE_MAKE) timing-final

# The hand-off list of every spare, for the next ECO.
spare-list: $(SPARE_FLOW)/final.odb
	python3 scripts/spare_list.py --def $(SPARE_FLOW)/final.def --lef $(SPARE_CELL_LEF) \
	    --csv $(SPARE_DIR)/spares.csv

SPARE_RECORDS       = POWER_TABLE=doc/spare_power_table.inc IR_TABLE=doc/spare_ir_table.inc IR_PICTURES=runs/spare

spare-measure: $(SPARE_FLOW)/final.odb
	$(SPARE_MAKE) $(SPARE_RECORDS) measure

spare-ir-maps: $(SPARE_FLOW)/final.odb
	mkdir -p runs/spare
	$(SPARE_MAKE) $(SPARE_RECORDS) ir-maps

spare-equiv: $(SPARE_FLOW)/7_final.odb
	$(SPARE_MAKE) equiv-final

spare-signoff-run: $(SPARE_FLOW)/final.gds
	signoff run $(SPARE_CONFIG) $(SIGNOFF_OPTIONS)

spare-picture: $(SPARE_FLOW)/final.odb
	mkdir -p runs/spare
	env FLOW_DIR=$(SPARE_FLOW) PICTURE_STAGE=final PICTURE_VIEW=spares PICTURE_FILE=runs/spare/spare_base.png \
	    $(PICTURE_RUN) flow/picture.tcl > $(SPARE_FLOW)/picture.log 2>&1 || (tail -5 $(SPARE_FLOW)/picture.log; exit 1)

# The kit's whole DRC deck with its extra rules, outside make signoff.
spare-drc-extra: $(SPARE_FLOW)/final.gds
	$(SPARE_MAKE) drc-extra
