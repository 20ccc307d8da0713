# Elderberry-AGG build: synthesis and its checks, with the layout from flow/pnr.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# Speed grade: 1000 (1.0 GHz, the default) or 1100 (1.1 GHz). One flow serves both:
# a grade sets clk_core's period for the constraints (CLK_CORE_PERIOD, in ps), its
# build folder, its design descriptions and its sign-off configurations (the
# configuration name's suffix). The 1.0 GHz grade builds in build/, the 1.1 GHz grade
# in build/grade_1100/.
GRADE ?= 1000
GRADES := 1000 1100
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE): the grades are $(GRADES))
endif
GRADE_PERIOD_1000 := 1000
GRADE_PERIOD_1100 := 909
export CLK_CORE_PERIOD := $(GRADE_PERIOD_$(GRADE))
GRADE_SUFFIX := $(if $(filter-out 1000,$(GRADE)),_$(GRADE))
GRADE_CLUSTER_DESIGN := $(if $(GRADE_SUFFIX),designs/agg_cluster$(GRADE_SUFFIX).json,design.json)
GRADE_BANK_DESIGN := designs/agg_bank$(GRADE_SUFFIX).json
BUILD_DIR ?= build$(if $(GRADE_SUFFIX),/grade_$(GRADE))
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

# Liberty, slow corner
# Run-time copies of the kit's files, unpacked. The macros come last because the first
# file sets the units.
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_DIR := $(BUILD_DIR)/lib
KIT_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS := fakeram_256x128.lib fakeregfile_32x46.lib fakeregfile_64x64.lib
export SLOW_LIBERTY := $(addprefix $(LIB_DIR)/,$(notdir $(KIT_CELL_LIBS:.gz=)) $(MACRO_LIBS))

