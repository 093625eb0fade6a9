# mask comparison of two layouts for a metal-only change: base layers and the power grid's metals
# must come out unchanged
MASKS_LYT = $(PLATFORM_DIR)/KLayout/asap7.lyt

# the DEF's placement blockages have a name but no number in the kit's reader map, so the GDS
# writer gives them the next free number, 31/0
COMPARE_MASKS = $(PYTHON_KLAYOUT) scripts/compare_masks.py --lyt $(MASKS_LYT) --layer 31/0=PLACEMENT_BLK

.PHONY: eco2-masks masks-bad

# release 1.6 against release 1.5
eco2-masks: $(SPARES_FLOW_DIR)/fre_final.gds $(ECO2_FLOW_DIR)/fre_final.gds scripts/compare_masks.py
	$(COMPARE_MASKS) $(SPARES_FLOW_DIR)/fre_final.gds $(ECO2_FLOW_DIR)/fre_final.gds > $(ECO2_FLOW_DIR)/masks.txt; \
	  status=$$?; cat $(ECO2_FLOW_DIR)/masks.txt; exit $$status

# each bad input must fail in the comparison, not in reading or naming the layers
define masks_failed
@grep -m1 "^masks: FAIL, $(2)" $(BAD_DIR)/$(1).log || { echo "$(1): the comparison did not fail on $(2)"; exit 1; }
endef

MASKS_HELD_COPY = $(BAD_DIR)/masks_m9_added.gds

# a layout against itself must pass; release 1.3 against release 1.5 must fail on the base layers,
# and release 1.5 with one M9 box added on its held layer alone
masks-bad: $(FLOW_DIR)/fre_final.gds $(SPARES_FLOW_DIR)/fre_final.gds scripts/compare_masks.py
	@mkdir -p $(BAD_DIR)
	$(COMPARE_MASKS) $(SPARES_FLOW_DIR)/fre_final.gds $(SPARES_FLOW_DIR)/fre_final.gds > $(BAD_DIR)/masks_same.log
	@grep "^masks: PASS" $(BAD_DIR)/masks_same.log
	$(call fails,masks_release_13_15,$(COMPARE_MASKS) $(FLOW_DIR)/fre_final.gds $(SPARES_FLOW_DIR)/fre_final.gds)
	$(call masks_failed,masks_release_13_15,base layers differ)

	@$(PYTHON_KLAYOUT) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  top = layout.cell('fre'); m9 = layout.layer(90, 0); \
	  free = (db.Region(top.bbox()) - db.Region(top.begin_shapes_rec(m9))).sized(-2000); \
	  corner = next(next(free.each()).each_point_hull()); \
	  top.shapes(m9).insert(db.Box(corner.x - 1000, corner.y - 1000, corner.x + 1000, corner.y + 1000)); \
	  layout.write(sys.argv[2])" $(SPARES_FLOW_DIR)/fre_final.gds $(MASKS_HELD_COPY)
	$(call fails,masks_m9_added,$(COMPARE_MASKS) $(SPARES_FLOW_DIR)/fre_final.gds $(MASKS_HELD_COPY))
	$(call masks_failed,masks_m9_added,held layers differ (1): 90/0 M9 drawing)
	@! grep "^masks: FAIL, base" $(BAD_DIR)/masks_m9_added.log
