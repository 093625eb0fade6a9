# functional ECO 1 on release 1.3: the patched copy, its synthesis and the edit of the routed database
ECO1_DIR := build/eco1
ECO1_PATCH := eco/fre_eco1.patch
SCHEDULE_PATCH := eco/fre_schedule.patch
SCHEDULE_RUN := +test=schedule +seed=12
ECO1_TEST_PATCHES := eco/fre_eco1_cases.patch $(SCHEDULE_PATCH)
ECO1_SRC := $(ECO1_DIR)/src
ECO1_DESIGN := $(ECO1_SRC)/design.json
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/fre.v
ECO1_FLOW_DIR := $(ECO1_DIR)/flow

.PHONY: eco1-src eco1-synth eco1 eco1-final eco1-check-final eco1-scan-shift eco1-xcheck eco1-xcheck-netlist
eco1-src: $(ECO1_DESIGN)
eco1-synth: $(ECO1_SYNTH_NETLIST)

# the patched copy, made again when a patch, the project's RTL, model or design file change; its
# bench is the project's with the run schedule added (releases 1.4.2 and 1.5.1), and its case files
# are written by the copy's model
$(eval $(call stamp,eco1_src,$(ECO1_PATCH) $(ECO1_TEST_PATCHES) scripts/eco_copy.py design.json $(SOURCES) \
  $(wildcard model/*.py) $(wildcard tb/*.sv)))
$(ECO1_DESIGN): $(STAMP_DIR)/eco1_src.sha
	python3 scripts/eco_copy.py --patch $(ECO1_PATCH) $(addprefix --patch ,$(ECO1_TEST_PATCHES)) --own-bench \
	  --bench-run '$(SCHEDULE_RUN)' --out $(ECO1_SRC)

# the copy synthesized with the release's synthesis script and settings: files.synth of the ECO's
# sign-off configuration
ECO1_COPY_SOURCES := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(SOURCES))
$(ECO1_COPY_SOURCES): $(ECO1_DESIGN) ;
$(eval $(call stamp,eco1_synth,tools/synth.tcl $(ECO1_COPY_SOURCES) $(FLOW_SDC) constraints/fre.sdc $(MEMORY_LIST)))
$(eval $(call synth_copy,$(ECO1_SYNTH_DIR),$(STAMP_DIR)/eco1_synth.sha,eco1_synth,$(ECO1_COPY_SOURCES)))

# the edit of release 1.3's routed database, then the final DEF, netlist and GDS as in the flow
$(eval $(call stamp,eco1,flow/eco1.tcl $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) $(FLOW_DIR)/11_eco.odb))
$(ECO1_FLOW_DIR)/12_eco1.odb: $(STAMP_DIR)/eco1.sha
	@mkdir -p $(ECO1_FLOW_DIR)
	$(call timed,eco1,env FLOW_BUILD=$(ECO1_FLOW_DIR) ECO_START=$(FLOW_DIR)/11_eco.odb $(PNR) flow/eco1.tcl)
	@cat $(ECO1_FLOW_DIR)/reports/eco1.txt | head -4

$(eval $(call stamp,eco1_finish,flow/finish.tcl $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) $(ECO1_FLOW_DIR)/12_eco1.odb))
$(ECO1_FLOW_DIR)/fre_final.def $(ECO1_FLOW_DIR)/fre_final.v: $(STAMP_DIR)/eco1_finish.sha
	$(call timed,eco1_finish,env FLOW_BUILD=$(ECO1_FLOW_DIR) FLOW_FINAL_STAGE=12_eco1 $(PNR) flow/finish.tcl)

$(ECO1_FLOW_DIR)/fre_final.gds: $(ECO1_FLOW_DIR)/fre_final.def flow/stream_gds.py
	$(call timed,eco1_gds,$(PYTHON_KLAYOUT) flow/stream_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --top fre --out $@)

eco1: $(ECO1_FLOW_DIR)/12_eco1.odb
eco1-final: $(ECO1_FLOW_DIR)/fre_final.def $(ECO1_FLOW_DIR)/fre_final.v $(ECO1_FLOW_DIR)/fre_final.gds
	@cat $(ECO1_FLOW_DIR)/reports/final.txt

# the project's own checks on the ECO's layout, as on release 1.3's: macros, legality, the hold
# buffer count and Vt mix, the floorplan, the scan shift through the chains as the clock tree stage
# left them (the ECO touches no scan connection), and the four-state reset check of the patched RTL
# and of the changed netlist
eco1-check-final: $(ECO1_FLOW_DIR)/fre_final.def $(ECO1_FLOW_DIR)/fre_final.v $(ECO1_FLOW_DIR)/fre_final.gds
	python3 scripts/check_macros.py $(ECO1_FLOW_DIR)/fre_final.v $(ECO1_FLOW_DIR)/fre_final.gds
	$(call timed,eco1_checks_final,env FLOW_BUILD=$(ECO1_FLOW_DIR) FLOW_CHECK_STAGE=12_eco1 FLOW_CHECK_LEGAL=1 FLOW_CLOCK_TREE=1 \
	  $(PNR) flow/checks.tcl)
	@grep "Vt mix" $(LOG_DIR)/eco1_checks_final.log
	python3 scripts/check_floorplan.py --def $(ECO1_FLOW_DIR)/fre_final.def --settings flow/settings.tcl

eco1-scan-shift: $(ECO1_FLOW_DIR)/fre_final.v $(FLOW_DIR)/scan_chains_tree.tsv
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO1_FLOW_DIR)/fre_final.v \
	  SCAN_CHAINS=$(FLOW_DIR)/scan_chains_tree.tsv SCAN_OUT=$(ECO1_FLOW_DIR)/scan_shift

eco1-xcheck: $(ECO1_DESIGN)
	python3 scripts/xcheck_after_reset.py --files $(ECO1_COPY_SOURCES) --bench-dir $(ECO1_SRC)/tb --out $(ECO1_FLOW_DIR)/xcheck

# the same four-state check on the changed netlist, with the kit's cell models as the shift
# simulation prepares them
eco1-xcheck-netlist: eco1-scan-shift
	python3 scripts/xcheck_after_reset.py --files $$(grep -e /stdcell/ -e /flops.v $(ECO1_FLOW_DIR)/scan_shift/files.f) \
	  $(ECO1_FLOW_DIR)/scan_shift/fre.v --bench-dir $(ECO1_SRC)/tb --out $(ECO1_FLOW_DIR)/xcheck_netlist

# hand-off views of the ECO's layout, read back against its flat timing as release 1.3's are, and
# compared arc by arc with release 1.3's views
.PHONY: eco1-handoff
eco1-handoff: $(ECO1_FLOW_DIR)/fre_final.def $(ECO1_FLOW_DIR)/fre_final.v $(ECO1_FLOW_DIR)/fre_final.gds
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory views HANDOFF_FLOW=$(ECO1_FLOW_DIR) HANDOFF_STAGE=12_eco1
	python3 scripts/compare_releases.py --before $(FLOW_DIR)/views/readback --after $(ECO1_FLOW_DIR)/views/readback \
	  --corners $(HANDOFF_CORNERS) --out $(ECO1_FLOW_DIR)/views/release_comparison.rst

# layout pictures: the whole block, and the new cells alone among the macros
.PHONY: eco1-picture
eco1-picture: doc/images/fre_eco1_layout.png
doc/images/fre_eco1_layout.png: $(ECO1_FLOW_DIR)/fre_final.def flow/picture.tcl flow/shrink_picture.py
	$(call timed,eco1_picture,env QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(ECO1_FLOW_DIR) FLOW_PICTURE=fre_final \
	  FLOW_PICTURE_ONLY='eco1_*' $(OPENROAD) -exit -no_init flow/picture.tcl)
	$(PYTHON_KLAYOUT) flow/shrink_picture.py $(ECO1_FLOW_DIR)/fre_final_picture_full.png $@
	$(PYTHON_KLAYOUT) flow/shrink_picture.py $(ECO1_FLOW_DIR)/fre_final_picture_only.png doc/images/fre_eco1_cells.png

# the ECO's own checks must fail on bad inputs: a patch whose context no longer matches the RTL, a
# counter left without its reset for the four-state check, and a later view that lacks a port
.PHONY: eco1-bad-inputs eco1-bad-sources
eco1-bad-sources: $(ECO1_DESIGN)
	@mkdir -p $(BAD_DIR)
	@sed '0,/^ .*drop_sum;/s//  logic [31:0] drop_total;/' $(ECO1_PATCH) > $(BAD_DIR)/eco1_stale.patch
	@! cmp -s $(ECO1_PATCH) $(BAD_DIR)/eco1_stale.patch
	$(call fails,eco1_stale_patch,python3 scripts/eco_copy.py --patch $(BAD_DIR)/eco1_stale.patch --out $(BAD_DIR)/eco1_src)
	@sed "s/      fragment_count <= '0;/      fragment_count <= fragment_count;/" $(ECO1_SRC)/rtl/fre_regs.sv \
	  > $(BAD_DIR)/eco1_fragments_unreset.sv
	@! cmp -s $(ECO1_SRC)/rtl/fre_regs.sv $(BAD_DIR)/eco1_fragments_unreset.sv
	$(call fails,eco1_fragments_unreset,python3 scripts/xcheck_after_reset.py --files $(filter-out %/fre_regs.sv,$(ECO1_COPY_SOURCES)) \
	  --replace $(BAD_DIR)/eco1_fragments_unreset.sv --bench-dir $(ECO1_SRC)/tb --out $(BAD_DIR)/eco1_fragments_unreset)

eco1-bad-inputs: eco1-bad-sources
	@rm -rf $(BAD_DIR)/eco1_views && mkdir -p $(BAD_DIR)/eco1_views
	@for corner in $(HANDOFF_CORNERS); do cp $(ECO1_FLOW_DIR)/views/readback/view_$$corner.tsv $(BAD_DIR)/eco1_views/; done
	@sed -i '/^out_valid\t/d' $(BAD_DIR)/eco1_views/view_slow.tsv
	$(call fails,eco1_view_missing_port,python3 scripts/compare_releases.py --before $(FLOW_DIR)/views/readback \
	  --after $(BAD_DIR)/eco1_views --corners $(HANDOFF_CORNERS) --out $(BAD_DIR)/eco1_views/comparison.rst)
