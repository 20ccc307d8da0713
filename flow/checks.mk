# Own sign-off checks and the whole sign-off

include tools/simulation.mk

# CHECK_LAYOUT names the folder of the layout under check: revision A's by
# default, build/revision_b for revision B. CHECK_STAGE names its last stage,
# whose database and SPEF the checks read (recover for revision A, eco for
# revision B).
CHECK_LAYOUT ?= $(PNR_BUILD)
CHECK_STAGE ?= $(FINAL_STAGE)
CHECKS_OUT ?= $(PNR_BUILD)/checks
CHECK_LAYOUT_ENV := FLOW_HOME=$(FLOW_HOME) FLOW_LIBS=$(PNR_LIBS) CHECK_THREADS=$(PNR_THREADS)

# The checks read the present layout and have no rule to build it, so a missing
# input fails them. make signoff builds everything first.
#
# A check passes when it exits with 0 and prints "PREFIX: PASS".
# $(1) command, $(2) log, $(3) prefix
define run_check
	@mkdir -p $(dir $(2))
	@{ $(1); } > $(2) 2>&1; status=$$?; \
	grep -h -- '$(3):' $(2) | sed 's/^ERROR: [^ ]* //'; \
	if [ $$status -eq 0 ] && grep -q -- '$(3): PASS' $(2); then exit 0; fi; \
	grep -q -- '$(3): FAIL' $(2) || echo "$(3): FAIL, ended without a verdict (exit $$status), see $(2)"; \
	exit 1
endef

# A faulty case passes when the check fails and its log holds every line of
# the case's expected.txt.
# $(1) command, $(2) log, $(3) expected lines, $(4) name
define expect_failure
	@mkdir -p $(dir $(2))
	@if { $(1); } > $(2) 2>&1; then echo "$(4): passed a faulty input, see $(2)"; exit 1; fi
	@while read -r pattern; do \
	  grep -q -- "$$pattern" $(2) || { echo "$(4): missed '$$pattern', see $(2)"; exit 1; }; \
	done < $(3)
	@echo "$(4): failed on every planted fault"
endef

# Scan shift on the routed netlists
# The cell models are written from the kit's Liberty, because its Verilog models
# cover only the RVT cells.
SCAN_OUT := $(CHECKS_OUT)/scan
SCAN_CELLS := $(SCAN_OUT)/cells.v
BANK_MODELS := tb/macros/fakeram_256x128.v tb/macros/fakeregfile_32x46.v
CLUSTER_MODELS := $(BANK_MODELS) tb/macros/fakeregfile_64x64.v
BANK_ROUTED := $(CHECK_LAYOUT)/agg_bank/final.v
CLUSTER_ROUTED := $(CHECK_LAYOUT)/agg_cluster/final.v

$(SCAN_CELLS): $(filter $(LIB_DIR)/asap7sc7p5t_%,$(SLOW_LIBERTY))
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $^; write_verilog -noattr $@"

# $(1) level, $(2) run name, $(3) netlists, $(4) macro models
scan_command = python3 tests/scan/chains.py --top $(1) --testbench $(SCAN_OUT)/$(2)_tb.sv \
    --clock-gates $(SCAN_OUT)/$(2)_gates.v $(3) && \
  printf '%s\n' $(SCAN_CELLS) $(SCAN_OUT)/$(2)_gates.v $(4) $(3) $(SCAN_OUT)/$(2)_tb.sv > $(SCAN_OUT)/$(2).f && \
  $(call simulate,$(SCAN_OUT)/$(2).f,scan_shift_tb)

.PHONY: check-scan check-scan-bank check-scan-cluster check-scan-bad
check-scan-bank: $(SCAN_CELLS)
	$(call run_check,$(call scan_command,agg_bank,agg_bank,$(BANK_ROUTED),$(BANK_MODELS)),$(SCAN_OUT)/agg_bank.log,scan agg_bank)

check-scan-cluster: $(SCAN_CELLS)
	$(call run_check,$(call scan_command,agg_cluster,agg_cluster,$(BANK_ROUTED) $(CLUSTER_ROUTED),$(CLUSTER_MODELS)),$(SCAN_OUT)/agg_cluster.log,scan agg_cluster)

