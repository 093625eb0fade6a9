# the tile derivative (release 1.8): ECO 2's copy with the run schedule, as synthesized for release
# 1.6.1, laid out anew in a 2:1 tile by the tile's floorplan and pin step and the block's other
# stages, with the tile's settings, in a folder of its own
TILE_DIR := build/tile
TILE_FLOW_DIR := $(TILE_DIR)/flow
TILE_NETLIST := $(ECO2_SYNTH_NETLIST)
TILE_SETTINGS := flow/settings_tile.tcl flow/settings.tcl flow/load.tcl
TILE_ENV = FLOW_BUILD=$(TILE_FLOW_DIR) FLOW_NETLIST=$(TILE_NETLIST) FLOW_SDC=$(FLOW_SDC) \
  FLOW_SETTINGS_FILE=flow/settings_tile.tcl
TILE_FINAL_STAGE := 11_eco

.PHONY: tile-floorplan tile-place tile-route tile-final

# a stage of the tile's layout: $(1) name, $(2) script, $(3) inputs beside the script and settings,
# $(4) the databases and files that it writes, $(5) extra environment
define tile_stage
$$(eval $$(call stamp,tile_$(1),$(2) $$(TILE_SETTINGS) $(3)))
$(4): $$(STAMP_DIR)/tile_$(1).sha
	@mkdir -p $$(TILE_FLOW_DIR)
	$$(call timed,tile_$(1),env $$(TILE_ENV) $(5) $$(PNR) $(2))
endef

$(eval $(call tile_stage,floorplan,flow/tile_floorplan.tcl,$(TILE_NETLIST) $(FLOW_CONSTRAINTS) $(MEMORY_LIST),\
  $(TILE_FLOW_DIR)/2_floorplan.odb $(TILE_FLOW_DIR)/pins.tsv))
$(eval $(call tile_stage,pdn,flow/pdn.tcl,$(TILE_FLOW_DIR)/2_floorplan.odb,$(TILE_FLOW_DIR)/3_pdn.odb))
$(eval $(call tile_stage,scan_swap,flow/scan_swap.tcl,$(TILE_FLOW_DIR)/3_pdn.odb,$(TILE_FLOW_DIR)/4_scan_swap.odb))
$(eval $(call tile_stage,place_global,flow/place_global.tcl,$(FLOW_CONSTRAINTS) $(TILE_FLOW_DIR)/4_scan_swap.odb,\
  $(TILE_FLOW_DIR)/5_global_place.odb))
$(eval $(call tile_stage,scan_stitch,flow/scan_stitch.tcl,$(TILE_FLOW_DIR)/5_global_place.odb,\
  $(TILE_FLOW_DIR)/6_scan_stitch.odb $(TILE_FLOW_DIR)/fre_scan.v $(TILE_FLOW_DIR)/scan_chains.tsv))
$(eval $(call tile_stage,spares,flow/spares.tcl,$(TILE_FLOW_DIR)/6_scan_stitch.odb,$(TILE_FLOW_DIR)/6_spares.odb))
$(eval $(call tile_stage,place_detail,flow/place_detail.tcl,$(FLOW_CONSTRAINTS) $(TILE_FLOW_DIR)/6_spares.odb,\
  $(TILE_FLOW_DIR)/7_detail_place.odb $(TILE_FLOW_DIR)/fre_placed.def,FLOW_PLACE_FROM=6_spares))
$(eval $(call tile_stage,cts,flow/cts.tcl,flow/scan_restitch.tcl $(FLOW_CONSTRAINTS) $(TILE_FLOW_DIR)/7_detail_place.odb \
  $(TILE_FLOW_DIR)/scan_chains.tsv,$(TILE_FLOW_DIR)/8_cts.odb $(TILE_FLOW_DIR)/scan_chains_tree.tsv))
$(eval $(call tile_stage,route,flow/route.tcl,$(FLOW_CONSTRAINTS) $(TILE_FLOW_DIR)/8_cts.odb,$(TILE_FLOW_DIR)/10_route.odb))
$(eval $(call tile_stage,eco,flow/eco.tcl,$(FLOW_CONSTRAINTS) $(TILE_FLOW_DIR)/10_route.odb,$(TILE_FLOW_DIR)/11_eco.odb))
$(eval $(call tile_stage,finish,flow/finish.tcl,$(FLOW_CONSTRAINTS) $(TILE_FLOW_DIR)/$(TILE_FINAL_STAGE).odb,\
  $(TILE_FLOW_DIR)/fre_final.def $(TILE_FLOW_DIR)/fre_final.v,FLOW_FINAL_STAGE=$(TILE_FINAL_STAGE)))

