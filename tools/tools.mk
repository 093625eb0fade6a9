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

# scan shift simulation with the kit's cell models: scripts/scan_shift.py writes the bench and the
# expected output, and judges what the simulator printed
SCAN_NETLIST ?= $(FLOW_DIR)/fre_final.v
SCAN_OUT ?= $(FLOW_DIR)/scan_shift
.PHONY: scan-shift
scan-shift: $(SCAN_NETLIST) $(FLOW_DIR)/scan_chains.tsv
	python3 scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) --chains $(FLOW_DIR)/scan_chains.tsv --out $(SCAN_OUT)
	$(SIM) sim -nospecify --threads 8 -f $(SCAN_OUT)/files.f --top fre_scan_tb > $(SCAN_OUT)/sim.log 2>&1; echo $$? > $(SCAN_OUT)/sim.status
	python3 scripts/scan_shift.py judge --out $(SCAN_OUT)
