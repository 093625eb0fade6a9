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

# synthesis of another copy of the RTL (an ECO's patched copy) with the same script and settings:
# $(1) result folder, $(2) stamp of its inputs, $(3) log name, $(4) the copy's RTL files, $(5) the
# copy's memory list and $(6) its flow constraints where they differ from the block's
define synth_copy
$(1)/fre.v: $(2)
	@mkdir -p $(1)
	rm -rf $(1)/stages $(1)/fre.v
	$$(call timed,$(3),$$(SYNTH) tools/synth.tcl $(1) $(or $(6),$$(FLOW_SDC)) $(or $(5),$$(MEMORY_LIST)) $(4))
	@grep -h "FLOW-040" $$(LOG_DIR)/$(3).log
endef

# equivalence of the CI flow's last netlist with the RTL, through the synthesized netlist; four
# threads and five minutes for each of the two proofs. A patched copy names its own synthesis,
# memory list, design file and sources
EQUIV_NETLIST ?= $(FLOW_DIR)/fre_scan.v
EQUIV_OUT ?= $(FLOW_DIR)/equiv
EQUIV_SYNTH ?= $(SYNTH_NETLIST)
EQUIV_MEMORY_LIST ?= $(MEMORY_LIST)
EQUIV_DESIGN ?= design.json
EQUIV_SOURCES ?= $(SOURCES)
.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(EQUIV_SYNTH)
	$(call timed,$(notdir $(EQUIV_OUT)),$(EQUIV) --netlist $(EQUIV_NETLIST) --synth $(EQUIV_SYNTH) --stages $(dir $(EQUIV_SYNTH))stages \
	  --memory-list $(EQUIV_MEMORY_LIST) --design $(EQUIV_DESIGN) --threads 4 --budget 300 --out $(EQUIV_OUT) $(EQUIV_SOURCES))
	@grep -A1000 '^rtl_synth:' $(LOG_DIR)/$(notdir $(EQUIV_OUT)).log

# scan shift simulation with the kit's cell models: scripts/scan_shift.py writes the bench and the
# expected output, and judges what the simulator printed
SCAN_NETLIST ?= $(FLOW_DIR)/fre_final.v
SCAN_OUT ?= $(FLOW_DIR)/scan_shift
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains_tree.tsv
.PHONY: scan-shift
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	python3 scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_OUT)
	$(SIM) sim -nospecify --threads 8 -f $(SCAN_OUT)/files.f --top fre_scan_tb > $(SCAN_OUT)/sim.log 2>&1; echo $$? > $(SCAN_OUT)/sim.status
	python3 scripts/scan_shift.py judge --out $(SCAN_OUT)
