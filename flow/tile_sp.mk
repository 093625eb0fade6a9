# the memory derivative (release 1.9): the derivative's netlist laid out in release 1.8's tile by the
# tile's floorplan step with its own macro places and release 1.8's pins, and the block's other stages
TILE_SP_FLOW_DIR := $(TILE_SP_DIR)/flow
TILE_SP_NETLIST := $(TILE_SP_SYNTH_NETLIST)
TILE_SP_SETTINGS := flow/settings_tile_sp.tcl flow/settings_tile.tcl flow/settings.tcl flow/load.tcl
TILE_SP_ENV = FLOW_BUILD=$(TILE_SP_FLOW_DIR) FLOW_NETLIST=$(TILE_SP_NETLIST) FLOW_SDC=$(TILE_SP_FLOW_SDC) \
  FLOW_SETTINGS_FILE=flow/settings_tile_sp.tcl MEMORY_LIST=$(TILE_SP_MEMORY_LIST)
TILE_SP_FINAL_STAGE := 11_eco
TILE_SP_GDS_LEFS = $(filter-out $(PLATFORM_DIR)/lef/fake%,$(GDS_LEFS)) \
  $(foreach memory,$(TILE_SP_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)

.PHONY: tile-sp-floorplan tile-sp-place tile-sp-route tile-sp-final

# a stage of the derivative's layout: $(1) name, $(2) script, $(3) inputs beside the script and settings,
# $(4) the databases and files that it writes, $(5) extra environment
define tile_sp_stage
$$(eval $$(call stamp,tile_sp_$(1),$(2) $$(TILE_SP_SETTINGS) $(3)))
$(4): $$(STAMP_DIR)/tile_sp_$(1).sha
	@mkdir -p $$(TILE_SP_FLOW_DIR)
	$$(call timed,tile_sp_$(1),env $$(TILE_SP_ENV) $(5) $$(PNR) $(2))
endef

$(eval $(call tile_sp_stage,floorplan,flow/tile_floorplan.tcl,$(TILE_SP_NETLIST) $(TILE_SP_CONSTRAINTS) $(TILE_SP_MEMORY_LIST) \
  $(TILE_FLOW_DIR)/pins.tsv,$(TILE_SP_FLOW_DIR)/2_floorplan.odb $(TILE_SP_FLOW_DIR)/pins.tsv,FLOW_PINS=$(TILE_FLOW_DIR)/pins.tsv))
$(eval $(call tile_sp_stage,pdn,flow/pdn.tcl,$(TILE_SP_FLOW_DIR)/2_floorplan.odb,$(TILE_SP_FLOW_DIR)/3_pdn.odb))
$(eval $(call tile_sp_stage,scan_swap,flow/scan_swap.tcl,$(TILE_SP_FLOW_DIR)/3_pdn.odb,$(TILE_SP_FLOW_DIR)/4_scan_swap.odb))
$(eval $(call tile_sp_stage,place_global,flow/place_global.tcl,$(TILE_SP_CONSTRAINTS) $(TILE_SP_FLOW_DIR)/4_scan_swap.odb,\
  $(TILE_SP_FLOW_DIR)/5_global_place.odb))
$(eval $(call tile_sp_stage,scan_stitch,flow/scan_stitch.tcl,$(TILE_SP_FLOW_DIR)/5_global_place.odb,\
  $(TILE_SP_FLOW_DIR)/6_scan_stitch.odb $(TILE_SP_FLOW_DIR)/fre_scan.v $(TILE_SP_FLOW_DIR)/scan_chains.tsv))
$(eval $(call tile_sp_stage,spares,flow/spares.tcl,$(TILE_SP_FLOW_DIR)/6_scan_stitch.odb,$(TILE_SP_FLOW_DIR)/6_spares.odb))
$(eval $(call tile_sp_stage,place_detail,flow/place_detail.tcl,$(TILE_SP_CONSTRAINTS) $(TILE_SP_FLOW_DIR)/6_spares.odb,\
  $(TILE_SP_FLOW_DIR)/7_detail_place.odb $(TILE_SP_FLOW_DIR)/fre_placed.def,FLOW_PLACE_FROM=6_spares))
$(eval $(call tile_sp_stage,cts,flow/cts.tcl,flow/scan_restitch.tcl $(TILE_SP_CONSTRAINTS) $(TILE_SP_FLOW_DIR)/7_detail_place.odb \
  $(TILE_SP_FLOW_DIR)/scan_chains.tsv,$(TILE_SP_FLOW_DIR)/8_cts.odb $(TILE_SP_FLOW_DIR)/scan_chains_tree.tsv))
$(eval $(call tile_sp_stage,route,flow/route.tcl,$(TILE_SP_CONSTRAINTS) $(TILE_SP_FLOW_DIR)/8_cts.odb,$(TILE_SP_FLOW_DIR)/10_route.odb))
$(eval $(call tile_sp_stage,eco,flow/eco.tcl,$(TILE_SP_CONSTRAINTS) $(TILE_SP_FLOW_DIR)/10_route.odb,$(TILE_SP_FLOW_DIR)/11_eco.odb))
$(eval $(call tile_sp_stage,finish,flow/finish.tcl,$(TILE_SP_CONSTRAINTS) $(TILE_SP_FLOW_DIR)/$(TILE_SP_FINAL_STAGE).odb,\
  $(TILE_SP_FLOW_DIR)/fre_final.def $(TILE_SP_FLOW_DIR)/fre_final.v,FLOW_FINAL_STAGE=$(TILE_SP_FINAL_STAGE)))

$(TILE_SP_FLOW_DIR)/fre_final.gds: $(TILE_SP_FLOW_DIR)/fre_final.def flow/stream_gds.py
	$(call timed,tile_sp_gds,$(PYTHON_KLAYOUT) flow/stream_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TILE_SP_GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --top fre --out $@)

# the frozen check's start: release 1.8's final DEF without its register file, which no view of the
# derivative's memory list can read; the ports, pins, pin order and outline that it holds are untouched
TILE_SP_FROZEN_START := $(TILE_SP_DIR)/frozen/release_1_8.def
$(TILE_SP_FROZEN_START): $(TILE_FLOW_DIR)/fre_final.def scripts/def_without.py
	@mkdir -p $(dir $@)
	python3 scripts/def_without.py --def $< --master fakeregfile_128x64 --out $@

tile-sp-floorplan: $(TILE_SP_FLOW_DIR)/3_pdn.odb
tile-sp-place: $(TILE_SP_FLOW_DIR)/fre_placed.def
	@cat $(TILE_SP_FLOW_DIR)/reports/place_detail.txt
tile-sp-route: $(TILE_SP_FLOW_DIR)/10_route.odb
	@cat $(TILE_SP_FLOW_DIR)/reports/route.txt
tile-sp-final: $(TILE_SP_FLOW_DIR)/fre_final.def $(TILE_SP_FLOW_DIR)/fre_final.v $(TILE_SP_FLOW_DIR)/fre_final.gds \
  $(TILE_SP_FROZEN_START)
	@cat $(TILE_SP_FLOW_DIR)/reports/final.txt

# the project's checks on the derivative's layout: macros with no withdrawn shape, legality, the clock
# tree, the hold buffer count and Vt mix, the floorplan with the tile's rules and the link macros, and
# the spare check with the second cluster of the register file
TILE_SP_SPARE_CHECK = python3 scripts/check_spares.py --settings flow/settings_tile_sp.tcl $(addprefix --lef ,$(TILE_SP_GDS_LEFS))
TILE_SP_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings flow/settings_tile_sp.tcl
# the four-state reset check and ECO 2's directed counter test on the derivative's RTL
.PHONY: tile-sp-xcheck tile-sp-saturation
tile-sp-xcheck: $(TILE_SP_DESIGN)
	python3 scripts/xcheck_after_reset.py --files $(TILE_SP_COPY_SOURCES) --bench-dir $(TILE_SP_SRC)/tb \
	  --out $(TILE_SP_FLOW_DIR)/xcheck

tile-sp-saturation: $(TILE_SP_DESIGN)
	python3 scripts/saturation.py --files $(TILE_SP_COPY_SOURCES) --bench-dir $(TILE_SP_SRC)/tb \
	  --out $(TILE_SP_FLOW_DIR)/saturation/rtl

.PHONY: tile-sp-check-final tile-sp-scan-shift tile-sp-xcheck-netlist tile-sp-saturation-netlist
tile-sp-check-final: $(TILE_SP_FLOW_DIR)/fre_final.def $(TILE_SP_FLOW_DIR)/fre_final.v $(TILE_SP_FLOW_DIR)/fre_final.gds
	$(TILE_SP_MACRO_CHECK) $(TILE_SP_FLOW_DIR)/fre_final.v $(TILE_SP_FLOW_DIR)/fre_final.gds
	$(TILE_SP_KIT_CELL_CHECK) $(TILE_SP_SYNTH_NETLIST) $(TILE_SP_FLOW_DIR)/fre_final.v $(TILE_SP_FLOW_DIR)/fre_final.gds
	$(call timed,tile_sp_checks_final,env $(TILE_SP_ENV) FLOW_CHECK_STAGE=$(TILE_SP_FINAL_STAGE) FLOW_CHECK_LEGAL=1 \
	  FLOW_CLOCK_TREE=1 $(PNR) flow/checks.tcl)
	@grep "Vt mix" $(LOG_DIR)/tile_sp_checks_final.log
	$(TILE_SP_FLOORPLAN_CHECK) --def $(TILE_SP_FLOW_DIR)/fre_final.def
	$(TILE_SP_SPARE_CHECK) --def $(TILE_SP_FLOW_DIR)/fre_final.def --table $(TILE_SP_FLOW_DIR)/spare_cells.tsv

tile-sp-scan-shift: $(TILE_SP_FLOW_DIR)/fre_final.v $(TILE_SP_FLOW_DIR)/scan_chains_tree.tsv
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(TILE_SP_FLOW_DIR)/fre_final.v \
	  SCAN_CHAINS=$(TILE_SP_FLOW_DIR)/scan_chains_tree.tsv SCAN_OUT=$(TILE_SP_FLOW_DIR)/scan_shift

tile-sp-xcheck-netlist: tile-sp-scan-shift $(TILE_SP_DESIGN)
	python3 scripts/xcheck_after_reset.py --files $$(grep -e /stdcell/ -e /flops.v $(TILE_SP_FLOW_DIR)/scan_shift/files.f) \
	  $(TILE_SP_FLOW_DIR)/scan_shift/fre.v --bench-dir $(TILE_SP_SRC)/tb --out $(TILE_SP_FLOW_DIR)/xcheck_netlist

# ECO 2's directed counter test on the derivative's final netlist
TILE_SP_SATURATION_DIR = $(TILE_SP_FLOW_DIR)/saturation
tile-sp-saturation-netlist: $(TILE_SP_DESIGN) $(TILE_SP_FLOW_DIR)/fre_final.v $(TILE_SP_FLOW_DIR)/scan_chains_tree.tsv
	$(call saturation_netlist,$(TILE_SP_FLOW_DIR)/fre_final.v,$(TILE_SP_SATURATION_DIR)/final,$(TILE_SP_FLOW_DIR)/scan_chains_tree.tsv)
	python3 scripts/saturation.py --netlist --files $(call saturation_files,$(TILE_SP_SATURATION_DIR)/final) \
	  --bench-dir $(TILE_SP_SRC)/tb --out $(TILE_SP_SATURATION_DIR)/final

# the CI part of the derivative ends with the cells legal after detailed placement, with the flow's checks
# and the floorplan and spare checks, and the early sign-off on the placed layout
.PHONY: tile-sp-ci-flow tile-sp-bad-inputs
tile-sp-ci-flow: $(TILE_SP_FLOW_DIR)/fre_placed.def
	$(call timed,tile_sp_checks_detail_place,env $(TILE_SP_ENV) FLOW_CHECK_STAGE=7_detail_place FLOW_CHECK_LEGAL=1 \
	  $(PNR) flow/checks.tcl)
	$(TILE_SP_FLOORPLAN_CHECK) --def $<
	$(TILE_SP_SPARE_CHECK) --def $<

# the stitched netlist of the CI flow in scan shift, and proved equal to the copy's RTL through its
# synthesis
.PHONY: tile-sp-scan-shift-placed tile-sp-equiv
tile-sp-scan-shift-placed: $(TILE_SP_FLOW_DIR)/fre_scan.v $(TILE_SP_FLOW_DIR)/scan_chains.tsv
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(TILE_SP_FLOW_DIR)/fre_scan.v \
	  SCAN_CHAINS=$(TILE_SP_FLOW_DIR)/scan_chains.tsv SCAN_OUT=$(TILE_SP_FLOW_DIR)/scan_shift_placed

tile-sp-equiv: $(TILE_SP_FLOW_DIR)/fre_scan.v $(TILE_SP_SYNTH_NETLIST) $(TILE_SP_MEMORY_LIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(TILE_SP_FLOW_DIR)/fre_scan.v EQUIV_OUT=$(TILE_SP_FLOW_DIR)/equiv \
	  EQUIV_SYNTH=$(TILE_SP_SYNTH_NETLIST) EQUIV_MEMORY_LIST=$(TILE_SP_MEMORY_LIST) EQUIV_DESIGN=$(TILE_SP_DESIGN) \
	  EQUIV_SOURCES="$(TILE_SP_COPY_SOURCES)"

# the floorplan check must fail on the derivative with a link macro turned round and with the even
# link macro one strap pair east, where the channel holds no spare cluster, and in make signoff on
# release 1.8's layout held to the derivative's settings (the register file in place of the pair)
TILE_SP_BAD_DIR := $(BAD_DIR)/tile_sp
.PHONY: tile-sp-bad-inputs-release
tile-sp-bad-inputs: $(TILE_SP_FLOW_DIR)/fre_placed.def
	@mkdir -p $(TILE_SP_BAD_DIR)
	@awk '/^ *- u_link_odd\.u_macro / {turn = 1} turn && /PLACED|FIXED/ {sub(/ N /, " FN "); turn = 0} {print}' $< \
	  > $(TILE_SP_BAD_DIR)/link_turned.def
	@! cmp -s $< $(TILE_SP_BAD_DIR)/link_turned.def
	$(call fails,tile_sp_floorplan_link_turned,$(TILE_SP_FLOORPLAN_CHECK) --def $(TILE_SP_BAD_DIR)/link_turned.def)
	@awk '/^ *- u_link_even\.u_macro / {move = 1} move && /PLACED|FIXED/ {sub(/\( 75924 /, "( 86508 "); move = 0} {print}' $< \
	  > $(TILE_SP_BAD_DIR)/link_moved.def
	@! cmp -s $< $(TILE_SP_BAD_DIR)/link_moved.def
	$(call fails,tile_sp_floorplan_link_moved,$(TILE_SP_FLOORPLAN_CHECK) --def $(TILE_SP_BAD_DIR)/link_moved.def)

tile-sp-bad-inputs-release: $(TILE_FLOW_DIR)/fre_placed.def
	@mkdir -p $(TILE_SP_BAD_DIR)
	$(call fails,tile_sp_floorplan_release_1_8,$(TILE_SP_FLOORPLAN_CHECK) --def $(TILE_FLOW_DIR)/fre_placed.def)

# the layout picture at about 1,000 pixels wide, drawn at twice that and halved
.PHONY: tile-sp-picture
tile-sp-picture: doc/images/fre_tile_sp_layout.png
doc/images/fre_tile_sp_layout.png: $(TILE_SP_FLOW_DIR)/fre_final.def flow/picture.tcl flow/shrink_picture.py
	$(call timed,tile_sp_picture,env QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(TILE_SP_FLOW_DIR) FLOW_PICTURE=fre_final \
	  FLOW_PICTURE_WIDTH=2000 MEMORY_LIST=$(TILE_SP_MEMORY_LIST) $(OPENROAD) -exit -no_init flow/picture.tcl)
	$(PYTHON_KLAYOUT) flow/shrink_picture.py $(TILE_SP_FLOW_DIR)/fre_final_picture_full.png $@

# hand-off views of the derivative, written from its final layout with the block's constraints, read
# back against its flat timing, and compared with release 1.8's views by port group; release 1.8's
# come from make tile-handoff, which make handoff runs first
TILE_SP_VIEW_DIR := $(TILE_SP_FLOW_DIR)/views
.PHONY: tile-sp-handoff
tile-sp-handoff: $(TILE_SP_FLOW_DIR)/fre_final.def $(TILE_SP_FLOW_DIR)/fre_final.v $(TILE_SP_FLOW_DIR)/fre_final.gds
	$(MAKE) --no-print-directory views HANDOFF_FLOW=$(TILE_SP_FLOW_DIR) HANDOFF_STAGE=$(TILE_SP_FINAL_STAGE) \
	  HANDOFF_CHAINS=$(TILE_SP_FLOW_DIR)/scan_chains_tree.tsv HANDOFF_SDC_PREFIX=fre_tile_sp
	$(TILE_SP_MACRO_CHECK) $(TILE_SP_VIEW_DIR)/fre.v $(TILE_SP_VIEW_DIR)/fre.gds
	python3 scripts/compare_releases.py --groups in_ out_ reg_ scan_ --names "release 1.8" "the derivative" \
	  --corners $(HANDOFF_CORNERS) --before $(TILE_FLOW_DIR)/views/readback --after $(TILE_SP_VIEW_DIR)/readback \
	  --out $(TILE_SP_VIEW_DIR)/release_comparison.rst > /dev/null
	@echo "$(TILE_SP_VIEW_DIR)/release_comparison.rst: the derivative's views against release 1.8's by port group"
