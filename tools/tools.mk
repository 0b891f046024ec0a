# Tools of the rop flow

SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
SIM_EXE := poppy
EQUIV_EXE := eqcheck

# Synthesis: the script reads ROP_HOME, SYNTH_DIR, RTL_FILES, LANES and THREADS from the environment
SYNTH_CMD = $(SYNTH_EXE) $(ROP_HOME)/tools/synth.tcl

# Place and route: the stock flow run on the router's own executable
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE)

# A stand-alone session of the router on a script
PNR_CMD = $(PNR_EXE) -exit

# Equivalence of a netlist or database with the RTL
EQUIV_CMD = $(ROP_HOME)/tools/equiv.sh

# Four-state simulation after each reset, and the scan flush through every chain
FOUR_STATE_CMD = $(ROP_HOME)/tools/four_state.sh
SCAN_FLUSH_CMD = $(ROP_HOME)/tools/scan_flush.sh

# Synthesis log lines worth showing: the estimate of the layout and constraints it could not read
SYNTH_LOG_LINES = FLOW-040|ERROR|SDC-002
