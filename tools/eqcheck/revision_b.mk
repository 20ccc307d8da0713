# Equivalence of the revision B bank netlist with the patched RTL, run as the
# revision A check is (see equivalence_bank in tools.mk), from its own folder
EQUIV_B_NETLIST ?= $(ECO_B)/agg_bank/final.v
EQUIV_B_DIR = $(ECO_B)/agg_bank/equiv

.PHONY: eco-b-equiv-bank
eco-b-equiv-bank: $(EQUIV_B_NETLIST) $(REVISION_B)/patched $(REVISION_B)/agg_bank/synth.done | $(SLOW_LIBERTY)
	rm -rf $(EQUIV_B_DIR)
	mkdir -p $(EQUIV_B_DIR)/in
	$(SYNTH) ref --top agg_bank $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out \
	  --findings $(EQUIV_B_DIR)/in/ref.findings -o $(EQUIV_B_DIR)/in/ref.v $(ECO_B_BANK_RTL) > $(EQUIV_B_DIR)/ref.log 2>&1
	@if grep -qE '^(x|z|undriven|full_case|parallel_case) ' $(EQUIV_B_DIR)/in/ref.findings; then \
	  echo "note: the reference holds x, z or undriven values, listed in $(EQUIV_B_DIR)/in/ref.findings"; fi
	python3 tools/eqcheck/drop_output.py $(EQUIV_B_NETLIST) agg_bank scan_out $(EQUIV_B_DIR)/in/net.v
	cp -r $(BUILD_DIR)/agg_bank/stages $(EQUIV_B_DIR)/in/stages
	cp -r $(REVISION_B)/agg_bank/stages $(EQUIV_B_DIR)/in/stages_b
	libs=$$(for lib in $(SLOW_LIBERTY); do printf "'%s', " "$$(realpath $$lib)"; done); \
	  sed "s|@LIBERTY@|$${libs%, }|" tools/eqcheck/agg_bank_revision_b.yaml > $(EQUIV_B_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_B_DIR))" && start=$$SECONDS && \
	  { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; } ; \
	  grep -h 'Verdict' run.log; echo "exit $$status after $$((SECONDS - start)) s"; exit $$status

# Revision B cluster against the patched top RTL, with the banks as boxes
EQUIV_B_CLUSTER_NETLIST ?= $(ECO_B)/agg_cluster/final.v
EQUIV_B_CLUSTER_DIR = $(ECO_B)/agg_cluster/equiv

.PHONY: eco-b-equiv-cluster
eco-b-equiv-cluster: $(EQUIV_B_CLUSTER_NETLIST) $(REVISION_B)/patched $(REVISION_B)/agg_cluster/synth.done | $(SLOW_LIBERTY)
	rm -rf $(EQUIV_B_CLUSTER_DIR)
	mkdir -p $(EQUIV_B_CLUSTER_DIR)/in
	$(SYNTH) ref --top agg_cluster $(addprefix --lib ,$(SLOW_LIBERTY)) --blackbox agg_bank --remove-port scan_out \
	  --findings $(EQUIV_B_CLUSTER_DIR)/in/ref.findings -o $(EQUIV_B_CLUSTER_DIR)/in/ref.v \
	  $(REVISION_B_CLUSTER_RTL) > $(EQUIV_B_CLUSTER_DIR)/ref.log 2>&1
	@if grep -qE '^(x|z|undriven|full_case|parallel_case) ' $(EQUIV_B_CLUSTER_DIR)/in/ref.findings; then \
	  echo "note: the reference holds x, z or undriven values, listed in $(EQUIV_B_CLUSTER_DIR)/in/ref.findings"; fi
	python3 tools/eqcheck/drop_output.py $(EQUIV_B_CLUSTER_NETLIST) agg_cluster scan_out $(EQUIV_B_CLUSTER_DIR)/in/net.v
	cp -r $(BUILD_DIR)/agg_cluster/stages $(EQUIV_B_CLUSTER_DIR)/in/stages
	cp -r $(REVISION_B)/agg_cluster/stages $(EQUIV_B_CLUSTER_DIR)/in/stages_b
	libs=$$(for lib in $(SLOW_LIBERTY); do printf "'%s', " "$$(realpath $$lib)"; done); \
	  sed "s|@LIBERTY@|$${libs%, }|" tools/eqcheck/agg_cluster_revision_b.yaml > $(EQUIV_B_CLUSTER_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_B_CLUSTER_DIR))" && start=$$SECONDS && \
	  { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; } ; \
	  grep -h 'Verdict' run.log; echo "exit $$status after $$((SECONDS - start)) s"; exit $$status
