# release 1.5: a new layout of ECO 1's patched copy with spare cells, by the release's flow in a
# folder of its own; only this flow runs the spare stage, between the scan stitch and detailed placement
SPARES_FLOW_DIR := build/spares/flow
SPARES_ENV = FLOW_BUILD=$(SPARES_FLOW_DIR) FLOW_NETLIST=$(ECO1_SYNTH_NETLIST)
SPARES_FINAL_STAGE := 11_eco

.PHONY: spares-place spares-ci-flow spares-final spares-check-final spares-scan-shift spares-xcheck-netlist spares-picture

# the pins are release 1.3's, shape for shape, as its floorplan stage wrote them
$(eval $(call stamp,spares_floorplan,flow/floorplan.tcl $(FLOW_SETTINGS) $(ECO1_SYNTH_NETLIST) $(FLOW_SDC) constraints/fre.sdc \
  $(MEMORY_LIST) $(FLOW_DIR)/pins.tsv))
$(SPARES_FLOW_DIR)/2_floorplan.odb: $(STAMP_DIR)/spares_floorplan.sha
	@mkdir -p $(SPARES_FLOW_DIR)
	$(call timed,spares_floorplan,env $(SPARES_ENV) FLOW_PINS=$(FLOW_DIR)/pins.tsv $(PNR) flow/floorplan.tcl)

$(eval $(call stamp,spares_pdn,flow/pdn.tcl $(FLOW_SETTINGS) $(SPARES_FLOW_DIR)/2_floorplan.odb))
$(SPARES_FLOW_DIR)/3_pdn.odb: $(STAMP_DIR)/spares_pdn.sha
	$(call timed,spares_pdn,env $(SPARES_ENV) $(PNR) flow/pdn.tcl)

$(eval $(call stamp,spares_scan_swap,flow/scan_swap.tcl $(FLOW_SETTINGS) $(SPARES_FLOW_DIR)/3_pdn.odb))
$(SPARES_FLOW_DIR)/4_scan_swap.odb: $(STAMP_DIR)/spares_scan_swap.sha
	$(call timed,spares_scan_swap,env $(SPARES_ENV) $(PNR) flow/scan_swap.tcl)

$(eval $(call stamp,spares_place_global,flow/place_global.tcl $(FLOW_SETTINGS) $(SPARES_FLOW_DIR)/4_scan_swap.odb))
$(SPARES_FLOW_DIR)/5_global_place.odb: $(STAMP_DIR)/spares_place_global.sha
	$(call timed,spares_place_global,env $(SPARES_ENV) $(PNR) flow/place_global.tcl)

$(eval $(call stamp,spares_scan_stitch,flow/scan_stitch.tcl $(FLOW_SETTINGS) $(SPARES_FLOW_DIR)/5_global_place.odb))
$(SPARES_FLOW_DIR)/6_scan_stitch.odb $(SPARES_FLOW_DIR)/fre_scan.v $(SPARES_FLOW_DIR)/scan_chains.tsv: $(STAMP_DIR)/spares_scan_stitch.sha
	$(call timed,spares_scan_stitch,env $(SPARES_ENV) $(PNR) flow/scan_stitch.tcl)

$(eval $(call stamp,spares,flow/spares.tcl $(FLOW_SETTINGS) $(SPARES_FLOW_DIR)/6_scan_stitch.odb))
$(SPARES_FLOW_DIR)/6_spares.odb: $(STAMP_DIR)/spares.sha
	$(call timed,spares,env $(SPARES_ENV) $(PNR) flow/spares.tcl)
	@grep "^spares:" $(LOG_DIR)/spares.log

$(eval $(call stamp,spares_place_detail,flow/place_detail.tcl $(FLOW_SETTINGS) $(SPARES_FLOW_DIR)/6_spares.odb))
$(SPARES_FLOW_DIR)/7_detail_place.odb $(SPARES_FLOW_DIR)/fre_placed.def: $(STAMP_DIR)/spares_place_detail.sha
	$(call timed,spares_place_detail,env $(SPARES_ENV) FLOW_PLACE_FROM=6_spares $(PNR) flow/place_detail.tcl)

$(eval $(call stamp,spares_cts,flow/cts.tcl flow/scan_restitch.tcl $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) \
  $(SPARES_FLOW_DIR)/7_detail_place.odb $(SPARES_FLOW_DIR)/scan_chains.tsv))