check-scan: check-scan-bank check-scan-cluster

# A spare flop of the bank with its scan enable on its data net
SCAN_BAD := tests/cases/scan_bad
SCAN_BAD_NETLIST := $(SCAN_OUT)/bad/agg_bank.v

check-scan-bad: $(SCAN_CELLS)
	@mkdir -p $(SCAN_OUT)/bad
	sed -f $(SCAN_BAD)/mutate.sed $(BANK_ROUTED) > $(SCAN_BAD_NETLIST)
	@! cmp -s $(BANK_ROUTED) $(SCAN_BAD_NETLIST) || { echo "scan bad case: the mutation changed nothing"; exit 1; }
	$(call expect_failure,$(call scan_command,agg_bank,bad/agg_bank,$(SCAN_BAD_NETLIST),$(BANK_MODELS)),$(SCAN_OUT)/bad/agg_bank.log,$(SCAN_BAD)/expected.txt,scan bad case)

# Control outputs known after reset, in four-state runs of the cluster RTL and
# of the routed netlists
XPROP_OUT := $(CHECKS_OUT)/xprop
XPROP_BENCH := tests/xprop/agg_cluster_x_tb.sv
XPROP_MODELS := $(sort $(wildcard tb/macros/*.v)) tb/cells/asap7_cells.v

# $(1) run name, $(2) design and models
xprop_command = printf '%s\n' $(2) $(XPROP_BENCH) > $(XPROP_OUT)/$(1).f && \
  $(call simulate,$(XPROP_OUT)/$(1).f,agg_cluster_x_tb)

.PHONY: check-xprop check-xprop-netlist check-xprop-bad
check-xprop:
	@mkdir -p $(XPROP_OUT)
	$(call run_check,$(call xprop_command,agg_cluster,$(CLUSTER_RTL) $(XPROP_MODELS)),$(XPROP_OUT)/agg_cluster.log,xprop agg_cluster)

check-xprop-netlist: $(SCAN_CELLS)
	@mkdir -p $(XPROP_OUT)
	$(call run_check,python3 tests/scan/chains.py --top agg_cluster --clock-gates $(XPROP_OUT)/gates.v \
	  $(BANK_ROUTED) $(CLUSTER_ROUTED) && $(call xprop_command,netlist,$(SCAN_CELLS) $(XPROP_OUT)/gates.v \
	  $(CLUSTER_MODELS) $(BANK_ROUTED) $(CLUSTER_ROUTED)),$(XPROP_OUT)/netlist.log,xprop agg_cluster)

# The egress valid register without its reset
XPROP_BAD := tests/cases/xprop_bad
XPROP_BAD_FILE := $(XPROP_OUT)/bad/agg_egress.sv

check-xprop-bad:
	@mkdir -p $(XPROP_OUT)/bad
	sed -f $(XPROP_BAD)/mutate.sed rtl/top/agg_egress.sv > $(XPROP_BAD_FILE)
	@! cmp -s rtl/top/agg_egress.sv $(XPROP_BAD_FILE) || { echo "xprop bad case: the mutation changed nothing"; exit 1; }
	$(call expect_failure,$(call xprop_command,bad/agg_cluster,$(filter-out rtl/top/agg_egress.sv,$(CLUSTER_RTL)) $(XPROP_BAD_FILE) $(XPROP_MODELS)),$(XPROP_OUT)/bad/agg_cluster.log,$(XPROP_BAD)/expected.txt,xprop bad case)

# Flat timing of the routed cluster with the banks' netlists and parasitics
TIMING_OUT := $(CHECKS_OUT)/timing

# $(1) mode, $(2) SDC, $(3) output folder
flat_timing_command = SIGNOFF_MODE=$(1) CHECK_SDC=$(2) CHECK_BANK_SDC=$(BANK_SDC) CHECK_OUT=$(3) $(CHECK_LAYOUT_ENV) \
  CHECK_BANK_NETLIST=$(BANK_ROUTED) CHECK_BANK_SPEF=$(CHECK_LAYOUT)/agg_bank/$(CHECK_STAGE).spef \
  CHECK_CLUSTER_NETLIST=$(CLUSTER_ROUTED) CHECK_CLUSTER_SPEF=$(CHECK_LAYOUT)/agg_cluster/$(CHECK_STAGE).spef \
  $(PNR) $(PNR_ARGS) flow/checks/flat_timing.tcl

.PHONY: check-timing check-timing-func check-timing-scan check-timing-bad
check-timing-func check-timing-scan: check-timing-%: $(PNR_LIBS)/.done
	$(pnr_check_tool)
	$(call run_check,$(call flat_timing_command,$*,$(CLUSTER_SDC),$(TIMING_OUT)),$(TIMING_OUT)/$*.log,flat timing $*)

check-timing: check-timing-func check-timing-scan

TIMING_BAD := tests/cases/timing_bad

check-timing-bad: $(PNR_LIBS)/.done
	$(pnr_check_tool)
	$(call expect_failure,$(call flat_timing_command,func,$(TIMING_BAD)/constraints.sdc,$(TIMING_OUT)/bad),$(TIMING_OUT)/bad/func.log,$(TIMING_BAD)/expected.txt,flat timing bad case)

# SLVT share and bank utilization of both levels, channels between the banks
CELLS_OUT := $(CHECKS_OUT)/cells
CELLS_BAD := tests/cases/cells_bad

# $(1) level, $(2) more settings
cells_command = CHECK_LEVEL=$(1) CHECK_DB=$(CHECK_LAYOUT)/$(1)/$(CHECK_STAGE).odb $(2) $(PNR) $(PNR_ARGS) flow/checks/cells.tcl

.PHONY: check-cells check-cells-bank check-cells-cluster check-cells-bad
check-cells-bank check-cells-cluster: check-cells-%:
	$(pnr_check_tool)
	$(call run_check,$(call cells_command,agg_$*),$(CELLS_OUT)/agg_$*.log,cells agg_$*)

check-cells: check-cells-bank check-cells-cluster

check-cells-bad:
	$(pnr_check_tool)
	$(call expect_failure,$(call cells_command,agg_bank,CHECK_MUTATE=$(CELLS_BAD)/agg_bank.tcl),$(CELLS_OUT)/bad/agg_bank.log,$(CELLS_BAD)/agg_bank.expected.txt,cells bad case of the bank)
	$(call expect_failure,$(call cells_command,agg_cluster,CHECK_MUTATE=$(CELLS_BAD)/agg_cluster.tcl),$(CELLS_OUT)/bad/agg_cluster.log,$(CELLS_BAD)/agg_cluster.expected.txt,cells bad case of the cluster)

# Spare cells of both levels: area, coverage, clock leaves and scan chains
SPARES_OUT := $(CHECKS_OUT)/spares

# The cluster reads the bank's LEF of the layout under check.
SPARES_CLUSTER_LEFS := $(filter-out $(PNR_BUILD)/agg_bank/agg_bank.lef,$(CLUSTER_LEFS)) $(CHECK_LAYOUT)/agg_bank/agg_bank.lef

# $(1) level, $(2) DEF, $(3) LEF files
spares_command = python3 flow/checks/spares.py --level $(1) --def $(2) --settings flow/$(1)/config.tcl $(addprefix --lef ,$(3))

.PHONY: check-spares check-spares-bank check-spares-cluster check-spares-bad
check-spares-bank:
	$(call run_check,$(call spares_command,agg_bank,$(CHECK_LAYOUT)/agg_bank/final.def,$(BANK_LEFS)),$(SPARES_OUT)/agg_bank.log,spares agg_bank)

check-spares-cluster:
	$(call run_check,$(call spares_command,agg_cluster,$(CHECK_LAYOUT)/agg_cluster/final.def,$(SPARES_CLUSTER_LEFS)),$(SPARES_OUT)/agg_cluster.log,spares agg_cluster)

check-spares: check-spares-bank check-spares-cluster

# The bank without every even-numbered set, which fails area and coverage, and
# the cluster with one spare flop clocked from the port and another with its
# scan input tied low, which fail the clock and chain rules
SPARES_BAD := tests/cases/spares_bad
SPARES_WIRING_BAD := tests/cases/spares_wiring_bad

# $(1) case, $(2) level, $(3) LEF files, $(4) name
define spares_bad_case
	@mkdir -p $(SPARES_OUT)/bad
	sed -f $(1)/mutate.sed $(PNR_BUILD)/$(2)/final.def > $(SPARES_OUT)/bad/$(2).def
	@! cmp -s $(PNR_BUILD)/$(2)/final.def $(SPARES_OUT)/bad/$(2).def || { echo "$(4): the mutation changed nothing"; exit 1; }
	$(call expect_failure,$(call spares_command,$(2),$(SPARES_OUT)/bad/$(2).def,$(3)),$(SPARES_OUT)/bad/$(2).log,$(1)/expected.txt,$(4))
endef

.PHONY: check-spares-bad-bank check-spares-bad-wiring check-spares-bad-channel
check-spares-bad-bank:
	$(call spares_bad_case,$(SPARES_BAD),agg_bank,$(BANK_LEFS),spares bad case of the bank)

check-spares-bad-wiring:
	$(call spares_bad_case,$(SPARES_WIRING_BAD),agg_cluster,$(CLUSTER_LEFS),spares wiring bad case of the cluster)

# The cluster without the sets of one square of its east row channel, east of
# the egress SRAM column. The mutation picks the sets by position and stops
# where the layout has no such column or set. Squares that fail on the layout
# as it is prove nothing, so the case also wants a failing region that the
# unchanged layout does not have.
SPARES_CHANNEL_BAD := tests/cases/spares_channel_bad
SPARES_CHANNEL_OUT := $(SPARES_OUT)/bad/channel
SPARES_CHANNEL_NAME := spares channel bad case of the cluster

check-spares-bad-channel:
	@mkdir -p $(SPARES_CHANNEL_OUT)
	python3 $(SPARES_CHANNEL_BAD)/mutate.py $(PNR_BUILD)/agg_cluster/final.def --settings flow/agg_cluster/config.tcl \
	  $(addprefix --lef ,$(CLUSTER_LEFS)) > $(SPARES_CHANNEL_OUT)/agg_cluster.def
	@! cmp -s $(PNR_BUILD)/agg_cluster/final.def $(SPARES_CHANNEL_OUT)/agg_cluster.def || \
	  { echo "$(SPARES_CHANNEL_NAME): the mutation changed nothing"; exit 1; }
	$(call expect_failure,$(call spares_command,agg_cluster,$(SPARES_CHANNEL_OUT)/agg_cluster.def,$(CLUSTER_LEFS)),$(SPARES_CHANNEL_OUT)/agg_cluster.log,$(SPARES_CHANNEL_BAD)/expected.txt,$(SPARES_CHANNEL_NAME))
	@$(call spares_command,agg_cluster,$(PNR_BUILD)/agg_cluster/final.def,$(CLUSTER_LEFS)) > $(SPARES_CHANNEL_OUT)/unchanged.log 2>&1 || true
	@added=$$(grep -h 'squares at x' $(SPARES_CHANNEL_OUT)/agg_cluster.log | \
	  grep -vxFf <(grep -h 'squares at x' $(SPARES_CHANNEL_OUT)/unchanged.log)); \
	if [ -z "$$added" ]; then echo "$(SPARES_CHANNEL_NAME): no square fails that the unchanged layout passes"; exit 1; fi; \
	echo "$$added"

check-spares-bad: check-spares-bad-bank check-spares-bad-wiring check-spares-bad-channel

# Power and area by group and hold buffers by cause, from sign-off's power
# run at the workload. Each report names the source of every figure.
# Sign-off writes build/signoff/CONFIGURATION; a configuration's name is the
# level's with the grade's suffix (agg_bank, agg_bank_1100).
SIGNOFF_OUT ?= build/signoff
POWER_OUT := $(CHECKS_OUT)/power

# $(1) level, $(2) LEF files, $(3) instance table, $(4) report, $(5) more options
power_command = python3 flow/checks/power.py report --level $(1) --def $(CHECK_LAYOUT)/$(1)/final.def \
  $(addprefix --lef ,$(2)) --instances $(3) --figures $(SIGNOFF_OUT)/$(1)$(GRADE_SUFFIX)/report.json \
  --config signoff/$(1)$(GRADE_SUFFIX).toml --out $(4) $(5)

.PHONY: power-report power-report-bank power-report-cluster check-power-bad
power-report-bank:
	$(call run_check,$(call power_command,agg_bank,$(BANK_LEFS),$(SIGNOFF_OUT)/agg_bank$(GRADE_SUFFIX)/power/instances.tsv,\
	  $(POWER_OUT)/agg_bank.rpt),$(POWER_OUT)/agg_bank.log,power agg_bank)

power-report-cluster:
	$(call run_check,$(call power_command,agg_cluster,$(SPARES_CLUSTER_LEFS),$(SIGNOFF_OUT)/agg_cluster$(GRADE_SUFFIX)/power/instances.tsv,\
	  $(POWER_OUT)/agg_cluster.rpt,--bank-figures $(SIGNOFF_OUT)/agg_bank$(GRADE_SUFFIX)/report.json),$(POWER_OUT)/agg_cluster.log,power agg_cluster)

power-report: power-report-bank power-report-cluster

# The bank's instance table without its leakage column, and without the row
# of one hold buffer
POWER_BAD := tests/cases/power_bad
POWER_BAD_OUT := $(POWER_OUT)/bad
POWER_TABLE := $(SIGNOFF_OUT)/agg_bank$(GRADE_SUFFIX)/power/instances.tsv

# $(1) mutation, $(2) expected lines, $(3) name
define power_bad_case
	@mkdir -p $(POWER_BAD_OUT)
	awk -f $(POWER_BAD)/$(1).awk $(POWER_TABLE) > $(POWER_BAD_OUT)/$(1).tsv
	@! cmp -s $(POWER_TABLE) $(POWER_BAD_OUT)/$(1).tsv || { echo "$(3): the mutation changed nothing"; exit 1; }
	$(call expect_failure,$(call power_command,agg_bank,$(BANK_LEFS),$(POWER_BAD_OUT)/$(1).tsv,\
	  $(POWER_BAD_OUT)/$(1).rpt),$(POWER_BAD_OUT)/$(1).log,$(POWER_BAD)/$(2),$(3))
endef

check-power-bad:
	$(call power_bad_case,mutate,expected.txt,power bad case)
	$(call power_bad_case,missing_row,missing_row.expected.txt,power bad case of a missing row)

# Hold buffers of each level against its limit in the level's settings
HOLD_OUT := $(CHECKS_OUT)/hold_buffers

# $(1) level, $(2) DEF
hold_command = python3 flow/checks/power.py hold --level $(1) --def $(2) --settings flow/$(1)/config.tcl

.PHONY: check-hold-buffers check-hold-buffers-bank check-hold-buffers-cluster check-hold-buffers-bad
check-hold-buffers-bank check-hold-buffers-cluster: check-hold-buffers-%:
	$(call run_check,$(call hold_command,agg_$*,$(CHECK_LAYOUT)/agg_$*/final.def),$(HOLD_OUT)/agg_$*.log,hold buffers agg_$*)

