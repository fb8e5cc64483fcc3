SHELL = bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
TECH_DIR = $(BUILD)/tech
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/siaya_cr.v
PNR_DIR ?= $(BUILD)/pnr
STAMPS = $(BUILD)/stamps

FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
SIGNOFF_CONFIG = signoff/siaya_cr.toml
SIGNOFF = signoff

MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
         RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# The sources and their order come from design.json, which sign-off reads too
ifndef RTL_FILES
    RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

CELL_LISTS = $(TECH_DIR)/logic_cells.txt $(TECH_DIR)/clock_cells.txt
TECH_OUTPUTS = $(CELL_LISTS) $(TECH_DIR)/dont_use.txt $(TECH_DIR)/router_dont_use.txt \
    $(TECH_DIR)/layer_rc.tcl $(TECH_DIR)/margins.tcl

# The layout stages read the functional constraints, with scan paths left timed (see the SDC)
FLOW_SDC = $(FUNC_SDC)

include tools/tools.mk
-include flow/flow.mk
-include flow/eco.mk
-include flow/release_1_6.mk

.PHONY: all tech synth equiv equiv-place check-cells check-cells-selftest early lock-design-bench vectors test ci FORCE
all: synth check-cells

# CONTENT STAMPS
# A stamp holds the digest of its step's inputs and is rewritten only when that digest changes, so a step
# reruns when the content of an input changes, not its date.
tech_INPUTS = flow/tech_setup.tcl \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
synth_INPUTS = $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(TECH_DIR)/dont_use.txt $(TECH_DIR)/layer_rc.tcl

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.sha: $(TECH_DIR)/dont_use.txt $(TECH_DIR)/layer_rc.tcl

# TECHNOLOGY SET-UP
tech: $(TECH_OUTPUTS)

$(TECH_OUTPUTS) &: $(STAMPS)/tech.sha
	tclsh flow/tech_setup.tcl $(TECH_DIR)

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@test -n "$(strip $(RTL_FILES))" || { echo "no RTL files: design.json could not be read"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(TECH_DIR) $(FUNC_SDC) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# The job file that synthesis writes names its inputs from the real build folder
equiv: $(SYNTH_NETLIST)
	cd $(realpath $(BUILD)) && $(EQUIV) $(notdir $(SYNTH_DIR))/equiv.yaml

# CELL CHECK
# Later stages add their netlists to CHECK_NETLISTS
CHECK_NETLISTS += $(SYNTH_NETLIST)

check-cells: $(CHECK_NETLISTS) $(CELL_LISTS)
	@for netlist in $(CHECK_NETLISTS); do \
	    tclsh scripts/check_cells.tcl $$netlist $(CELL_LISTS) $(MACROS); \
	done

# The check must reject this netlist with exit 1. A pass, or a check that could not run, fails the target.
BAD_NETLIST = tests/cases/outside_cell/netlist.v

check-cells-selftest: $(CELL_LISTS)
	@status=0; tclsh scripts/check_cells.tcl $(BAD_NETLIST) $(CELL_LISTS) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	    echo "check-cells-selftest: PASS, the check rejected $(BAD_NETLIST)"; \
	else \
	    echo "check-cells-selftest: FAIL, the check ended with $$status on $(BAD_NETLIST), not 1"; exit 1; \
	fi

# SIGN-OFF
# The early run takes the placed DEF once the flow has written it, else the synthesized netlist.
PLACED_DEF ?= $(BUILD)/pnr/2_place.def
EARLY_INPUT = $(if $(wildcard $(PLACED_DEF)),$(PLACED_DEF),$(SYNTH_NETLIST))

early: $(EARLY_INPUT)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(EARLY_INPUT)

lock-design-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench

# VERIFICATION
vectors:
	python3 model/gen_cases.py

test:
	python3 -m pytest -q model
	bash tb/run.sh

# Every step of the CI, each judged on its own, with a count at the end
ci:
	bash scripts/ci.sh

# The current RTL beside release 1.1 (commit 8525cf3) in every bench run of design.json, compared at every
# output after each clock edge
.PHONY: lockstep lockstep-selftest
lockstep:
	LOCKSTEP_DIR=$(BUILD)/lockstep scripts/lockstep.sh

# A copy with core_ready tied high in cr_regs, which the bench accepts, must fail the lockstep in the resets run
lockstep-selftest:
	scripts/lockstep_selftest.sh

# RELEASE EQUIVALENCE
# Each RTL file changed since release 1.1 against its 1.1 version, by the method that
# tests/cases/equiv_release/modules.txt gives it. Output goes to EQUIV_RELEASE_DIR.
.PHONY: equiv-release equiv-release-selftest
equiv-release:
	scripts/equiv_release.sh

# Copies of rtl/ with cr_rotator, cr_loop, est_accum and cr_lock each broken in one bit. Each must be rejected
# by name.
equiv-release-selftest:
	scripts/equiv_release_selftest.sh

# SCAN SHIFT
# Shifts a pattern through every chain of NETLIST in Icarus. The lengths come from tracing SCD pins and
# must agree with the flow's chain report where the netlist's folder has one.
NETLIST ?= $(BUILD)/pnr/2_place.v
SCAN_REPORT ?= $(wildcard $(dir $(NETLIST))reports/scan_chains.rpt)
SCAN_SHIFT_DIR ?= $(BUILD)/scan_shift/$(basename $(notdir $(NETLIST)))

.PHONY: scan-shift scan-shift-selftest
scan-shift:
	SCAN_SHIFT_DIR=$(SCAN_SHIFT_DIR) scripts/scan_shift.sh $(NETLIST) $(SCAN_REPORT)

# Faulty copies of NETLIST: two links swapped, one SCD tied low, one SCE tied low. Each must be rejected.
scan-shift-selftest:
	scripts/scan_shift_selftest.sh $(NETLIST) $(SCAN_REPORT)

# HAND-OFF VIEWS
# Every view of the routed block for the chip top, made from final.odb and final.gds alone. Each corner's
# Liberty and each mode's SDC is written in a session of its own (flow/handoff.tcl).
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_SCRIPTS = flow/common.tcl flow/handoff.tcl
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/siaya_cr_$(corner).spef)
HANDOFF_PHYSICAL = $(HANDOFF_DIR)/siaya_cr.lef $(HANDOFF_DIR)/siaya_cr.v $(HANDOFF_DIR)/siaya_cr_pg.v
HANDOFF_VIEWS = $(HANDOFF_DIR)/siaya_cr.gds $(HANDOFF_PHYSICAL) $(HANDOFF_SPEF) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/siaya_cr_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/siaya_cr_$(mode).sdc) \
  $(HANDOFF_DIR)/logic_cells.txt $(HANDOFF_DIR)/clock_cells.txt $(HANDOFF_DIR)/siaya_cr_spares.txt

