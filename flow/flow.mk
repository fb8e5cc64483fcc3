# LAYOUT STAGES
SYNTH_NETLIST ?= build/synth/siaya_cr.v
TECH_DIR ?= build/tech
PNR_DIR ?= build/pnr
FLOW_SDC ?= constraints/func.sdc
PNR_THREADS ?= 4
PYTHON ?= python3
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref

PNR_ENV = SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) TECH_DIR=$(TECH_DIR) \
  PNR_DIR=$(PNR_DIR) PNR_THREADS=$(PNR_THREADS)
TECH_FILES = $(TECH_DIR)/router_dont_use.txt $(TECH_DIR)/layer_rc.tcl $(TECH_DIR)/margins.tcl
FLOORPLAN_SCRIPTS = flow/common.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/common.tcl flow/place.tcl flow/scan_stitch.tcl scripts/band_density.tcl

# Runs one stage into its log, and shows the log's end when it fails
define run_stage
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $(PNR_DIR)
	@rm -f $(basename $@).odb $(basename $@).def
	@echo "$(notdir $(basename $@)): $(1)"
	@start=$$(date +%s); status=0; \
	$(PNR_ENV) $(PNR) $(1) > $(basename $@).log 2>&1 || status=$$?; \
	echo "$(notdir $(basename $@)): exit $$status after $$(( $$(date +%s) - start )) s" | tee -a $(basename $@).log; \
	if [ $$status -ne 0 ]; then tail -n 25 $(basename $@).log; rm -f $(basename $@).odb $(basename $@).def; exit 1; fi
endef

.PHONY: floorplan place floorplan-check layout-image

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb

$(PNR_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) $(FLOW_SDC) $(TECH_FILES) $(FLOORPLAN_SCRIPTS)
	$(call run_stage,flow/floorplan.tcl)

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/1_floorplan.odb $(FLOW_SDC) $(TECH_FILES) $(PLACE_SCRIPTS)
	$(call run_stage,flow/place.tcl)

floorplan-check: $(PNR_DIR)/2_place.odb
	@$(PNR_ENV) CHECK_LAYOUT=$(PNR_DIR)/2_place.odb $(PNR) scripts/check_floorplan.tcl

layout-image: $(PNR_DIR)/2_place.png

$(PNR_DIR)/2_place.png: $(PNR_DIR)/2_place.odb scripts/layout_image.py
	@echo "layout picture: $@"
	@$(PYTHON) scripts/layout_image.py $(PNR_DIR)/2_place.def $@ --width 720 \
	  $(addprefix --lef ,$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(wildcard $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_*.lef))
	@ls -l $@