$(TILE_FLOW_DIR)/fre_final.gds: $(TILE_FLOW_DIR)/fre_final.def flow/stream_gds.py
	$(call timed,tile_gds,$(PYTHON_KLAYOUT) flow/stream_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --top fre --out $@)

tile-floorplan: $(TILE_FLOW_DIR)/3_pdn.odb
tile-place: $(TILE_FLOW_DIR)/fre_placed.def
	@cat $(TILE_FLOW_DIR)/reports/place_detail.txt
tile-route: $(TILE_FLOW_DIR)/10_route.odb
	@cat $(TILE_FLOW_DIR)/reports/route.txt
tile-final: $(TILE_FLOW_DIR)/fre_final.def $(TILE_FLOW_DIR)/fre_final.v $(TILE_FLOW_DIR)/fre_final.gds
	@cat $(TILE_FLOW_DIR)/reports/final.txt

# the project's checks on the tile's layout: macros, legality, the clock tree, the hold buffer count
# and Vt mix, the floorplan with the tile's sides, aspect ratio and utilization, and the spare check
# with the second cluster of the register file
TILE_SPARE_CHECK = python3 scripts/check_spares.py --settings flow/settings_tile.tcl $(addprefix --lef ,$(GDS_LEFS))
TILE_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings flow/settings_tile.tcl
.PHONY: tile-check-final tile-scan-shift tile-xcheck-netlist tile-saturation-netlist
tile-check-final: $(TILE_FLOW_DIR)/fre_final.def $(TILE_FLOW_DIR)/fre_final.v $(TILE_FLOW_DIR)/fre_final.gds
	python3 scripts/check_macros.py $(TILE_FLOW_DIR)/fre_final.v $(TILE_FLOW_DIR)/fre_final.gds
	$(call timed,tile_checks_final,env $(TILE_ENV) FLOW_CHECK_STAGE=$(TILE_FINAL_STAGE) FLOW_CHECK_LEGAL=1 \
	  FLOW_CLOCK_TREE=1 $(PNR) flow/checks.tcl)
	@grep "Vt mix" $(LOG_DIR)/tile_checks_final.log
	$(TILE_FLOORPLAN_CHECK) --def $(TILE_FLOW_DIR)/fre_final.def
	$(TILE_SPARE_CHECK) --def $(TILE_FLOW_DIR)/fre_final.def --table $(TILE_FLOW_DIR)/spare_cells.tsv

tile-scan-shift: $(TILE_FLOW_DIR)/fre_final.v $(TILE_FLOW_DIR)/scan_chains_tree.tsv
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(TILE_FLOW_DIR)/fre_final.v \
	  SCAN_CHAINS=$(TILE_FLOW_DIR)/scan_chains_tree.tsv SCAN_OUT=$(TILE_FLOW_DIR)/scan_shift

tile-xcheck-netlist: tile-scan-shift $(ECO2_DESIGN)
	python3 scripts/xcheck_after_reset.py --files $$(grep -e /stdcell/ -e /flops.v $(TILE_FLOW_DIR)/scan_shift/files.f) \
	  $(TILE_FLOW_DIR)/scan_shift/fre.v --bench-dir $(ECO2_SRC)/tb --out $(TILE_FLOW_DIR)/xcheck_netlist

# ECO 2's directed counter test on the tile's final netlist
TILE_SATURATION_DIR = $(TILE_FLOW_DIR)/saturation
tile-saturation-netlist: $(ECO2_DESIGN) $(TILE_FLOW_DIR)/fre_final.v $(TILE_FLOW_DIR)/scan_chains_tree.tsv
	$(call saturation_netlist,$(TILE_FLOW_DIR)/fre_final.v,$(TILE_SATURATION_DIR)/final,$(TILE_FLOW_DIR)/scan_chains_tree.tsv)
	python3 scripts/saturation.py --netlist --files $(call saturation_files,$(TILE_SATURATION_DIR)/final) \
	  --bench-dir $(ECO2_SRC)/tb --out $(TILE_SATURATION_DIR)/final

