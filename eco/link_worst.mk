# the run link_worst must pass on the derivative's copy and fail on a page manager whose queue drains go ahead of a
# walk that is not urgent, so that a walk of one-word pages gives its macro to the queued writes
LINK_WORST_BAD_DIR := build/bad_link_worst

# four more page managers that the run must fail: the walk ahead of everything, a refill below the low mark that no
# longer goes first, a walk that is never urgent, and queue drains that never rise as the queue fills
define link_worst_mutant
	@sed $(2) $(TILE_SP_SRC)/rtl/fre_pages.sv > $(LINK_WORST_BAD_DIR)/$(1).sv
	@test $$(diff $(TILE_SP_SRC)/rtl/fre_pages.sv $(LINK_WORST_BAD_DIR)/$(1).sv | grep -c '^>') -eq $(3)
	$(call fails,link_worst_$(1),python3 scripts/bench_run.py --design $(TILE_SP_PROJECT_DESIGN) --test link_worst \
	  --replace $(LINK_WORST_BAD_DIR)/$(1).sv --out $(LINK_WORST_BAD_DIR)/$(1))
	@grep -q "rates under their goals: readout" $(BAD_DIR)/link_worst_$(1).log
endef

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
	$(call link_worst_mutant,walk_first,-e 's/localparam int DRAIN_FULL_EVEN = 0;/localparam int DRAIN_FULL_EVEN = 7;/' \
	  -e 's/localparam int READER = 7;/localparam int READER = 0;/',2)
	$(call link_worst_mutant,refill_late,-e 's/localparam int REFILL_LOW = 2;/localparam int REFILL_LOW = 10;/' \
	  -e 's/localparam int REFILL = 10;/localparam int REFILL = 2;/',2)
	$(call link_worst_mutant,never_urgent,-e 's/~succ_read_valid & link_request_urgent;/~succ_read_valid \& 1'"'"'b0;/',1)
	$(call link_worst_mutant,drains_never_rise,-e 's/DRAIN_FULL_EVEN = 0;/DRAIN_FULL_EVEN = 8;/' \
	  -e 's/DRAIN_FULL_ODD = 1;/DRAIN_FULL_ODD = 9;/' -e 's/DRAIN_EVEN = 8;/DRAIN_EVEN = 0;/' \
	  -e 's/DRAIN_ODD = 9;/DRAIN_ODD = 1;/',4)
