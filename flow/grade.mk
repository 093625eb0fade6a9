# the 1 GHz grade (release 1.7): ECO 2's copy with the grade's patch in a copy of its own, its
# synthesis with the grade's constraints and settings, and a new layout by the block's stage scripts
# in a folder of its own, with the spare stage of release 1.5 between scan stitch and detailed
# placement; release 1.3's pins are taken shape for shape
GRADE_DIR := build/grade
GRADE_PATCHES := $(ECO1_PATCH) $(ECO2_PATCH) $(SCHEDULE_PATCH)
GRADE_SRC := $(GRADE_DIR)/src
GRADE_DESIGN := $(GRADE_SRC)/design.json
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH_DIR)/fre.v
GRADE_FLOW_DIR := $(GRADE_DIR)/flow
GRADE_SDC := constraints/fre_1ghz_flow.sdc
GRADE_CONSTRAINTS := $(GRADE_SDC) constraints/fre_1ghz.sdc
GRADE_SETTINGS := flow/settings_1ghz.tcl flow/settings.tcl flow/load.tcl
GRADE_ENV = FLOW_BUILD=$(GRADE_FLOW_DIR) FLOW_NETLIST=$(GRADE_SYNTH_NETLIST) FLOW_SDC=$(GRADE_SDC) \
  FLOW_SETTINGS_FILE=flow/settings_1ghz.tcl
GRADE_FINAL_STAGE := 11_eco

.PHONY: grade-src grade-synth grade-place grade-route grade-final
grade-src: $(GRADE_DESIGN)
grade-synth: $(GRADE_SYNTH_NETLIST)

