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
