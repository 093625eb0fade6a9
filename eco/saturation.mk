# directed test of the saturating counters: the patched copy's bench on its RTL and on the ECO's
# final netlist, where it must pass, and on release 1.3 and a mutant, where it must fail
SATURATION_DIR := $(ECO1_FLOW_DIR)/saturation
SATURATION_BENCH := $(ECO1_SRC)/tb
SATURATION_CHAINS := $(FLOW_DIR)/scan_chains_tree.tsv

# a netlist with the kit's cell models, prepared as for the scan shift simulation (cells named as
# RVT, flops with a clock-to-output delay): $(1) netlist, $(2) folder, $(3) its scan chains
define saturation_netlist
@python3 scripts/scan_shift.py prepare --netlist $(1) --chains $(or $(3),$(SATURATION_CHAINS)) --out $(2)/netlist > /dev/null
endef

saturation_files = $$(grep -e /stdcell/ -e /flops.v $(1)/netlist/files.f) $(1)/netlist/fre.v

.PHONY: eco1-saturation eco1-saturation-netlist eco1-saturation-bad-sources eco1-saturation-bad spares-saturation-netlist
eco1-saturation: $(ECO1_DESIGN)
	python3 scripts/saturation.py --files $(ECO1_COPY_SOURCES) --bench-dir $(SATURATION_BENCH) --out $(SATURATION_DIR)/rtl

eco1-saturation-netlist: $(ECO1_DESIGN) $(ECO1_FLOW_DIR)/fre_final.v $(SATURATION_CHAINS)
	$(call saturation_netlist,$(ECO1_FLOW_DIR)/fre_final.v,$(SATURATION_DIR)/final)
	python3 scripts/saturation.py --netlist --files $(call saturation_files,$(SATURATION_DIR)/final) \
	  --bench-dir $(SATURATION_BENCH) --out $(SATURATION_DIR)/final

# each bad input must fail in one of the bench's checks, not in the set-up or the simulator
define saturation_check_failed
@grep -m1 "saturation: FAIL, bench:" $(BAD_DIR)/$(1).log || { echo "$(1): the bench did not fail in a check"; exit 1; }
endef

eco1-saturation-bad-sources: $(ECO1_DESIGN)
	$(call fails,eco1_saturation_release,python3 scripts/saturation.py --files $(SOURCES) \
	  --bench-dir $(SATURATION_BENCH) --out $(BAD_DIR)/eco1_saturation_release)
	$(call saturation_check_failed,eco1_saturation_release)
	@sed "s/assign fragment_full = &fragment_count;/assign fragment_full = \&{fragment_count[31:26], 1'b0, fragment_count[24:0]};/" \
	  $(ECO1_SRC)/rtl/fre_regs.sv > $(BAD_DIR)/eco1_fragment_full_bit25.sv
	@! cmp -s $(ECO1_SRC)/rtl/fre_regs.sv $(BAD_DIR)/eco1_fragment_full_bit25.sv
	$(call fails,eco1_saturation_mutant,python3 scripts/saturation.py --files $(filter-out %/fre_regs.sv,$(ECO1_COPY_SOURCES)) \
	  --replace $(BAD_DIR)/eco1_fragment_full_bit25.sv --bench-dir $(SATURATION_BENCH) --out $(BAD_DIR)/eco1_saturation_mutant)
	$(call saturation_check_failed,eco1_saturation_mutant)

eco1-saturation-bad: eco1-saturation-bad-sources $(FLOW_DIR)/fre_final.v $(SATURATION_CHAINS)
	$(call saturation_netlist,$(FLOW_DIR)/fre_final.v,$(BAD_DIR)/eco1_saturation_release_netlist)
	$(call fails,eco1_saturation_release_netlist,python3 scripts/saturation.py --netlist \
	  --files $(call saturation_files,$(BAD_DIR)/eco1_saturation_release_netlist) \
	  --bench-dir $(SATURATION_BENCH) --out $(BAD_DIR)/eco1_saturation_release_netlist)
	$(call saturation_check_failed,eco1_saturation_release_netlist)

# release 1.5 carries the patched copy too, so its final netlist must pass the same test
spares-saturation-netlist: $(ECO1_DESIGN) $(SPARES_FLOW_DIR)/fre_final.v $(SPARES_FLOW_DIR)/scan_chains_tree.tsv
	$(call saturation_netlist,$(SPARES_FLOW_DIR)/fre_final.v,$(SPARES_FLOW_DIR)/saturation,$(SPARES_FLOW_DIR)/scan_chains_tree.tsv)
	python3 scripts/saturation.py --netlist --files $(call saturation_files,$(SPARES_FLOW_DIR)/saturation) \
	  --bench-dir $(SATURATION_BENCH) --out $(SPARES_FLOW_DIR)/saturation

