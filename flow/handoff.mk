# Hand-off views of both levels and revisions, and the XOR check between revisions

HANDOFF_DIR := $(PNR_BUILD)/handoff
REVISION_B_DIR := $(PNR_BUILD)/revision_b
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func scan
PYTHON_EXE ?= python3

# Views of revision A
# The bank's come from the rules of the layout flow. The cluster's come from
# its last stage with the bank's views loaded.
$(PNR_BUILD)/agg_cluster/agg_cluster_%.lib: private STAMP_FILES := $(call LEVEL_FILES,agg_cluster,$(CLUSTER_NETLIST),$(CLUSTER_SDC),,$(BANK_VIEW_RECORDS)) \
  $(PNR_BUILD)/agg_cluster/$(FINAL_STAGE).odb.sha256 flow/lib/abstract.tcl
$(PNR_BUILD)/agg_cluster/agg_cluster_%.lib: $(STAMP) $(PNR_BUILD)/agg_cluster/$(FINAL_STAGE).odb $(BANK_VIEWS) $(PNR_LIBS)/.done
	$(call stamped,$(call pnr_run,agg_cluster,abstract_$*,flow/lib/abstract.tcl,$(CLUSTER_NETLIST),$(CLUSTER_SDC),FLOW_CORNER=$* FLOW_SOURCE=$(FINAL_STAGE)), \
	  $(if $(filter slow,$*),$(PNR_BUILD)/agg_cluster/agg_cluster.lef $(PNR_BUILD)/agg_cluster/agg_cluster.pins.txt))

$(PNR_BUILD)/agg_cluster/agg_cluster.lef $(PNR_BUILD)/agg_cluster/agg_cluster.pins.txt: $(PNR_BUILD)/agg_cluster/agg_cluster_slow.lib

# Views of revision B
# The revision B ECO writes eco.odb, eco.spef, final.def, final.gds and final.v
# under build/revision_b/LEVEL. The flow has no rule for them.
define revision_b_input
$(REVISION_B_DIR)/%/$(1):
	@echo "revision B: $$@ is missing, the revision B ECO writes it"
	@exit 1
endef
$(foreach file,eco.odb eco.spef final.gds final.v,$(eval $(call revision_b_input,$(file))))

# $(1) level, $(2) SDC
define revision_b_view
	$(pnr_check_tool)
	FLOW_LEVEL=$(1) FLOW_OUT=$(REVISION_B_DIR)/$(1) FLOW_SDC=$(2) FLOW_LIBS=$(PNR_LIBS) \
	FLOW_BLOCKS=$(REVISION_B_DIR) FLOW_THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) \
	FLOW_CORNER=$* FLOW_SOURCE=eco \
	$(PNR) $(PNR_ARGS) -log $(REVISION_B_DIR)/$(1)/abstract_$*.log flow/lib/abstract.tcl > /dev/null
endef

# $(1) level, $(2) SDC, $(3) views of the levels below
define revision_b_views
$(REVISION_B_DIR)/$(1)/$(1)_%.lib: private STAMP_FILES := $(PNR_SCRIPTS) flow/$(1)/config.tcl $(2) flow/lib/abstract.tcl \
  $(REVISION_B_DIR)/$(1)/eco.odb.sha256 $(addsuffix .sha256,$(filter %.lib,$(3)))
$(REVISION_B_DIR)/$(1)/$(1)_%.lib: $$(STAMP) $(REVISION_B_DIR)/$(1)/eco.odb $(REVISION_B_DIR)/$(1)/eco.spef $(3) $(PNR_LIBS)/.done
	$$(call stamped,$$(call revision_b_view,$(1),$(2)),$$(if $$(filter slow,$$*),$(REVISION_B_DIR)/$(1)/$(1).lef $(REVISION_B_DIR)/$(1)/$(1).pins.txt))

$(REVISION_B_DIR)/$(1)/$(1).lef $(REVISION_B_DIR)/$(1)/$(1).pins.txt: $(REVISION_B_DIR)/$(1)/$(1)_slow.lib
endef

REVISION_B_BANK_VIEWS := $(REVISION_B_DIR)/agg_bank/agg_bank.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(REVISION_B_DIR)/agg_bank/agg_bank_$(corner).lib)
$(eval $(call revision_b_views,agg_bank,$(BANK_SDC),))
$(eval $(call revision_b_views,agg_cluster,$(CLUSTER_SDC),$(REVISION_B_BANK_VIEWS)))

# Hand-off folder of one level
# The kit's extraction rules hold one RC model, so the SPEF of every corner is
# the same extraction. The SDC of a mode is the level's own, read on the final
# layout in that mode and written out again (flow/lib/handoff_sdc.tcl), so
# that it sources nothing.
# $(1) revision, $(2) level, $(3) layout folder, $(4) corner, $(5) SPEF
define handoff_corner
HANDOFF_COPIES += $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(4).lib $(HANDOFF_DIR)/$(1)/$(2)/$(2).$(4).spef
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(4).lib: $(3)/$(2)_$(4).lib
$(HANDOFF_DIR)/$(1)/$(2)/$(2).$(4).spef: $(3)/$(5)
endef

