# Revision B: the patched copy of the RTL and bench, its bench runs and its synthesis

REVISION_B := $(BUILD_DIR)/revision_b
REVISION_B_PATCHES := eco/revision_b/bank.patch eco/revision_b/top.patch eco/revision_b/tb.patch
REVISION_B_SOURCES := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*/*.v model/*.sv))

# Patched copy
# The copy is made again only when a source or a patch changes. A hunk that needs
# fuzz fails the copy, and an offset is only reported.
$(REVISION_B)/sources.sha256: FORCE
	$(call content_stamp,$(REVISION_B_SOURCES) $(REVISION_B_PATCHES),)

$(REVISION_B)/patched: $(REVISION_B)/sources.sha256
	rm -rf $(REVISION_B)/rtl $(REVISION_B)/tb $(REVISION_B)/model
	cp -r rtl tb model $(REVISION_B)/
	for file in $(REVISION_B_PATCHES); do \
	  echo "applying $$file"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(REVISION_B) < $$file || exit 1; \
	done
	touch $@

# Design descriptions for sign-off, the grade's with the sources moved to the copy
$(REVISION_B)/design.json: $(GRADE_CLUSTER_DESIGN) eco/revision_b/design.py $(REVISION_B)/patched
	python3 eco/revision_b/design.py $< $(REVISION_B) > $@

$(REVISION_B)/agg_bank.json: $(GRADE_BANK_DESIGN) eco/revision_b/design.py $(REVISION_B)/patched
	python3 eco/revision_b/design.py $< $(REVISION_B) > $@

.PHONY: revision-b
revision-b: $(REVISION_B)/design.json $(REVISION_B)/agg_bank.json

# Bench runs
# Every run that the design description lists, each with its own log. The runs
# go on after a failure, and the target fails at the end.
BENCH_MODELS := tb/macros/fakeram_256x128.v tb/macros/fakeregfile_32x46.v tb/macros/fakeregfile_64x64.v \
  tb/cells/asap7_cells.v

# $(1) design description, $(2) folder of the logs
define bench_runs
	@mkdir -p $(2)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  $(1) > $(2)/files.f
	printf '%s\n' $(BENCH_MODELS) >> $(2)/files.f
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1) > $(2)/runs.txt
	@failed=0; \
	while read -r arguments; do \
	  name=$$(echo $$arguments | tr -d + | tr ' ' ,); \
	  $(call simulate,$(2)/files.f,agg_cluster_tb) $$arguments > $(2)/$$name.log 2>&1 < /dev/null; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2)/$$name.log)" = "BENCH PASS" ]; then \
	    echo "pass $$name ($$(grep -h '^FIGURE cycles' $(2)/$$name.log | cut -d ' ' -f 3) cycles)"; \
	  else \
	    echo "FAIL $$name (exit $$status), see $(2)/$$name.log"; failed=$$((failed + 1)); \
	  fi; \
	done < $(2)/runs.txt; \
	echo "$(2): $$(wc -l < $(2)/runs.txt) runs, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: bench-revision-a bench-revision-b
bench-revision-a:
	$(call bench_runs,design.json,$(BUILD_DIR)/bench/revision_a)

bench-revision-b: $(REVISION_B)/design.json
	$(call bench_runs,$<,$(REVISION_B)/bench)

# Synthesis of the patched RTL, the reference of sign-off's equivalence check
REVISION_B_BANK_RTL := $(addprefix $(REVISION_B)/,$(BANK_RTL))
REVISION_B_CLUSTER_RTL := $(addprefix $(REVISION_B)/,$(CLUSTER_RTL))

$(REVISION_B)/agg_bank/inputs.sha256: $(REVISION_B)/patched FORCE
	$(call content_stamp,$(REVISION_B_BANK_RTL) $(BANK_SDC) $(SYNTH_SCRIPT),$(SYNTH_SETTINGS))

$(REVISION_B)/agg_bank/synth.done: $(REVISION_B)/agg_bank/inputs.sha256 | $(SLOW_LIBERTY)
	$(call synthesize,agg_bank,$(@D),$(REVISION_B_BANK_RTL),$(BANK_SDC),,)
	touch $@

$(REVISION_B)/agg_cluster/inputs.sha256: $(REVISION_B)/patched FORCE
	$(call content_stamp,$(REVISION_B_CLUSTER_RTL) $(CLUSTER_SDC) $(SYNTH_SCRIPT),$(SYNTH_SETTINGS))

$(REVISION_B)/agg_cluster/synth.done: $(REVISION_B)/agg_cluster/inputs.sha256 | $(SLOW_LIBERTY)
	$(call synthesize,agg_cluster,$(@D),$(REVISION_B_CLUSTER_RTL),$(CLUSTER_SDC),agg_bank,)
	touch $@

$(REVISION_B)/agg_bank/synth.v $(REVISION_B)/agg_cluster/synth.v: %/synth.v: %/synth.done
	$(netlist_present)

# Cells and flops of both revisions, level by level
.PHONY: synth-revision-b
synth-revision-b: $(BUILD_DIR)/agg_bank/synth.v $(BUILD_DIR)/agg_cluster/synth.v \
  $(REVISION_B)/agg_bank/synth.v $(REVISION_B)/agg_cluster/synth.v
	@for level in agg_bank agg_cluster; do \
	  for folder in $(BUILD_DIR) $(REVISION_B); do \
	    awk -v level=$$level -v folder=$$folder '{ value[$$1] = $$2 } END { print level, folder, value["cells"], value["flops"] }' \
	      $$folder/$$level/summary.txt; \
	  done; \
	done | column -t -N level,build,cells,flops
