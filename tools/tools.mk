# TOOL COMMANDS
# Every tool run is pinned to four threads, since the machine is shared.
THREADS = 4

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

PNR = laypnr -exit -no_splash -threads $(THREADS)

SIM = poppy sim

# Runs in the real build folder, with the job file one level below it
EQUIV = eqcheck --config

# EQUIVALENCE OF THE PLACED NETLIST
# Scan is held off and the scan outputs leave both sides; the synthesis stages give the register pairs.
equiv-place: $(PNR_DIR)/2_place.odb $(SYNTH_NETLIST)
	tools/equiv_place.sh $(BUILD) $(PNR_DIR)/2_place.v $(RTL_FILES)

# RESET X CHECK
# Four-state run of NETLIST through reset; no control output may be X or Z afterwards.
NETLIST ?= $(BUILD)/pnr/2_place.v
XCHECK_DIR ?= $(BUILD)/xcheck/$(basename $(notdir $(NETLIST)))
XCHECK_SELFTEST = $(BUILD)/xcheck/selftest

.PHONY: xcheck xcheck-selftest
xcheck:
	SIM="$(SIM)" XCHECK_DIR=$(XCHECK_DIR) tools/xcheck.sh $(NETLIST)

# The copy's s_axil_bvalid flop has no reset: the check must exit 1 and name that output.
xcheck-selftest:
	@mkdir -p $(XCHECK_SELFTEST)
	@python3 scripts/netlist_fault.py $(NETLIST) $(XCHECK_SELFTEST)/reset-off.v reset-off --port s_axil_bvalid
	@status=0; SIM="$(SIM)" XCHECK_DIR=$(XCHECK_SELFTEST)/run tools/xcheck.sh $(XCHECK_SELFTEST)/reset-off.v \
	    > $(XCHECK_SELFTEST)/reset-off.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^s_axil_bvalid unknown' $(XCHECK_SELFTEST)/reset-off.log; then \
	    echo "xcheck-selftest: PASS, the check rejected the copy: $$(grep -m 1 '^s_axil_bvalid unknown' $(XCHECK_SELFTEST)/reset-off.log)"; \
	else \
	    echo "xcheck-selftest: FAIL, the check ended with $$status on the copy, not 1 naming s_axil_bvalid"; exit 1; \
	fi

# TESTBENCH IN THE FOUR-STATE SIMULATOR
# BENCH_SOURCES=DIR runs the bench of a patched copy from inside it, with the runs of its design.json
BENCH_SOURCES ?=
BENCH_SIM_DIR ?= $(BUILD)/bench_sim

.PHONY: bench-sim
bench-sim:
	BENCH_SOURCES=$(BENCH_SOURCES) BENCH_SIM_DIR=$(BENCH_SIM_DIR) tools/bench_sim.sh

# EQUIVALENCE OF THE ROUTED NETLIST
# The RTL against the placed netlist, then the placed netlist against the routed one
equiv-final: $(PNR_DIR)/final.v $(SYNTH_NETLIST)
	tools/equiv_final.sh $(BUILD) $(PNR_DIR)/2_place.v $(PNR_DIR)/final.v $(RTL_FILES)

# EQUIVALENCE OF THE ECO
# The patched RTL against its synthesis, then that netlist against the ECO's routed netlist. ECO_EQUIV_DIR
# names another ECO folder, such as a release made by the metal-only stage.
ECO_EQUIV_DIR ?= $(BUILD)/eco

.PHONY: eco-equiv
eco-equiv: $(ECO_EQUIV_DIR)/pnr/final.v $(ECO_EQUIV_DIR)/synth/siaya_cr.v
	tools/equiv_eco.sh $(ECO_EQUIV_DIR) $(ECO_EQUIV_DIR)/pnr/final.v