# the CI part of the tile ends with the cells legal after detailed placement, with the flow's checks
# and the floorplan and spare checks, and the early sign-off on the placed layout
.PHONY: tile-ci-flow tile-bad-inputs
tile-ci-flow: $(TILE_FLOW_DIR)/fre_placed.def
	$(call timed,tile_checks_detail_place,env $(TILE_ENV) FLOW_CHECK_STAGE=7_detail_place FLOW_CHECK_LEGAL=1 \
	  $(PNR) flow/checks.tcl)
	$(TILE_FLOORPLAN_CHECK) --def $<
	$(TILE_SPARE_CHECK) --def $<

# the floorplan check must fail on the block's strip held to the tile's settings, on the tile with
# one fragment-input pin moved to the south edge, and on the tile with its link table turned round
TILE_BAD_DIR := $(BAD_DIR)/tile
tile-bad-inputs: $(TILE_FLOW_DIR)/fre_placed.def $(SPARES_FLOW_DIR)/fre_placed.def
	@mkdir -p $(TILE_BAD_DIR)
	$(call fails,tile_floorplan_strip,$(TILE_FLOORPLAN_CHECK) --def $(SPARES_FLOW_DIR)/fre_placed.def)
	@awk '/^PINS/ {pins = 1} pins && /^ *- in_data\[5\] / {moved = 1} \
	  moved && /PLACED/ {sub(/\( [0-9]+ [0-9]+ \)/, "( 150000 540 )"); sub(/ S /, " N "); moved = 0} {print}' $< \
	  > $(TILE_BAD_DIR)/pin_south.def
	@! cmp -s $< $(TILE_BAD_DIR)/pin_south.def
	$(call fails,tile_floorplan_pin_south,$(TILE_FLOORPLAN_CHECK) --def $(TILE_BAD_DIR)/pin_south.def)
	@awk '/^ *- u_link\.u_macro / {turn = 1} turn && /PLACED|FIXED/ {sub(/ N /, " FN "); turn = 0} {print}' $< \
	  > $(TILE_BAD_DIR)/link_turned.def
	@! cmp -s $< $(TILE_BAD_DIR)/link_turned.def
	$(call fails,tile_floorplan_link_turned,$(TILE_FLOORPLAN_CHECK) --def $(TILE_BAD_DIR)/link_turned.def)

.PHONY: tile-picture
tile-picture: doc/images/fre_tile_layout.png
doc/images/fre_tile_layout.png: $(TILE_FLOW_DIR)/fre_final.def flow/picture.tcl flow/shrink_picture.py
	$(call timed,tile_picture,env QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(TILE_FLOW_DIR) FLOW_PICTURE=fre_final \
	  FLOW_PICTURE_ONLY='spare_*' $(OPENROAD) -exit -no_init flow/picture.tcl)
	$(PYTHON_KLAYOUT) flow/shrink_picture.py $(TILE_FLOW_DIR)/fre_final_picture_full.png $@
	$(PYTHON_KLAYOUT) flow/shrink_picture.py $(TILE_FLOW_DIR)/fre_final_picture_only.png doc/images/fre_tile_spares.png

# hand-off views of the tile, written from its final layout with the block's constraints, read back
# against its flat timing, and compared with release 1.6's views by port group; release 1.6's come
# from make eco2-handoff, which make handoff runs first
TILE_VIEW_DIR := $(TILE_FLOW_DIR)/views
.PHONY: tile-handoff
tile-handoff: $(TILE_FLOW_DIR)/fre_final.def $(TILE_FLOW_DIR)/fre_final.v $(TILE_FLOW_DIR)/fre_final.gds
	$(MAKE) --no-print-directory views HANDOFF_FLOW=$(TILE_FLOW_DIR) HANDOFF_STAGE=$(TILE_FINAL_STAGE) \
	  HANDOFF_CHAINS=$(TILE_FLOW_DIR)/scan_chains_tree.tsv
	python3 scripts/compare_releases.py --groups in_ out_ reg_ scan_ --names "release 1.6" "the tile" \
	  --corners $(HANDOFF_CORNERS) --before $(ECO2_FLOW_DIR)/views/readback --after $(TILE_VIEW_DIR)/readback \
	  --out $(TILE_VIEW_DIR)/release_comparison.rst > /dev/null
	@echo "$(TILE_VIEW_DIR)/release_comparison.rst: the tile's views against release 1.6's by port group"
