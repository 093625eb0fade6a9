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