# ECO 2's version of the test also reads ID and STATUS bit 24 and sweeps all eleven counters. ECO 2's
# make file is read after this one, so its names are used in recipes only, and the copy and the
# layout are made by a second make.
ECO2_SATURATION_DIR = $(ECO2_FLOW_DIR)/saturation

.PHONY: eco2-saturation eco2-saturation-netlist eco2-saturation-bad-sources eco2-saturation-bad
eco2-saturation:
	@$(MAKE) --no-print-directory $(ECO2_DESIGN)
	python3 scripts/saturation.py --files $(ECO2_COPY_SOURCES) --bench-dir $(ECO2_SRC)/tb --out $(ECO2_SATURATION_DIR)/rtl

# release 1.6 keeps release 1.5's scan chains
eco2-saturation-netlist: $(SPARES_FLOW_DIR)/scan_chains_tree.tsv
	@$(MAKE) --no-print-directory $(ECO2_DESIGN) $(ECO2_FLOW_DIR)/fre_final.v
	$(call saturation_netlist,$(ECO2_FLOW_DIR)/fre_final.v,$(ECO2_SATURATION_DIR)/final,$(SPARES_FLOW_DIR)/scan_chains_tree.tsv)
	python3 scripts/saturation.py --netlist --files $(call saturation_files,$(ECO2_SATURATION_DIR)/final) \
	  --bench-dir $(ECO2_SRC)/tb --out $(ECO2_SATURATION_DIR)/final

# ECO 1's RTL reads the old ID and no bit 24, the first mutant leaves the overlap counter out of
# counter_full and the second registers counter_full, which lags the counters by a cycle
eco2-saturation-bad-sources: $(ECO1_DESIGN)
	@$(MAKE) --no-print-directory $(ECO2_DESIGN)
	$(call fails,eco2_saturation_eco1,python3 scripts/saturation.py --files $(ECO1_COPY_SOURCES) \
	  --bench-dir $(ECO2_SRC)/tb --out $(BAD_DIR)/eco2_saturation_eco1)
	$(call saturation_check_failed,eco2_saturation_eco1)
	@sed "s/assign counter_full = |drop_full | fragment_full | datagram_full;/assign counter_full = |drop_full[8:1] | fragment_full | datagram_full;/" \
	  $(ECO2_SRC)/rtl/fre_regs.sv > $(BAD_DIR)/eco2_counter_full_no_overlap.sv
	@! cmp -s $(ECO2_SRC)/rtl/fre_regs.sv $(BAD_DIR)/eco2_counter_full_no_overlap.sv
	$(call fails,eco2_saturation_no_overlap,python3 scripts/saturation.py --files $(filter-out %/fre_regs.sv,$(ECO2_COPY_SOURCES)) \
	  --replace $(BAD_DIR)/eco2_counter_full_no_overlap.sv --bench-dir $(ECO2_SRC)/tb --out $(BAD_DIR)/eco2_saturation_no_overlap)
	$(call saturation_check_failed,eco2_saturation_no_overlap)
	@sed "s/assign counter_full = |drop_full | fragment_full | datagram_full;/always_ff @(posedge clk) counter_full <= |drop_full | fragment_full | datagram_full;/" \
	  $(ECO2_SRC)/rtl/fre_regs.sv > $(BAD_DIR)/eco2_counter_full_registered.sv
	@! cmp -s $(ECO2_SRC)/rtl/fre_regs.sv $(BAD_DIR)/eco2_counter_full_registered.sv
	$(call fails,eco2_saturation_registered,python3 scripts/saturation.py --files $(filter-out %/fre_regs.sv,$(ECO2_COPY_SOURCES)) \
	  --replace $(BAD_DIR)/eco2_counter_full_registered.sv --bench-dir $(ECO2_SRC)/tb --out $(BAD_DIR)/eco2_saturation_registered)
	$(call saturation_check_failed,eco2_saturation_registered)

# release 1.5's final netlist has the old ID and no bit 24
eco2-saturation-bad: eco2-saturation-bad-sources $(SPARES_FLOW_DIR)/fre_final.v $(SPARES_FLOW_DIR)/scan_chains_tree.tsv
	$(call saturation_netlist,$(SPARES_FLOW_DIR)/fre_final.v,$(BAD_DIR)/eco2_saturation_spares_netlist,$(SPARES_FLOW_DIR)/scan_chains_tree.tsv)
	$(call fails,eco2_saturation_spares_netlist,python3 scripts/saturation.py --netlist \
	  --files $(call saturation_files,$(BAD_DIR)/eco2_saturation_spares_netlist) \
	  --bench-dir $(ECO2_SRC)/tb --out $(BAD_DIR)/eco2_saturation_spares_netlist)
	$(call saturation_check_failed,eco2_saturation_spares_netlist)
