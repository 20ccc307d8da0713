# Place and route of agg_bank and agg_cluster
#
# Each stage reads the database of the stage before it and writes its own
# (NAME.odb, with NAME.def and the netlist NAME.v for other tools), its log and
# its reports under build/LEVEL/, so make restarts from the first stage whose
# inputs changed.

BANK_NETLIST ?= build/agg_bank/synth.v
BANK_SDC ?= constraints/agg_bank.sdc
CLUSTER_NETLIST ?= build/agg_cluster/synth.v
CLUSTER_SDC ?= constraints/agg_cluster.sdc

PNR_BUILD ?= $(or $(BUILD_DIR),build)
PNR_THREADS ?= 4
PNR_LIBS := $(PNR_BUILD)/pnr_libs
PNR_ARGS ?= -exit -no_splash -threads $(PNR_THREADS)
FLOW_HOME ?= /opt/orfs/flow

# Routed stages extract with the open extractor that sign-off runs
export FLOW_EXTRACTOR ?= openroad

LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_CORNERS := SS TT FF

# LEF views for the tools that read DEF
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
BANK_LEFS := $(CELL_LEFS) $(PLATFORM_LEF)/fakeram_256x128.lef $(PLATFORM_LEF)/fakeregfile_32x46.lef
CLUSTER_LEFS := $(CELL_LEFS) $(PLATFORM_LEF)/fakeregfile_64x64.lef $(PNR_BUILD)/agg_bank/agg_bank.lef

pnr_check_tool = $(if $(PNR),,$(error PNR is not set: the place-and-route tool comes from the tools include))

# Stage runner: $(1) level, $(2) run name, $(3) script, $(4) netlist, $(5) SDC,
# $(6) more settings. Times and peak memory of every run are kept in
# build/LEVEL/runs.txt.
define pnr_run
	$(pnr_check_tool)
	@mkdir -p $(PNR_BUILD)/$(1)
	FLOW_LEVEL=$(1) FLOW_OUT=$(PNR_BUILD)/$(1) FLOW_NETLIST=$(4) FLOW_SDC=$(5) \
	FLOW_LIBS=$(PNR_LIBS) FLOW_BLOCKS=$(PNR_BUILD) FLOW_THREADS=$(PNR_THREADS) \
	FLOW_HOME=$(FLOW_HOME) $(6) \
	/usr/bin/time -a -o $(PNR_BUILD)/$(1)/runs.txt -f '$(2) %e s %M kB exit %x' \
	$(PNR) $(PNR_ARGS) -log $(PNR_BUILD)/$(1)/$(2).log $(3) > /dev/null
endef

pnr_stage = $(call pnr_run,$(1),$(2),flow/lib/$(2).tcl,$(3),$(4),$(5))

# Liberty, unpacked once for all levels
$(PNR_LIBS)/.done:
	@mkdir -p $(PNR_LIBS)
	for corner in $(LIBERTY_CORNERS); do \
	  for file in $(LIBERTY_DIR)/asap7sc7p5t_*VT_$${corner}_nldm_2*.lib*; do \
	    case $$file in *250407*) continue ;; esac; \
	    name=$$(basename $$file .gz); \
	    case $$file in *.gz) gunzip -c $$file > $(PNR_LIBS)/$$name ;; *) cp $$file $(PNR_LIBS)/$$name ;; esac; \
	  done; \
	done
	touch $@

