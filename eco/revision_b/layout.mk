# Revision B: metal-only ECO of the routed revision A layouts, from the last
# stage of each level (recover.odb and recover.spef)
#
# A level runs a mapping stage (patch.tcl and mapping.rpt) and a rewire stage
# (eco.odb, final.def, final.v, eco.spef) under build/revision_b/LEVEL/,
# then its GDS through the revision A merge. The bank's views for the cluster
# and the XOR against revision A are in flow/handoff.mk. The cluster reads the
# revision B bank's views, since FLOW_BLOCKS is build/revision_b.

ECO_B := $(PNR_BUILD)/revision_b
ECO_A := $(PNR_BUILD)
ECO_B_SCRIPTS := eco/revision_b/common.tcl eco/revision_b/report.tcl $(PNR_LIBS)/.done
ECO_B_FILES = $(call LEVEL_FILES,$(1),$(2),$(3)) eco/revision_b/common.tcl eco/revision_b/report.tcl

# eco_b_run: $(1) level, $(2) run name, $(3) script, $(4) netlist, $(5) SDC,
# $(6) more settings. Revision A's files of the level are read from
# build/LEVEL, and block views from FLOW_BLOCKS. ECO_A is fixed here because
# the GDS rules below set PNR_BUILD for their prerequisites too.
define eco_b_run
	$(pnr_check_tool)
	@mkdir -p $(ECO_B)/$(1)
	FLOW_LEVEL=$(1) FLOW_OUT=$(ECO_B)/$(1) FLOW_NETLIST=$(4) FLOW_SDC=$(5) \
	FLOW_LIBS=$(PNR_LIBS) FLOW_BLOCKS=$(ECO_B) FLOW_THREADS=$(PNR_THREADS) \
	FLOW_HOME=$(FLOW_HOME) ECO_REV_A=$(ECO_A)/$(1) $(6) \
	/usr/bin/time -a -o $(ECO_B)/$(1)/runs.txt -f '$(2) %e s %M kB exit %x' \
	$(PNR) $(PNR_ARGS) -log $(ECO_B)/$(1)/$(2).log $(3) > /dev/null
endef

# Bank
$(ECO_B)/agg_bank/patch.tcl: private STAMP_FILES := $(call ECO_B_FILES,agg_bank,$(BANK_NETLIST),$(BANK_SDC)) eco/revision_b/bank.tcl \
  $(ECO_A)/agg_bank/$(FINAL_STAGE).odb.sha256
$(ECO_B)/agg_bank/patch.tcl: $(STAMP) $(PNR_BUILD)/agg_bank/$(FINAL_STAGE).odb $(ECO_B_SCRIPTS)
	$(call stamped,$(call eco_b_run,agg_bank,map,eco/revision_b/bank.tcl,$(BANK_NETLIST),$(BANK_SDC)))

$(ECO_B)/agg_bank/eco.odb: private STAMP_FILES := $(call ECO_B_FILES,agg_bank,$(BANK_NETLIST),$(BANK_SDC)) eco/revision_b/rewire.tcl \
  $(ECO_B)/agg_bank/patch.tcl.sha256 $(ECO_A)/agg_bank/$(FINAL_STAGE).odb.sha256
$(ECO_B)/agg_bank/eco.odb: $(STAMP) $(ECO_B)/agg_bank/patch.tcl $(ECO_B_SCRIPTS)
	$(call stamped,$(call eco_b_run,agg_bank,rewire,eco/revision_b/rewire.tcl,$(BANK_NETLIST),$(BANK_SDC)),$(addprefix $(ECO_B)/agg_bank/,eco.spef final.def final.v))

$(ECO_B)/agg_bank/eco.spef $(ECO_B)/agg_bank/final.v: $(ECO_B)/agg_bank/eco.odb ;

# GDS through the revision A merge, with the revision B DEF
$(ECO_B)/%/final.gds: PNR_BUILD := $(ECO_B)
$(ECO_B)/agg_bank/final.gds: private STAMP_FILES := flow/lib/merge_gds.py $(ECO_B)/agg_bank/eco.odb.sha256
$(ECO_B)/agg_bank/final.gds: private STAMP_SETTINGS := $(KLAYOUT) $(BANK_LEFS) $(CELL_GDS)
$(ECO_B)/agg_bank/final.gds: $(STAMP) $(ECO_B)/agg_bank/eco.odb
	$(call stamped,$(call merge_gds,agg_bank,$(BANK_LEFS),$(CELL_GDS)))

