export FLOW_HOME ?= /opt/orfs/flow
STAMP_DIR := $(FLOW_DIR)/stamps
LOG_DIR := $(FLOW_DIR)/logs
MEMORY_LIST := $(KIT_DIR)/memories.tsv
FLOW_SDC := constraints/fre_flow.sdc
FLOW_SETTINGS := flow/settings.tcl flow/load.tcl
FLOW_CONSTRAINTS = $(FLOW_SDC) constraints/fre.sdc
OPENROAD := openroad
PYTHON_KLAYOUT := $(or $(PYTHON_EXE),python3)
export FLOW_BUILD := $(FLOW_DIR)
export MEMORY_LIST
export FLOW_SDC
export FLOW_NETLIST := $(FLOW_DIR)/synth/fre.v

# memories used by the design
DESIGN_MEMORIES := fakeram_256x128 fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64

# a stage reruns when the content of its inputs changes: the stamp holds their hash and is
# rewritten only when that hash moves
define stamp
$(STAMP_DIR)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# run a step with its log, and tell how long it took
define timed
@mkdir -p $(LOG_DIR)
@start=$$(date +%s); \
if $(2) > $(LOG_DIR)/$(1).log 2>&1; then \
  echo "$(1): $$(( $$(date +%s) - start )) s"; \
else \
  tail -20 $(LOG_DIR)/$(1).log; echo "$(1) failed, see $(LOG_DIR)/$(1).log"; exit 1; \
fi
endef

.PHONY: FORCE kit synth floorplan pdn scan-swap global-place scan-stitch ci-flow place check-floorplan check-macros
.PHONY: cts route eco final picture check-final
FORCE:

# kit memories, withdrawn macros left out
kit: $(MEMORY_LIST)
$(MEMORY_LIST): FORCE
	@python3 scripts/kit_memories.py --out $(KIT_DIR) $(addprefix --require ,$(DESIGN_MEMORIES)) > /dev/null

$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
synth: $(SYNTH_NETLIST)

# stages, each from the database of the one before
$(eval $(call stamp,floorplan,flow/floorplan.tcl $(FLOW_SETTINGS) $(SYNTH_NETLIST) $(FLOW_SDC) constraints/fre.sdc $(MEMORY_LIST)))
$(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/pins.tsv: $(STAMP_DIR)/floorplan.sha
	$(call timed,floorplan,$(PNR) flow/floorplan.tcl)

$(eval $(call stamp,pdn,flow/pdn.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/2_floorplan.odb))
$(FLOW_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn.sha
	$(call timed,pdn,$(PNR) flow/pdn.tcl)

$(eval $(call stamp,scan_swap,flow/scan_swap.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/3_pdn.odb))
$(FLOW_DIR)/4_scan_swap.odb: $(STAMP_DIR)/scan_swap.sha
	$(call timed,scan_swap,$(PNR) flow/scan_swap.tcl)

$(eval $(call stamp,place_global,flow/place_global.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/4_scan_swap.odb))
$(FLOW_DIR)/5_global_place.odb: $(STAMP_DIR)/place_global.sha
	$(call timed,place_global,$(PNR) flow/place_global.tcl)

$(eval $(call stamp,scan_stitch,flow/scan_stitch.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/5_global_place.odb))
$(FLOW_DIR)/6_scan_stitch.odb $(FLOW_DIR)/fre_scan.v $(FLOW_DIR)/scan_chains.tsv: $(STAMP_DIR)/scan_stitch.sha
	$(call timed,scan_stitch,$(PNR) flow/scan_stitch.tcl)

$(eval $(call stamp,place_detail,flow/place_detail.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/6_scan_stitch.odb))
$(FLOW_DIR)/7_detail_place.odb $(FLOW_DIR)/fre_placed.def: $(STAMP_DIR)/place_detail.sha
	$(call timed,place_detail,$(PNR) flow/place_detail.tcl)

floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
scan-swap: $(FLOW_DIR)/4_scan_swap.odb
global-place: $(FLOW_DIR)/5_global_place.odb
scan-stitch: $(FLOW_DIR)/6_scan_stitch.odb

# back end, from the placed database; the final layout comes from the ECO round unless FINAL_STAGE
# names the routed one. The ECO round extracts its own parasitics, so that nothing that sign-off
# writes can send the layout that it judged through another round.
FINAL_STAGE ?= 11_eco

$(eval $(call stamp,cts,flow/cts.tcl flow/scan_restitch.tcl $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) $(FLOW_DIR)/7_detail_place.odb \
  $(FLOW_DIR)/scan_chains.tsv))
$(FLOW_DIR)/8_cts.odb $(FLOW_DIR)/scan_chains_tree.tsv: $(STAMP_DIR)/cts.sha
	$(call timed,cts,$(PNR) flow/cts.tcl)

$(eval $(call stamp,route,flow/route.tcl $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) $(FLOW_DIR)/8_cts.odb))
$(FLOW_DIR)/10_route.odb: $(STAMP_DIR)/route.sha
	$(call timed,route,$(PNR) flow/route.tcl)

