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

# ECO 1's patch, then ECO 2's; the copy's bench reads the new ID, so the design file takes the
# copy's bench and the case files that the copy's model writes
$(eval $(call stamp,eco2_src,$(ECO1_PATCH) $(ECO2_PATCH) scripts/eco_copy.py design.json $(SOURCES) $(wildcard model/*.py) $(wildcard tb/*.sv)))
$(ECO2_DESIGN): $(STAMP_DIR)/eco2_src.sha
	python3 scripts/eco_copy.py --patch $(ECO1_PATCH) --patch $(ECO2_PATCH) --own-bench --out $(ECO2_SRC)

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
