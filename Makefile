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

# sign-off: the layout rebuilt from the sources to GDS, the sign-off command, then the checks that
# the project keeps for itself; every part runs, and any failure fails the target
# (SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv)
.PHONY: signoff ci
signoff: final
	@status=0; \
	signoff run signoff/fre.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	python3 scripts/power_sources.py --check --def $(FLOW_DIR)/fre_final.def --config signoff/fre.toml || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	python3 scripts/xcheck_after_reset.py --out $(FLOW_DIR)/xcheck || status=1; \
	exit $$status

# continuous integration: sources, bench, coverage and mutants, the flow through placement with its checks, the
# shift simulation of the stitched netlist, equivalence and the early sign-off
ci:
	signoff run signoff/fre.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) --no-print-directory place ci-flow
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_DIR)/fre_scan.v SCAN_CHAINS=$(FLOW_DIR)/scan_chains.tsv \
	  SCAN_OUT=$(FLOW_DIR)/scan_shift_placed
	$(MAKE) --no-print-directory equiv
	signoff run signoff/fre.toml -j 8 --early $(FLOW_DIR)/fre_placed.def --out build/signoff/ci_early
