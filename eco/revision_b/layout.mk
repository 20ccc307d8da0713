# Revision B: metal-only ECO of the routed revision A layouts
#
# A level runs a mapping stage (patch.tcl and mapping.rpt) and a rewire stage
# (eco.odb, final.def, final.v, eco.spef) under build/revision_b/LEVEL/,
# then its GDS through the revision A merge. The bank's views for the cluster
# and the XOR against revision A are in flow/handoff.mk. Only the bank is
# mapped so far.

ECO_B := $(PNR_BUILD)/revision_b
ECO_B_SCRIPTS := eco/revision_b/common.tcl eco/revision_b/report.tcl flow/lib/setup.tcl $(PNR_LIBS)/.done

# eco_b_run: $(1) level, $(2) run name, $(3) script, $(4) netlist, $(5) SDC,
# $(6) more settings. Revision A's files of the level are read from
# build/LEVEL, and block views from FLOW_BLOCKS.
define eco_b_run
	$(pnr_check_tool)
	@mkdir -p $(ECO_B)/$(1)
	FLOW_LEVEL=$(1) FLOW_OUT=$(ECO_B)/$(1) FLOW_NETLIST=$(4) FLOW_SDC=$(5) \
	FLOW_LIBS=$(PNR_LIBS) FLOW_BLOCKS=$(ECO_B) FLOW_THREADS=$(PNR_THREADS) \
	FLOW_HOME=$(FLOW_HOME) ECO_REV_A=$(PNR_BUILD)/$(1) $(6) \
	/usr/bin/time -a -o $(ECO_B)/$(1)/runs.txt -f '$(2) %e s %M kB exit %x' \
	$(PNR) $(PNR_ARGS) -log $(ECO_B)/$(1)/$(2).log $(3) > /dev/null
endef

# Bank
$(ECO_B)/agg_bank/patch.tcl: $(PNR_BUILD)/agg_bank/eco.odb eco/revision_b/bank.tcl $(ECO_B_SCRIPTS)
	$(call eco_b_run,agg_bank,map,eco/revision_b/bank.tcl,$(BANK_NETLIST),$(BANK_SDC))

$(ECO_B)/agg_bank/eco.odb: $(ECO_B)/agg_bank/patch.tcl eco/revision_b/rewire.tcl $(ECO_B_SCRIPTS)
	$(call eco_b_run,agg_bank,rewire,eco/revision_b/rewire.tcl,$(BANK_NETLIST),$(BANK_SDC))

$(ECO_B)/agg_bank/eco.spef $(ECO_B)/agg_bank/final.v: $(ECO_B)/agg_bank/eco.odb ;

# GDS through the revision A merge, with the revision B DEF
$(ECO_B)/%/final.gds: PNR_BUILD := $(ECO_B)
$(ECO_B)/agg_bank/final.gds: $(ECO_B)/agg_bank/eco.odb flow/lib/merge_gds.py
	$(call merge_gds,agg_bank,$(BANK_LEFS),$(CELL_GDS))

ECO_B_BANK_RTL = $(REVISION_B_BANK_RTL)

-include tools/eqcheck/revision_b.mk

.PHONY: eco-b-bank-map eco-b-bank eco-b-bank-views eco-b-gds
eco-b-bank-map: $(ECO_B)/agg_bank/patch.tcl
eco-b-bank: $(ECO_B)/agg_bank/eco.odb
eco-b-bank-views: $(REVISION_B_BANK_VIEWS)
eco-b-gds: $(ECO_B)/agg_bank/final.gds