check-hold-buffers: check-hold-buffers-bank check-hold-buffers-cluster

# The bank with its hold buffers renamed or added by renaming other buffers,
# so that exactly one more than the limit is left; and at the limit, which
# passes
HOLD_BAD := tests/cases/hold_buffers_bad
HOLD_BAD_OUT := $(HOLD_OUT)/bad

# $(1) hold buffers over the limit
hold_bad_mutation = python3 $(HOLD_BAD)/mutate.py --settings flow/agg_bank/config.tcl --over $(1) \
  $(PNR_BUILD)/agg_bank/final.def > $(HOLD_BAD_OUT)/agg_bank_$(1).def

check-hold-buffers-bad:
	@mkdir -p $(HOLD_BAD_OUT)
	$(call hold_bad_mutation,1)
	$(call expect_failure,$(call hold_command,agg_bank,$(HOLD_BAD_OUT)/agg_bank_1.def),$(HOLD_BAD_OUT)/agg_bank_1.log,$(HOLD_BAD)/expected.txt,hold buffers bad case)
	$(call hold_bad_mutation,0)
	$(call run_check,$(call hold_command,agg_bank,$(HOLD_BAD_OUT)/agg_bank_0.def),$(HOLD_BAD_OUT)/agg_bank_0.log,hold buffers agg_bank)