$(SPARES_FLOW_DIR)/8_cts.odb $(SPARES_FLOW_DIR)/scan_chains_tree.tsv: $(STAMP_DIR)/spares_cts.sha
	$(call timed,spares_cts,env $(SPARES_ENV) $(PNR) flow/cts.tcl)

$(eval $(call stamp,spares_route,flow/route.tcl $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) $(SPARES_FLOW_DIR)/8_cts.odb))
$(SPARES_FLOW_DIR)/10_route.odb: $(STAMP_DIR)/spares_route.sha
	$(call timed,spares_route,env $(SPARES_ENV) $(PNR) flow/route.tcl)

$(eval $(call stamp,spares_eco,flow/eco.tcl $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) $(SPARES_FLOW_DIR)/10_route.odb))
$(SPARES_FLOW_DIR)/11_eco.odb: $(STAMP_DIR)/spares_eco.sha
	$(call timed,spares_eco,env $(SPARES_ENV) $(PNR) flow/eco.tcl)

$(eval $(call stamp,spares_finish,flow/finish.tcl $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) $(SPARES_FLOW_DIR)/$(SPARES_FINAL_STAGE).odb))
$(SPARES_FLOW_DIR)/fre_final.def $(SPARES_FLOW_DIR)/fre_final.v: $(STAMP_DIR)/spares_finish.sha
	$(call timed,spares_finish,env $(SPARES_ENV) FLOW_FINAL_STAGE=$(SPARES_FINAL_STAGE) $(PNR) flow/finish.tcl)

$(SPARES_FLOW_DIR)/fre_final.gds: $(SPARES_FLOW_DIR)/fre_final.def flow/stream_gds.py
	$(call timed,spares_gds,$(PYTHON_KLAYOUT) flow/stream_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --top fre --out $@)

spares-final: $(SPARES_FLOW_DIR)/fre_final.def $(SPARES_FLOW_DIR)/fre_final.v $(SPARES_FLOW_DIR)/fre_final.gds
	@cat $(SPARES_FLOW_DIR)/reports/final.txt

# the spare plan held on a layout: count and mix, area share, reach of the clusters, ties, keep-outs
SPARE_CHECK = python3 scripts/check_spares.py --settings flow/settings.tcl $(addprefix --lef ,$(GDS_LEFS))

# the CI part of release 1.5 ends with the spares placed and the cells legal, with the flow's checks
spares-ci-flow: $(SPARES_FLOW_DIR)/fre_placed.def
	$(call timed,spares_checks_detail_place,env FLOW_BUILD=$(SPARES_FLOW_DIR) FLOW_CHECK_STAGE=7_detail_place FLOW_CHECK_LEGAL=1 \
	  $(PNR) flow/checks.tcl)
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl
	$(SPARE_CHECK) --def $<

spares-place: spares-ci-flow

# the project's checks on release 1.5's final layout, as on release 1.3's
spares-check-final: $(SPARES_FLOW_DIR)/fre_final.def $(SPARES_FLOW_DIR)/fre_final.v $(SPARES_FLOW_DIR)/fre_final.gds
	python3 scripts/check_macros.py $(SPARES_FLOW_DIR)/fre_final.v $(SPARES_FLOW_DIR)/fre_final.gds
	$(call timed,spares_checks_final,env FLOW_BUILD=$(SPARES_FLOW_DIR) FLOW_CHECK_STAGE=$(SPARES_FINAL_STAGE) FLOW_CHECK_LEGAL=1 \
	  FLOW_CLOCK_TREE=1 $(PNR) flow/checks.tcl)
	@grep "Vt mix" $(LOG_DIR)/spares_checks_final.log
	python3 scripts/check_floorplan.py --def $(SPARES_FLOW_DIR)/fre_final.def --settings flow/settings.tcl
	$(SPARE_CHECK) --def $(SPARES_FLOW_DIR)/fre_final.def --table $(SPARES_FLOW_DIR)/spare_cells.tsv

spares-scan-shift: $(SPARES_FLOW_DIR)/fre_final.v $(SPARES_FLOW_DIR)/scan_chains_tree.tsv
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SPARES_FLOW_DIR)/fre_final.v \
	  SCAN_CHAINS=$(SPARES_FLOW_DIR)/scan_chains_tree.tsv SCAN_OUT=$(SPARES_FLOW_DIR)/scan_shift

