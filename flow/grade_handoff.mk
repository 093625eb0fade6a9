# hand-off views of the 1 GHz grade, written from its final layout with its own constraints, read back
# against its flat timing, and compared with release 1.6's views by port group
GRADE_VIEW_DIR := $(GRADE_FLOW_DIR)/views
GRADE_COMPARE = python3 scripts/compare_releases.py --groups in_ out_ reg_ scan_ --names "release 1.6" "the 1 GHz grade" \
  --corners $(HANDOFF_CORNERS)

# release 1.6's views come from make eco2-handoff, which make handoff runs first; the comparison fails
# when they are missing
.PHONY: grade-handoff grade-handoff-bad-inputs
grade-handoff: $(GRADE_FLOW_DIR)/fre_final.def $(GRADE_FLOW_DIR)/fre_final.v $(GRADE_FLOW_DIR)/fre_final.gds
	$(MAKE) --no-print-directory views HANDOFF_FLOW=$(GRADE_FLOW_DIR) HANDOFF_STAGE=$(GRADE_FINAL_STAGE) \
	  HANDOFF_CHAINS=$(GRADE_FLOW_DIR)/scan_chains_tree.tsv HANDOFF_SDC_PREFIX=fre_1ghz
	$(GRADE_COMPARE) --before $(ECO2_FLOW_DIR)/views/readback --after $(GRADE_VIEW_DIR)/readback \
	  --out $(GRADE_VIEW_DIR)/release_comparison.rst > /dev/null
	@echo "$(GRADE_VIEW_DIR)/release_comparison.rst: the grade's views against release 1.6's by port group"

# the grade's comparison reports changes of any size, so it must be seen to fail on what it cannot
# compare: a corner missing from the grade's views, a clock insertion file missing, and a table line
# that does not parse
GRADE_BAD_VIEWS := $(BAD_DIR)/grade_views
GRADE_READBACK := $(foreach corner,$(HANDOFF_CORNERS),$(foreach side,flat view,$(GRADE_VIEW_DIR)/readback/$(side)_$(corner).tsv))
grade-handoff-bad-inputs: $(GRADE_READBACK)
	@rm -rf $(GRADE_BAD_VIEWS)
	@for case in missing_corner missing_insertion unparsed_line; do \
	  mkdir -p $(GRADE_BAD_VIEWS)/$$case && cp -r $(GRADE_VIEW_DIR)/readback $(GRADE_VIEW_DIR)/clock_insertion_*.txt $(GRADE_BAD_VIEWS)/$$case/; \
	done
	@rm $(GRADE_BAD_VIEWS)/missing_corner/readback/*_fast* $(GRADE_BAD_VIEWS)/missing_corner/clock_insertion_fast.txt
	$(call fails,grade_view_missing_corner,$(GRADE_COMPARE) --before $(ECO2_FLOW_DIR)/views/readback \
	  --after $(GRADE_BAD_VIEWS)/missing_corner/readback --out $(GRADE_BAD_VIEWS)/missing_corner/comparison.rst)
	@rm $(GRADE_BAD_VIEWS)/missing_insertion/clock_insertion_typical.txt
	$(call fails,grade_view_missing_insertion,$(GRADE_COMPARE) --before $(ECO2_FLOW_DIR)/views/readback \
	  --after $(GRADE_BAD_VIEWS)/missing_insertion/readback --out $(GRADE_BAD_VIEWS)/missing_insertion/comparison.rst)
	@sed -i 's/^\(out_valid\t[^\t]*\t[^\t]*\).*/\1/' $(GRADE_BAD_VIEWS)/unparsed_line/readback/view_slow.tsv
	@! cmp -s $(GRADE_VIEW_DIR)/readback/view_slow.tsv $(GRADE_BAD_VIEWS)/unparsed_line/readback/view_slow.tsv
	$(call fails,grade_view_unparsed_line,$(GRADE_COMPARE) --before $(ECO2_FLOW_DIR)/views/readback \
	  --after $(GRADE_BAD_VIEWS)/unparsed_line/readback --out $(GRADE_BAD_VIEWS)/unparsed_line/comparison.rst)
