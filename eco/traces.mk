# port traces of every run of the derivative's bench on ECO 2's copy and on the derivative's, compared cycle by cycle
# but for the ID that each reads; ECO 2's copy here also takes the derivative's test patch, so that both benches hold
# the same runs and case files
TRACES_DIR := build/traces
TRACES_ECO2_SRC := $(TRACES_DIR)/eco2_src
TRACES_TESTS_PATCH := eco/fre_tile_sp_tests.patch
TRACES_TESTS_RUN := +test=link_worst +seed=13
TRACES_ID := 0x46524502 0x46524503

$(eval $(call stamp,traces_eco2_src,$(ECO1_PATCH) $(ECO2_PATCH) $(SCHEDULE_PATCH) $(TRACES_TESTS_PATCH) \
  eco/mend_tests.mk scripts/eco_copy.py design.json $(SOURCES) $(wildcard model/*.py) $(wildcard tb/*.sv)))
$(TRACES_ECO2_SRC)/design.json: $(STAMP_DIR)/traces_eco2_src.sha
	python3 scripts/eco_copy.py --patch $(ECO1_PATCH) --patch $(ECO2_PATCH) --patch $(SCHEDULE_PATCH) \
	  --patch $(TRACES_TESTS_PATCH) --own-bench --bench-run '$(SCHEDULE_RUN)' --bench-run '$(TRACES_TESTS_RUN)' \
	  $(subst --project-run,--bench-run,$(MEND_TESTS_PROJECT_RUNS)) --out $(TRACES_ECO2_SRC)

.PHONY: tile-sp-traces tile-sp-traces-bad
tile-sp-traces: $(TRACES_ECO2_SRC)/design.json $(TILE_SP_DESIGN)
	python3 scripts/compare_traces.py run --copy eco2=$(TRACES_ECO2_SRC)/design.json --copy tile_sp=$(TILE_SP_PROJECT_DESIGN) \
	  --writer tb/fre_tb_trace.sv --id $(TRACES_ID) --out $(TRACES_DIR)

# a trace with one value changed must be reported as different, and a trace cut short must stop the comparison
tile-sp-traces-bad: tile-sp-traces
	@mkdir -p $(BAD_DIR)
	@awk 'NR == 1001 {$$3 = ($$3 == "1") ? "0" : "1"} {print}' $(TRACES_DIR)/eco2/reverse.clk > $(BAD_DIR)/traces_changed.clk
	python3 scripts/compare_traces.py compare $(TRACES_DIR)/eco2/reverse.clk $(BAD_DIR)/traces_changed.clk \
	  | tee $(BAD_DIR)/traces_changed.log
	@grep -q "^differs from cycle 999, in_valid [01] against [01], 1 cycle differs" $(BAD_DIR)/traces_changed.log
	@head -n -1 $(TRACES_DIR)/eco2/reverse.clk > $(BAD_DIR)/traces_cut.clk
	$(call fails,traces_cut,python3 scripts/compare_traces.py compare $(TRACES_DIR)/eco2/reverse.clk $(BAD_DIR)/traces_cut.clk)