# Runs one session of flow/handoff.tcl into its log, in the layout tool or the tool given third, and shows
# the log's end when it fails
define run_handoff
	@mkdir -p $(HANDOFF_DIR)/sessions
	@start=$$(date +%s); status=0; \
	$(PNR_ENV) $(2) HANDOFF_VIEW=$(1) HANDOFF_DIR=$(HANDOFF_DIR) $(or $(3),$(PNR)) flow/handoff.tcl \
	  > $(HANDOFF_DIR)/sessions/$(1).log 2>&1 || status=$$?; \
	echo "handoff $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -n 20 $(HANDOFF_DIR)/sessions/$(1).log; exit 1; fi
endef

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@scripts/handoff_views.sh $(HANDOFF_VIEWS)

$(PNR_DIR)/final.odb: $(PNR_DIR)/6_final.odb

$(HANDOFF_PHYSICAL) &: $(PNR_DIR)/final.odb $(HANDOFF_SCRIPTS)
	$(call run_handoff,physical)

# Parasitics come from the DEF in OpenROAD, the extraction that sign-off runs
$(HANDOFF_SPEF) &: $(PNR_DIR)/final.def $(HANDOFF_SCRIPTS)
	$(call run_handoff,parasitics,,$(OPENROAD))

$(HANDOFF_DIR)/siaya_cr_%.lib: $(HANDOFF_DIR)/siaya_cr_%.spef $(PNR_DIR)/final.odb $(FUNC_SDC) $(HANDOFF_SCRIPTS)
	$(call run_handoff,$*,FLOW_SDC=$(FUNC_SDC))

$(HANDOFF_DIR)/siaya_cr_%.sdc: constraints/%.sdc $(HANDOFF_SPEF) $(PNR_DIR)/final.odb $(HANDOFF_SCRIPTS)
	$(call run_handoff,$*,FLOW_SDC=$<)

# final.gds already holds the kit's cell and SRAM layouts (scripts/merge_gds.py)
$(HANDOFF_DIR)/siaya_cr.gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Spare cells for a metal-only ECO at the chip: instance, cell, origin, orientation, cluster, clock. After an
# ECO, SPARE_LIST names scripts/spare_use.py, which adds whether the ECO took each spare.
SPARE_LIST ?= python3 scripts/spare_list.py

$(HANDOFF_DIR)/siaya_cr_spares.txt: $(PNR_DIR)/final.def scripts/spare_list.py
	@mkdir -p $(@D)
	$(SPARE_LIST) $< --out $@

$(HANDOFF_DIR)/%_cells.txt: $(TECH_DIR)/%_cells.txt
	@mkdir -p $(@D)
	cp $< $@