$(LIB_DIR)/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_DIR)/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Sources and constraints
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
BANK_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/bank/*.sv))
CLUSTER_RTL ?= $(BANK_RTL) $(sort $(wildcard rtl/top/*.sv))
export BANK_SDC := constraints/agg_bank.sdc
export CLUSTER_SDC := constraints/agg_cluster.sdc

# Netlists for the layout
export BANK_NETLIST := $(BUILD_DIR)/agg_bank/synth.v
export CLUSTER_NETLIST := $(BUILD_DIR)/agg_cluster/synth.v

# Content stamps
# A stamp holds the hash of its inputs and is rewritten only when that hash changes, so
# a stage reruns on new content and never on a new date alone. content_stamp is a
# recipe, for inputs that make builds first. input_stamp is written while make reads
# the rules, or when it first looks at a target that names it through STAMP, so that
# make -n sees the same stamps as make. A missing input hashes as its error line.
.PHONY: FORCE
.SECONDEXPANSION:

# $(1) stamp, $(2) input files, $(3) settings
input_stamp = $(shell mkdir -p $(dir $(1)) && { sha256sum $(2) 2>&1; echo '$(3)'; } | sha256sum > $(1).new && \
  { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); })$(1)

# Prerequisite of a target whose own variables STAMP_FILES and STAMP_SETTINGS name its
# inputs. The stamp is the target's name with .inputs.sha256 added.
STAMP = $$(call input_stamp,$$@.inputs.sha256,$$(STAMP_FILES),$$(STAMP_SETTINGS))

define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A netlist is rewritten only when a new synthesis writes other content. It takes the
# done stamp's date either way, and the layout stages compare its content.
define netlist_present
	@test -f $@ || { rm -f $<; echo "$@ was removed: run make again"; exit 1; }
	@touch $@
endef

# Bank synthesis
# WAYS is left to the RTL's default for the layout. A trial value (2 to 4) builds
# in a folder of its own, such as build/agg_bank/ways_3.
define bank_synthesis
$(1)/synth.done: $$$$(call input_stamp,$(1)/inputs.sha256,$$$$(BANK_RTL) $$$$(BANK_SDC) $$$$(SYNTH_SCRIPT),$$$$(SYNTH_SETTINGS) $(2)) \
    | $$(SLOW_LIBERTY)
	$$(call synthesize,agg_bank,$(1),$$(BANK_RTL),$$(BANK_SDC),,$(2))
	touch $$@

$(1)/synth.v: $(1)/synth.done
	$$(netlist_present)
endef

TRIAL_WAYS := 2 3 4
$(eval $(call bank_synthesis,$(BUILD_DIR)/agg_bank,))
$(foreach ways,$(TRIAL_WAYS),$(eval $(call bank_synthesis,$(BUILD_DIR)/agg_bank/ways_$(ways),WAYS=$(ways))))

ifneq ($(filter-out $(TRIAL_WAYS),$(WAYS)),)
$(error WAYS=$(WAYS): the bank allows 2 to 4 ways)
endif
BANK_DIR := $(BUILD_DIR)/agg_bank$(if $(WAYS),/ways_$(WAYS))

.PHONY: synth-bank
synth-bank: $(BANK_DIR)/synth.v
	@cat $(BANK_DIR)/summary.txt

# Cluster synthesis, with the bank as a black box
$(BUILD_DIR)/agg_cluster/synth.done: \
    $$(call input_stamp,$(BUILD_DIR)/agg_cluster/inputs.sha256,$$(CLUSTER_RTL) $$(CLUSTER_SDC) $$(SYNTH_SCRIPT),$$(SYNTH_SETTINGS)) \
    | $(SLOW_LIBERTY)
	$(call synthesize,agg_cluster,$(@D),$(CLUSTER_RTL),$(CLUSTER_SDC),agg_bank,)
	touch $@

$(BUILD_DIR)/agg_cluster/synth.v: $(BUILD_DIR)/agg_cluster/synth.done
	$(netlist_present)

.PHONY: synth-cluster synth
synth-cluster: $(CLUSTER_NETLIST)
	@cat $(BUILD_DIR)/agg_cluster/summary.txt

synth: synth-bank synth-cluster

# Bank size against WAYS
$(BUILD_DIR)/agg_bank/ways.txt: $(foreach ways,$(TRIAL_WAYS),$(BUILD_DIR)/agg_bank/ways_$(ways)/synth.v)
	@for ways in $(TRIAL_WAYS); do \
	  awk -v ways=$$ways '{ value[$$1] = $$2 } END { print ways, value["cells"], value["flops"], value["macros"], value["slvt_share"], value["estimate_slack_ps"] }' \
	    $(BUILD_DIR)/agg_bank/ways_$$ways/summary.txt; \
	done | column -t -N WAYS,cells,flops,macros,slvt_share,slack_ps > $@

.PHONY: ways-trial
ways-trial: $(BUILD_DIR)/agg_bank/ways.txt
	@cat $<

# Equivalence of a bank netlist with the RTL (EQUIV_NETLIST, by default the synthesized one)
.PHONY: equiv-bank
equiv-bank: $(EQUIV_NETLIST) $(BANK_NETLIST)
	$(equivalence_bank)

# Constraints of both levels against their limits, on the synthesized netlists
.PHONY: sdc-check
sdc-check: $(BANK_NETLIST) $(CLUSTER_NETLIST)
	signoff run signoff/agg_bank$(GRADE_SUFFIX).toml --early $(BANK_NETLIST)
	signoff run signoff/agg_cluster$(GRADE_SUFFIX).toml --early $(CLUSTER_NETLIST)

-include flow/pnr.mk
-include flow/checks.mk
-include flow/handoff.mk
-include eco/revision_b/rtl.mk
-include eco/revision_b/layout.mk

# Design descriptions of the 1.1 GHz grade, written from the 1.0 GHz grade's
# with clk_core's period changed (designs/grade.py). They are committed, and
# this target writes them again and fails where a committed copy differs.
# GRADE_DESIGN_DIR names the folder of the committed copies.
GRADE_DESIGN_DIR ?= designs

# $(1) source, $(2) name, $(3) folder of the committed copy
define grade_design
	@mkdir -p $(BUILD_DIR)/designs
	python3 designs/grade.py --period-ns 0.909 $(1) $(BUILD_DIR)/designs/$(2)
	@cmp -s $(BUILD_DIR)/designs/$(2) $(3)/$(2) || { echo "grade designs: $(3)/$(2) differs from designs/grade.py's output"; exit 1; }
endef

.PHONY: grade-designs check-grade-designs-bad
grade-designs:
	$(call grade_design,design.json,agg_cluster_1100.json,$(GRADE_DESIGN_DIR))
	$(call grade_design,designs/agg_bank.json,agg_bank_1100.json,$(GRADE_DESIGN_DIR))
	@echo "grade designs: PASS"

# The check must fail on a copy whose bank description keeps the 1.0 GHz period
check-grade-designs-bad:
	@mkdir -p $(BUILD_DIR)
	@if $(MAKE) --no-print-directory grade-designs GRADE_DESIGN_DIR=tests/cases/grade_designs_bad > $(BUILD_DIR)/grade_designs_bad.log 2>&1; then \
	  echo "grade designs passed a stale description"; exit 1; fi
	@grep -q 'agg_bank_1100.json differs' $(BUILD_DIR)/grade_designs_bad.log || { echo "grade designs: wrong failure, see $(BUILD_DIR)/grade_designs_bad.log"; exit 1; }
	@echo "grade designs failed on the stale description"

# Continuous integration
.PHONY: ci
ci:
	bash tests/ci.sh