# The SDC of one mode: $(1) level, $(2) layout folder, $(3) SPEF, $(4) SDC, $(5) folder
# of the views of the levels below
define handoff_sdc
	$(pnr_check_tool)
	@mkdir -p $(@D)
	FLOW_LEVEL=$(1) FLOW_OUT=$(2) FLOW_SDC=$(4) FLOW_LIBS=$(PNR_LIBS) FLOW_BLOCKS=$(5) \
	FLOW_THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) FLOW_SOURCE=$(basename $(3)) HANDOFF_MODE=$* HANDOFF_OUT=$@ \
	$(PNR) $(PNR_ARGS) -log $(2)/handoff_sdc_$*.log flow/lib/handoff_sdc.tcl > /dev/null
	@grep -q 'create_clock -name clk_core' $@ && ! grep -q '^[[:space:]]*source[[:space:]]\|at_mean_arrival\|SIGNOFF_MODE' $@ || \
	  { echo "handoff: $@ has no clock or still needs the project's SDC helper"; rm -f $@; exit 1; }
endef

# $(1) revision, $(2) level, $(3) layout folder, $(4) netlist, $(5) SPEF, $(6) SDC,
# $(7) folder of the views of the levels below, $(8) those views
define handoff_level
HANDOFF_COPIES += $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/$(2),.gds .lef .pins.txt .v)
HANDOFF_$(1) += $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/$(2),.gds .lef .pins.txt .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib .$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds: $(3)/final.gds
$(HANDOFF_DIR)/$(1)/$(2)/$(2).lef: $(3)/$(2).lef
$(HANDOFF_DIR)/$(1)/$(2)/$(2).pins.txt: $(3)/$(2).pins.txt
$(HANDOFF_DIR)/$(1)/$(2)/$(2).v: $(3)/$(4)
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(1),$(2),$(3),$(corner),$(5))))

$(HANDOFF_DIR)/$(1)/$(2)/$(2).%.sdc: private STAMP_FILES := $(PNR_SCRIPTS) flow/$(2)/config.tcl $(6) flow/lib/handoff_sdc.tcl \
  $(3)/$(basename $(5)).odb.sha256 $(addsuffix .sha256,$(filter %.lib,$(8)))
$(HANDOFF_DIR)/$(1)/$(2)/$(2).%.sdc: $$(STAMP) $(3)/$(basename $(5)).odb $(3)/$(5) $(8) $(PNR_LIBS)/.done
	$$(call stamped,$$(call handoff_sdc,$(2),$(3),$(5),$(6),$(7)))
endef

$(eval $(call handoff_level,A,agg_bank,$(PNR_BUILD)/agg_bank,final.v,$(FINAL_STAGE).spef,$(BANK_SDC),$(PNR_BUILD),))
$(eval $(call handoff_level,A,agg_cluster,$(PNR_BUILD)/agg_cluster,final.v,$(FINAL_STAGE).spef,$(CLUSTER_SDC),$(PNR_BUILD),$(BANK_VIEWS)))
$(eval $(call handoff_level,B,agg_bank,$(REVISION_B_DIR)/agg_bank,final.v,eco.spef,$(BANK_SDC),$(REVISION_B_DIR),))
$(eval $(call handoff_level,B,agg_cluster,$(REVISION_B_DIR)/agg_cluster,final.v,eco.spef,$(CLUSTER_SDC),$(REVISION_B_DIR),$(REVISION_B_BANK_VIEWS)))

$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

# $(1) revision
define handoff_sums
	cd $(HANDOFF_DIR)/$(1) && sha256sum $(patsubst $(HANDOFF_DIR)/$(1)/%,%,$(HANDOFF_$(1))) > SHA256SUMS
	@echo "handoff: revision $(1) in $(HANDOFF_DIR)/$(1), $(words $(HANDOFF_$(1))) files"
endef

.PHONY: handoff handoff-revb
handoff: $(HANDOFF_A)
	$(call handoff_sums,A)

handoff-revb: $(HANDOFF_B)
	$(call handoff_sums,B)

# XOR of the front-end layers, revision A against revision B
# Like the own checks, it reads the present GDS files and builds none of them.
XOR_OUT := $(CHECKS_OUT)/xor
KIT_LAYERS := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

# $(1) level, $(2) reference GDS, $(3) revised GDS
xor_command = $(PYTHON_EXE) flow/checks/xor.py --level $(1) --layers $(KIT_LAYERS) --threads $(PNR_THREADS) $(2) $(3)

