# functional ECO 1 on release 1.3: the patched copy, its synthesis and the edit of the routed database
ECO1_DIR := build/eco1
ECO1_PATCH := eco/fre_eco1.patch
ECO1_SRC := $(ECO1_DIR)/src
ECO1_DESIGN := $(ECO1_SRC)/design.json
ECO1_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/fre.v
ECO1_FLOW_DIR := $(ECO1_DIR)/flow

.PHONY: eco1-src eco1-synth eco1 eco1-final eco1-check-final eco1-scan-shift eco1-xcheck
eco1-src: $(ECO1_DESIGN)
eco1-synth: $(ECO1_SYNTH_NETLIST)

# the patched copy, made again when the patch, the project's RTL, model or design file change
$(eval $(call stamp,eco1_src,$(ECO1_PATCH) scripts/eco_copy.py design.json $(SOURCES) $(wildcard model/*.py)))
$(ECO1_DESIGN): $(STAMP_DIR)/eco1_src.sha
	python3 scripts/eco_copy.py --patch $(ECO1_PATCH) --out $(ECO1_SRC)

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
