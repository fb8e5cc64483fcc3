# RELEASE 1.6
# Release 1.5's function with the estimator mends of eco/release_1_6.patch, laid out anew by the whole flow
# from a patched copy of the sources, in a folder of its own. Any target of the flow or of its checks runs on
# that copy as release-1-6-TARGET, by a second make with BUILD pointed at the folder.
RELEASE_1_6_PATCHES = eco/release_1_5.patch eco/release_1_6.patch
RELEASE_1_6_DIR ?= $(BUILD)/release_1_6
RELEASE_1_6_CONFIG = signoff/siaya_cr_1_6.toml
RELEASE_1_6_SRC = $(RELEASE_1_6_DIR)/src
RELEASE_1_6_PNR_DIR = $(RELEASE_1_6_DIR)/pnr

# The file list is read when a recipe runs, after the copy has been made
RELEASE_1_6_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(RELEASE_1_6_SRC)/design.json 2>/dev/null)
RELEASE_1_6_MAKE = $(if $(strip $(RELEASE_1_6_RTL)),,$(error no RTL files in $(RELEASE_1_6_SRC)/design.json)) \
  $(MAKE) --no-print-directory BUILD=$(RELEASE_1_6_DIR) RTL_FILES="$(RELEASE_1_6_RTL)" \
  SIGNOFF_CONFIG=$(RELEASE_1_6_CONFIG) POWER_BENCH=$(RELEASE_1_6_SRC)/tb/siaya_cr_tb.sv \
  SIGNOFF_TIMING=build/signoff/siaya_cr-1-6/timing

.PHONY: release-1-6 release-1-6-source release-1-6-equiv-release release-1-6-bench-sim

release-1-6-source:
	$(MAKE) --no-print-directory eco-source ECO_PATCH="$(RELEASE_1_6_PATCHES)" ECO_DIR=$(RELEASE_1_6_DIR)

# GDS and hand-off views
release-1-6: release-1-6-source
	$(RELEASE_1_6_MAKE) tech synth floorplan place cts route finish gds handoff

release-1-6-%: release-1-6-source
	$(RELEASE_1_6_MAKE) $*

release-1-6-bench-sim: release-1-6-source
	$(MAKE) --no-print-directory bench-sim BENCH_SOURCES=$(RELEASE_1_6_SRC) BENCH_SIM_DIR=$(RELEASE_1_6_DIR)/bench_sim

# PROOFS AGAINST 1.1
# A file that the patches leave alone keeps its proof of the main sources. cr_lock changes in an assertion
# alone, est_capture in where its stride constant is declared, and cr_pkg gains that constant, so their proofs
# run again on the copy. The other changed files are left out because their function changes on purpose.
RELEASE_1_6_PROOFS = --prove cr_lock.sv=cr_lock --prove est_capture.sv=est_capture --prove cr_pkg.sv=cr_pkg
RELEASE_1_6_LEFT_OUT = \
  --left-out 'cr_loop.sv:new output f_escape and the flops corrected and was_inside (release 1.5)' \
  --left-out 'cr_regs.sv:ID version 4, STATUS[10] with the flops f_escape_seen and f_escaped, and a window answer taken only with the core out of reset' \
  --left-out 'cr_core_if.sv:new port pair f_escape and f_escape_toggle with its flop (release 1.5)' \
  --left-out 'cr_track.sv:new output f_escape (release 1.5)' \
  --left-out 'siaya_cr.sv:the escape wiring between the units (release 1.5), and the lane 0 valid to the gate control' \
  --left-out 'cr_gate_ctrl.sv:in continuous mode the lane 0 group in R0 also wakes the estimator gate' \
  --left-out 'est_ctrl.sv:the end of sampling judged in R0 by a count of the run'"'"'s groups, and window strobes that need the request' \
  --left-out 'est_top.sv:capture_done no longer reaches est_ctrl'

release-1-6-equiv-release: release-1-6-source
	scripts/equiv_release_patched.sh $(RELEASE_1_6_SRC)/rtl $(RELEASE_1_6_DIR)/equiv_release \
	  $(RELEASE_1_6_PROOFS) $(RELEASE_1_6_LEFT_OUT)

# EXTRA RULES AND TRIAL FILL
# The kit's extra rules, and the density rules on a filled copy of the GDS, each in a sign-off run of its own
.PHONY: release-1-6-extra-rules release-1-6-trial-fill

release-1-6-extra-rules: release-1-6-source
	$(SIGNOFF) run signoff/siaya_cr_1_6_extra.toml -j 6 --only drc --out $(RELEASE_1_6_DIR)/signoff_extra

release-1-6-trial-fill: release-1-6-source
	@mkdir -p $(RELEASE_1_6_DIR)/fill
	$(KLAYOUT_PYTHON) scripts/trial_fill.py $(RELEASE_1_6_PNR_DIR)/final.gds $(RELEASE_1_6_DIR)/fill/siaya_cr_filled.gds \
	  | tee $(RELEASE_1_6_DIR)/fill/trial_fill.log
	$(SIGNOFF) run signoff/siaya_cr_1_6_fill.toml -j 6 --only drc --out $(RELEASE_1_6_DIR)/signoff_fill