.PHONY: check-xor check-xor-bank check-xor-cluster check-xor-bad
check-xor-bank check-xor-cluster: check-xor-%:
	$(call run_check,$(call xor_command,agg_$*,$(PNR_BUILD)/agg_$*/final.gds,$(REVISION_B_DIR)/agg_$*/final.gds),$(XOR_OUT)/agg_$*.log,xor agg_$*)

check-xor: check-xor-bank check-xor-cluster

# The bank's final DEF with one cell moved by a site, merged to GDS as the
# flow merges the bank
XOR_BAD := tests/cases/xor_bad
XOR_BAD_DEF := $(XOR_OUT)/bad/agg_bank.def
XOR_BAD_GDS := $(XOR_OUT)/bad/agg_bank.gds

check-xor-bad:
	@mkdir -p $(XOR_OUT)/bad
	python3 $(XOR_BAD)/mutate.py $(PNR_BUILD)/agg_bank/final.def > $(XOR_BAD_DEF)
	@! cmp -s $(PNR_BUILD)/agg_bank/final.def $(XOR_BAD_DEF) || { echo "xor bad case: the mutation changed nothing"; exit 1; }
	$(KLAYOUT) -zz -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd layout_def=$(XOR_BAD_DEF) -rd lefs='$(BANK_LEFS)' -rd gds='$(CELL_GDS)' \
	  -rd top=agg_bank -rd allow_empty='fake.*' -rd out=$(XOR_BAD_GDS) \
	  -r flow/lib/merge_gds.py > $(XOR_OUT)/bad/gds.log 2>&1
	$(call expect_failure,$(call xor_command,agg_bank,$(PNR_BUILD)/agg_bank/final.gds,$(XOR_BAD_GDS)),$(XOR_OUT)/bad/agg_bank.log,$(XOR_BAD)/expected.txt,xor bad case)

# Hand-off SDC read back on the final layout against the level's own SDC, and
# the clock latency that each timing model gives at 20 ps of input slew
READBACK_OUT := $(HANDOFF_DIR)/readback
HANDOFF_SOURCE ?= $(FINAL_STAGE)

# $(1) level, $(2) mode, $(3) SDC to read, $(4) log, $(5) SDC of the level, $(6) views folder
readback_command = FLOW_LEVEL=$(1) FLOW_OUT=$(PNR_BUILD)/$(1) FLOW_SDC=$(5) FLOW_LIBS=$(PNR_LIBS) \
  FLOW_BLOCKS=$(6) FLOW_THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) FLOW_SOURCE=$(HANDOFF_SOURCE) \
  HANDOFF_MODE=$(2) HANDOFF_READ=$(3) $(PNR) $(PNR_ARGS) -log $(4) flow/lib/handoff_readback.tcl > /dev/null

# $(1) level, $(2) mode, $(3) SDC of the level
define readback_level
	@mkdir -p $(READBACK_OUT)
	$(call readback_command,$(1),$(2),$(3),$(READBACK_OUT)/$(1).$(2).own.log,$(3),$(PNR_BUILD))
	$(call readback_command,$(1),$(2),$(HANDOFF_DIR)/A/$(1)/$(1).$(2).sdc,$(READBACK_OUT)/$(1).$(2).handoff.log,$(3),$(PNR_BUILD))
	@own=$$(grep -h '^readback ' $(READBACK_OUT)/$(1).$(2).own.log); \
	written=$$(grep -h '^readback ' $(READBACK_OUT)/$(1).$(2).handoff.log); \
	echo "$$own"; echo "$$written"; \
	if [ -z "$$own" ] || [ -z "$$written" ]; then echo "readback $(1) $(2): FAIL, a session gave no slack"; exit 1; fi; \
	if [ "$${own#*: }" != "$${written#*: }" ]; then echo "readback $(1) $(2): FAIL, the hand-off SDC times the layout differently"; exit 1; fi; \
	echo "readback $(1) $(2): PASS"
endef

.PHONY: handoff-readback
handoff-readback: $(HANDOFF_A)
	$(pnr_check_tool)
	$(call readback_level,agg_bank,func,$(BANK_SDC))
	$(call readback_level,agg_cluster,func,$(CLUSTER_SDC))
	$(call readback_level,agg_cluster,scan,$(CLUSTER_SDC))
	@python3 flow/checks/model_latency.py --pin clk_core $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/A/agg_bank/agg_bank_$(corner).lib) \
	  > $(READBACK_OUT)/latency.agg_bank.rpt; status=$$?; cat $(READBACK_OUT)/latency.agg_bank.rpt; exit $$status
	@python3 flow/checks/model_latency.py --pin clk_core --pin clk_reg $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/A/agg_cluster/agg_cluster_$(corner).lib) \
	  > $(READBACK_OUT)/latency.agg_cluster.rpt; status=$$?; cat $(READBACK_OUT)/latency.agg_cluster.rpt; exit $$status