# All own checks, and each on its faulty case
OWN_CHECKS := check-scan-bank check-scan-cluster check-xprop check-xprop-netlist check-timing-func check-timing-scan \
  check-cells-bank check-cells-cluster check-spares-bank check-spares-cluster check-hold-buffers
BAD_CASES := check-scan-bad check-xprop-bad check-timing-bad check-cells-bad check-spares-bad check-xor-bad \
  check-hold-buffers-bad

.PHONY: checks checks-bad
checks: $(OWN_CHECKS)
checks-bad: $(BAD_CASES)

# Whole sign-off
# Every level of both revisions is built to GDS, revision A's cluster on the
# views of the final bank and revision B's on the revision B bank's, then the
# sign-off runs and the own checks go one after another. A missed step does
# not stop the ones after it, and the target fails at the end.
SIGNOFF_BUILD := $(MAKE) --no-print-directory BANK_VIEW_SOURCE=$(FINAL_STAGE)
# The reports after the checks give the figures of the run record: power and
# hold buffers by cause, shift-path arrival differences, the hand-off views
# read back
SIGNOFF_STEPS := signoff-bank signoff-cluster pnr-bank-check pnr-cluster-check $(OWN_CHECKS) pnr-clock-check \
  power-report pnr-clock-hold pnr-bank-scan pnr-cluster-scan handoff handoff-readback
