# timing study of a sign-off run: setup and hold by unit and by class of path, the slack histogram,
# the worst paths with their depth and Vt, and the cells by Vt. The router's timer gives other slacks
# for the same layout and parasitics (a worst of -133.1 ps where sign-off has -128.1 ps), so the open
# timer runs the paths, which must then agree with sign-off's endpoint by endpoint. The layout is
# not made here: it must be the DEF that sign-off timed, byte for byte.
STUDY_RUN ?= build/signoff/study
STUDY_DEF ?= build/eco2/flow/fre_final.def
STUDY_OUT ?= build/study/timing_study.rst
STUDY_DIR = $(basename $(STUDY_OUT))
STUDY_TSV = $(STUDY_DIR)/paths.tsv
STUDY_THREADS := 4
STUDY_SESSIONS = $(STUDY_RUN)/timing/func/SS/sta.tsv $(STUDY_RUN)/timing/func/FF/sta.tsv
STUDY = python3 scripts/timing_study.py

$(STUDY_TSV): $(STUDY_RUN)/report.json $(STUDY_RUN)/timing/func/SS/sta.tcl flow/timing_study.tcl $(FLOW_SETTINGS) | $(MEMORY_LIST)
	@mkdir -p $(STUDY_DIR)
	$(call timed,timing_study,env STUDY_RUN=$(STUDY_RUN) STUDY_DEF=$(STUDY_DEF) STUDY_TSV=$@ STUDY_THREADS=$(STUDY_THREADS) \
	  FLOW_BUILD=$(STUDY_DIR) $(OPENROAD) -exit -no_init flow/timing_study.tcl)

$(STUDY_OUT): $(STUDY_TSV) $(STUDY_SESSIONS) $(STUDY_RUN)/report.json scripts/timing_study.py
	$(STUDY) --run $(STUDY_RUN) --paths $(STUDY_TSV) --out $@

.PHONY: timing-study study-bad-inputs
timing-study: $(STUDY_OUT)

# the study must fail on a session cut short, an unknown row, a missing hold session, a paths table
# cut short, one whose timing is not sign-off's and one of another layout
STUDY_BAD = $(BAD_DIR)/study
STUDY_SOURCE = $(abspath $(STUDY_RUN))
define study_case
@rm -rf $(STUDY_BAD)/$(1) && mkdir -p $(STUDY_BAD)/$(1)/timing/func/SS $(STUDY_BAD)/$(1)/timing/func/FF
@ln -s $(STUDY_SOURCE)/report.json $(STUDY_BAD)/$(1)/report.json
@ln -s $(STUDY_SOURCE)/timing/func/SS/sta.tsv $(STUDY_BAD)/$(1)/timing/func/SS/sta.tsv
@ln -s $(STUDY_SOURCE)/timing/func/FF/sta.tsv $(STUDY_BAD)/$(1)/timing/func/FF/sta.tsv
endef

study-bad-inputs: $(STUDY_TSV) $(STUDY_SESSIONS)
	$(call study_case,cut_session)
	@rm $(STUDY_BAD)/cut_session/timing/func/SS/sta.tsv
	@head -n 60000 $(STUDY_RUN)/timing/func/SS/sta.tsv > $(STUDY_BAD)/cut_session/timing/func/SS/sta.tsv
	$(call fails,study_cut_session,$(STUDY) --run $(STUDY_BAD)/cut_session --paths $(STUDY_TSV) --out $(STUDY_BAD)/cut_session.rst)
	$(call study_case,unknown_row)
	@rm $(STUDY_BAD)/unknown_row/timing/func/FF/sta.tsv
	@sed '0,/^worst\t/s//skew\tmax\t0.010000\nworst\t/' $(STUDY_RUN)/timing/func/FF/sta.tsv > $(STUDY_BAD)/unknown_row/timing/func/FF/sta.tsv
	$(call fails,study_unknown_row,$(STUDY) --run $(STUDY_BAD)/unknown_row --paths $(STUDY_TSV) --out $(STUDY_BAD)/unknown_row.rst)
	$(call study_case,missing_hold)
	@rm $(STUDY_BAD)/missing_hold/timing/func/FF/sta.tsv
	$(call fails,study_missing_hold,$(STUDY) --run $(STUDY_BAD)/missing_hold --paths $(STUDY_TSV) --out $(STUDY_BAD)/missing_hold.rst)
	@grep -v '^end$$' $(STUDY_TSV) > $(STUDY_BAD)/paths_cut.tsv
	$(call fails,study_cut_paths,$(STUDY) --run $(STUDY_RUN) --paths $(STUDY_BAD)/paths_cut.tsv --out $(STUDY_BAD)/paths_cut.rst)
	@awk -F'\t' -v OFS='\t' '$$1 == "path" && $$2 == 1 { $$3 = sprintf("%.6f", $$3 + 0.002) } { print }' $(STUDY_TSV) \
	  > $(STUDY_BAD)/paths_other_timing.tsv
	$(call fails,study_other_timing,$(STUDY) --run $(STUDY_RUN) --paths $(STUDY_BAD)/paths_other_timing.tsv \
	  --out $(STUDY_BAD)/paths_other_timing.rst)
	@sed 's|^source\t[^\t]*|source\tbuild/spares/flow/fre_final.def|' $(STUDY_TSV) > $(STUDY_BAD)/paths_other_layout.tsv
	$(call fails,study_other_layout,$(STUDY) --run $(STUDY_RUN) --paths $(STUDY_BAD)/paths_other_layout.tsv \
	  --out $(STUDY_BAD)/paths_other_layout.rst)
