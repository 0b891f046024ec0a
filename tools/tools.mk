# Tools of the rop flow

SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
SIM_EXE := poppy
EQUIV_EXE := eqcheck

# Synthesis: the script reads ROP_HOME, SYNTH_DIR, RTL_FILES, LANES and THREADS from the environment
SYNTH_CMD = $(SYNTH_EXE) $(ROP_HOME)/tools/synth.tcl

# Place and route: the stock flow run on the router's own executable
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE) PNR_HOOKS=$(ROP_HOME)/tools/pnr_hooks.tcl

# A stand-alone session of the router on a script
PNR_CMD = $(PNR_EXE) -exit

# Equivalence of a netlist or database with the RTL
EQUIV_CMD = $(ROP_HOME)/tools/equiv.sh

# Top-level bench of one test, with the read-to-write monitor under --latency
BENCH_CMD = $(ROP_HOME)/tools/bench.sh

# Four-state simulation after each reset, and the scan flush through every chain
FOUR_STATE_CMD = $(ROP_HOME)/tools/four_state.sh
SCAN_FLUSH_CMD = $(ROP_HOME)/tools/scan_flush.sh

# Synthesis log lines worth showing: the estimate of the layout and constraints it could not read
SYNTH_LOG_LINES = FLOW-040|ERROR|SDC-002

# ECO gates: one module synthesized alone from the SS libraries of every Vt, with the flow's cells barred
# $(1) top module, $(2) netlist, $(3) sources, $(4) constraints
ECO_SYNTH_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_,\
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
ECO_CELLS_SYNTH = $(SYNTH_EXE) --top $(1) $(addprefix --lib ,$(ECO_SYNTH_LIBS)) --threads 1 --same-polarity \
	$(foreach cell,$(DONT_USE),--dont-use '$(cell)') --sdc $(4) -o $(2) $(3)