$(eval $(call stamp,eco,flow/eco.tcl $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) $(FLOW_DIR)/10_route.odb))
$(FLOW_DIR)/11_eco.odb: $(STAMP_DIR)/eco.sha
	$(call timed,eco,$(PNR) flow/eco.tcl)

$(eval $(call stamp,finish,flow/finish.tcl $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) $(FLOW_DIR)/$(FINAL_STAGE).odb))
$(FLOW_DIR)/fre_final.def $(FLOW_DIR)/fre_final.v: $(STAMP_DIR)/finish.sha
	$(call timed,finish,env FLOW_FINAL_STAGE=$(FINAL_STAGE) $(PNR) flow/finish.tcl)

# GDS with the kit's cell layouts; the memories have none and stay empty cells
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,$(DESIGN_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(FLOW_DIR)/fre_final.gds: $(FLOW_DIR)/fre_final.def flow/stream_gds.py
	$(call timed,gds,$(PYTHON_KLAYOUT) flow/stream_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --top fre --out $@)

cts: $(FLOW_DIR)/8_cts.odb
route: $(FLOW_DIR)/10_route.odb
eco: $(FLOW_DIR)/11_eco.odb
final: $(FLOW_DIR)/fre_final.def $(FLOW_DIR)/fre_final.v $(FLOW_DIR)/fre_final.gds picture
	@cat $(FLOW_DIR)/reports/final.txt

# layout picture for the README
picture: doc/images/fre_layout.png
doc/images/fre_layout.png: $(FLOW_DIR)/fre_final.def flow/picture.tcl flow/shrink_picture.py
	$(call timed,picture_final,env QT_QPA_PLATFORM=offscreen FLOW_PICTURE=fre_final $(OPENROAD) -exit -no_init flow/picture.tcl)
	@mkdir -p $(dir $@)
	$(PYTHON_KLAYOUT) flow/shrink_picture.py $(FLOW_DIR)/fre_final_picture_full.png $@

# checks of the final layout that sign-off leaves to the project
check-final: $(FLOW_DIR)/fre_final.def $(FLOW_DIR)/fre_final.v $(FLOW_DIR)/fre_final.gds
	python3 scripts/check_macros.py $(FLOW_DIR)/fre_final.v $(FLOW_DIR)/fre_final.gds
	$(call timed,checks_final,env FLOW_CHECK_STAGE=$(FINAL_STAGE) FLOW_CHECK_LEGAL=1 FLOW_CLOCK_TREE=1 $(PNR) flow/checks.tcl)
	@grep "Vt mix" $(LOG_DIR)/checks_final.log
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/fre_final.def --settings flow/settings.tcl

# the CI part ends at global placement with stitched chains, and fails on unconstrained
# endpoints, names that match nothing, illegal macros and unconnected supplies
ci-flow: $(FLOW_DIR)/6_scan_stitch.odb check-macros
	$(call timed,checks_scan_stitch,env FLOW_CHECK_STAGE=6_scan_stitch $(PNR) flow/checks.tcl)

place: $(FLOW_DIR)/fre_placed.def $(FLOW_DIR)/fre_placed.png check-floorplan
	$(call timed,checks_detail_place,env FLOW_CHECK_STAGE=7_detail_place FLOW_CHECK_LEGAL=1 $(PNR) flow/checks.tcl)
	@cat $(FLOW_DIR)/reports/place_detail.txt

$(FLOW_DIR)/fre_placed.png: $(FLOW_DIR)/fre_placed.def flow/picture.tcl flow/shrink_picture.py
	$(call timed,picture,env QT_QPA_PLATFORM=offscreen FLOW_PICTURE=fre_placed $(OPENROAD) -exit -no_init flow/picture.tcl)
	$(PYTHON_KLAYOUT) flow/shrink_picture.py $(FLOW_DIR)/fre_placed_picture_full.png $@

check-macros: $(SYNTH_NETLIST) $(FLOW_DIR)/fre_scan.v
	python3 scripts/check_macros.py $^

check-floorplan: $(FLOW_DIR)/fre_placed.def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl

# power of the signed-off layout by group, on sign-off's own inputs; the router can't read the
# database that sign-off writes, so the open timer runs it
POWER_SIGNOFF ?= build/signoff/fre
POWER_DIR := $(FLOW_DIR)/power
.PHONY: power-breakdown
power-breakdown:
	$(call timed,power_breakdown,env POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_OUT=$(POWER_DIR) $(OPENROAD) -exit -no_init flow/power_breakdown.tcl)
	python3 scripts/power_breakdown.py --dir $(POWER_DIR) --report $(POWER_SIGNOFF)/report.json | tee $(POWER_DIR)/breakdown.rst

# each check must fail on its bad inputs in tests/cases
BAD_DIR := $(FLOW_DIR)/bad_inputs
define fails
@mkdir -p $(BAD_DIR)
@if $(2) > $(BAD_DIR)/$(1).log 2>&1; then \
  echo "$(1): the check passed a bad input"; exit 1; \
else \
  echo "$(1): failed as it must ($$(grep -m1 -i 'error\|FAIL' $(BAD_DIR)/$(1).log | cut -c1-100))"; \
fi
endef

.PHONY: bad-inputs
bad-inputs: $(FLOW_DIR)/fre_placed.def $(FLOW_DIR)/6_scan_stitch.odb
	$(call fails,kit_missing_liberty,python3 scripts/kit_memories.py --platform tests/cases/kit_missing_liberty --out $(BAD_DIR)/kit)
	$(call fails,withdrawn_macro,python3 scripts/check_macros.py tests/cases/withdrawn_macro.v)
	$(call fails,eleven_macros,python3 scripts/check_macros.py tests/cases/eleven_macros.v)
	@sed -f tests/cases/floorplan_unmirrored_page.sed $(FLOW_DIR)/fre_placed.def > $(BAD_DIR)/unmirrored_page.def
	$(call fails,floorplan_unmirrored_page,python3 scripts/check_floorplan.py --def $(BAD_DIR)/unmirrored_page.def --settings flow/settings.tcl)
	@sed -f tests/cases/floorplan_broken_chain.sed $(FLOW_DIR)/fre_placed.def > $(BAD_DIR)/broken_chain.def
	$(call fails,floorplan_broken_chain,python3 scripts/check_floorplan.py --def $(BAD_DIR)/broken_chain.def --settings flow/settings.tcl)
	@sed -f tests/cases/settings_signals_on_m9.sed flow/settings.tcl > $(BAD_DIR)/settings_signals_on_m9.tcl
	$(call fails,settings_signals_on_m9,python3 scripts/check_floorplan.py --def $(FLOW_DIR)/fre_placed.def --settings $(BAD_DIR)/settings_signals_on_m9.tcl)
	$(call fails,sdc_unmatched_name,env FLOW_SDC=tests/cases/sdc_unmatched_name.sdc FLOW_CHECK_STAGE=6_scan_stitch $(PNR) flow/checks.tcl)
	$(call fails,sdc_clocks_only,env FLOW_SDC=tests/cases/sdc_clocks_only.sdc FLOW_CHECK_STAGE=6_scan_stitch $(PNR) flow/checks.tcl)
	$(call fails,macro_outside_core,env FLOW_CHECK_EDIT=tests/cases/macro_outside_core.tcl FLOW_CHECK_STAGE=6_scan_stitch $(PNR) flow/checks.tcl)
	$(call fails,supply_disconnected,env FLOW_CHECK_EDIT=tests/cases/supply_disconnected.tcl FLOW_CHECK_STAGE=6_scan_stitch $(PNR) flow/checks.tcl)
	$(call fails,slvt_over_limit,env FLOW_CHECK_EDIT=tests/cases/slvt_over_limit.tcl FLOW_CHECK_STAGE=6_scan_stitch $(PNR) flow/checks.tcl)
	$(call fails,hold_buffers_over_limit,env FLOW_CHECK_EDIT=tests/cases/hold_buffers_over_limit.tcl FLOW_CHECK_STAGE=6_scan_stitch $(PNR) flow/checks.tcl)
	@sed -f tests/cases/scan_chain_cut.sed $(FLOW_DIR)/fre_scan.v > $(BAD_DIR)/scan_chain_cut.v
	$(call fails,scan_chain_cut,$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BAD_DIR)/scan_chain_cut.v \
	  SCAN_CHAINS=$(FLOW_DIR)/scan_chains.tsv SCAN_OUT=$(BAD_DIR)/scan_chain_cut)
	@sed '0,/AND2x2_ASAP7_75t_R /s//OR2x2_ASAP7_75t_R /' $(FLOW_DIR)/fre_scan.v > $(BAD_DIR)/equiv_and_to_or.v
	$(call fails,equiv_and_to_or,$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BAD_DIR)/equiv_and_to_or.v EQUIV_OUT=$(BAD_DIR)/equiv_and_to_or)
	@sed -f tests/cases/power_sources_moved.sed signoff/fre.toml > $(BAD_DIR)/power_sources_moved.toml
	$(call fails,power_sources_moved,python3 scripts/power_sources.py --check --def $(FLOW_DIR)/fre_placed.def --config $(BAD_DIR)/power_sources_moved.toml)

