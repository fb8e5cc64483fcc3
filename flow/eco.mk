# FUNCTIONAL ECO
# A change stands as a patch in eco/, given as ECO_PATCH, to a copy of the sources. ECO_PATCH may list several
# patches, applied in order. The copy is synthesized
# with the release's own settings, and its changed cones are copied into the current routed database
# (build/pnr/final.odb).
ECO_PATCH ?=
RELEASE_PNR_DIR = $(BUILD)/pnr
ECO_DIR = $(BUILD)/eco
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/siaya_cr.v
ECO_PNR_DIR = $(ECO_DIR)/pnr
ECO_EDITS = $(ECO_DIR)/edits.tcl
ECO_BASE_FILES = $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.f tb/*.sh tb/*.rst tb/kit_models/*.v) \
  $(shell find tests/cases -type f 2>/dev/null) design.json)
ECO_MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ECO_CELL_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco-source eco-synth eco-edits eco eco-gds

# Every ECO folder keeps its own stamps, so that building one folder and then another leaves neither stale
$(ECO_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PATCHED SOURCES
# The copy holds every file that the patch may touch, and design.json names its files inside the copy.
eco_source_INPUTS = $(ECO_PATCH) $(ECO_BASE_FILES) scripts/eco_design.py

$(ECO_STAMPS)/eco_source.sha: $(ECO_PATCH) scripts/eco_design.py

eco-source: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_STAMPS)/eco_source.sha
	@test -n "$(ECO_PATCH)" || { echo "no ECO: give the patch as ECO_PATCH=eco/NAME.patch"; exit 1; }
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp --parents $(ECO_BASE_FILES) $(ECO_SRC)
	for patch in $(ECO_PATCH); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	python3 scripts/eco_design.py $(ECO_SRC)

# SYNTHESIS OF THE COPY
eco_synth_INPUTS = $(ECO_PATCH) $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(TECH_DIR)/dont_use.txt $(TECH_DIR)/layer_rc.tcl

$(ECO_STAMPS)/eco_synth.sha: $(TECH_DIR)/dont_use.txt $(TECH_DIR)/layer_rc.tcl

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_STAMPS)/eco_synth.sha $(ECO_SRC)/design.json
	@mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH) $(SYNTH_SCRIPT) $(ECO_SYNTH_DIR) $(TECH_DIR) $(FUNC_SDC) \
	  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))') \
	  2>&1 | tee $(ECO_SYNTH_DIR)/synth.log

# CONES TO COPY
# ECO_CONES_OPTIONS=--rectify rebuilds a changed endpoint from its old net and a term of routed nets where
# that holds, in place of copying its whole cone (release 1.5). The trial patches run without it, as in r25.
ECO_CONES_OPTIONS ?=
eco_edits_INPUTS = $(ECO_SYNTH_NETLIST) $(RELEASE_PNR_DIR)/final.v scripts/eco_cones.py

$(ECO_STAMPS)/eco_edits.sha: $(ECO_SYNTH_NETLIST) $(RELEASE_PNR_DIR)/final.v

eco-edits: $(ECO_EDITS)

$(ECO_EDITS): $(ECO_STAMPS)/eco_edits.sha
	$(PYTHON) scripts/eco_cones.py --inserted 'scan_out*' $(ECO_CONES_OPTIONS) \
	  $(addprefix --lib ,$(ECO_CELL_LIB) $(ECO_MACRO_LIBS)) \
	  --routed $(RELEASE_PNR_DIR)/final.v --patched $(ECO_SYNTH_NETLIST) \
	  --out $(ECO_DIR)/edits.json --tcl $@ | tee $(ECO_DIR)/edits.log

# The second make of the checks below works in the ECO's folder and must not see these rules
ifneq ($(abspath $(PNR_DIR)),$(abspath $(ECO_PNR_DIR)))

# LAYOUT ECO
# One session on the routed database: new cells, rewiring, sweep, placement with every start cell locked,
# hold on the new paths, scan, incremental route, fill. It writes the sign-off set into $(ECO_PNR_DIR).
eco_layout_INPUTS = $(ECO_EDITS) $(RELEASE_PNR_DIR)/final.odb $(FLOW_SDC) $(TECH_FILES) flow/common.tcl flow/scan_trace.tcl \
  flow/eco.tcl flow/eco_procs.tcl

$(ECO_STAMPS)/eco_layout.sha: $(ECO_EDITS) $(RELEASE_PNR_DIR)/final.odb

eco: $(ECO_PNR_DIR)/final.odb

$(ECO_PNR_DIR)/final.odb: $(ECO_STAMPS)/eco_layout.sha
	@mkdir -p $(ECO_PNR_DIR)
	@rm -f $(ECO_PNR_DIR)/final.odb $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v
	@start=$$(date +%s); status=0; \
	$(PNR_ENV) PNR_DIR=$(ECO_PNR_DIR) ECO_START=$(RELEASE_PNR_DIR)/final.odb ECO_EDITS=$(ECO_EDITS) $(PNR) flow/eco.tcl \
	  > $(ECO_PNR_DIR)/7_eco.log 2>&1 || status=$$?; \
	echo "7_eco: exit $$status after $$(( $$(date +%s) - start )) s" | tee -a $(ECO_PNR_DIR)/7_eco.log; \
	if [ $$status -ne 0 ]; then tail -n 25 $(ECO_PNR_DIR)/7_eco.log; rm -f $(ECO_PNR_DIR)/final.odb; exit 1; fi

$(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v: $(ECO_PNR_DIR)/final.odb

# GDS OF THE ECO
eco_gds_INPUTS = $(ECO_PNR_DIR)/final.def scripts/merge_gds.py

$(ECO_STAMPS)/eco_gds.sha: $(ECO_PNR_DIR)/final.def

eco-gds: $(ECO_PNR_DIR)/final.gds

$(ECO_PNR_DIR)/final.gds: $(ECO_STAMPS)/eco_gds.sha
	@start=$$(date +%s); \
	$(KLAYOUT_PYTHON) scripts/merge_gds.py $(ECO_PNR_DIR)/final.def $@ --top siaya_cr --map $(PLATFORM_DIR)/sg13g2.map \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)); \
	echo "eco final.gds: $$(( $$(date +%s) - start )) s"

endif

# METAL-ONLY ECO
# The patched copy, its synthesis and its cones go to a folder of their own. The cone's gates are mapped
# onto the spare logic types, and flow/eco_metal.tcl wires them into free spares of the routed database
# without adding, moving or resizing an instance. The stage stops when spares within reach run short.
METAL_DIR = $(BUILD)/eco_metal
METAL_PNR_DIR = $(METAL_DIR)/pnr
METAL_EDITS = $(METAL_DIR)/edits_spare.tcl
# The mapper needs a buffer among the types
SPARE_LOGIC_TYPES = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xnor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_inv_1 \
  sg13g2_mux2_1 sg13g2_buf_2

.PHONY: eco-metal eco-metal-layout eco-spare-map-selftest eco-metal-image
# The rerouted nets and the spares used, over the start layout
eco-metal-image:
	python3 scripts/eco_image.py $(RELEASE_PNR_DIR)/final.def $(METAL_PNR_DIR)/final.def \
	  $(METAL_PNR_DIR)/reports/eco_changes.rpt $(METAL_PNR_DIR)/eco_metal.png $(addprefix --lef ,$(filter-out %tech.lef,$(GDS_LEFS)))

# The mapping must refuse a wrong mapping and an incomplete type list, with the stage's own types; the cone
# is release 1.1's, kept under tests/cases
eco-spare-map-selftest:
	SPARE_LOGIC_TYPES="$(SPARE_LOGIC_TYPES)" scripts/eco_spare_map_selftest.sh tests/cases/eco_cone/lock_lost_1_1.json \
	  $(BUILD)/eco_spare_map_selftest

eco-metal: eco-metal-layout
	@start=$$(date +%s); \
	$(KLAYOUT_PYTHON) scripts/merge_gds.py $(METAL_PNR_DIR)/final.def $(METAL_PNR_DIR)/final.gds --top siaya_cr \
	  --map $(PLATFORM_DIR)/sg13g2.map $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)); \
	echo "metal-only ECO final.gds: $$(( $$(date +%s) - start )) s"

# The database of an earlier run is removed first, so that a failed synthesis or mapping leaves none behind
eco-metal-layout:
	@test -n "$(ECO_PATCH)" || { echo "no ECO: give the patch as ECO_PATCH=eco/NAME.patch"; exit 1; }
	@mkdir -p $(METAL_PNR_DIR)
	@rm -f $(addprefix $(METAL_PNR_DIR)/,final.odb final.def final.v final.gds 6_final.odb 6_final.def 7_eco_missed.odb)
	$(MAKE) --no-print-directory ECO_DIR=$(METAL_DIR) $(METAL_DIR)/edits.tcl
	$(PYTHON) scripts/eco_spare_map.py --edits $(METAL_DIR)/edits.json $(addprefix --lib ,$(ECO_CELL_LIB)) \
	  --types "$(SPARE_LOGIC_TYPES)" --out $(METAL_DIR)/edits_spare.json --tcl $(METAL_EDITS) \
	  --report $(METAL_DIR)/spare_map.txt
	@start=$$(date +%s); status=0; \
	$(PNR_ENV) PNR_DIR=$(METAL_PNR_DIR) ECO_START=$(RELEASE_PNR_DIR)/final.odb ECO_EDITS=$(METAL_EDITS) \
	  $(PNR) flow/eco_metal.tcl > $(METAL_PNR_DIR)/7_eco.log 2>&1 || status=$$?; \
	echo "7_eco: exit $$status after $$(( $$(date +%s) - start )) s" | tee -a $(METAL_PNR_DIR)/7_eco.log; \
	grep -E '^ECO REFUSED' $(METAL_PNR_DIR)/7_eco.log || true; \
	if [ $$status -ne 0 ]; then tail -n 5 $(METAL_PNR_DIR)/7_eco.log; exit 1; fi

# CHECKS ON THE ECO'S DATABASE
# A second make works in the ECO's folder. Its layout files are the ECO's own and are never remade there.
ECO_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff \
  HANDOFF_CHECK_DIR=$(ECO_DIR)/handoff_check \
  $(foreach file,6_final.odb final.odb final.def final.v final.gds,-o $(ECO_PNR_DIR)/$(file))

.PHONY: eco-handoff eco-handoff-check eco-handoff-check-selftest eco-clock-report eco-floorplan-check \
  eco-layout-image eco-worst-paths eco-frozen

eco-handoff: $(ECO_PNR_DIR)/final.gds
	$(ECO_MAKE) handoff

eco-handoff-check: eco-handoff
	$(ECO_MAKE) handoff-check

eco-handoff-check-selftest: eco-handoff
	$(ECO_MAKE) handoff-check-selftest

eco-clock-report: $(ECO_PNR_DIR)/final.odb
	$(ECO_MAKE) clock-report

eco-floorplan-check: $(ECO_PNR_DIR)/final.odb
	@$(PNR_ENV) PNR_DIR=$(ECO_PNR_DIR) CHECK_LAYOUT=$(ECO_PNR_DIR)/final.odb $(PNR) scripts/check_floorplan.tcl

eco-layout-image: $(ECO_PNR_DIR)/final.gds
	$(ECO_MAKE) $(ECO_PNR_DIR)/final.png

eco-worst-paths:
	$(MAKE) --no-print-directory worst-paths SIGNOFF_TIMING=$(BUILD)/signoff/siaya_cr-eco/timing

# The frozen exceptions of the ECO's sign-off configuration, from the ECO's change report
ECO_FROZEN ?= signoff/siaya_cr_eco_frozen.toml

eco-frozen: $(ECO_PNR_DIR)/final.odb
	python3 scripts/eco_frozen.py $(ECO_PNR_DIR)/reports/eco_changes.rpt $(ECO_FROZEN)

# TRIAL FILL
# A filled copy of the final GDS, never handed over, and the kit's density rules on it through sign-off's
# variant siaya_cr-fill (runs/r12_trial_fill.rst)
FILL_GDS = $(BUILD)/fill/siaya_cr_filled.gds

.PHONY: trial-fill
trial-fill: $(PNR_DIR)/final.gds
	@mkdir -p $(dir $(FILL_GDS))
	$(KLAYOUT_PYTHON) scripts/trial_fill.py $(PNR_DIR)/final.gds $(FILL_GDS) | tee $(BUILD)/fill/trial_fill.log
	$(SIGNOFF) run signoff/siaya_cr_fill.toml -j 6 --only drc --out $(BUILD)/signoff_fill

# RELEASE 1.5
# Release 1.4 with the F_ESCAPED status bit, ID version 3 and the mended assertion of cr_lock, made by the
# metal-only stage on the 1.4 database in a folder of its own, with its hand-off views. RELEASE_1_5_PATCH and
# RELEASE_1_5_DIR point the same targets at another patch and folder.
RELEASE_1_5_PATCH ?= eco/release_1_5.patch
RELEASE_1_5_DIR ?= $(BUILD)/release_1_5
RELEASE_1_5_CONFIG ?= signoff/siaya_cr_1_5.toml
RELEASE_1_5_PNR_DIR = $(RELEASE_1_5_DIR)/pnr
RELEASE_1_5_SRC = $(RELEASE_1_5_DIR)/src
RELEASE_1_5_LAYOUT = $(addprefix $(RELEASE_1_5_PNR_DIR)/,final.odb final.def final.v final.gds)
RELEASE_1_5_CHANGES = $(RELEASE_1_5_PNR_DIR)/reports/eco_changes.rpt
RELEASE_1_5_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(RELEASE_1_5_SRC)/design.json 2>/dev/null)
SPARE_LEFS = $(filter-out %tech.lef,$(GDS_LEFS))

# A second make works in the release folder with BUILD pointed there, so every check writes beside the
# release's database and none over the results of 1.4. It never remakes the layout, the synthesis or the
# technology files, and never runs a layout stage in that folder. The hand-off spare list gains each spare's
# state.
RELEASE_1_5_MAKE = $(if $(strip $(RELEASE_1_5_RTL)),,$(error no RTL files in $(RELEASE_1_5_SRC)/design.json, \
  make release-1-5 first)) \
  $(MAKE) --no-print-directory BUILD=$(RELEASE_1_5_DIR) PNR_DIR=$(RELEASE_1_5_PNR_DIR) \
  HANDOFF_DIR=$(RELEASE_1_5_DIR)/handoff TECH_DIR=$(TECH_DIR) RELEASE_PNR_DIR=$(RELEASE_PNR_DIR) \
  RTL_FILES="$(RELEASE_1_5_RTL)" \
  SPARE_LIST="python3 scripts/spare_use.py --changes $(RELEASE_1_5_CHANGES) $(addprefix --lef ,$(SPARE_LEFS))" \
  $(foreach file,$(RELEASE_1_5_LAYOUT) $(RELEASE_1_5_DIR)/synth/siaya_cr.v $(TECH_OUTPUTS) \
    $(addprefix $(RELEASE_1_5_PNR_DIR)/,1_floorplan.odb 2_place.odb 3_cts.odb 4_repair.odb 4_groute.odb \
    5_route.odb 5_shift.odb 6_final.odb),-o $(file))

.PHONY: release-1-5 release-1-5-handoff release-1-5-equiv-release release-1-5-cells release-1-5-equivalence \
  release-1-5-floorplan release-1-5-reset-paths release-1-5-clocks release-1-5-scan-shift release-1-5-reset-x \
  release-1-5-rc-correlation release-1-5-guides-selftest release-1-5-gap-crossings \
  release-1-5-gap-crossings-selftest release-1-5-spare-reach release-1-5-spare-reach-selftest release-1-5-spares \
  release-1-5-spares-selftest release-1-5-stage-margins release-1-5-worst-paths release-1-5-pictures \
  release-1-5-handoff-check release-1-5-handoff-selftest release-1-5-lib-arcs release-1-5-lef-pins \
  release-1-5-lef-pins-selftest release-1-5-idle-power release-1-5-breakdown release-1-5-bench-sim \
  release-1-5-masks release-1-5-masks-selftest release-1-5-lockstep release-1-5-extra-rules \
  release-1-5-trial-fill

# Views and pictures of an earlier database go first, because the second make takes the layout files as old
# and would keep them. A refused or failed stage leaves neither database nor views.
release-1-5:
	@rm -rf $(RELEASE_1_5_DIR)/handoff $(RELEASE_1_5_PNR_DIR)/final.png
	$(MAKE) --no-print-directory eco-metal ECO_PATCH=$(RELEASE_1_5_PATCH) METAL_DIR=$(RELEASE_1_5_DIR) \
	  ECO_CONES_OPTIONS=--rectify
	$(MAKE) --no-print-directory release-1-5-handoff

release-1-5-handoff: $(RELEASE_1_5_LAYOUT) $(RELEASE_1_5_SRC)/design.json
	$(RELEASE_1_5_MAKE) handoff

# PROOFS AGAINST 1.1
# A file that the patch leaves alone keeps its proof of 1.4. cr_lock.sv changes in an assertion alone, and its
# proof runs again on the copy. The other changed files are left out because their function changes on
# purpose, as the reasons say. Lockstep against 1.1 does not apply either, since 1.5 reads ID and STATUS
# differently on purpose.
RELEASE_1_5_PROOFS = --prove cr_lock.sv=cr_lock
RELEASE_1_5_LEFT_OUT = \
  --left-out 'cr_loop.sv:new output f_escape and the flops corrected and was_inside' \
  --left-out 'cr_regs.sv:ID version 3, STATUS[10] and the flops f_escape_seen and f_escaped' \
  --left-out 'cr_core_if.sv:new port pair f_escape and f_escape_toggle with its flop, which the seed wrapper of the proof does not connect' \
  --left-out 'cr_track.sv:new output f_escape; a lockstep case at 1.4' \
  --left-out 'siaya_cr.sv:the escape wiring between the units; a lockstep case at 1.4'

release-1-5-equiv-release: $(RELEASE_1_5_SRC)/design.json
	scripts/equiv_release_patched.sh $(RELEASE_1_5_SRC)/rtl $(RELEASE_1_5_DIR)/equiv_release \
	  $(RELEASE_1_5_PROOFS) $(RELEASE_1_5_LEFT_OUT)

# NETLISTS
release-1-5-cells: $(RELEASE_1_5_LAYOUT) $(RELEASE_1_5_DIR)/synth/siaya_cr.v
	$(RELEASE_1_5_MAKE) check-cells CHECK_NETLISTS="$(RELEASE_1_5_DIR)/synth/siaya_cr.v $(RELEASE_1_5_PNR_DIR)/final.v"

release-1-5-equivalence: $(RELEASE_1_5_LAYOUT) $(RELEASE_1_5_DIR)/synth/siaya_cr.v
	$(MAKE) --no-print-directory eco-equiv ECO_EQUIV_DIR=$(RELEASE_1_5_DIR)

release-1-5-reset-paths: $(RELEASE_1_5_LAYOUT)
	$(RELEASE_1_5_MAKE) reset-paths reset-paths-selftest RESET_NETLIST=$(RELEASE_1_5_PNR_DIR)/final.v

# The stage keeps every scan chain as it was, so the chains must match the flow's report of 1.4
release-1-5-scan-shift: $(RELEASE_1_5_LAYOUT)
	$(RELEASE_1_5_MAKE) scan-shift NETLIST=$(RELEASE_1_5_PNR_DIR)/final.v SCAN_REPORT=$(RELEASE_PNR_DIR)/reports/scan_chains.rpt

release-1-5-reset-x: $(RELEASE_1_5_LAYOUT)
	$(RELEASE_1_5_MAKE) xcheck NETLIST=$(RELEASE_1_5_PNR_DIR)/final.v

# LAYOUT
release-1-5-floorplan: $(RELEASE_1_5_LAYOUT)
	@$(PNR_ENV) PNR_DIR=$(RELEASE_1_5_PNR_DIR) CHECK_LAYOUT=$(RELEASE_1_5_PNR_DIR)/final.odb $(PNR) scripts/check_floorplan.tcl

release-1-5-clocks: $(RELEASE_1_5_LAYOUT)
	$(RELEASE_1_5_MAKE) clock-report

# The correlation's estimate reads the global routes held in the database (scripts/rc_paths.tcl). The ECO's
# database keeps the 1.4 global routes of every net that the stage leaves alone, and holds the stage's own
# incremental global routes of the nets that it reroutes, so the check runs on it as on a full flow. What
# differs: the rerouted nets (113 in the trial, 44 of them new) were routed globally after, and around, the
# finished wiring of all the others, not together with them before detailed routing. scripts/eco_guides.py
# then fails if a rerouted net holds no global route.
release-1-5-rc-correlation: $(RELEASE_1_5_LAYOUT)
	$(RELEASE_1_5_MAKE) rc-correlation
	python3 scripts/eco_guides.py --changes $(RELEASE_1_5_CHANGES) \
	  --segments $(RELEASE_1_5_DIR)/rc_correlation/segments.txt --def $(RELEASE_1_5_PNR_DIR)/final.def

# A copy of the segments without the first rerouted net must be refused
release-1-5-guides-selftest: $(RELEASE_1_5_LAYOUT)
	@mkdir -p $(RELEASE_1_5_DIR)/rc_correlation/selftest
	@net=$$(awk '$$1 == "rerouted" { print $$2; exit }' $(RELEASE_1_5_CHANGES)); \
	test -n "$$net" || { echo "guides-selftest: FAIL, no rerouted net in $(RELEASE_1_5_CHANGES)"; exit 1; }; \
	awk -v net="$$net" '$$0 == net { skip = 1; next } skip && $$0 == ")" { skip = 0; next } !skip' \
	  $(RELEASE_1_5_DIR)/rc_correlation/segments.txt > $(RELEASE_1_5_DIR)/rc_correlation/selftest/segments.txt; \
	status=0; python3 scripts/eco_guides.py --changes $(RELEASE_1_5_CHANGES) \
	  --segments $(RELEASE_1_5_DIR)/rc_correlation/selftest/segments.txt --def $(RELEASE_1_5_PNR_DIR)/final.def \
	  > $(RELEASE_1_5_DIR)/rc_correlation/selftest/guides.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^ECO GUIDES FAIL: 1 rerouted nets hold no global route, first $$net" \
	    $(RELEASE_1_5_DIR)/rc_correlation/selftest/guides.log; then \
	    echo "guides-selftest: PASS, the check refused the segments without $$net"; \
	else \
	    echo "guides-selftest: FAIL, the check ended with $$status on the segments without $$net"; exit 1; \
	fi

release-1-5-gap-crossings: $(RELEASE_1_5_LAYOUT)
	$(RELEASE_1_5_MAKE) gap-crossings

release-1-5-gap-crossings-selftest: $(RELEASE_1_5_LAYOUT)
	$(RELEASE_1_5_MAKE) gap-crossings-selftest

# The margins that the 1.4 stages met, against extraction of the 1.5 layout
release-1-5-stage-margins: $(RELEASE_1_5_LAYOUT)
	$(RELEASE_1_5_MAKE) stage-margins STAGE_DATABASES="$(addprefix $(RELEASE_PNR_DIR)/,2_place.odb 3_cts.odb 4_groute.odb)"

# SPARE CELLS
# The reach check counts every spare, taken or not, so it shows that the stage left each one in place. The
# capacity report gives what the ECO took and what is left by kind and region, with the reach of free spares.
release-1-5-spare-reach: $(RELEASE_1_5_LAYOUT)
	$(RELEASE_1_5_MAKE) spare-reach

release-1-5-spare-reach-selftest: $(RELEASE_1_5_LAYOUT)
	$(RELEASE_1_5_MAKE) spare-reach-selftest

release-1-5-spares: $(RELEASE_1_5_LAYOUT)
	@mkdir -p $(RELEASE_1_5_DIR)/spares
	python3 scripts/spare_use.py $(RELEASE_1_5_PNR_DIR)/final.def $(addprefix --lef ,$(SPARE_LEFS)) \
	  --changes $(RELEASE_1_5_CHANGES) --out $(RELEASE_1_5_DIR)/spares/siaya_cr_spares.txt \
	  --report $(RELEASE_1_5_DIR)/spares/capacity.txt

release-1-5-spares-selftest: $(RELEASE_1_5_LAYOUT)
	scripts/spare_use_selftest.sh $(RELEASE_1_5_PNR_DIR)/final.def $(RELEASE_1_5_CHANGES) \
	  $(RELEASE_1_5_DIR)/spares/selftest $(SPARE_LEFS)

# TIMING AND PICTURES
# The worst paths of the last sign-off run of the release's configuration, whose folder carries its name
RELEASE_1_5_SIGNOFF_TIMING ?= $(BUILD)/signoff/$(shell python3 -c 'import pathlib, sys, tomllib; \
  path = pathlib.Path(sys.argv[1]); print(tomllib.load(path.open("rb")).get("name", path.stem))' \
  $(RELEASE_1_5_CONFIG) 2>/dev/null)/timing

release-1-5-worst-paths: $(RELEASE_1_5_SRC)/design.json
	@test -d $(RELEASE_1_5_SIGNOFF_TIMING) || \
	  { echo "no sign-off timing in $(RELEASE_1_5_SIGNOFF_TIMING): run $(RELEASE_1_5_CONFIG) first"; exit 1; }
	$(RELEASE_1_5_MAKE) worst-paths SIGNOFF_TIMING=$(RELEASE_1_5_SIGNOFF_TIMING)

release-1-5-pictures: $(RELEASE_1_5_LAYOUT)
	@rm -f $(RELEASE_1_5_PNR_DIR)/final.png
	$(RELEASE_1_5_MAKE) $(RELEASE_1_5_PNR_DIR)/final.png
	$(MAKE) --no-print-directory eco-metal-image METAL_DIR=$(RELEASE_1_5_DIR)

# MASKS
# Per-layer XOR of the 1.5 GDS against 1.4's: only the rerouted metal and via layers may differ, and the
# report lists the masks that do for the chip. The self-test allows one layer fewer and must be refused.
RELEASE_1_5_MASKS = Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

release-1-5-masks: $(RELEASE_1_5_LAYOUT)
	@mkdir -p $(RELEASE_1_5_DIR)/masks
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(RELEASE_PNR_DIR)/final.gds $(RELEASE_1_5_PNR_DIR)/final.gds \
	  --map $(PLATFORM_DIR)/sg13g2.map --may-change "$(RELEASE_1_5_MASKS)" --out $(RELEASE_1_5_DIR)/masks/layers.txt

release-1-5-masks-selftest: $(RELEASE_1_5_LAYOUT)
	@test -s $(RELEASE_1_5_DIR)/masks/layers.txt || { echo "masks-selftest: FAIL, run make release-1-5-masks first"; exit 1; }
	@changed=$$(awk '$$NF == "allowed" { print $$1; exit }' $(RELEASE_1_5_DIR)/masks/layers.txt); \
	test -n "$$changed" || { echo "masks-selftest: FAIL, no changed layer in the report"; exit 1; }; \
	status=0; $(KLAYOUT_PYTHON) scripts/gds_layers.py $(RELEASE_PNR_DIR)/final.gds $(RELEASE_1_5_PNR_DIR)/final.gds \
	  --map $(PLATFORM_DIR)/sg13g2.map --may-change "$$(printf '%s\n' $(RELEASE_1_5_MASKS) | grep -vx "$$changed" | tr '\n' ' ')" \
	  > $(RELEASE_1_5_DIR)/masks/selftest.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^GDS LAYERS FAIL: $$changed " $(RELEASE_1_5_DIR)/masks/selftest.log; then \
	    echo "masks-selftest: PASS, the check refused the change on $$changed when it was not allowed"; \
	else \
	    echo "masks-selftest: FAIL, the check ended with $$status without $$changed allowed"; exit 1; \
	fi

# EXTRA RULES AND TRIAL FILL
# The kit's extra rules and a trial fill with its density rules on the 1.5 GDS, each a sign-off run of its own
# with --only drc. The extra rules take about 40 minutes on one core.
release-1-5-extra-rules: $(RELEASE_1_5_LAYOUT)
	$(SIGNOFF) run signoff/siaya_cr_1_5_extra.toml -j 6 --only drc --out $(RELEASE_1_5_DIR)/signoff_extra

release-1-5-trial-fill: $(RELEASE_1_5_LAYOUT)
	@mkdir -p $(RELEASE_1_5_DIR)/fill
	$(KLAYOUT_PYTHON) scripts/trial_fill.py $(RELEASE_1_5_PNR_DIR)/final.gds $(RELEASE_1_5_DIR)/fill/siaya_cr_filled.gds \
	  | tee $(RELEASE_1_5_DIR)/fill/trial_fill.log
	$(SIGNOFF) run signoff/siaya_cr_1_5_fill.toml -j 6 --only drc --out $(RELEASE_1_5_DIR)/signoff_fill

# HAND-OFF VIEWS
release-1-5-handoff-check: $(RELEASE_1_5_LAYOUT)
	$(RELEASE_1_5_MAKE) handoff-check

release-1-5-handoff-selftest: $(RELEASE_1_5_LAYOUT)
	$(RELEASE_1_5_MAKE) handoff-check-selftest

release-1-5-lef-pins: $(RELEASE_1_5_LAYOUT)
	$(RELEASE_1_5_MAKE) lef-pins

release-1-5-lef-pins-selftest: $(RELEASE_1_5_LAYOUT)
	$(RELEASE_1_5_MAKE) lef-pins-selftest

# Against 1.1 as for every release, then against the 1.4 views, whose arcs and pins a metal-only change
# must keep: an arc or pin capacitance on one side only fails
release-1-5-lib-arcs: $(RELEASE_1_5_LAYOUT)
	$(RELEASE_1_5_MAKE) lib-arcs
	@mkdir -p $(RELEASE_1_5_DIR)/lib_arcs
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "== $$corner against 1.4"; \
	    python3 scripts/lib_arcs.py list $(HANDOFF_DIR)/siaya_cr_$$corner.lib \
	      $(RELEASE_1_5_DIR)/lib_arcs/siaya_cr_1_4_$$corner.txt || exit 1; \
	    python3 scripts/lib_arcs.py compare $(RELEASE_1_5_DIR)/lib_arcs/siaya_cr_1_4_$$corner.txt \
	      $(RELEASE_1_5_DIR)/handoff/siaya_cr_$$corner.lib | tee $(RELEASE_1_5_DIR)/lib_arcs/against_1_4_$$corner.txt || exit 1; \
	    if grep -qw none $(RELEASE_1_5_DIR)/lib_arcs/against_1_4_$$corner.txt; then \
	        echo "LIB ARCS FAIL: arcs or pins of 1.4 and 1.5 differ at $$corner"; exit 1; \
	    fi; \
	done

# POWER AND THE BENCH
# The patched bench expects ID version 3. Power takes the nominal extraction that the margin step leaves behind.
release-1-5-idle-power: $(RELEASE_1_5_LAYOUT)
	$(RELEASE_1_5_MAKE) idle-power POWER_SPEF=$(RELEASE_1_5_DIR)/stage_margins/final_nominal.spef \
	  POWER_BENCH=$(RELEASE_1_5_SRC)/tb/siaya_cr_tb.sv

release-1-5-breakdown: $(RELEASE_1_5_LAYOUT)
	$(RELEASE_1_5_MAKE) breakdown

# LOCKSTEP AGAINST 1.4
# The 1.5 RTL beside the 1.4 RTL (commit 9f3cd0b) in every bench run of the patched copy, compared at every
# output after each clock edge. The two read data bits that 1.5 changes on purpose (8, for ID version 3, and
# 10, for STATUS[10]) are left out of the compare in every cycle. It takes about half an hour and is run by
# hand, outside make signoff.
release-1-5-lockstep: $(RELEASE_1_5_SRC)/design.json
	LOCKSTEP_RELEASE=9f3cd0b LOCKSTEP_TREE=$(RELEASE_1_5_SRC) LOCKSTEP_DIR=$(RELEASE_1_5_DIR)/lockstep \
	  LOCKSTEP_PLUSARGS=+lockstep_rdata_mask=500 scripts/lockstep.sh

release-1-5-bench-sim: $(RELEASE_1_5_SRC)/design.json
	$(MAKE) --no-print-directory bench-sim BENCH_SOURCES=$(RELEASE_1_5_SRC) BENCH_SIM_DIR=$(RELEASE_1_5_DIR)/bench_sim
