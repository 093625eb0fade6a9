# one run for each fault that the derivative's mend patch repairs, in the project's own checks (design_project.json);
# each must pass on the derivative's copy
MEND_TESTS := set_full_after_drop no_reclaim long_fragment pressure_flood random_order
MEND_TESTS_SEED_set_full_after_drop := 14
MEND_TESTS_SEED_no_reclaim := 15
MEND_TESTS_SEED_long_fragment := 16
MEND_TESTS_SEED_pressure_flood := 17
MEND_TESTS_SEED_random_order := 18
MEND_TESTS_PROJECT_RUNS = $(foreach test,$(MEND_TESTS),--project-run '+test=$(test) +seed=$(MEND_TESTS_SEED_$(test))')
MEND_TESTS_DIR := build/mend_tests/runs

define mend_run
python3 scripts/bench_run.py --design $(1) --test $(2) --out $(3)/$(2)

endef

.PHONY: tile-sp-mend-tests tile-sp-mend-bad
tile-sp-mend-tests: $(TILE_SP_DESIGN)
	$(foreach test,$(MEND_TESTS),$(call mend_run,$(TILE_SP_PROJECT_DESIGN),$(test),$(MEND_TESTS_DIR)))

# the copy as delivered, without the mend, on which each run must fail with the message that names its miss
MEND_BAD_DIR := build/mend_bad
MEND_BAD_SRC := $(MEND_BAD_DIR)/src
MEND_BAD_DESIGN := $(MEND_BAD_SRC)/design_project.json

$(eval $(call stamp,mend_bad_src,$(ECO1_PATCH) $(ECO2_PATCH) $(SCHEDULE_PATCH) $(TILE_SP_PATCH) $(TILE_SP_TESTS_PATCH) eco/mend_tests.mk \
  scripts/eco_copy.py design.json $(SOURCES) $(wildcard model/*.py) $(wildcard tb/*.sv)))
$(MEND_BAD_DESIGN): $(STAMP_DIR)/mend_bad_src.sha
	python3 scripts/eco_copy.py --patch $(ECO1_PATCH) --patch $(ECO2_PATCH) --patch $(SCHEDULE_PATCH) \
	  --patch $(TILE_SP_PATCH) --patch $(TILE_SP_TESTS_PATCH) --own-bench --bench-run '$(SCHEDULE_RUN)' \
	  --project-run '$(TILE_SP_TESTS_RUN)' $(MEND_TESTS_PROJECT_RUNS) --macros $(TILE_SP_MEMORIES) --out $(MEND_BAD_SRC)

define mend_bad
$(call fails,tile_sp_mend_bad_$(1),python3 scripts/bench_run.py --design $(MEND_BAD_DESIGN) --test $(1) --out $(MEND_BAD_DIR)/$(1))
@grep -q "$(2)" $(BAD_DIR)/tile_sp_mend_bad_$(1).log || { echo "tile_sp_mend_bad_$(1): no line matches '$(2)'"; exit 1; }
endef

tile-sp-mend-bad: $(MEND_BAD_DESIGN)
	$(call mend_bad,set_full_after_drop,(DROPS set_full) read 0x0000000[1-9])
	$(call mend_bad,no_reclaim,within no_reclaim: [0-8] of 9 fragments)
	$(call mend_bad,long_fragment,within ipv4_16353: 1 of 2 fragments)
	$(call mend_bad,pressure_flood,within pressure_flood: [0-9]* of 40 fragments)
	$(call mend_bad,random_order,random_order_[0-9]* [0-9]* words in under 1000)

# the full set's wait for a fragment in flight, with its table compare stuck at 0 as sign-off's mutant draw
# has it, must fail the run set_full_after_drop, which sign-off's twelve runs cannot hold
MEND_MUTANT_DIR := build/mend_mutant
.PHONY: tile-sp-mend-mutant
tile-sp-mend-mutant: $(TILE_SP_DESIGN)
	@rm -rf $(MEND_MUTANT_DIR) && mkdir -p $(MEND_MUTANT_DIR)
	@sed 's/(flight_valid\[j\] \&\& flight_ctx\[j\] == s2_ctx\[w\])/(flight_valid[j] \&\& 1'"'"'b0)/' \
	  $(TILE_SP_SRC)/rtl/fre_lookup.sv > $(MEND_MUTANT_DIR)/set_flight_off.sv
	@test $$(diff $(TILE_SP_SRC)/rtl/fre_lookup.sv $(MEND_MUTANT_DIR)/set_flight_off.sv | grep -c '^>') -eq 1
	$(call fails,tile_sp_mend_set_flight_off,python3 scripts/bench_run.py --design $(TILE_SP_PROJECT_DESIGN) \
	  --test set_full_after_drop --replace $(MEND_MUTANT_DIR)/set_flight_off.sv --out $(MEND_MUTANT_DIR)/run)
	@grep -q "(DROPS set_full) read 0x0000000[1-9]" $(BAD_DIR)/tile_sp_mend_set_flight_off.log
