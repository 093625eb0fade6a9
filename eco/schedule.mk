# the run schedule in ECO 1's and ECO 2's copies (releases 1.4.2, 1.5.1 and 1.6.1): the run must
# pass on each copy's RTL and fail on the two mutants that it was written for, a register bridge
# that never marks itself busy, so that an access is carried out again in every cycle of its
# handshake, and an idle bank choice that keeps the banks instead of swapping them
SCHEDULE_BAD_DIR := build/bad_schedule
SCHEDULE_COPIES := eco1 eco2

.PHONY: schedule-bad $(addprefix schedule-bad-,$(SCHEDULE_COPIES))
schedule-bad: $(addprefix schedule-bad-,$(SCHEDULE_COPIES))

# $(1) copy, $(2) its source folder
define schedule_bad
schedule-bad-$(1): $(2)/design.json
	@rm -rf $(SCHEDULE_BAD_DIR)/$(1) && mkdir -p $(SCHEDULE_BAD_DIR)/$(1)
	python3 scripts/bench_run.py --design $(2)/design.json --test schedule --out $(SCHEDULE_BAD_DIR)/$(1)/copy
	@sed "s/        busy <= 1'b1;/        busy <= 1'b0;/" $(2)/rtl/fre_reg_bridge.sv > $(SCHEDULE_BAD_DIR)/$(1)/bridge_never_busy.sv
	@! cmp -s $(2)/rtl/fre_reg_bridge.sv $(SCHEDULE_BAD_DIR)/$(1)/bridge_never_busy.sv
	$$(call fails,schedule_$(1)_bridge_never_busy,python3 scripts/bench_run.py --design $(2)/design.json --test schedule \
	  --replace $(SCHEDULE_BAD_DIR)/$(1)/bridge_never_busy.sv --out $(SCHEDULE_BAD_DIR)/$(1)/bridge_never_busy)
	@grep -q "read [0-9]* after a clear" $(BAD_DIR)/schedule_$(1)_bridge_never_busy.log
	@sed "s/      next_phase = ~phase;/      next_phase = 1'b1;/" $(2)/rtl/fre.sv > $(SCHEDULE_BAD_DIR)/$(1)/idle_banks_kept.sv
	@! cmp -s $(2)/rtl/fre.sv $(SCHEDULE_BAD_DIR)/$(1)/idle_banks_kept.sv
	$$(call fails,schedule_$(1)_idle_banks_kept,python3 scripts/bench_run.py --design $(2)/design.json --test schedule \
	  --replace $(SCHEDULE_BAD_DIR)/$(1)/idle_banks_kept.sv --out $(SCHEDULE_BAD_DIR)/$(1)/idle_banks_kept)
	@grep -q "first word 1 cycles after the last word of the datagram before it, expected 2" \
	  $(BAD_DIR)/schedule_$(1)_idle_banks_kept.log
endef

$(eval $(call schedule_bad,eco1,$(ECO1_SRC)))
$(eval $(call schedule_bad,eco2,$(ECO2_SRC)))