# Cluster
ECO_B_BANK_RECORDS = $(foreach corner,$(HANDOFF_CORNERS),$(ECO_B)/agg_bank/agg_bank_$(corner).lib.sha256)

$(ECO_B)/agg_cluster/patch.tcl: private STAMP_FILES := $(call ECO_B_FILES,agg_cluster,$(CLUSTER_NETLIST),$(CLUSTER_SDC)) eco/revision_b/cluster.tcl \
  $(ECO_A)/agg_cluster/$(FINAL_STAGE).odb.sha256 $(ECO_B_BANK_RECORDS)
$(ECO_B)/agg_cluster/patch.tcl: $(STAMP) $(PNR_BUILD)/agg_cluster/$(FINAL_STAGE).odb $(ECO_B_SCRIPTS) $(REVISION_B_BANK_VIEWS)
	$(call stamped,$(call eco_b_run,agg_cluster,map,eco/revision_b/cluster.tcl,$(CLUSTER_NETLIST),$(CLUSTER_SDC)))

$(ECO_B)/agg_cluster/eco.odb: private STAMP_FILES := $(call ECO_B_FILES,agg_cluster,$(CLUSTER_NETLIST),$(CLUSTER_SDC)) eco/revision_b/rewire.tcl \
  $(ECO_B)/agg_cluster/patch.tcl.sha256 $(ECO_A)/agg_cluster/$(FINAL_STAGE).odb.sha256 $(ECO_B_BANK_RECORDS)
$(ECO_B)/agg_cluster/eco.odb: $(STAMP) $(ECO_B)/agg_cluster/patch.tcl $(ECO_B_SCRIPTS)
	$(call stamped,$(call eco_b_run,agg_cluster,rewire,eco/revision_b/rewire.tcl,$(CLUSTER_NETLIST),$(CLUSTER_SDC)), \
	  $(addprefix $(ECO_B)/agg_cluster/,eco.spef final.def final.v))

$(ECO_B)/agg_cluster/eco.spef $(ECO_B)/agg_cluster/final.v: $(ECO_B)/agg_cluster/eco.odb ;

# The cluster's stream takes the revision B bank's LEF and GDS
ECO_B_CLUSTER_LEFS := $(CELL_LEFS) $(PLATFORM_LEF)/fakeregfile_64x64.lef $(ECO_B)/agg_bank/agg_bank.lef
$(ECO_B)/agg_cluster/final.gds: private STAMP_FILES := flow/lib/merge_gds.py $(ECO_B)/agg_cluster/eco.odb.sha256 \
  $(ECO_B)/agg_bank/final.gds.sha256 $(ECO_B)/agg_bank/agg_bank_slow.lib.sha256
$(ECO_B)/agg_cluster/final.gds: private STAMP_SETTINGS := $(KLAYOUT) $(ECO_B_CLUSTER_LEFS) $(CELL_GDS)
$(ECO_B)/agg_cluster/final.gds: $(STAMP) $(ECO_B)/agg_cluster/eco.odb $(ECO_B)/agg_bank/final.gds $(ECO_B)/agg_bank/agg_bank.lef
	$(call stamped,$(call merge_gds,agg_cluster,$(ECO_B_CLUSTER_LEFS),$(CELL_GDS) $(ECO_B)/agg_bank/final.gds))

ECO_B_BANK_RTL = $(REVISION_B_BANK_RTL)

-include $(REVISION_B_EQUIVALENCE)

.PHONY: eco-b-bank-map eco-b-bank eco-b-bank-views eco-b-gds eco-b-cluster-map eco-b-cluster eco-b-cluster-gds
eco-b-bank-map: $(ECO_B)/agg_bank/patch.tcl
eco-b-bank: $(ECO_B)/agg_bank/eco.odb
eco-b-bank-views: $(REVISION_B_BANK_VIEWS)
eco-b-gds: $(ECO_B)/agg_bank/final.gds
eco-b-cluster-map: $(ECO_B)/agg_cluster/patch.tcl
eco-b-cluster: $(ECO_B)/agg_cluster/eco.odb
eco-b-cluster-gds: $(ECO_B)/agg_cluster/final.gds
