# tools of the flow; everything else names them through these variables
SYNTH := gatesyn
PNR := laypnr -exit
SIM := poppy
EQUIV := python3 tools/equiv.py

# synthesis
SYNTH_DIR := $(FLOW_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/fre.v
SYNTH_INPUTS = tools/synth.tcl $(SOURCES) $(FLOW_SDC) constraints/fre.sdc $(MEMORY_LIST)

$(SYNTH_NETLIST): $(FLOW_DIR)/stamps/synth.sha
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_NETLIST)
	$(call timed,synth,$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(FLOW_SDC) $(MEMORY_LIST) $(SOURCES))
	@grep -h "FLOW-040" $(LOG_DIR)/synth.log

# equivalence of the CI flow's last netlist with the RTL
.PHONY: equiv
equiv: $(FLOW_DIR)/fre_scan.v $(SYNTH_NETLIST)
	$(call timed,equiv,$(EQUIV) --netlist $(FLOW_DIR)/fre_scan.v --stages $(SYNTH_DIR)/stages \
	  --memory-list $(MEMORY_LIST) --out $(FLOW_DIR)/equiv $(SOURCES))
	@tail -1 $(LOG_DIR)/equiv.log
