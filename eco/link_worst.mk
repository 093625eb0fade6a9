# the run link_worst must pass on the derivative's copy and fail on a page manager whose queue drains go ahead of a
# walk that is not urgent, so that a walk of one-word pages gives its macro to the queued writes
LINK_WORST_BAD_DIR := build/bad_link_worst

.PHONY: link-worst-bad
link-worst-bad: $(TILE_SP_DESIGN)
	@rm -rf $(LINK_WORST_BAD_DIR) && mkdir -p $(LINK_WORST_BAD_DIR)
	python3 scripts/bench_run.py --design $(TILE_SP_PROJECT_DESIGN) --test link_worst --out $(LINK_WORST_BAD_DIR)/copy
	@sed -e 's/localparam int READER = 7;/localparam int READER = 9;/' \
	  -e 's/localparam int DRAIN_ODD = 9;/localparam int DRAIN_ODD = 7;/' \
	  $(TILE_SP_SRC)/rtl/fre_pages.sv > $(LINK_WORST_BAD_DIR)/walk_below_drains.sv
	@test $$(diff $(TILE_SP_SRC)/rtl/fre_pages.sv $(LINK_WORST_BAD_DIR)/walk_below_drains.sv | grep -c '^>') -eq 2
	$(call fails,link_worst_walk_below_drains,python3 scripts/bench_run.py --design $(TILE_SP_PROJECT_DESIGN) --test link_worst \
	  --replace $(LINK_WORST_BAD_DIR)/walk_below_drains.sv --out $(LINK_WORST_BAD_DIR)/walk_below_drains)
	@grep -q "readout alternate_pages [0-9]* words out under 1000" $(BAD_DIR)/link_worst_walk_below_drains.log