PNR_COMMON := flow/pnr.mk flow/lib/setup.tcl $(wildcard tools/hooks/*.tcl) $(PNR_LIBS)/.done

# Stage stamps
# A stage's stamp covers its scripts, the level's settings, the netlist, the SDC, the
# settings below and the record (TARGET.sha256) of each stage that it reads. A record
# holds the hash of the stage's outputs, SPEF without its date line, since the
# databases are the same byte for byte when a stage reruns on the same inputs.
PNR_SCRIPTS := flow/lib/setup.tcl $(wildcard tools/hooks/*.tcl)
STAMP_SETTINGS = $(PNR_VERSION) $(PNR_ARGS) period=$(CLK_CORE_PERIOD) extractor=$(FLOW_EXTRACTOR) $(FLOW_HOME)

# $(1) files
output_sums = sha256sum $(filter-out %.spef,$(1)) 2>&1; $(foreach spef,$(filter %.spef,$(1)),sed '/^\*DATE/d' $(spef) | sha256sum;)

stamp_current = $(shell test $@ -nt $(call input_stamp,$@.inputs.sha256,$(STAMP_FILES),$(STAMP_SETTINGS)) && \
  { $(call output_sums,$@ $(1)) } | cmp -s - $@.sha256 && echo yes)

# A stamped target runs $(1) and records its outputs, itself and $(2). A target that is
# only older than a stage that it reads, which then wrote the same outputs, is touched
# instead, when its own outputs are still those recorded.
define stamped
$(if $(call stamp_current,$(2)),@touch $@,$(1)
	@{ $(call output_sums,$@ $(2)) } > $@.sha256)
endef

# Stages of one level: $(1) level, $(2) netlist, $(3) SDC, $(4) block views, $(5) their
# records
LEVEL_FILES = $(PNR_SCRIPTS) flow/$(1)/config.tcl $(2) $(3) $(5)

define pnr_level
$(PNR_BUILD)/$(1)/floorplan.odb: private STAMP_FILES = $(LEVEL_FILES) flow/lib/floorplan.tcl flow/lib/scan.tcl \
  flow/$(1)/floorplan.tcl $(wildcard flow/$(1)/*.txt)
$(PNR_BUILD)/$(1)/floorplan.odb: $$(STAMP) $(2) $(4) $(PNR_LIBS)/.done
	$$(call stamped,$$(call pnr_stage,$(1),floorplan,$(2),$(3)),$(PNR_BUILD)/$(1)/floorplan.def $(PNR_BUILD)/$(1)/floorplan.v)

$(PNR_BUILD)/$(1)/grid.odb: private STAMP_FILES = $(LEVEL_FILES) $(PNR_BUILD)/$(1)/floorplan.odb.sha256 flow/lib/grid.tcl flow/$(1)/grid.tcl
$(PNR_BUILD)/$(1)/grid.odb: $$(STAMP) $(PNR_BUILD)/$(1)/floorplan.odb $(2) $(4) $(PNR_LIBS)/.done
	$$(call stamped,$$(call pnr_stage,$(1),grid,$(2),$(3)),$(PNR_BUILD)/$(1)/grid.def $(PNR_BUILD)/$(1)/grid.v)

$(PNR_BUILD)/$(1)/place.odb: private STAMP_FILES = $(LEVEL_FILES) $(PNR_BUILD)/$(1)/grid.odb.sha256 flow/lib/place.tcl flow/lib/scan.tcl \
  flow/lib/spares.tcl flow/lib/checks.tcl
$(PNR_BUILD)/$(1)/place.odb: $$(STAMP) $(PNR_BUILD)/$(1)/grid.odb $(2) $(4) $(PNR_LIBS)/.done
	$$(call stamped,$$(call pnr_stage,$(1),place,$(2),$(3)),$(PNR_BUILD)/$(1)/place.def $(PNR_BUILD)/$(1)/place.v)

$(PNR_BUILD)/$(1)/cts.odb: private STAMP_FILES = $(LEVEL_FILES) $(PNR_BUILD)/$(1)/place.odb.sha256 flow/lib/cts.tcl flow/lib/checks.tcl \
  flow/lib/clock_lead.tcl flow/$(1)/cts.tcl
$(PNR_BUILD)/$(1)/cts.odb: $$(STAMP) $(PNR_BUILD)/$(1)/place.odb $(2) $(4) $(PNR_LIBS)/.done
	$$(call stamped,$$(call pnr_stage,$(1),cts,$(2),$(3)),$(PNR_BUILD)/$(1)/cts.def $(PNR_BUILD)/$(1)/cts.v)

$(PNR_BUILD)/$(1)/route.odb: private STAMP_FILES = $(LEVEL_FILES) $(PNR_BUILD)/$(1)/cts.odb.sha256 flow/lib/route.tcl flow/lib/checks.tcl
$(PNR_BUILD)/$(1)/route.odb: $$(STAMP) $(PNR_BUILD)/$(1)/cts.odb $(2) $(4) $(PNR_LIBS)/.done
	$$(call stamped,$$(call pnr_stage,$(1),route,$(2),$(3)),$(addprefix $(PNR_BUILD)/$(1)/route,.def .v .spef))

# ECO of the routed level: slew and timing repair on extracted wires
$(PNR_BUILD)/$(1)/eco.odb: private STAMP_FILES = $(LEVEL_FILES) $(PNR_BUILD)/$(1)/route.odb.sha256 flow/lib/eco.tcl flow/lib/checks.tcl
$(PNR_BUILD)/$(1)/eco.odb: $$(STAMP) $(PNR_BUILD)/$(1)/route.odb $(2) $(4) $(PNR_LIBS)/.done
	$$(call stamped,$$(call pnr_stage,$(1),eco,$(2),$(3)),$(addprefix $(PNR_BUILD)/$(1)/eco,.def .v .spef))

# Threshold swaps and smaller sizes where the ECO left slack. It writes the
# level's final DEF, netlist and SPEF. Route and ECO write a final DEF too, so
# the recovery reruns when its own is no longer there.
$(PNR_BUILD)/$(1)/recover.odb: private STAMP_FILES = $(LEVEL_FILES) $(PNR_BUILD)/$(1)/eco.odb.sha256 flow/lib/recover.tcl flow/lib/checks.tcl
$(PNR_BUILD)/$(1)/recover.odb: $$(STAMP) $(PNR_BUILD)/$(1)/eco.odb $(2) $(4) $(PNR_LIBS)/.done
	$$(call stamped,$$(call pnr_stage,$(1),recover,$(2),$(3)),$(addprefix $(PNR_BUILD)/$(1)/,recover.def recover.v recover.spef final.def final.v))

$(PNR_BUILD)/$(1)/%.func.timing.rpt: private STAMP_FILES = $(LEVEL_FILES) $(PNR_BUILD)/$(1)/$$*.odb.sha256 flow/lib/report.tcl flow/lib/checks.tcl
$(PNR_BUILD)/$(1)/%.func.timing.rpt: $$(STAMP) $(PNR_BUILD)/$(1)/%.odb $(PNR_LIBS)/.done
	$$(call stamped,$$(call pnr_run,$(1),report_$$*,flow/lib/report.tcl,$(2),$(3),FLOW_SOURCE=$$* FLOW_MODE=func))

# Scan shift paths after the tree and after the ECO, one corner a session
$(PNR_BUILD)/$(1)/cts.scan.%.rpt: private STAMP_FILES = $(LEVEL_FILES) $(PNR_BUILD)/$(1)/cts.odb.sha256 flow/lib/scan_report.tcl flow/lib/scan.tcl
$(PNR_BUILD)/$(1)/cts.scan.%.rpt: $$(STAMP) $(PNR_BUILD)/$(1)/cts.odb $(PNR_LIBS)/.done
	$$(call stamped,$$(call pnr_run,$(1),scan_report_cts_$$*,flow/lib/scan_report.tcl,$(2),$(3),FLOW_SOURCE=cts FLOW_CORNER=$$*))

$(PNR_BUILD)/$(1)/eco.scan.%.rpt: private STAMP_FILES = $(LEVEL_FILES) $(PNR_BUILD)/$(1)/eco.odb.sha256 flow/lib/scan_report.tcl flow/lib/scan.tcl
$(PNR_BUILD)/$(1)/eco.scan.%.rpt: $$(STAMP) $(PNR_BUILD)/$(1)/eco.odb $(PNR_LIBS)/.done
	$$(call stamped,$$(call pnr_run,$(1),scan_report_eco_$$*,flow/lib/scan_report.tcl,$(2),$(3),FLOW_SOURCE=eco FLOW_CORNER=$$*))

# Worst setup paths by group of the design, at any saved stage
$(PNR_BUILD)/$(1)/%.groups.rpt: private STAMP_FILES = $(LEVEL_FILES) $(PNR_BUILD)/$(1)/$$*.odb.sha256 flow/lib/path_groups.tcl flow/lib/checks.tcl
$(PNR_BUILD)/$(1)/%.groups.rpt: $$(STAMP) $(PNR_BUILD)/$(1)/%.odb $(PNR_LIBS)/.done
	$$(call stamped,$$(call pnr_run,$(1),groups_$$*,flow/lib/path_groups.tcl,$(2),$(3),FLOW_SOURCE=$$*))

$(PNR_BUILD)/$(1)/place.check: private STAMP_FILES = $(LEVEL_FILES) $(PNR_BUILD)/$(1)/place.odb.sha256 flow/check_floorplan.tcl flow/lib/scan.tcl
$(PNR_BUILD)/$(1)/place.check: $$(STAMP) $(PNR_BUILD)/$(1)/place.odb
	$$(call stamped,$$(call floorplan_check,$(1),$(2),$(3)))
endef

# $(1) level, $(2) netlist, $(3) SDC
define floorplan_check
	$(call pnr_run,$(1),check,flow/check_floorplan.tcl,$(2),$(3),FLOW_DB=$(PNR_BUILD)/$(1)/place.odb)
	touch $@
endef

$(eval $(call pnr_level,agg_bank,$(BANK_NETLIST),$(BANK_SDC),,))

# The last stage of a routed level. Its database and SPEF, and the final DEF
# and netlist, are what views, GDS, hand-off, the own checks and revision B
# read.
FINAL_STAGE := recover

# Bank views for the cluster, one corner a session, from the final bank and
# its extracted SPEF. A cluster trial can start from the placed bank
# (BANK_VIEW_SOURCE=place), but its clock pin then carries the whole
# unbuffered clock net.
BANK_VIEW_SOURCE ?= $(FINAL_STAGE)
BANK_CORNERS := slow typical fast
BANK_VIEWS := $(PNR_BUILD)/agg_bank/agg_bank.lef $(foreach corner,$(BANK_CORNERS),$(PNR_BUILD)/agg_bank/agg_bank_$(corner).lib)
BANK_VIEW_SPEF := $(if $(filter route eco recover,$(BANK_VIEW_SOURCE)),$(PNR_BUILD)/agg_bank/$(BANK_VIEW_SOURCE).spef)

$(PNR_BUILD)/agg_bank/route.spef: $(PNR_BUILD)/agg_bank/route.odb
$(PNR_BUILD)/agg_bank/eco.spef: $(PNR_BUILD)/agg_bank/eco.odb
$(PNR_BUILD)/agg_bank/recover.spef: $(PNR_BUILD)/agg_bank/recover.odb

BANK_VIEW_RECORDS := $(foreach corner,$(BANK_CORNERS),$(PNR_BUILD)/agg_bank/agg_bank_$(corner).lib.sha256)

$(PNR_BUILD)/agg_bank/agg_bank_%.lib: private STAMP_FILES := $(call LEVEL_FILES,agg_bank,$(BANK_NETLIST),$(BANK_SDC)) \
  $(PNR_BUILD)/agg_bank/$(BANK_VIEW_SOURCE).odb.sha256 flow/lib/abstract.tcl
$(PNR_BUILD)/agg_bank/agg_bank_%.lib: private STAMP_SETTINGS += source=$(BANK_VIEW_SOURCE)
$(PNR_BUILD)/agg_bank/agg_bank_%.lib: $(STAMP) $(PNR_BUILD)/agg_bank/$(BANK_VIEW_SOURCE).odb $(BANK_VIEW_SPEF) $(PNR_LIBS)/.done
	$(call stamped,$(call pnr_run,agg_bank,abstract_$*,flow/lib/abstract.tcl,$(BANK_NETLIST),$(BANK_SDC),FLOW_CORNER=$* FLOW_SOURCE=$(BANK_VIEW_SOURCE)), \
	  $(if $(filter slow,$*),$(PNR_BUILD)/agg_bank/agg_bank.lef $(PNR_BUILD)/agg_bank/agg_bank.pins.txt))

$(PNR_BUILD)/agg_bank/agg_bank.lef $(PNR_BUILD)/agg_bank/agg_bank.pins.txt: $(PNR_BUILD)/agg_bank/agg_bank_slow.lib
$(eval $(call pnr_level,agg_cluster,$(CLUSTER_NETLIST),$(CLUSTER_SDC),$(BANK_VIEWS),$(BANK_VIEW_RECORDS)))

.PHONY: pnr-bank-floorplan pnr-bank-grid pnr-bank-place pnr-bank-check pnr-bank-cts pnr-bank-route pnr-bank-eco pnr-bank-recover \
  pnr-bank-views pnr-bank-timing
pnr-bank-floorplan: $(PNR_BUILD)/agg_bank/floorplan.odb
pnr-bank-grid: $(PNR_BUILD)/agg_bank/grid.odb
pnr-bank-place: $(PNR_BUILD)/agg_bank/place.odb
pnr-bank-check: $(PNR_BUILD)/agg_bank/place.check
pnr-bank-cts: $(PNR_BUILD)/agg_bank/cts.odb
pnr-bank-route: $(PNR_BUILD)/agg_bank/route.odb
pnr-bank-eco: $(PNR_BUILD)/agg_bank/eco.odb
pnr-bank-recover: $(PNR_BUILD)/agg_bank/recover.odb
pnr-bank-views: $(BANK_VIEWS)
pnr-bank-timing: $(foreach stage,place cts route,$(PNR_BUILD)/agg_bank/$(stage).func.timing.rpt)

SCAN_REPORTS = $(foreach stage,cts eco,$(foreach corner,slow fast,$(PNR_BUILD)/$(1)/$(stage).scan.$(corner).rpt))

GROUP_STAGES ?= place cts route eco recover

.PHONY: pnr-bank-groups pnr-cluster-groups
pnr-bank-groups: $(foreach stage,$(GROUP_STAGES),$(PNR_BUILD)/agg_bank/$(stage).groups.rpt)
	@cat $^

pnr-cluster-groups: $(foreach stage,$(GROUP_STAGES),$(PNR_BUILD)/agg_cluster/$(stage).groups.rpt)
	@cat $^

.PHONY: pnr-bank-scan pnr-cluster-scan
pnr-bank-scan: $(call SCAN_REPORTS,agg_bank)
	@grep -h '^scan report' $^

pnr-cluster-scan: $(call SCAN_REPORTS,agg_cluster)
	@grep -h '^scan report' $^

.PHONY: pnr-cluster-floorplan pnr-cluster-grid pnr-cluster-place pnr-cluster-check pnr-cluster-cts pnr-cluster-route pnr-cluster-eco \
  pnr-cluster-recover pnr-cluster-timing pnr-cluster-timing-all
pnr-cluster-floorplan: $(PNR_BUILD)/agg_cluster/floorplan.odb
pnr-cluster-grid: $(PNR_BUILD)/agg_cluster/grid.odb
pnr-cluster-place: $(PNR_BUILD)/agg_cluster/place.odb
pnr-cluster-check: $(PNR_BUILD)/agg_cluster/place.check
pnr-cluster-cts: $(PNR_BUILD)/agg_cluster/cts.odb
pnr-cluster-route: $(PNR_BUILD)/agg_cluster/route.odb
pnr-cluster-eco: $(PNR_BUILD)/agg_cluster/eco.odb
pnr-cluster-recover: $(PNR_BUILD)/agg_cluster/recover.odb
pnr-cluster-timing: $(PNR_BUILD)/agg_cluster/place.func.timing.rpt
pnr-cluster-timing-all: $(foreach stage,place cts route,$(PNR_BUILD)/agg_cluster/$(stage).func.timing.rpt)

# Congestion of the strip at global route, cut by cut
$(PNR_BUILD)/agg_cluster/route.cuts.rpt: $(PNR_BUILD)/agg_cluster/route.odb flow/lib/route_cuts.tcl $(PNR_COMMON)
	$(call pnr_run,agg_cluster,route_cuts,flow/lib/route_cuts.tcl,$(CLUSTER_NETLIST),$(CLUSTER_SDC),)
	@grep -h '^route cuts: ' $(PNR_BUILD)/agg_cluster/route_cuts.log

.PHONY: pnr-cluster-cuts
pnr-cluster-cuts: $(PNR_BUILD)/agg_cluster/route.cuts.rpt

# Faulty cases
# A case passes when its check fails and the check's log holds every line of
# the case's expected lines.
# $(1) command, $(2) log, $(3) expected lines, $(4) check, $(5) what the check
# must not pass, $(6) grep options
define pnr_faulty_case
	@if $(1) > /dev/null; then \
	  echo "$(4) passed $(5)"; exit 1; fi
	@while read -r line; do \
	  grep $(6) -- "$$line" $(2) || { echo "$(4) missed: $$line"; exit 1; }; \
	done < $(3)
endef

# The floorplan check must fail on a placed bank with one fault of each kind
FLOORPLAN_BAD := tests/cases/floorplan_bad
FLOORPLAN_BAD_LOG := $(PNR_BUILD)/agg_bank/floorplan_bad.check.log

.PHONY: check-floorplan-bad
check-floorplan-bad: $(PNR_BUILD)/agg_bank/place.odb
	$(call pnr_run,agg_bank,floorplan_bad,$(FLOORPLAN_BAD)/mutate.tcl,$(BANK_NETLIST),$(BANK_SDC), \
	  FLOW_DB=$< FLOW_BAD_DB=$(PNR_BUILD)/agg_bank/floorplan_bad.odb)
	$(call pnr_faulty_case,FLOW_LEVEL=agg_bank FLOW_DB=$(PNR_BUILD)/agg_bank/floorplan_bad.odb \
	  FLOW_SETTINGS=$(FLOORPLAN_BAD)/settings.tcl $(PNR) $(PNR_ARGS) -log $(FLOORPLAN_BAD_LOG) flow/check_floorplan.tcl, \
	  $(FLOORPLAN_BAD_LOG),$(FLOORPLAN_BAD)/expected.txt,floorplan check,a faulty floorplan,-q)
	@echo "floorplan check failed on every planted fault"

# The floorplan check must fail on the cluster's release 1.0 outline, built
# through placement from that release's floorplan settings, and on the placed
# cluster against tighter outline settings
OUTLINE_BAD := tests/cases/outline_bad
OUTLINE_BAD_DIR := $(PNR_BUILD)/agg_cluster/outline_bad
OUTLINE_TIGHT := tests/cases/outline_tight

outline_bad_stage = $(call pnr_run,agg_cluster,outline_bad_$(1),flow/lib/$(1).tcl,$(CLUSTER_NETLIST),$(CLUSTER_SDC), \
  FLOW_OUT=$(OUTLINE_BAD_DIR) FLOW_CASE=$(OUTLINE_BAD))

$(OUTLINE_BAD_DIR)/floorplan.odb: $(CLUSTER_NETLIST) $(CLUSTER_SDC) $(BANK_VIEWS) $(PNR_COMMON) flow/lib/floorplan.tcl \
    flow/lib/scan.tcl flow/agg_cluster/config.tcl $(OUTLINE_BAD)/config.tcl $(OUTLINE_BAD)/floorplan.tcl
	$(call outline_bad_stage,floorplan)

$(OUTLINE_BAD_DIR)/grid.odb: $(OUTLINE_BAD_DIR)/floorplan.odb flow/lib/grid.tcl flow/agg_cluster/grid.tcl
	$(call outline_bad_stage,grid)

$(OUTLINE_BAD_DIR)/place.odb: $(OUTLINE_BAD_DIR)/grid.odb flow/lib/place.tcl flow/lib/scan.tcl flow/lib/spares.tcl \
    flow/lib/checks.tcl
	$(call outline_bad_stage,place)

# $(1) placed database, $(2) settings or nothing, $(3) log, $(4) expected lines, $(5) case
define outline_case
	@if FLOW_LEVEL=agg_cluster FLOW_DB=$(1) $(if $(2),FLOW_SETTINGS=$(2)) \
	  $(PNR) $(PNR_ARGS) -log $(3) flow/check_floorplan.tcl > /dev/null; then \
	  echo "floorplan check passed $(5)"; exit 1; fi
	@while read -r line; do \
	  grep -qF -- "$$line" $(3) || { echo "floorplan check missed on $(5): $$line"; exit 1; }; \
	done < $(4)
	@echo "floorplan check failed $(5) on every expected line"
endef

.PHONY: check-outline-bad
check-outline-bad: $(OUTLINE_BAD_DIR)/place.odb $(PNR_BUILD)/agg_cluster/place.odb flow/check_floorplan.tcl
	$(pnr_check_tool)
	$(call outline_case,$(OUTLINE_BAD_DIR)/place.odb,,$(OUTLINE_BAD_DIR)/check.log,$(OUTLINE_BAD)/expected.txt,the release 1.0 outline)
	$(call outline_case,$(PNR_BUILD)/agg_cluster/place.odb,$(OUTLINE_TIGHT)/settings.tcl,$(PNR_BUILD)/agg_cluster/outline_tight.check.log,$(OUTLINE_TIGHT)/expected.txt,the cluster against tighter settings)

# The placement checks must fail on a placed bank with an unconstrained
# endpoint, a constraint that matches nothing, overlapping macros and a loose
# supply pin
PLACE_BAD := tests/cases/place_bad
PLACE_BAD_LOG := $(PNR_BUILD)/agg_bank/place_bad.log

.PHONY: check-place-bad
check-place-bad: $(PNR_BUILD)/agg_bank/place.odb $(PNR_COMMON)
	$(call pnr_faulty_case,FLOW_LEVEL=agg_bank FLOW_OUT=$(PNR_BUILD)/agg_bank FLOW_LIBS=$(PNR_LIBS) FLOW_BLOCKS=$(PNR_BUILD) \
	  FLOW_THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) FLOW_DB=$< FLOW_BAD_SDC=$(PLACE_BAD)/constraints.sdc \
	  $(PNR) $(PNR_ARGS) -log $(PLACE_BAD_LOG) $(PLACE_BAD)/run.tcl, \
	  $(PLACE_BAD_LOG),$(PLACE_BAD)/expected.txt,placement checks,a faulty placement,-q)
	@echo "placement checks failed on every planted fault"

# The scan report must fail on the routed bank with one scan input left open
# and another fed from a logic gate
SCAN_REPORT_BAD := tests/cases/scan_report_bad
SCAN_REPORT_BAD_LOG := $(PNR_BUILD)/agg_bank/scan_report_bad.log

.PHONY: check-scan-report-bad
check-scan-report-bad: $(PNR_BUILD)/agg_bank/eco.odb flow/lib/scan_report.tcl $(PNR_COMMON)
	$(call pnr_faulty_case,FLOW_LEVEL=agg_bank FLOW_OUT=$(PNR_BUILD)/agg_bank FLOW_LIBS=$(PNR_LIBS) FLOW_BLOCKS=$(PNR_BUILD) \
	  FLOW_THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) FLOW_SDC=$(BANK_SDC) FLOW_SOURCE=eco FLOW_CORNER=fast \
	  FLOW_MUTATE=$(SCAN_REPORT_BAD)/mutate.tcl FLOW_REPORT=$(PNR_BUILD)/agg_bank/scan_report_bad.rpt \
	  $(PNR) $(PNR_ARGS) -log $(SCAN_REPORT_BAD_LOG) flow/lib/scan_report.tcl, \
	  $(SCAN_REPORT_BAD_LOG),$(SCAN_REPORT_BAD)/expected.txt,scan report,broken chains,-q)
	@echo "scan report failed on every planted fault"

# The recovery stage must fail on the bank when it may spend more setup than
# the margin. It runs on copies of the bank's ECO outputs in a folder of its own.
RECOVER_BAD := tests/cases/recover_bad
RECOVER_BAD_DIR := $(PNR_BUILD)/agg_bank/recover_bad

.PHONY: check-recover-bad
check-recover-bad: $(PNR_BUILD)/agg_bank/eco.odb $(PNR_COMMON) flow/lib/recover.tcl
	$(pnr_check_tool)
	@rm -rf $(RECOVER_BAD_DIR)
	@mkdir -p $(RECOVER_BAD_DIR)
	cp $(PNR_BUILD)/agg_bank/eco.odb $(PNR_BUILD)/agg_bank/eco.spef $(RECOVER_BAD_DIR)/
	$(call pnr_faulty_case,FLOW_LEVEL=agg_bank FLOW_OUT=$(RECOVER_BAD_DIR) FLOW_NETLIST=$(BANK_NETLIST) FLOW_SDC=$(BANK_SDC) \
	  FLOW_LIBS=$(PNR_LIBS) FLOW_BLOCKS=$(PNR_BUILD) FLOW_THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  FLOW_CASE=$(RECOVER_BAD) $(PNR) $(PNR_ARGS) -log $(RECOVER_BAD_DIR)/recover.log flow/lib/recover.tcl, \
	  $(RECOVER_BAD_DIR)/recover.log,$(RECOVER_BAD)/expected.txt,recovery,a level that lost its setup margin,-qF)
	@test ! -e $(RECOVER_BAD_DIR)/recover.odb -a ! -e $(RECOVER_BAD_DIR)/final.def || \
	  { echo "recovery left its outputs under their own names"; exit 1; }
	@echo "recovery failed on the level that lost its setup margin"

# The recovery stage must fail on the bank when a pin is over a slew limit on
# its extracted wires: the case sets a limit that the routed bank cannot meet
# just before the stage's last check.
RECOVER_SLEW_BAD := tests/cases/recover_slew_bad
RECOVER_SLEW_BAD_DIR := $(PNR_BUILD)/agg_bank/recover_slew_bad

.PHONY: check-recover-slew-bad
check-recover-slew-bad: $(PNR_BUILD)/agg_bank/eco.odb $(PNR_COMMON) flow/lib/recover.tcl
	$(pnr_check_tool)
	@rm -rf $(RECOVER_SLEW_BAD_DIR)
	@mkdir -p $(RECOVER_SLEW_BAD_DIR)
	cp $(PNR_BUILD)/agg_bank/eco.odb $(PNR_BUILD)/agg_bank/eco.spef $(RECOVER_SLEW_BAD_DIR)/
	$(call pnr_faulty_case,FLOW_LEVEL=agg_bank FLOW_OUT=$(RECOVER_SLEW_BAD_DIR) FLOW_NETLIST=$(BANK_NETLIST) FLOW_SDC=$(BANK_SDC) \
	  FLOW_LIBS=$(PNR_LIBS) FLOW_BLOCKS=$(PNR_BUILD) FLOW_THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  FLOW_MUTATE=$(RECOVER_SLEW_BAD)/mutate.tcl $(PNR) $(PNR_ARGS) -log $(RECOVER_SLEW_BAD_DIR)/recover.log flow/lib/recover.tcl, \
	  $(RECOVER_SLEW_BAD_DIR)/recover.log,$(RECOVER_SLEW_BAD)/expected.txt,recovery,a pin over its slew limit,-qF)
	@test ! -e $(RECOVER_SLEW_BAD_DIR)/recover.odb -a ! -e $(RECOVER_SLEW_BAD_DIR)/final.def || \
	  { echo "recovery left its outputs under their own names"; exit 1; }
	@echo "recovery failed on the level with a pin over its slew limit"

# Static drop of the routed levels by analyze_power_grid, with vectorless
# activity at the typical corner. The cluster takes each bank's total power
# from the bank's own run.
$(PNR_BUILD)/agg_bank/route.ir.rpt: $(PNR_BUILD)/agg_bank/route.odb flow/lib/ir.tcl $(PNR_COMMON)
	$(call pnr_run,agg_bank,ir,flow/lib/ir.tcl,$(BANK_NETLIST),$(BANK_SDC),)

$(PNR_BUILD)/agg_cluster/route.ir.rpt: $(PNR_BUILD)/agg_cluster/route.odb $(PNR_BUILD)/agg_bank/route.ir.rpt \
    flow/lib/ir.tcl $(PNR_COMMON)
	$(call pnr_run,agg_cluster,ir,flow/lib/ir.tcl,$(CLUSTER_NETLIST),$(CLUSTER_SDC),)

.PHONY: pnr-ir
pnr-ir: $(PNR_BUILD)/agg_bank/route.ir.rpt $(PNR_BUILD)/agg_cluster/route.ir.rpt
	@cat $^

# Clock trees of the routed cluster, the banks read flat, one corner and
# mode a session: clk_core insertion and skew, clk_reg's, the egress SRAMs'
# lead, the banks' lead on their merge heads, the slew at every tree pin
# against the constraints' clock limit, the sinks' against CLOCK_MAX_SLEW at
# CLOCK_SLEW_CORNERS, and the tree's power at typical in func mode.
# CHECK_LAYOUT names the layout's folder and CHECK_STAGE its last stage, as
# for the own checks.
CHECK_LAYOUT ?= $(PNR_BUILD)
CHECK_STAGE ?= $(FINAL_STAGE)
CLOCK_MAX_INSERTION ?= 595
CLOCK_MAX_SKEW ?= 100
CLOCK_MAX_SLEW ?= 60
CLOCK_CORNERS := slow typical fast
CLOCK_MODES := func scan
CLOCK_SLEW_CORNERS := typical

# $(1) corner, $(2) insertion limit, $(3) skew limit, $(4) report, $(5) mode,
# $(6) more settings
define clock_check
FLOW_HOME=$(FLOW_HOME) FLOW_LIBS=$(PNR_LIBS) FLOW_THREADS=$(PNR_THREADS) CLOCK_CORNER=$(1) CLOCK_MODE=$(5) \
  CLOCK_MAX_INSERTION=$(2) CLOCK_MAX_SKEW=$(3) CLOCK_MAX_SLEW=$(CLOCK_MAX_SLEW) \
  CLOCK_JUDGE_SLEW=$(if $(filter $(1),$(CLOCK_SLEW_CORNERS)),1,0) CLOCK_BANK_DIR=$(CHECK_LAYOUT)/agg_bank \
  CLOCK_CLUSTER_DIR=$(CHECK_LAYOUT)/agg_cluster CLOCK_STAGE=$(CHECK_STAGE) CLOCK_REPORT=$(4) $(6) \
  $(PNR) $(PNR_ARGS) -log $(basename $(4)).log flow/clock_check.tcl > /dev/null
endef

# The report keeps its name only when the check passes. Its lines are shown
# either way, and a run that ends without one fails.
clock_corner = $(word 1,$(subst ., ,$(1)))
clock_mode = $(word 2,$(subst ., ,$(1)))

$(CHECK_LAYOUT)/agg_cluster/clock_check.%.rpt: $(CHECK_LAYOUT)/agg_cluster/$(CHECK_STAGE).odb $(CHECK_LAYOUT)/agg_bank/$(CHECK_STAGE).odb \
    flow/clock_check.tcl $(CLUSTER_SDC) flow/agg_cluster/config.tcl
	$(pnr_check_tool)
	@rm -f $@.new
	@$(call clock_check,$(call clock_corner,$*),$(CLOCK_MAX_INSERTION),$(CLOCK_MAX_SKEW),$@.new,$(call clock_mode,$*)); status=$$?; \
	if [ -f $@.new ]; then grep -v '^  ' $@.new; fi; \
	grep -q 'clock check $(call clock_corner,$*) $(call clock_mode,$*): ' $@.new 2>/dev/null || \
	  echo "clock check $*: FAIL, ended without a verdict (exit $$status), see $(basename $@).log"; \
	if [ $$status -ne 0 ]; then exit 1; fi
	@mv $@.new $@

.PHONY: pnr-clock-check
pnr-clock-check: $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(CHECK_LAYOUT)/agg_cluster/clock_check.$(corner).$(mode).rpt))

# Slew of every tree pin at the slow and typical corners, func mode, and
# their ratio, from which the constraints' clock slew limit is derived (plan,
# Clocks)
SLEW_RATIO_OUT := $(CHECK_LAYOUT)/agg_cluster/slew_ratio

.PHONY: pnr-clock-slew-ratio
pnr-clock-slew-ratio: $(CHECK_LAYOUT)/agg_cluster/$(CHECK_STAGE).odb $(CHECK_LAYOUT)/agg_bank/$(CHECK_STAGE).odb
	$(pnr_check_tool)
	@mkdir -p $(SLEW_RATIO_OUT)
	for corner in slow typical; do \
	  $(call clock_check,$$corner,$(CLOCK_MAX_INSERTION),$(CLOCK_MAX_SKEW),$(SLEW_RATIO_OUT)/$$corner.rpt,func,CLOCK_SLEW_TABLE=$(SLEW_RATIO_OUT)/$$corner.slews) \
	    || test -s $(SLEW_RATIO_OUT)/$$corner.slews || exit 1; \
	done
	python3 flow/checks/slew_ratio.py $(SLEW_RATIO_OUT)/slow.slews $(SLEW_RATIO_OUT)/typical.slews \
	  --limit $$(sed -n 's/^set_max_transition -clock_path \([0-9.]*\).*/\1/p' $(CLUSTER_SDC))

# Hold buffers of the cluster by the start of their chain, at the tree and
# ECO stages
$(PNR_BUILD)/agg_cluster/%.hold.rpt: $(PNR_BUILD)/agg_cluster/%.odb flow/clock_hold.tcl
	$(pnr_check_tool)
	FLOW_DB=$< CLOCK_REPORT=$@ $(PNR) $(PNR_ARGS) -log $(basename $@).log flow/clock_hold.tcl > /dev/null
	@cat $@

.PHONY: pnr-clock-hold
pnr-clock-hold: $(PNR_BUILD)/agg_cluster/cts.hold.rpt $(PNR_BUILD)/agg_cluster/eco.hold.rpt

# The clock check must fail on the routed cluster against a 400 ps insertion
# limit at the slow corner, and on the routed cluster whose tree root is a
# BUFx2 (a netlist copy, on the same wires), whose next level reads a slew
# over the constraints' limit
CLOCK_BAD := tests/cases/clock_bad
CLOCK_BAD_REPORT := $(PNR_BUILD)/agg_cluster/clock_bad.rpt
CLOCK_BAD_SLEW_REPORT := $(PNR_BUILD)/agg_cluster/clock_bad_slew.rpt
CLOCK_BAD_NETLIST := $(PNR_BUILD)/agg_cluster/clock_bad.v

.PHONY: check-clock-bad
check-clock-bad: $(PNR_BUILD)/agg_cluster/$(FINAL_STAGE).odb $(PNR_BUILD)/agg_bank/$(FINAL_STAGE).odb
	$(pnr_check_tool)
	@if $(call clock_check,slow,$$(cat $(CLOCK_BAD)/max_insertion.txt),$(CLOCK_MAX_SKEW),$(CLOCK_BAD_REPORT),func); then \
	  echo "clock check passed a tree over its insertion limit"; exit 1; fi
	@while read -r pattern; do \
	  grep -q -- "$$pattern" $(CLOCK_BAD_REPORT) || { echo "clock check missed: $$pattern"; exit 1; }; \
	done < $(CLOCK_BAD)/expected.txt
	@echo "clock check failed on the tighter insertion limit"
	@read -r instance cell < $(CLOCK_BAD)/resize.txt; \
	sed -E "s/^( *)[A-Za-z0-9_]+ $$instance \(/\1$$cell $$instance (/" $(PNR_BUILD)/agg_cluster/final.v > $(CLOCK_BAD_NETLIST); \
	if cmp -s $(CLOCK_BAD_NETLIST) $(PNR_BUILD)/agg_cluster/final.v; then echo "clock check case: $$instance not found"; exit 1; fi
	@if $(call clock_check,slow,$(CLOCK_MAX_INSERTION),$(CLOCK_MAX_SKEW),$(CLOCK_BAD_SLEW_REPORT),func,CLOCK_CLUSTER_NETLIST=$(CLOCK_BAD_NETLIST)); then \
	  echo "clock check passed a tree over its slew limit"; exit 1; fi
	@while read -r pattern; do \
	  grep -q -- "$$pattern" $(CLOCK_BAD_SLEW_REPORT) || { echo "clock check missed: $$pattern"; exit 1; }; \
	done < $(CLOCK_BAD)/slew_expected.txt
	@echo "clock check failed on the slow tree root"

# GDS of the routed levels, merged by KLayout from the DEF and the cell and
# block streams. The fake SRAMs have no layout and stay empty cells.
KLAYOUT ?= klayout
CELL_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define merge_gds
	$(KLAYOUT) -zz -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd layout_def=$(PNR_BUILD)/$(1)/final.def -rd lefs='$(2)' -rd gds='$(3)' \
	  -rd top=$(1) -rd allow_empty='fake.*' -rd out=$@ \
	  -r flow/lib/merge_gds.py > $(PNR_BUILD)/$(1)/gds.log 2>&1
endef

$(PNR_BUILD)/agg_bank/final.gds: private STAMP_FILES := flow/lib/merge_gds.py $(PNR_BUILD)/agg_bank/$(FINAL_STAGE).odb.sha256
$(PNR_BUILD)/agg_bank/final.gds: private STAMP_SETTINGS := $(KLAYOUT) $(BANK_LEFS) $(CELL_GDS)
$(PNR_BUILD)/agg_bank/final.gds: $(STAMP) $(PNR_BUILD)/agg_bank/$(FINAL_STAGE).odb
	$(call stamped,$(call merge_gds,agg_bank,$(BANK_LEFS),$(CELL_GDS)))

$(PNR_BUILD)/agg_cluster/final.gds: private STAMP_FILES := flow/lib/merge_gds.py $(PNR_BUILD)/agg_cluster/$(FINAL_STAGE).odb.sha256 \
  $(PNR_BUILD)/agg_bank/final.gds.sha256 $(PNR_BUILD)/agg_bank/agg_bank_slow.lib.sha256
$(PNR_BUILD)/agg_cluster/final.gds: private STAMP_SETTINGS := $(KLAYOUT) $(CLUSTER_LEFS) $(CELL_GDS)
$(PNR_BUILD)/agg_cluster/final.gds: $(STAMP) $(PNR_BUILD)/agg_cluster/$(FINAL_STAGE).odb $(PNR_BUILD)/agg_bank/final.gds
	$(call stamped,$(call merge_gds,agg_cluster,$(CLUSTER_LEFS),$(CELL_GDS) $(PNR_BUILD)/agg_bank/final.gds))

.PHONY: pnr-gds
pnr-gds: $(PNR_BUILD)/agg_bank/final.gds $(PNR_BUILD)/agg_cluster/final.gds

# What CI runs of the layout: the bank through placement with its stage
# checks, the floorplan check, and both checks on their faulty cases. The
# cluster follows through placement with its floorplan check and the outline
# cases; CI gives it bank views from the placed bank (BANK_VIEW_SOURCE=place).
.PHONY: pnr-ci pnr-ci-cluster
pnr-ci: pnr-bank-check check-floorplan-bad check-place-bad
pnr-ci-cluster: pnr-cluster-check check-outline-bad

# Pictures of the final levels, drawn by OpenROAD, which reads DEF
OPENROAD ?= openroad

# $(1) level, $(2) LEF files, $(3) DEF
define layout_image
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(2)' IMAGE_DEF=$(3) IMAGE_PNG=$@ \
	$(OPENROAD) -no_splash -exit doc/images/layout_image.tcl > $(PNR_BUILD)/$(1)/$(notdir $(basename $@)).image.log 2>&1
endef

doc/images/agg_bank$(GRADE_SUFFIX).png: $(PNR_BUILD)/agg_bank/$(FINAL_STAGE).odb doc/images/layout_image.tcl
	$(call layout_image,agg_bank,$(BANK_LEFS),$(PNR_BUILD)/agg_bank/final.def)

doc/images/agg_cluster$(GRADE_SUFFIX).png: $(PNR_BUILD)/agg_cluster/$(FINAL_STAGE).odb doc/images/layout_image.tcl
	$(call layout_image,agg_cluster,$(CLUSTER_LEFS),$(PNR_BUILD)/agg_cluster/final.def)

.PHONY: layout-images
layout-images: doc/images/agg_bank$(GRADE_SUFFIX).png doc/images/agg_cluster$(GRADE_SUFFIX).png
