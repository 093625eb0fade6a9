# property proof of ECO 1's statistics counters: k-induction on the patched copy, which must pass,
# and the same proof on the release RTL, which must fail where a counter wraps
PROOF_DIR := build/proof
PROOF_SBY := eco/proof/fre_regs.sby
PROOF_CHECK := python3 eco/proof/check_result.py
PROOF_JOBS := 2

.PHONY: proof proof-release
proof: $(ECO1_DESIGN)
	@rm -rf $(PROOF_DIR)/patched && mkdir -p $(PROOF_DIR)
	@rc=0; sby -j $(PROOF_JOBS) -d $(PROOF_DIR)/patched $(PROOF_SBY) patched > $(PROOF_DIR)/patched.log 2>&1 || rc=$$?; \
	$(PROOF_CHECK) $(PROOF_DIR)/patched --expect pass --rc $$rc --log $(PROOF_DIR)/patched.log

proof-release:
	@rm -rf $(PROOF_DIR)/release && mkdir -p $(PROOF_DIR)
	@rc=0; sby -j $(PROOF_JOBS) -d $(PROOF_DIR)/release $(PROOF_SBY) release > $(PROOF_DIR)/release.log 2>&1 || rc=$$?; \
	$(PROOF_CHECK) $(PROOF_DIR)/release --expect wrap --rc $$rc --log $(PROOF_DIR)/release.log

# ECO 2's ID and STATUS reads: proved with their covers on ECO 2's copy, and a bounded run on ECO 1's
# copy that must fail at the ID and STATUS bit 24 checks. eco2.mk is read after this file, so ECO 2's
# copy is named by its target.
PROOF_READ_SBY := eco/proof/fre_regs_read.sby

.PHONY: proof-eco2 proof-eco2-on-eco1
proof-eco2: eco2-src
	@rm -rf $(PROOF_DIR)/eco2 $(PROOF_DIR)/eco2_cover && mkdir -p $(PROOF_DIR)
	@rc=0; sby -j $(PROOF_JOBS) -d $(PROOF_DIR)/eco2 $(PROOF_READ_SBY) eco2 > $(PROOF_DIR)/eco2.log 2>&1 || rc=$$?; \
	$(PROOF_CHECK) $(PROOF_DIR)/eco2 --proof read --expect pass --rc $$rc --log $(PROOF_DIR)/eco2.log
	@rc=0; sby -j $(PROOF_JOBS) -d $(PROOF_DIR)/eco2_cover $(PROOF_READ_SBY) eco2_cover > $(PROOF_DIR)/eco2_cover.log 2>&1 || rc=$$?; \
	$(PROOF_CHECK) $(PROOF_DIR)/eco2_cover --proof read --expect covered --rc $$rc --log $(PROOF_DIR)/eco2_cover.log

proof-eco2-on-eco1: $(ECO1_DESIGN)
	@rm -rf $(PROOF_DIR)/eco2_on_eco1 && mkdir -p $(PROOF_DIR)
	@rc=0; sby -j $(PROOF_JOBS) -d $(PROOF_DIR)/eco2_on_eco1 $(PROOF_READ_SBY) eco1 > $(PROOF_DIR)/eco2_on_eco1.log 2>&1 || rc=$$?; \
	$(PROOF_CHECK) $(PROOF_DIR)/eco2_on_eco1 --proof read --expect revision --rc $$rc --log $(PROOF_DIR)/eco2_on_eco1.log