# hand-off views: GDS, abstract, netlist, a timing view and parasitics for each corner, constraints
# of each mode, and the views read back against flat timing
HANDOFF_FLOW ?= $(FLOW_DIR)
HANDOFF_STAGE ?= $(FINAL_STAGE)
# constraints of the layout: constraints/PREFIX_func.sdc, PREFIX_shift.sdc and PREFIX.sdc; the views
# keep the block's file names whatever the prefix
HANDOFF_SDC_PREFIX ?= fre
VIEW_DIR := $(HANDOFF_FLOW)/views
READBACK_DIR := $(VIEW_DIR)/readback
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SDC_DIR := $(HANDOFF_FLOW)/handoff_sdc
HANDOFF_ENV = HANDOFF_VIEWS=$(VIEW_DIR) FLOW_BUILD=$(HANDOFF_FLOW) FLOW_FINAL_STAGE=$(HANDOFF_STAGE) \
  HANDOFF_SDC_PREFIX=$(HANDOFF_SDC_PREFIX)
KIT_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# every arc of the views must lie within 5 ps of flat timing, against under 3 ps seen; a fast view
# with the slow delays is 15 ps off. The resets are shown but not held to it, because a Liberty view
# has no form for their set_max_delay -ignore_clock_latency and times them as plain setup arcs.
HANDOFF_TOLERANCE := 5
HANDOFF_EXEMPT := rst_n reg_rst_n
COMPARE = python3 scripts/handoff_compare.py --tolerance $(HANDOFF_TOLERANCE) --exempt $(HANDOFF_EXEMPT) \
  --estimate-corners slow fast