# HAND-OFF CHECKS
# Each view read once as the chip top reads it: the LEF and GDS in a top floorplan, the Liberty in a timing
# run of a top against the flat block, each SDC in a session that lacks the files of this machine.
HANDOFF_CHECK_DIR = $(BUILD)/handoff_check
OPENROAD = openroad -no_init -no_splash -exit
HANDOFF_CHECK_ENV = $(PNR_ENV) PNR="$(PNR)" OPENROAD="$(OPENROAD)" PYTHON="$(PYTHON)" KLAYOUT_PYTHON="$(KLAYOUT_PYTHON)" \
  LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map HANDOFF_LAYOUT=$(PNR_DIR)/final.odb FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
  HANDOFF_VIEWS="$(notdir $(HANDOFF_VIEWS))"

# Port arcs and pin capacitance of the hand-off Liberty against release 1.1's, by port group and corner,
# for the integration notes
.PHONY: lib-arcs
lib-arcs: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/siaya_cr_$(corner).lib)
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "== $$corner"; \
	    python3 scripts/lib_arcs.py compare tests/cases/lib_arcs/siaya_cr_1_1_$$corner.txt $(HANDOFF_DIR)/siaya_cr_$$corner.lib || exit 1; \
	done

.PHONY: handoff-check handoff-check-selftest
handoff-check: handoff
	@$(HANDOFF_CHECK_ENV) scripts/handoff_check.sh $(HANDOFF_DIR) $(HANDOFF_CHECK_DIR)

# Each check must reject a faulty copy of the views, made for it, with exit 1 and its own finding
handoff-check-selftest: handoff
	@$(HANDOFF_CHECK_ENV) scripts/handoff_selftest.sh $(HANDOFF_DIR) $(HANDOFF_CHECK_DIR)

# Every release must keep the outline, signal pins and TopMetal1 supply straps of release 1.1, shape by shape
HANDOFF_LEF ?= $(HANDOFF_DIR)/siaya_cr.lef
LEF_PINS_LIST = tests/cases/lef_pins/siaya_cr_1_1.txt
LEF_PINS_DIR ?= $(BUILD)/lef_pins

.PHONY: lef-pins lef-pins-selftest
lef-pins: $(HANDOFF_LEF)
	@python3 scripts/lef_pins.py check $(LEF_PINS_LIST) $(HANDOFF_LEF)

# A copy of the LEF with its first signal pin moved one track must be rejected, the LEF itself accepted
lef-pins-selftest: $(HANDOFF_LEF)
	@scripts/lef_pins_selftest.sh $(LEF_PINS_LIST) $(HANDOFF_LEF) $(LEF_PINS_DIR)

# LAYOUT MEASUREMENTS
# Idle standard-cell power against the sustained workload (at most 15%), from gate-level runs of the bench on
# POWER_NETLIST with POWER_LAYOUT; POWER_SPEF when given (nominal extraction, as make stage-margins leaves in
# build/stage_margins/final_nominal.spef), else placement estimates, and the figure is then an estimate.
POWER_NETLIST ?= $(PNR_DIR)/final.v
POWER_LAYOUT ?= $(PNR_DIR)/final.def
POWER_SPEF ?=
POWER_BENCH ?= tb/siaya_cr_tb.sv
POWER_DIR ?= $(BUILD)/power

# Endpoints that meet a stage's setup margin at placement, clock tree or global route must meet setup
# after extraction of the final layout. The stages are timed from their databases in the router.
STAGE_DATABASES ?= $(PNR_DIR)/2_place.odb $(PNR_DIR)/3_cts.odb $(PNR_DIR)/4_groute.odb
FINAL_DEF ?= $(PNR_DIR)/final.def

# The 500 worst setup paths of the routed layout on global-route estimates against extraction (mean error
# within 3%, each within 10%); rc-fit then writes per-layer R and C factors from the same runs.
ROUTED_DATABASE ?= $(PNR_DIR)/final.odb
ROUTED_DEF ?= $(PNR_DIR)/final.def

# Cells, area and workload power of the final layout by class and by unit, with each unit's worst setup slack.
# It reads the workload activity of the last idle-power run and the extraction of the last stage-margins run.
BREAKDOWN_DIR = $(BUILD)/breakdown

.PHONY: idle-power idle-power-selftest stage-margins rc-correlation rc-fit breakdown
idle-power:
	$(PNR_ENV) POWER_DIR=$(POWER_DIR) POWER_BENCH=$(POWER_BENCH) scripts/idle_power.sh $(POWER_NETLIST) $(POWER_LAYOUT) $(POWER_SPEF)

