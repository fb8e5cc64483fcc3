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