HANDOFF_MODE_SDC = constraints/$(HANDOFF_SDC_PREFIX)_$(1).sdc constraints/$(HANDOFF_SDC_PREFIX).sdc
HANDOFF_VIEW_SDC := $(HANDOFF_SDC_DIR)/$(HANDOFF_SDC_PREFIX)_func.sdc

# the views are timed without set_driving_cell: a model writer can count the clock port's driver
# into every arc, and the top's own driver then comes on top of it
$(HANDOFF_VIEW_SDC): $(call HANDOFF_MODE_SDC,func)
	@mkdir -p $(HANDOFF_SDC_DIR)
	for file in $^; do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(HANDOFF_SDC_DIR)/$$(basename $$file); done
	! grep -n set_driving_cell $(HANDOFF_SDC_DIR)/*.sdc

# one session for each corner, with only that corner's libraries loaded
$(VIEW_DIR)/fre_%.lib $(VIEW_DIR)/fre_%.spef: $(HANDOFF_FLOW)/fre_final.def flow/handoff.tcl $(HANDOFF_VIEW_SDC)
	$(call timed,handoff_$*,env $(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_VIEW_SDC) $(PNR) flow/handoff.tcl)

$(VIEW_DIR)/fre_raw.lef: $(VIEW_DIR)/fre_slow.lib ;

$(VIEW_DIR)/fre.lef: $(VIEW_DIR)/fre_raw.lef scripts/abstract_lef.py
	python3 scripts/abstract_lef.py --def $(HANDOFF_FLOW)/fre_final.def --raw $< --out $@

$(VIEW_DIR)/fre_%.sdc: $(VIEW_DIR)/fre_slow.spef $(call HANDOFF_MODE_SDC,%) flow/handoff.tcl
	$(call timed,handoff_sdc_$*,env $(HANDOFF_ENV) HANDOFF_CORNER=slow HANDOFF_MODE=$* $(PNR) flow/handoff.tcl)

# layout and netlist, with no macro outside the kit memory list
$(VIEW_DIR)/fre.gds $(VIEW_DIR)/fre.v &: $(HANDOFF_FLOW)/fre_final.gds $(HANDOFF_FLOW)/fre_final.v scripts/check_macros.py scripts/check_kit_cells.py
	@mkdir -p $(VIEW_DIR)
	python3 scripts/check_macros.py $(HANDOFF_FLOW)/fre_final.v $(HANDOFF_FLOW)/fre_final.gds
	python3 scripts/check_kit_cells.py --memory-list $(MEMORY_LIST) $(addprefix --lef ,$(KIT_CELL_LEFS)) \
	  $(HANDOFF_FLOW)/fre_final.v $(HANDOFF_FLOW)/fre_final.gds
	cp $(HANDOFF_FLOW)/fre_final.gds $(VIEW_DIR)/fre.gds
	cp $(HANDOFF_FLOW)/fre_final.v $(VIEW_DIR)/fre.v

# scan order with each flop's polarity
HANDOFF_CHAINS ?= $(FLOW_DIR)/scan_chains_tree.tsv
$(VIEW_DIR)/fre_scan_chains.tsv: $(HANDOFF_CHAINS) $(VIEW_DIR)/fre.v scripts/scan_order.py
	python3 scripts/scan_order.py --chains $(HANDOFF_CHAINS) --netlist $(VIEW_DIR)/fre.v --out $@

# read-back: the handed-off netlist, parasitics and constraints flat, and the abstract and timing
# view in a wrapper, each corner in sessions of its own
$(READBACK_DIR)/flat_%.tsv: $(VIEW_DIR)/fre.v $(VIEW_DIR)/fre_%.spef $(VIEW_DIR)/fre_func.sdc flow/readback.tcl
	$(call timed,readback_flat_$*,env $(HANDOFF_ENV) READBACK_CORNER=$* READBACK_SIDE=flat $(PNR) flow/readback.tcl)

$(READBACK_DIR)/view_%.tsv: $(VIEW_DIR)/fre.lef $(VIEW_DIR)/fre_%.lib $(call HANDOFF_MODE_SDC,func) flow/readback.tcl
	$(call timed,readback_view_$*,env $(HANDOFF_ENV) READBACK_CORNER=$* READBACK_SIDE=view $(PNR) flow/readback.tcl)

$(READBACK_DIR)/comparison.rst: $(foreach corner,$(HANDOFF_CORNERS),$(READBACK_DIR)/flat_$(corner).tsv $(READBACK_DIR)/view_$(corner).tsv) \
  scripts/handoff_compare.py
	$(COMPARE) --dir $(READBACK_DIR) --corners $(HANDOFF_CORNERS) --out $@

HANDOFF_FILES := $(VIEW_DIR)/fre.gds $(VIEW_DIR)/fre.v $(VIEW_DIR)/fre.lef $(VIEW_DIR)/fre_scan_chains.tsv \
  $(foreach corner,$(HANDOFF_CORNERS),$(VIEW_DIR)/fre_$(corner).lib $(VIEW_DIR)/fre_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(VIEW_DIR)/fre_$(mode).sdc)

# the views of one layout (HANDOFF_FLOW); make handoff writes those of every release that builds:
# release 1.3's, release 1.4's compared with them, release 1.5's compared with release 1.4's, and
# release 1.6's compared with release 1.5's, then the 1 GHz grade's and the tile's, each compared
# with release 1.6's
.PHONY: views handoff handoff-bad-inputs
views: $(HANDOFF_FILES) $(READBACK_DIR)/comparison.rst
	@ls $(HANDOFF_FILES)

handoff: eco2-handoff
	$(MAKE) --no-print-directory grade-handoff
	$(MAKE) --no-print-directory tile-handoff
	$(MAKE) --no-print-directory tile-sp-handoff

# each hand-off check must fail on a bad input: the abstract as the router writes it, a netlist and
# a GDS with the withdrawn macro, and a fast view that carries the slow corner's delays, as one written
# with both corners loaded would
handoff-bad-inputs: $(HANDOFF_FILES) $(READBACK_DIR)/comparison.rst
	@mkdir -p $(BAD_DIR)/slow_as_fast
	$(call fails,abstract_raw,python3 scripts/abstract_lef.py --def $(HANDOFF_FLOW)/fre_final.def --check $(VIEW_DIR)/fre_raw.lef)
	@sed 's/^\([[:space:]]*\)fakeram_256x128 /\1fakeram7_256x256 /' $(VIEW_DIR)/fre.v > $(BAD_DIR)/withdrawn_macro.v
	$(call fails,netlist_withdrawn_macro,python3 scripts/check_kit_cells.py --memory-list $(MEMORY_LIST) \
	  $(addprefix --lef ,$(KIT_CELL_LEFS)) $(BAD_DIR)/withdrawn_macro.v)
	@python3 -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell('fakeram_256x128').name = 'fakeram7_256x256'; layout.write(sys.argv[2])" $(VIEW_DIR)/fre.gds $(BAD_DIR)/withdrawn_macro.gds
	$(call fails,gds_withdrawn_macro,python3 scripts/check_kit_cells.py --memory-list $(MEMORY_LIST) \
	  $(addprefix --lef ,$(KIT_CELL_LEFS)) $(BAD_DIR)/withdrawn_macro.gds)
	@cp $(READBACK_DIR)/flat_fast.tsv $(READBACK_DIR)/flat_fast.txt $(READBACK_DIR)/flat_fast_latency.rpt $(BAD_DIR)/slow_as_fast/
	@cp $(READBACK_DIR)/view_slow.tsv $(BAD_DIR)/slow_as_fast/view_fast.tsv
	@cp $(READBACK_DIR)/view_slow_latency.rpt $(BAD_DIR)/slow_as_fast/view_fast_latency.rpt
	$(call fails,fast_view_with_slow_delays,$(COMPARE) --dir $(BAD_DIR)/slow_as_fast --corners fast --out $(BAD_DIR)/slow_as_fast/comparison.rst)
