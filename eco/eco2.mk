# metal-only ECO 2 on release 1.5 (revision ID, STATUS bit 24): the copy patched on top of ECO 1's,
# its synthesis, and the rewiring of release 1.5's spare cells
ECO2_DIR := build/eco2
ECO2_PATCH := eco/fre_eco2.patch
ECO2_SRC := $(ECO2_DIR)/src
ECO2_DESIGN := $(ECO2_SRC)/design.json
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/fre.v
ECO2_FLOW_DIR := $(ECO2_DIR)/flow

.PHONY: eco2-src eco2-synth
eco2-src: $(ECO2_DESIGN)
eco2-synth: $(ECO2_SYNTH_NETLIST)

# ECO 1's patch, then ECO 2's, then the run schedule (release 1.6.1); the copy's bench reads the new
# ID, so the design file takes the copy's bench and the case files that the copy's model writes
$(eval $(call stamp,eco2_src,$(ECO1_PATCH) $(ECO2_PATCH) $(SCHEDULE_PATCH) scripts/eco_copy.py design.json $(SOURCES) \
  $(wildcard model/*.py) $(wildcard tb/*.sv)))
$(ECO2_DESIGN): $(STAMP_DIR)/eco2_src.sha
	python3 scripts/eco_copy.py --patch $(ECO1_PATCH) --patch $(ECO2_PATCH) --patch $(SCHEDULE_PATCH) --own-bench \
	  --bench-run '$(SCHEDULE_RUN)' --out $(ECO2_SRC)

# the copy synthesized with the release's synthesis script and settings: files.synth of the ECO's
# sign-off configuration, for equivalence
ECO2_COPY_SOURCES := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(SOURCES))
$(ECO2_COPY_SOURCES): $(ECO2_DESIGN) ;
$(eval $(call stamp,eco2_synth,tools/synth.tcl $(ECO2_COPY_SOURCES) $(FLOW_SDC) constraints/fre.sdc $(MEMORY_LIST)))
$(eval $(call synth_copy,$(ECO2_SYNTH_DIR),$(STAMP_DIR)/eco2_synth.sha,eco2_synth,$(ECO2_COPY_SOURCES)))

# the nets of release 1.5's final netlist that carry the change's inputs, found by simulation
ECO2_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,R L SL,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*.lib.gz)))
$(eval $(call stamp,eco2_nets,scripts/find_nets.py $(SPARES_FLOW_DIR)/fre_final.v))
$(ECO2_FLOW_DIR)/eco2_nets.tsv: $(STAMP_DIR)/eco2_nets.sha
	@mkdir -p $(ECO2_FLOW_DIR)
	python3 scripts/find_nets.py --netlist $(SPARES_FLOW_DIR)/fre_final.v --lib $(ECO2_LIBS) --out $@

# the spares rewired on release 1.5's routed database, with the changed nets' wires removed
$(eval $(call stamp,eco2_edit,flow/eco2.tcl $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) $(SPARES_FLOW_DIR)/11_eco.odb $(ECO2_FLOW_DIR)/eco2_nets.tsv))
$(ECO2_FLOW_DIR)/12_eco2_edit.def: $(STAMP_DIR)/eco2_edit.sha
	$(call timed,eco2_edit,env FLOW_BUILD=$(ECO2_FLOW_DIR) ECO_START=$(SPARES_FLOW_DIR)/11_eco.odb \
	  ECO2_NETS=$(ECO2_FLOW_DIR)/eco2_nets.tsv $(PNR) flow/eco2.tcl)
	@grep "^eco2:" $(LOG_DIR)/eco2_edit.log

# the changed nets routed in a scratch session with every other wire held as fixed metal
$(eval $(call stamp,eco2_route,flow/eco2_route.tcl $(FLOW_SETTINGS) $(ECO2_FLOW_DIR)/12_eco2_edit.def))
$(ECO2_FLOW_DIR)/12_eco2_routed.def: $(STAMP_DIR)/eco2_route.sha
	$(call timed,eco2_route,env FLOW_BUILD=$(ECO2_FLOW_DIR) $(PNR) flow/eco2_route.tcl)
	@grep "^eco2_route:" $(LOG_DIR)/eco2_route.log

# the routed nets' wiring taken into the edited layout, read back as the ECO's last stage
$(eval $(call stamp,eco2_splice,scripts/splice_def.py $(ECO2_FLOW_DIR)/12_eco2_edit.def $(ECO2_FLOW_DIR)/12_eco2_routed.def))
$(ECO2_FLOW_DIR)/12_eco2.def: $(STAMP_DIR)/eco2_splice.sha
	python3 scripts/splice_def.py --edit $(ECO2_FLOW_DIR)/12_eco2_edit.def --routed $(ECO2_FLOW_DIR)/12_eco2_routed.def \
	  --nets $(ECO2_FLOW_DIR)/eco2_changed_nets.txt --out $@

$(eval $(call stamp,eco2_load,flow/eco2_load.tcl $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) $(ECO2_FLOW_DIR)/12_eco2.def))
$(ECO2_FLOW_DIR)/12_eco2.odb: $(STAMP_DIR)/eco2_load.sha
	$(call timed,eco2_load,env FLOW_BUILD=$(ECO2_FLOW_DIR) $(PNR) flow/eco2_load.tcl)
	@grep "^eco2:" $(LOG_DIR)/eco2_load.log

# the final DEF, netlist and GDS as in the flow
$(eval $(call stamp,eco2_finish,flow/finish.tcl $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) $(ECO2_FLOW_DIR)/12_eco2.odb))
$(ECO2_FLOW_DIR)/fre_final.def $(ECO2_FLOW_DIR)/fre_final.v: $(STAMP_DIR)/eco2_finish.sha
	$(call timed,eco2_finish,env FLOW_BUILD=$(ECO2_FLOW_DIR) FLOW_FINAL_STAGE=12_eco2 $(PNR) flow/finish.tcl)

$(ECO2_FLOW_DIR)/fre_final.gds: $(ECO2_FLOW_DIR)/fre_final.def flow/stream_gds.py
	$(call timed,eco2_gds,$(PYTHON_KLAYOUT) flow/stream_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --top fre --out $@)

.PHONY: eco2 eco2-final
eco2: $(ECO2_FLOW_DIR)/12_eco2.odb
eco2-final: $(ECO2_FLOW_DIR)/fre_final.def $(ECO2_FLOW_DIR)/fre_final.v $(ECO2_FLOW_DIR)/fre_final.gds
	@cat $(ECO2_FLOW_DIR)/reports/final.txt

# the project's checks on release 1.6's layout, as on release 1.5's: macros, legality, the hold
# buffer count and Vt mix, the floorplan, the spare check with the used and free spares against the
# ECO's table, the scan shift through release 1.5's chains (the ECO touches no scan connection), and
# the four-state reset check of ECO 2's RTL and of the changed netlist
.PHONY: eco2-check-final eco2-scan-shift eco2-xcheck eco2-xcheck-netlist eco2-bad-inputs
eco2-check-final: $(ECO2_FLOW_DIR)/fre_final.def $(ECO2_FLOW_DIR)/fre_final.v $(ECO2_FLOW_DIR)/fre_final.gds
	python3 scripts/check_macros.py $(ECO2_FLOW_DIR)/fre_final.v $(ECO2_FLOW_DIR)/fre_final.gds
	$(call timed,eco2_checks_final,env FLOW_BUILD=$(ECO2_FLOW_DIR) FLOW_CHECK_STAGE=12_eco2 FLOW_CHECK_LEGAL=1 \
	  FLOW_CLOCK_TREE=1 $(PNR) flow/checks.tcl)
	@grep "Vt mix" $(LOG_DIR)/eco2_checks_final.log
	python3 scripts/check_floorplan.py --def $(ECO2_FLOW_DIR)/fre_final.def --settings flow/settings.tcl
	$(SPARE_CHECK) --def $(ECO2_FLOW_DIR)/fre_final.def --states $(ECO2_FLOW_DIR)/spare_cells.tsv \
	  --table $(ECO2_FLOW_DIR)/spare_check.tsv

eco2-scan-shift: $(ECO2_FLOW_DIR)/fre_final.v $(SPARES_FLOW_DIR)/scan_chains_tree.tsv
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO2_FLOW_DIR)/fre_final.v \
	  SCAN_CHAINS=$(SPARES_FLOW_DIR)/scan_chains_tree.tsv SCAN_OUT=$(ECO2_FLOW_DIR)/scan_shift

eco2-xcheck: $(ECO2_DESIGN)
	python3 scripts/xcheck_after_reset.py --files $(ECO2_COPY_SOURCES) --bench-dir $(ECO2_SRC)/tb --out $(ECO2_FLOW_DIR)/xcheck

eco2-xcheck-netlist: eco2-scan-shift
	python3 scripts/xcheck_after_reset.py --files $$(grep -e /stdcell/ -e /flops.v $(ECO2_FLOW_DIR)/scan_shift/files.f) \
	  $(ECO2_FLOW_DIR)/scan_shift/fre.v --bench-dir $(ECO2_SRC)/tb --out $(ECO2_FLOW_DIR)/xcheck_netlist

# the power grid of release 1.6 against release 1.5's, statement for statement, since the grid's
# rails and via stacks on M1 to M7 lie on layers that the change routes
.PHONY: eco2-grid
eco2-grid: $(SPARES_FLOW_DIR)/fre_final.def $(ECO2_FLOW_DIR)/fre_final.def
	python3 scripts/compare_special_nets.py $^

# the spare check must fail on release 1.6's layout when the ECO's table lists a used spare as free,
# and the grid comparison when one statement of the grid moves
eco2-bad-inputs: $(ECO2_FLOW_DIR)/fre_final.def
	@mkdir -p $(BAD_DIR)
	@sed '0,/\teco2\t/s/\teco2\t/\tfree\t/' $(ECO2_FLOW_DIR)/spare_cells.tsv > $(BAD_DIR)/eco2_spare_states.tsv
	@! cmp -s $(ECO2_FLOW_DIR)/spare_cells.tsv $(BAD_DIR)/eco2_spare_states.tsv
	$(call fails,eco2_spare_states,$(SPARE_CHECK) --def $< --states $(BAD_DIR)/eco2_spare_states.tsv)
	@awk '/^SPECIALNETS/ {grid = 1} grid && !done && /NEW M2 18 / {sub(/NEW M2 18 /, "NEW M2 36 "); done = 1} {print}' \
	  $< > $(BAD_DIR)/eco2_grid_moved.def
	@! cmp -s $< $(BAD_DIR)/eco2_grid_moved.def
	$(call fails,eco2_grid_moved,python3 scripts/compare_special_nets.py $< $(BAD_DIR)/eco2_grid_moved.def)

# layout pictures: the whole block, and the area of the change with only the changed nets' cells
# and wires
.PHONY: eco2-picture
eco2-picture: doc/images/fre_eco2_layout.png
doc/images/fre_eco2_layout.png: $(ECO2_FLOW_DIR)/fre_final.def flow/picture.tcl flow/shrink_picture.py
	$(call timed,eco2_picture,env QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(ECO2_FLOW_DIR) FLOW_PICTURE=fre_final \
	  FLOW_PICTURE_AREA='52 4 80 22' FLOW_PICTURE_NETS=$(ECO2_FLOW_DIR)/eco2_changed_nets.txt $(OPENROAD) -exit -no_init flow/picture.tcl)
	$(PYTHON_KLAYOUT) flow/shrink_picture.py $(ECO2_FLOW_DIR)/fre_final_picture_full.png $@
	cp $(ECO2_FLOW_DIR)/fre_final_picture_area.png doc/images/fre_eco2_change.png

# hand-off views of release 1.6, read back against its flat timing and compared arc by arc with
# release 1.5's, with the table of spares and their states
.PHONY: eco2-handoff
eco2-handoff: $(ECO2_FLOW_DIR)/fre_final.def $(ECO2_FLOW_DIR)/fre_final.v $(ECO2_FLOW_DIR)/fre_final.gds
	$(MAKE) --no-print-directory spares-handoff
	$(MAKE) --no-print-directory views HANDOFF_FLOW=$(ECO2_FLOW_DIR) HANDOFF_STAGE=12_eco2 \
	  HANDOFF_CHAINS=$(SPARES_FLOW_DIR)/scan_chains_tree.tsv
	$(SPARE_CHECK) --def $(ECO2_FLOW_DIR)/fre_final.def --states $(ECO2_FLOW_DIR)/spare_cells.tsv \
	  --table $(ECO2_FLOW_DIR)/views/fre_spare_cells.tsv
	python3 scripts/compare_releases.py --before $(SPARES_FLOW_DIR)/views/readback --after $(ECO2_FLOW_DIR)/views/readback \
	  --corners $(HANDOFF_CORNERS) --out $(ECO2_FLOW_DIR)/views/release_comparison.rst
