# Tools: SYNTH = gatesyn (synthesis), PNR = laypnr (layout), SIM = poppy (simulation), EQUIV = eqcheck (equivalence)
export SYNTH := gatesyn
export PNR := laypnr
export SIM := poppy
export EQUIV := eqcheck

# Layout
PNR_VERSION = $(shell $(PNR) -version 2>/dev/null)

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS ?= 4
SYNTH_VERSION = $(shell $(SYNTH) --version)

# DFFHQx4 and DFFLQx4 have no scan twin, so flops must map to DFFHQN*, which the flow
# swaps to SDFH*. Scan flops come only from that swap, and the xp cells are barred as in
# the layout flow.
SYNTH_DONT_USE := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# What a synthesis result depends on besides its sources
SYNTH_SETTINGS = $(SYNTH_VERSION) $(SYNTH_DONT_USE) $(notdir $(SLOW_LIBERTY)) period=$(CLK_CORE_PERIOD)

# synthesize(top, folder, sources, sdc, black boxes, parameters)
define synthesize
	@mkdir -p $(2)
	@rm -rf $(2)/stages
	@echo "synthesis of $(1) $(6) in $(2)"
	@SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_RTL='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_PARAMETERS='$(6)' \
	SYNTH_LIBERTY='$(SLOW_LIBERTY)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 || { tail -n 40 $(2)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(2)/synth.log || true
	@if cmp -s $(2)/synth.v.new $(2)/synth.v; then rm $(2)/synth.v.new; else mv $(2)/synth.v.new $(2)/synth.v; fi
endef

# Equivalence
# eqcheck refuses paths through links and inputs in its working folder, so it runs in
# the real folder with its inputs one level down. The scan outputs come off both sides
# and scan_en is held at 0, so a stitched netlist compares in functional mode.
EQUIV_NETLIST ?= $(BANK_NETLIST)
EQUIV_DIR = $(BUILD_DIR)/agg_bank/equiv

define equivalence_bank
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top agg_bank $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(BANK_RTL) > $(EQUIV_DIR)/ref.log 2>&1
	@if grep -qE '^(x|z|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings; then \
	  echo "note: the reference holds x, z or undriven values, listed in $(EQUIV_DIR)/in/ref.findings"; fi
	python3 tools/eqcheck/drop_output.py $(EQUIV_NETLIST) agg_bank scan_out $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD_DIR)/agg_bank/stages $(EQUIV_DIR)/in/stages
	libs=$$(for lib in $(SLOW_LIBERTY); do printf "'%s', " "$$(realpath $$lib)"; done); \
	  sed "s|@LIBERTY@|$${libs%, }|" tools/eqcheck/agg_bank.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && start=$$SECONDS && \
	  { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; } ; \
	  grep -h 'Verdict' run.log; echo "exit $$status after $$((SECONDS - start)) s"; exit $$status
endef

# Equivalence of revision B, included by the revision B layout rules once their
# folders are set
REVISION_B_EQUIVALENCE := tools/eqcheck/revision_b.mk