# the grade's copy: ECO 1's patch, ECO 2's, then the run schedule, as in release 1.6.1; its bench is ECO 2's copy's
# with that run, all at the grade's period, and its design file names the grade's settings and
# constraints
$(eval $(call stamp,grade_src,$(GRADE_PATCHES) scripts/eco_copy.py design.json $(SOURCES) $(wildcard model/*.py) \
  $(wildcard tb/*.sv)))
$(GRADE_DESIGN): $(STAMP_DIR)/grade_src.sha
	python3 scripts/eco_copy.py $(addprefix --patch ,$(GRADE_PATCHES)) --own-bench --bench-run '$(SCHEDULE_RUN)' \
	  --clock clk=1.000 --flow flow/settings_1ghz.tcl constraints/fre_1ghz_func.sdc constraints/fre_1ghz_shift.sdc \
	  --out $(GRADE_SRC)

# synthesis with the release's script at the grade's constraints
GRADE_COPY_SOURCES := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(SOURCES))
$(GRADE_COPY_SOURCES): $(GRADE_DESIGN) ;
$(eval $(call stamp,grade_synth,tools/synth.tcl $(GRADE_COPY_SOURCES) $(GRADE_CONSTRAINTS) $(MEMORY_LIST)))
$(GRADE_SYNTH_NETLIST): $(STAMP_DIR)/grade_synth.sha
	@mkdir -p $(GRADE_SYNTH_DIR)
	rm -rf $(GRADE_SYNTH_DIR)/stages $@
	$(call timed,grade_synth,$(SYNTH) tools/synth.tcl $(GRADE_SYNTH_DIR) $(GRADE_SDC) $(MEMORY_LIST) $(GRADE_COPY_SOURCES))
	@grep -h "FLOW-040" $(LOG_DIR)/grade_synth.log

# a stage of the grade's layout: $(1) name, $(2) script, $(3) inputs beside the script and settings,
# $(4) the databases and files that it writes, $(5) extra environment
define grade_stage
$$(eval $$(call stamp,grade_$(1),$(2) $$(GRADE_SETTINGS) $(3)))
$(4): $$(STAMP_DIR)/grade_$(1).sha
	@mkdir -p $$(GRADE_FLOW_DIR)
	$$(call timed,grade_$(1),env $$(GRADE_ENV) $(5) $$(PNR) $(2))
endef

$(eval $(call grade_stage,floorplan,flow/floorplan.tcl,$(GRADE_SYNTH_NETLIST) $(GRADE_CONSTRAINTS) $(MEMORY_LIST) \
  $(FLOW_DIR)/pins.tsv,$(GRADE_FLOW_DIR)/2_floorplan.odb,FLOW_PINS=$(FLOW_DIR)/pins.tsv))
$(eval $(call grade_stage,pdn,flow/pdn.tcl,$(GRADE_FLOW_DIR)/2_floorplan.odb,$(GRADE_FLOW_DIR)/3_pdn.odb))
$(eval $(call grade_stage,scan_swap,flow/scan_swap.tcl,$(GRADE_FLOW_DIR)/3_pdn.odb,$(GRADE_FLOW_DIR)/4_scan_swap.odb))
$(eval $(call grade_stage,place_global,flow/place_global.tcl,$(GRADE_CONSTRAINTS) $(GRADE_FLOW_DIR)/4_scan_swap.odb,\
  $(GRADE_FLOW_DIR)/5_global_place.odb))
$(eval $(call grade_stage,scan_stitch,flow/scan_stitch.tcl,$(GRADE_FLOW_DIR)/5_global_place.odb,\
  $(GRADE_FLOW_DIR)/6_scan_stitch.odb $(GRADE_FLOW_DIR)/fre_scan.v $(GRADE_FLOW_DIR)/scan_chains.tsv))
$(eval $(call grade_stage,spares,flow/spares.tcl,$(GRADE_FLOW_DIR)/6_scan_stitch.odb,$(GRADE_FLOW_DIR)/6_spares.odb))
$(eval $(call grade_stage,place_detail,flow/place_detail.tcl,$(GRADE_CONSTRAINTS) $(GRADE_FLOW_DIR)/6_spares.odb,\
  $(GRADE_FLOW_DIR)/7_detail_place.odb $(GRADE_FLOW_DIR)/fre_placed.def,FLOW_PLACE_FROM=6_spares))
$(eval $(call grade_stage,cts,flow/cts.tcl,flow/scan_restitch.tcl $(GRADE_CONSTRAINTS) $(GRADE_FLOW_DIR)/7_detail_place.odb \
  $(GRADE_FLOW_DIR)/scan_chains.tsv,$(GRADE_FLOW_DIR)/8_cts.odb $(GRADE_FLOW_DIR)/scan_chains_tree.tsv))
$(eval $(call grade_stage,route,flow/route.tcl,$(GRADE_CONSTRAINTS) $(GRADE_FLOW_DIR)/8_cts.odb,$(GRADE_FLOW_DIR)/10_route.odb))
$(eval $(call grade_stage,eco,flow/eco.tcl,$(GRADE_CONSTRAINTS) $(GRADE_FLOW_DIR)/10_route.odb,$(GRADE_FLOW_DIR)/11_eco.odb))
$(eval $(call grade_stage,finish,flow/finish.tcl,$(GRADE_CONSTRAINTS) $(GRADE_FLOW_DIR)/$(GRADE_FINAL_STAGE).odb,\
  $(GRADE_FLOW_DIR)/fre_final.def $(GRADE_FLOW_DIR)/fre_final.v,FLOW_FINAL_STAGE=$(GRADE_FINAL_STAGE)))

$(GRADE_FLOW_DIR)/fre_final.gds: $(GRADE_FLOW_DIR)/fre_final.def flow/stream_gds.py
	$(call timed,grade_gds,$(PYTHON_KLAYOUT) flow/stream_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --top fre --out $@)

grade-place: $(GRADE_FLOW_DIR)/fre_placed.def
	@cat $(GRADE_FLOW_DIR)/reports/place_detail.txt
grade-route: $(GRADE_FLOW_DIR)/10_route.odb
	@cat $(GRADE_FLOW_DIR)/reports/route.txt
grade-final: $(GRADE_FLOW_DIR)/fre_final.def $(GRADE_FLOW_DIR)/fre_final.v $(GRADE_FLOW_DIR)/fre_final.gds
	@cat $(GRADE_FLOW_DIR)/reports/final.txt

# the project's checks on the grade's layout, as on release 1.5's: macros, legality, the clock
# tree, the hold buffer count and Vt mix, the floorplan with the grade's settings, and the spare
# check with the second cluster of the register file; the grade's SDC sets no clock slew limit of
# its own, so sign-off's limit of 60 ps at typical is the only one
GRADE_SPARE_CHECK = python3 scripts/check_spares.py --settings flow/settings_1ghz.tcl $(addprefix --lef ,$(GDS_LEFS))
.PHONY: grade-check-final grade-scan-shift grade-xcheck grade-xcheck-netlist grade-saturation grade-saturation-netlist
grade-check-final: $(GRADE_FLOW_DIR)/fre_final.def $(GRADE_FLOW_DIR)/fre_final.v $(GRADE_FLOW_DIR)/fre_final.gds
	python3 scripts/check_macros.py $(GRADE_FLOW_DIR)/fre_final.v $(GRADE_FLOW_DIR)/fre_final.gds
	$(call timed,grade_checks_final,env $(GRADE_ENV) FLOW_CHECK_STAGE=$(GRADE_FINAL_STAGE) FLOW_CHECK_LEGAL=1 \
	  FLOW_CLOCK_TREE=1 $(PNR) flow/checks.tcl)
	@grep "Vt mix" $(LOG_DIR)/grade_checks_final.log
	python3 scripts/check_floorplan.py --def $(GRADE_FLOW_DIR)/fre_final.def --settings flow/settings_1ghz.tcl
	$(GRADE_SPARE_CHECK) --def $(GRADE_FLOW_DIR)/fre_final.def --table $(GRADE_FLOW_DIR)/spare_cells.tsv

grade-scan-shift: $(GRADE_FLOW_DIR)/fre_final.v $(GRADE_FLOW_DIR)/scan_chains_tree.tsv
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(GRADE_FLOW_DIR)/fre_final.v \
	  SCAN_CHAINS=$(GRADE_FLOW_DIR)/scan_chains_tree.tsv SCAN_OUT=$(GRADE_FLOW_DIR)/scan_shift

grade-xcheck: $(GRADE_DESIGN)
	python3 scripts/xcheck_after_reset.py --files $(GRADE_COPY_SOURCES) --bench-dir $(GRADE_SRC)/tb --out $(GRADE_FLOW_DIR)/xcheck

grade-xcheck-netlist: grade-scan-shift
	python3 scripts/xcheck_after_reset.py --files $$(grep -e /stdcell/ -e /flops.v $(GRADE_FLOW_DIR)/scan_shift/files.f) \
	  $(GRADE_FLOW_DIR)/scan_shift/fre.v --bench-dir $(GRADE_SRC)/tb --out $(GRADE_FLOW_DIR)/xcheck_netlist

# ECO 2's directed counter test, on the grade's RTL and on its final netlist
GRADE_SATURATION_DIR = $(GRADE_FLOW_DIR)/saturation
grade-saturation: $(GRADE_DESIGN)
	python3 scripts/saturation.py --files $(GRADE_COPY_SOURCES) --bench-dir $(GRADE_SRC)/tb --out $(GRADE_SATURATION_DIR)/rtl

grade-saturation-netlist: $(GRADE_DESIGN) $(GRADE_FLOW_DIR)/fre_final.v $(GRADE_FLOW_DIR)/scan_chains_tree.tsv
	$(call saturation_netlist,$(GRADE_FLOW_DIR)/fre_final.v,$(GRADE_SATURATION_DIR)/final,$(GRADE_FLOW_DIR)/scan_chains_tree.tsv)
	python3 scripts/saturation.py --netlist --files $(call saturation_files,$(GRADE_SATURATION_DIR)/final) \
	  --bench-dir $(GRADE_SRC)/tb --out $(GRADE_SATURATION_DIR)/final

# the CI part of the grade ends with the spares placed and the cells legal, with the flow's checks,
# the floorplan and spare checks, and the early sign-off on the placed layout
.PHONY: grade-ci-flow grade-bad-inputs
grade-ci-flow: $(GRADE_FLOW_DIR)/fre_placed.def
	$(call timed,grade_checks_detail_place,env $(GRADE_ENV) FLOW_CHECK_STAGE=7_detail_place FLOW_CHECK_LEGAL=1 \
	  $(PNR) flow/checks.tcl)
	python3 scripts/check_floorplan.py --def $< --settings flow/settings_1ghz.tcl
	$(GRADE_SPARE_CHECK) --def $<

# the second-cluster rule must fail on release 1.5's layout, whose register file has one cluster near
grade-bad-inputs: $(SPARES_FLOW_DIR)/fre_placed.def
	$(call fails,grade_spares_single_cover,$(GRADE_SPARE_CHECK) --def $<)

.PHONY: grade-picture
grade-picture: doc/images/fre_1ghz_layout.png
doc/images/fre_1ghz_layout.png: $(GRADE_FLOW_DIR)/fre_final.def flow/picture.tcl flow/shrink_picture.py
	$(call timed,grade_picture,env QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(GRADE_FLOW_DIR) FLOW_PICTURE=fre_final \
	  FLOW_PICTURE_ONLY='spare_*' $(OPENROAD) -exit -no_init flow/picture.tcl)
	$(PYTHON_KLAYOUT) flow/shrink_picture.py $(GRADE_FLOW_DIR)/fre_final_picture_full.png $@
	$(PYTHON_KLAYOUT) flow/shrink_picture.py $(GRADE_FLOW_DIR)/fre_final_picture_only.png doc/images/fre_1ghz_spares.png
