# design sources, from design.json once it lists them
ifneq ($(wildcard design.json),)
SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
SOURCES := rtl/fre_pkg.sv $(filter-out rtl/fre_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

FLOW_DIR := build/flow
KIT_DIR := build/kit

.PHONY: all
all: place

include tools/tools.mk
include flow/flow.mk
include eco/eco1.mk
include eco/proof.mk
include flow/spares.mk
include eco/saturation.mk
include eco/eco2.mk
include eco/schedule.mk
include eco/masks.mk
include flow/grade.mk
include flow/study.mk
include flow/grade_handoff.mk
include flow/tile.mk
include eco/tile_sp.mk
include flow/tile_sp.mk
include eco/traces.mk
include eco/link_worst.mk
include eco/mend_tests.mk

# sign-off of release 1.3, of ECO 1 (release 1.4), of release 1.5, of ECO 2 (release 1.6), of the
# 1 GHz grade (release 1.7), of the tile (release 1.8) and of the memory derivative (release 1.9):
# the layouts rebuilt from the sources, the sign-off command on each
# configuration, then the checks that the project keeps for itself on each layout and the proofs;
# every part runs, and any failure fails the target (SIGNOFF_FLAGS=--record writes the runs' figures
# to runs/signoff.csv). signoff-releases takes releases 1.3 to 1.8 and signoff-tile-sp the
# derivative, so that a change to one side can be signed off on its own; signoff runs both
SIGNOFF_JOBS ?= 8
.PHONY: signoff signoff-releases signoff-tile-sp ci
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-releases || status=1; \
	$(MAKE) --no-print-directory signoff-tile-sp || status=1; \
	exit $$status

signoff-releases: final eco1-final eco1-synth spares-final eco2-final eco2-synth grade-final grade-synth tile-final
	@status=0; \
	signoff run signoff/fre.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/fre_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/fre_spares.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/fre_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/fre_1ghz.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/fre_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	python3 scripts/power_sources.py --check --def $(FLOW_DIR)/fre_final.def --config signoff/fre.toml || status=1; \
	python3 scripts/power_sources.py --check --def $(ECO1_FLOW_DIR)/fre_final.def --config signoff/fre_eco1.toml || status=1; \
	python3 scripts/power_sources.py --check --def $(SPARES_FLOW_DIR)/fre_final.def --config signoff/fre_spares.toml || status=1; \
	python3 scripts/power_sources.py --check --def $(ECO2_FLOW_DIR)/fre_final.def --config signoff/fre_eco2.toml || status=1; \
	python3 scripts/power_sources.py --check --def $(GRADE_FLOW_DIR)/fre_final.def --config signoff/fre_1ghz.toml || status=1; \
	python3 scripts/power_sources.py --check --on-pairs --def $(TILE_FLOW_DIR)/fre_final.def --config signoff/fre_tile.toml || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	python3 scripts/xcheck_after_reset.py --out $(FLOW_DIR)/xcheck || status=1; \
	$(MAKE) --no-print-directory eco1-check-final || status=1; \
	$(MAKE) --no-print-directory eco1-scan-shift || status=1; \
	$(MAKE) --no-print-directory eco1-xcheck eco1-xcheck-netlist || status=1; \
	$(MAKE) --no-print-directory eco1-saturation eco1-saturation-netlist eco1-saturation-bad || status=1; \
	$(MAKE) --no-print-directory spares-check-final || status=1; \
	$(MAKE) --no-print-directory spares-xcheck-netlist spares-saturation-netlist || status=1; \
	$(MAKE) --no-print-directory eco2-check-final eco2-grid eco2-masks || status=1; \
	$(MAKE) --no-print-directory eco2-xcheck eco2-xcheck-netlist || status=1; \
	$(MAKE) --no-print-directory eco2-saturation eco2-saturation-netlist eco2-saturation-bad || status=1; \
	$(MAKE) --no-print-directory eco2-bad-inputs masks-bad schedule-bad || status=1; \
	$(MAKE) --no-print-directory proof || status=1; \
	$(MAKE) --no-print-directory proof-release || status=1; \
	$(MAKE) --no-print-directory proof-eco2 proof-eco2-on-eco1 || status=1; \
	$(MAKE) --no-print-directory grade-check-final grade-scan-shift grade-xcheck grade-xcheck-netlist || status=1; \
	$(MAKE) --no-print-directory grade-saturation grade-saturation-netlist grade-bad-inputs || status=1; \
	$(MAKE) --no-print-directory tile-check-final tile-scan-shift tile-xcheck-netlist || status=1; \
	$(MAKE) --no-print-directory tile-saturation-netlist tile-bad-inputs || status=1; \
	exit $$status

signoff-tile-sp: tile-sp-final tile-sp-synth
	@status=0; \
	signoff run signoff/fre_tile_sp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	python3 scripts/power_sources.py --check --on-pairs --def $(TILE_SP_FLOW_DIR)/fre_final.def --config signoff/fre_tile_sp.toml || status=1; \
	$(MAKE) --no-print-directory tile-sp-check-final tile-sp-scan-shift tile-sp-xcheck tile-sp-xcheck-netlist || status=1; \
	$(MAKE) --no-print-directory tile-sp-saturation tile-sp-saturation-netlist || status=1; \
	$(MAKE) --no-print-directory tile-sp-bad-inputs tile-sp-bad-inputs-release tile-sp-withdrawn-bad || status=1; \
	$(MAKE) --no-print-directory tile-sp-traces tile-sp-traces-bad link-worst-bad || status=1; \
	$(MAKE) --no-print-directory tile-sp-mend-tests tile-sp-mend-bad tile-sp-mend-mutant || status=1; \
	exit $$status

# continuous integration: sources, bench, coverage and mutants of release 1.3, of ECO 1's patched
# copy and of the memory derivative's copy (run beside the rest from the start), sources and bench of
# ECO 2's copy, of the 1 GHz grade and of the tile, the counter proof on both RTLs and the read proof
# on ECO 2's and ECO 1's, the directed counter test of both ECOs on their RTL with their bad inputs,
# the run schedule on both ECOs' copies and on its two mutants in each, release 1.5's sources and its
# flow through the spare stage and detailed placement with its checks, release 1.3's flow through
# placement with its checks, the shift simulation of the stitched netlist, equivalence and the early
# sign-off; the derivative's synthesis and flow through detailed placement with its floorplan and
# spare checks and its early sign-off beside the rest once ECO 2's copy is in place, then the scan
# shift simulation and equivalence of its stitched netlist, its four-state and counter tests on the
# RTL, the withdrawn-macro check on release 1.8's netlist, the port trace comparison with ECO 2's
# copy, the run link_worst's mutants, the runs of the mended faults on the copy and on release 1.9's
# copy, and the floorplan check's bad inputs. The flows of the 1 GHz grade and of the tile, and the
# grade's coverage and mutants, run in make signoff alone, since their sources and settings are frozen
CI_TILE_SP := build/signoff/ci_tile_sp
CI_TILE_SP_FLOW := build/signoff/ci_tile_sp_flow
ci:
	$(MAKE) --no-print-directory tile-sp-src grade-src
	@rm -f $(CI_TILE_SP).status; mkdir -p build/signoff
	(signoff run signoff/fre_tile_sp.toml -j 6 --only lock,design,bench,coverage,mutants --out $(CI_TILE_SP) \
	  > $(CI_TILE_SP).log 2>&1; echo $$? > $(CI_TILE_SP).status) &
	signoff run signoff/fre.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) --no-print-directory eco1-src
	signoff run signoff/fre_eco1.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco1
	$(MAKE) --no-print-directory proof proof-release eco1-bad-sources
	$(MAKE) --no-print-directory eco1-saturation eco1-saturation-bad-sources
	$(MAKE) --no-print-directory eco2-src eco2-synth
	@rm -f $(CI_TILE_SP_FLOW).status
	($(MAKE) --no-print-directory tile-sp-ci-flow > $(CI_TILE_SP_FLOW).log 2>&1 && \
	  signoff run signoff/fre_tile_sp.toml -j 4 --early $(TILE_SP_FLOW_DIR)/fre_placed.def --out $(CI_TILE_SP)_early \
	  >> $(CI_TILE_SP_FLOW).log 2>&1; echo $$? > $(CI_TILE_SP_FLOW).status) &
	signoff run signoff/fre_eco2.toml -j 8 --only lock,design,bench --out build/signoff/ci_eco2
	$(MAKE) --no-print-directory proof-eco2 proof-eco2-on-eco1 eco2-saturation eco2-saturation-bad-sources
	$(MAKE) --no-print-directory schedule-bad
	signoff run signoff/fre_1ghz.toml -j 8 --only lock,design,bench --out build/signoff/ci_1ghz
	signoff run signoff/fre_tile.toml -j 8 --only lock,design,bench --out build/signoff/ci_tile
	signoff run signoff/fre_spares.toml -j 8 --only lock,design --out build/signoff/ci_spares
	$(MAKE) --no-print-directory spares-ci-flow spares-bad-inputs
	$(MAKE) --no-print-directory place ci-flow
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_DIR)/fre_scan.v SCAN_CHAINS=$(FLOW_DIR)/scan_chains.tsv \
	  SCAN_OUT=$(FLOW_DIR)/scan_shift_placed
	$(MAKE) --no-print-directory equiv
	signoff run signoff/fre.toml -j 8 --early $(FLOW_DIR)/fre_placed.def --out build/signoff/ci_early
	$(MAKE) --no-print-directory tile-sp-xcheck tile-sp-saturation
	$(MAKE) --no-print-directory tile-sp-withdrawn-bad TILE_SP_WITHDRAWN_NETLIST=$(ECO2_SYNTH_NETLIST)
	$(MAKE) --no-print-directory tile-sp-traces tile-sp-traces-bad link-worst-bad
	$(MAKE) --no-print-directory tile-sp-mend-tests tile-sp-mend-bad tile-sp-mend-mutant
	@while [ ! -s $(CI_TILE_SP_FLOW).status ]; do sleep 10; done; cat $(CI_TILE_SP_FLOW).log; test $$(cat $(CI_TILE_SP_FLOW).status) = 0
	$(MAKE) --no-print-directory tile-sp-bad-inputs
	$(MAKE) --no-print-directory tile-sp-scan-shift-placed tile-sp-equiv
	@while [ ! -s $(CI_TILE_SP).status ]; do sleep 10; done; cat $(CI_TILE_SP).log; exit $$(cat $(CI_TILE_SP).status)