spares-xcheck-netlist: spares-scan-shift
	python3 scripts/xcheck_after_reset.py --files $$(grep -e /stdcell/ -e /flops.v $(SPARES_FLOW_DIR)/scan_shift/files.f) \
	  $(SPARES_FLOW_DIR)/scan_shift/fre.v --bench-dir $(ECO1_SRC)/tb --out $(SPARES_FLOW_DIR)/xcheck_netlist

spares-picture: doc/images/fre_spares_layout.png
doc/images/fre_spares_layout.png: $(SPARES_FLOW_DIR)/fre_final.def flow/picture.tcl flow/shrink_picture.py
	$(call timed,spares_picture,env QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(SPARES_FLOW_DIR) FLOW_PICTURE=fre_final \
	  FLOW_PICTURE_ONLY='spare_*' $(OPENROAD) -exit -no_init flow/picture.tcl)
	$(PYTHON_KLAYOUT) flow/shrink_picture.py $(SPARES_FLOW_DIR)/fre_final_picture_full.png $@
	$(PYTHON_KLAYOUT) flow/shrink_picture.py $(SPARES_FLOW_DIR)/fre_final_picture_only.png doc/images/fre_spares_cells.png

# the spare check must fail on a cluster short of a cell, a spare in a macro's halo, a spare input
# off its tie net, a reach that the clusters do not meet, and tie nets over a lower load bar
.PHONY: spares-bad-inputs
spares-bad-inputs: $(SPARES_FLOW_DIR)/fre_placed.def
	@mkdir -p $(BAD_DIR)
	@for case in spares_missing_cell spares_in_halo spares_untied_input; do \
	  sed -f tests/cases/$$case.sed $< > $(BAD_DIR)/$$case.def; \
	  ! cmp -s $< $(BAD_DIR)/$$case.def || { echo "$$case: the edit changed nothing"; exit 1; }; \
	done
	$(call fails,spares_missing_cell,$(SPARE_CHECK) --def $(BAD_DIR)/spares_missing_cell.def)
	$(call fails,spares_in_halo,$(SPARE_CHECK) --def $(BAD_DIR)/spares_in_halo.def)
	$(call fails,spares_untied_input,$(SPARE_CHECK) --def $(BAD_DIR)/spares_untied_input.def)
	@sed -f tests/cases/settings_spare_reach.sed flow/settings.tcl > $(BAD_DIR)/settings_spare_reach.tcl
	$(call fails,settings_spare_reach,python3 scripts/check_spares.py --settings $(BAD_DIR)/settings_spare_reach.tcl \
	  $(addprefix --lef ,$(GDS_LEFS)) --def $<)
	@sed -f tests/cases/settings_spare_tie_loads.sed flow/settings.tcl > $(BAD_DIR)/settings_spare_tie_loads.tcl
	$(call fails,settings_spare_tie_loads,python3 scripts/check_spares.py --settings $(BAD_DIR)/settings_spare_tie_loads.tcl \
	  $(addprefix --lef ,$(GDS_LEFS)) --def $<)

# hand-off views of release 1.5, read back against its flat timing and compared arc by arc with
# release 1.4's, and the spare cells as a table of the hand-off
.PHONY: spares-handoff
spares-handoff: $(SPARES_FLOW_DIR)/fre_final.def $(SPARES_FLOW_DIR)/fre_final.v $(SPARES_FLOW_DIR)/fre_final.gds
	$(MAKE) --no-print-directory eco1-handoff
	$(MAKE) --no-print-directory views HANDOFF_FLOW=$(SPARES_FLOW_DIR) HANDOFF_STAGE=$(SPARES_FINAL_STAGE) \
	  HANDOFF_CHAINS=$(SPARES_FLOW_DIR)/scan_chains_tree.tsv
	$(SPARE_CHECK) --def $(SPARES_FLOW_DIR)/fre_final.def --table $(SPARES_FLOW_DIR)/views/fre_spare_cells.tsv
	python3 scripts/compare_releases.py --before $(ECO1_FLOW_DIR)/views/readback --after $(SPARES_FLOW_DIR)/views/readback \
	  --corners $(HANDOFF_CORNERS) --out $(SPARES_FLOW_DIR)/views/release_comparison.rst
