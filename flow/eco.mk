# FUNCTIONAL ECO
# A change stands as a patch in eco/, given as ECO_PATCH, to a copy of the sources. The copy is synthesized
# with the release's own settings, and its changed cones are copied into the current routed database
# (build/pnr/final.odb).
ECO_PATCH ?=
RELEASE_PNR_DIR = $(BUILD)/pnr
ECO_DIR = $(BUILD)/eco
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

# PATCHED SOURCES
# The copy holds every file that the patch may touch, and design.json names its files inside the copy.
eco_source_INPUTS = $(ECO_PATCH) $(ECO_BASE_FILES) scripts/eco_design.py

$(STAMPS)/eco_source.sha: $(ECO_PATCH) scripts/eco_design.py

eco-source: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(STAMPS)/eco_source.sha
	@test -n "$(ECO_PATCH)" || { echo "no ECO: give the patch as ECO_PATCH=eco/NAME.patch"; exit 1; }
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp --parents $(ECO_BASE_FILES) $(ECO_SRC)
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_SRC)

# SYNTHESIS OF THE COPY
eco_synth_INPUTS = $(ECO_PATCH) $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(TECH_DIR)/dont_use.txt $(TECH_DIR)/layer_rc.tcl

$(STAMPS)/eco_synth.sha: $(TECH_DIR)/dont_use.txt $(TECH_DIR)/layer_rc.tcl

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(STAMPS)/eco_synth.sha $(ECO_SRC)/design.json
	@mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH) $(SYNTH_SCRIPT) $(ECO_SYNTH_DIR) $(TECH_DIR) $(FUNC_SDC) \
	  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))') \
	  2>&1 | tee $(ECO_SYNTH_DIR)/synth.log

# CONES TO COPY
eco_edits_INPUTS = $(ECO_SYNTH_NETLIST) $(RELEASE_PNR_DIR)/final.v scripts/eco_cones.py

$(STAMPS)/eco_edits.sha: $(ECO_SYNTH_NETLIST) $(RELEASE_PNR_DIR)/final.v

eco-edits: $(ECO_EDITS)

$(ECO_EDITS): $(STAMPS)/eco_edits.sha
	$(PYTHON) scripts/eco_cones.py --inserted 'scan_out*' \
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

$(STAMPS)/eco_layout.sha: $(ECO_EDITS) $(RELEASE_PNR_DIR)/final.odb

eco: $(ECO_PNR_DIR)/final.odb

$(ECO_PNR_DIR)/final.odb: $(STAMPS)/eco_layout.sha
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

$(STAMPS)/eco_gds.sha: $(ECO_PNR_DIR)/final.def

eco-gds: $(ECO_PNR_DIR)/final.gds

$(ECO_PNR_DIR)/final.gds: $(STAMPS)/eco_gds.sha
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

eco-metal-layout:
	@test -n "$(ECO_PATCH)" || { echo "no ECO: give the patch as ECO_PATCH=eco/NAME.patch"; exit 1; }
	$(MAKE) --no-print-directory ECO_DIR=$(METAL_DIR) $(METAL_DIR)/edits.tcl
	$(PYTHON) scripts/eco_spare_map.py --edits $(METAL_DIR)/edits.json $(addprefix --lib ,$(ECO_CELL_LIB)) \
	  --types "$(SPARE_LOGIC_TYPES)" --out $(METAL_DIR)/edits_spare.json --tcl $(METAL_EDITS) \
	  --report $(METAL_DIR)/spare_map.txt
	@mkdir -p $(METAL_PNR_DIR)
	@rm -f $(addprefix $(METAL_PNR_DIR)/,final.odb final.def final.v final.gds 6_final.odb 6_final.def 7_eco_missed.odb)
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