REVISION_B_OWN_CHECKS := check-scan-bank check-scan-cluster check-xprop-netlist check-timing-func check-timing-scan \
  pnr-clock-check check-cells-bank check-cells-cluster check-spares-bank check-spares-cluster check-hold-buffers
SIGNOFF_REVISION_B_STEPS := signoff-bank-revb signoff-cluster-revb check-xor revision-b-checks
SIGNOFF_CORES ?= 4
# SIGNOFF_ARGS=--record writes the figures of every run to runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-bank signoff-cluster signoff-bank-revb signoff-cluster-revb revision-b-checks signoff-revision-b
signoff-bank:
	signoff run signoff/agg_bank$(GRADE_SUFFIX).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-cluster:
	signoff run signoff/agg_cluster$(GRADE_SUFFIX).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-bank-revb:
	signoff run signoff/agg_bank$(GRADE_SUFFIX)_revb.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-cluster-revb:
	signoff run signoff/agg_cluster$(GRADE_SUFFIX)_revb.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# The own checks on revision B's final layout. Spares that the ECO used count
# in the spare area and coverage as before it, and are reported apart (see
# flow/checks/spares.py).
revision-b-checks:
	$(MAKE) --no-print-directory -k CHECK_LAYOUT=$(PNR_BUILD)/revision_b CHECK_STAGE=eco CHECKS_OUT=$(PNR_BUILD)/checks/revision_b \
	  $(REVISION_B_OWN_CHECKS)

# Revision B alone, on a built revision A
signoff-revision-b:
	$(SIGNOFF_BUILD) revision-b synth-revision-b eco-b-gds eco-b-bank-views eco-b-cluster-gds
	@missed=""; \
	for step in $(SIGNOFF_REVISION_B_STEPS); do \
	  echo "=== $$step"; \
	  $(SIGNOFF_BUILD) $$step || missed="$$missed $$step"; \
	done; \
	if [ -n "$$missed" ]; then echo "signoff revision B: missed in$$missed"; exit 1; fi; \
	echo "signoff revision B: every step passed"

# The 1.1 GHz grade's whole sign-off, in build/grade_1100
.PHONY: signoff-1100
signoff-1100:
	$(MAKE) --no-print-directory GRADE=1100 signoff

signoff:
	$(SIGNOFF_BUILD) synth pnr-gds
	@missed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(SIGNOFF_BUILD) $$step || missed="$$missed $$step"; \
	done; \
	echo "=== revision B"; \
	$(SIGNOFF_BUILD) signoff-revision-b || missed="$$missed signoff-revision-b"; \
	if [ -n "$$missed" ]; then echo "signoff: missed in$$missed"; exit 1; fi; \
	echo "signoff: every step passed"
