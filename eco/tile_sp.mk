# the memory derivative (release 1.9): ECO 2's copy with the run schedule, then the link table on
# two single-port SRAMs, in a copy of its own with a memory list that leaves out the register files
TILE_SP_DIR := build/tile_sp
TILE_SP_PATCH := eco/fre_tile_sp.patch
TILE_SP_MEND_PATCH := eco/fre_tile_sp_mend.patch
TILE_SP_TESTS_PATCH := eco/fre_tile_sp_tests.patch
TILE_SP_TESTS_RUN := +test=link_worst +seed=13
TILE_SP_SRC := $(TILE_SP_DIR)/src
TILE_SP_DESIGN := $(TILE_SP_SRC)/design.json
TILE_SP_PROJECT_DESIGN := $(TILE_SP_SRC)/design_project.json
TILE_SP_SYNTH_DIR := $(TILE_SP_DIR)/synth
TILE_SP_SYNTH_NETLIST := $(TILE_SP_SYNTH_DIR)/fre.v
TILE_SP_KIT_DIR := $(TILE_SP_DIR)/kit
TILE_SP_MEMORY_LIST := $(TILE_SP_KIT_DIR)/memories.tsv
TILE_SP_WITHDRAWN := fakeregfile_*
TILE_SP_MEMORIES := fakeram_256x128 fakeram7_64x256 fakeram7_128x64 fakeram7_256x32
TILE_SP_FLOW_SDC := constraints/fre_tile_sp_flow.sdc
TILE_SP_CONSTRAINTS := $(TILE_SP_FLOW_SDC) constraints/fre_tile_sp.sdc

.PHONY: tile-sp-kit tile-sp-src tile-sp-synth
tile-sp-kit: $(TILE_SP_MEMORY_LIST)
tile-sp-src: $(TILE_SP_DESIGN)
tile-sp-synth: $(TILE_SP_SYNTH_NETLIST)

$(TILE_SP_MEMORY_LIST): FORCE
	@python3 scripts/kit_memories.py --out $(TILE_SP_KIT_DIR) --withdraw '$(TILE_SP_WITHDRAWN)' \
	  $(addprefix --require ,$(TILE_SP_MEMORIES)) > /dev/null

# ECO 2's copy with the run schedule, the change, and the run link_worst with its case generator;
# sign-off takes at most twelve runs, so link_worst stands in a second design file for the project's
# own checks (design_project.json)
$(eval $(call stamp,tile_sp_src,$(ECO1_PATCH) $(ECO2_PATCH) $(SCHEDULE_PATCH) $(TILE_SP_PATCH) $(TILE_SP_MEND_PATCH) \
  $(TILE_SP_TESTS_PATCH) eco/mend_tests.mk scripts/eco_copy.py design.json $(SOURCES) $(wildcard model/*.py) $(wildcard tb/*.sv)))
$(TILE_SP_DESIGN): $(STAMP_DIR)/tile_sp_src.sha
	python3 scripts/eco_copy.py --patch $(ECO1_PATCH) --patch $(ECO2_PATCH) --patch $(SCHEDULE_PATCH) \
	  --patch $(TILE_SP_PATCH) --patch $(TILE_SP_MEND_PATCH) --patch $(TILE_SP_TESTS_PATCH) --own-bench --bench-run '$(SCHEDULE_RUN)' \
	  --project-run '$(TILE_SP_TESTS_RUN)' $(MEND_TESTS_PROJECT_RUNS) --macros $(TILE_SP_MEMORIES) --out $(TILE_SP_SRC)

TILE_SP_COPY_SOURCES := $(patsubst rtl/%,$(TILE_SP_SRC)/rtl/%,$(SOURCES))
$(TILE_SP_COPY_SOURCES): $(TILE_SP_DESIGN) ;
$(eval $(call stamp,tile_sp_synth,tools/synth.tcl $(TILE_SP_COPY_SOURCES) $(TILE_SP_CONSTRAINTS) $(TILE_SP_MEMORY_LIST)))
$(eval $(call synth_copy,$(TILE_SP_SYNTH_DIR),$(STAMP_DIR)/tile_sp_synth.sha,tile_sp_synth,$(TILE_SP_COPY_SOURCES),\
  $(TILE_SP_MEMORY_LIST),$(TILE_SP_FLOW_SDC)))

# no withdrawn shape in the derivative's netlists and GDS, by the macro check and by the kit cell
# check against the derivative's memory list; both must fail on release 1.8's netlist, the final one
# in make signoff and in CI the synthesized one from which release 1.8 was laid out
TILE_SP_WITHDRAWN_NETLIST ?= $(TILE_FLOW_DIR)/fre_final.v
TILE_SP_MACRO_CHECK = python3 scripts/check_macros.py --withdraw '$(TILE_SP_WITHDRAWN)'
TILE_SP_KIT_CELL_CHECK = python3 scripts/check_kit_cells.py --memory-list $(TILE_SP_MEMORY_LIST) \
  $(addprefix --lef ,$(KIT_CELL_LEFS))
.PHONY: tile-sp-withdrawn-bad
tile-sp-withdrawn-bad: $(TILE_SP_MEMORY_LIST) $(TILE_SP_WITHDRAWN_NETLIST)
	$(call fails,tile_sp_withdrawn_macro,$(TILE_SP_MACRO_CHECK) $(TILE_SP_WITHDRAWN_NETLIST))
	$(call fails,tile_sp_withdrawn_kit_cell,$(TILE_SP_KIT_CELL_CHECK) $(TILE_SP_WITHDRAWN_NETLIST))