# The check must reject the same run with its idle and workload windows swapped
idle-power-selftest:
	$(PNR_ENV) POWER_DIR=$(POWER_DIR) POWER_BENCH=$(POWER_BENCH) scripts/idle_power_selftest.sh $(POWER_NETLIST) $(POWER_LAYOUT) $(POWER_SPEF)

breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	$(PNR_ENV) BREAKDOWN_DEF=$(POWER_LAYOUT) BREAKDOWN_SPEF_TYP=$(BUILD)/stage_margins/final_nominal.spef \
	  BREAKDOWN_SPEF_SLOW=$(BUILD)/stage_margins/final.spef BREAKDOWN_SAIF=$(POWER_DIR)/workload.saif \
	  BREAKDOWN_SCOPE=siaya_cr_power/bench/dut BREAKDOWN_OUT=$(BREAKDOWN_DIR)/instances.tsv \
	  $(OPENROAD) scripts/breakdown.tcl > $(BREAKDOWN_DIR)/breakdown.log 2>&1 || { tail -n 5 $(BREAKDOWN_DIR)/breakdown.log; exit 1; }
	python3 scripts/breakdown.py $(BREAKDOWN_DIR)/instances.tsv | tee $(BREAKDOWN_DIR)/breakdown.txt

stage-margins:
	$(PNR_ENV) $(PYTHON) scripts/stage_margins.py --router "$(PNR)" --margins $(TECH_DIR)/margins.tcl --out $(BUILD)/stage_margins \
	  $(STAGE_DATABASES) $(FINAL_DEF)

rc-correlation:
	$(PNR_ENV) $(PYTHON) scripts/rc_correlation.py --router "$(PNR)" --out $(BUILD)/rc_correlation $(ROUTED_DATABASE) $(ROUTED_DEF)

rc-fit:
	$(PYTHON) scripts/rc_fit.py --layer-rc $(TECH_DIR)/layer_rc.tcl --dir $(BUILD)/rc_correlation --def $(ROUTED_DEF)

# Nets across the macro rows by gap, at global route and after detailed route, from the correlation's
# outputs. It fails where a net of the 500 worst paths is routed globally more than 200 um longer than in
# detail. The self-test gives it a copy of the global routes with one such net lengthened.
GAP_DIR = $(BUILD)/gap_crossings
.PHONY: gap-crossings gap-crossings-selftest
gap-crossings:
	@mkdir -p $(GAP_DIR)
	$(PNR_ENV) LAYOUT=$(ROUTED_DATABASE) OUT=$(GAP_DIR)/grid.txt $(PNR) scripts/gap_grid.tcl > $(GAP_DIR)/grid.log 2>&1 || \
	  { tail -n 5 $(GAP_DIR)/grid.log; exit 1; }
	$(PYTHON) scripts/gap_crossings.py --grid $(GAP_DIR)/grid.txt --segments $(BUILD)/rc_correlation/segments.txt \
	  --paths $(BUILD)/rc_correlation/paths.tsv --def $(ROUTED_DEF) --out $(GAP_DIR)/detours.tsv --fail-on-worst \
	  | tee $(GAP_DIR)/gaps.txt

gap-crossings-selftest:
	scripts/gap_crossings_selftest.sh $(GAP_DIR) $(BUILD)/rc_correlation $(ROUTED_DEF)

# SPARE REACH
# Every logic cell must have a spare of each kind within the plan's reach (doc/plan.rst, Spare cells). CI
# measures the placed design with SPARE_DEF=$(PNR_DIR)/2_place.def.
SPARE_DEF ?= $(PNR_DIR)/final.def
SPARE_DIR = $(BUILD)/spare_reach
SPARE_KINDS = sdfrbpq_1 axil_sdfrbpq_1 nand2_1 nor2_1 xnor2_1 a21oi_1 o21ai_1 inv_1 mux2_1 buf_2 buf_4 \
  dlygate4sd3_1 slgcp_1 tielo

.PHONY: spare-reach spare-reach-selftest spare-map
spare-reach:
	@mkdir -p $(SPARE_DIR)
	python3 scripts/spare_reach.py --def $(SPARE_DEF) $(addprefix --lef ,$(filter-out %tech.lef,$(GDS_LEFS))) \
	  --reach 300 --types $(SPARE_KINDS) --out $(SPARE_DIR)/reach.tsv

spare-reach-selftest:
	scripts/spare_reach_selftest.sh $(SPARE_DEF) $(SPARE_DIR)/selftest

spare-map:
	@mkdir -p $(SPARE_DIR)
	python3 scripts/spare_map.py $(SPARE_DEF) $(SPARE_DIR)/spare_map.png $(addprefix --lef ,$(filter-out %tech.lef,$(GDS_LEFS)))

# FULL SIGN-OFF
# Every result from the checkout to GDS and the hand-off views, then the sign-off command and the own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh
