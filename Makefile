# rop build

include tools/tools.mk

export ROP_HOME := $(CURDIR)
FLOW_BUILD ?= $(ROP_HOME)/build/flow
STAMPS := $(FLOW_BUILD)/stamps
ORFS_WORK := $(FLOW_BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/rop/base
REPORTS := $(ORFS_WORK)/reports/asap7/rop/base
LOGS := $(ORFS_WORK)/logs/asap7/rop/base

# Run settings
LANES ?= 2
THREADS ?= 8
CPUS ?= 0-7
RTL_FILES := $(addprefix $(ROP_HOME)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The stock flow on a configuration and a netlist: $(1) file under flow/, $(2) netlist
orfs_run = taskset -c $(CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROP_HOME)/flow/$(1) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" SYNTH_NETLIST_FILES=$(2) $(ORFS_TOOLS)
ORFS = $(call orfs_run,config.mk,$(FLOW_BUILD)/synth/rop.v)

# A variable of the stock flow as our configuration sets it, or as the file under flow/ that VALUE_CONFIG names
VALUE_CONFIG ?= config.mk
orfs_value = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROP_HOME)/flow/$(VALUE_CONFIG) print-$(1) | sed 's/^$(1): //')

# Lines of flow/config.mk up to the placement settings
config_head = sed -n '1,/^\# Placement$$/p' flow/config.mk

# Lines of flow/config.mk under one heading, which is a comment after a blank line
config_section = awk 'last == "" && /^\# / {on = ($$0 == "\# $(1)")} on; {last = $$0}' flow/config.mk

# Run a stage when the contents of its inputs or the stage before it have changed
# $(1) stage, $(2) command that prints its inputs, $(3) stage before, $(4) command
define stage
	@mkdir -p $(STAMPS)
	@key=$$( { $(2); cat $(STAMPS)/$(3).key 2>/dev/null; } | sha256sum | cut -c1-16 ); \
	if [ -f $(STAMPS)/$(1).key ] && [ "$$(cat $(STAMPS)/$(1).key)" = "$$key" ]; then \
		echo "$(1): up to date"; \
	else \
		echo "$(1): running"; rm -f $(STAMPS)/$(1).key; start=$$(date +%s); \
		( $(4) ) && echo "$$key" > $(STAMPS)/$(1).key && \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: wide-eco2 wide-eco2-power wide-eco2-views keep-wide-eco2-views wide-eco2-checks wide-eco2-signoff release-1-5-1 wide-eco2-picture layouts-1-5-1 wide-eco-lane ci-wide-eco-lane ci-wide-eco2 wide-eco-slacks ci-wide-eco wide-eco-function ci-wide-eco-function wide-eco-power wide-eco-views keep-wide-eco-views wide-eco-checks wide-eco-signoff release-1-5 wide-eco-picture layouts-1-5 wide-eco wide-eco-sources wide-eco-synth wide-power wide-views keep-wide-views check-spares wide-checks wide-signoff release-1-4 wide-picture layouts-1-4 header-grid-ir floorplan-figures wide-floorplan wide-place wide-cts wide-grt wide-route wide-final ci-wide-place layouts-1-2 layouts-1-3 setup-classes r13-synth r13-floorplan r13-place r13-cts r13-grt r13-route r13-final r13-power r13-views keep-r13-views r13-checks r13-signoff release-1-3 r13-picture pin-places hold-causes power-classes r12-floorplan r12-place r12-cts r12-route r12-final r12-power r12-views keep-r12-views r12-checks r12-signoff release-1-2 r12-picture eco-picture eco-function ci-eco-function eco-sources eco-synth eco-cells eco eco-power eco-views keep-eco-views eco-checks eco-signoff ci-model-tests ci-check-tests ci-function ci-ring-unit ci-equiv ci-early ci-floorplan ci-own-checks hold-buffers synth outline floorplan place cts route final views signoff early model ci-place check-floorplan timing image lane-counts clean-flow equiv checks ci function power picture

synth:
	$(call stage,synth,cat $(RTL_FILES) design.json constraints/rop_func.sdc tools/synth.tcl; echo LANES=$(LANES),,\
		mkdir -p $(FLOW_BUILD)/synth && \
		ROP_HOME=$(ROP_HOME) SYNTH_DIR=$(FLOW_BUILD)/synth RTL_FILES="$(RTL_FILES)" LANES=$(LANES) THREADS=$(THREADS) \
		taskset -c $(CPUS) $(SYNTH_CMD) > $(FLOW_BUILD)/synth/synth.log 2>&1; status=$$?; \
		grep -E "$(SYNTH_LOG_LINES)" $(FLOW_BUILD)/synth/synth.log; exit $$status)

floorplan: synth
	$(call stage,floorplan,$(config_head); cat flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl constraints/rop_func.sdc,synth,\
		mkdir -p $(RESULTS) && cp $(FLOW_BUILD)/synth/rop.v $(RESULTS)/1_2_yosys.v && \
		cp constraints/rop_func.sdc $(RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth do-floorplan)

place: floorplan
	$(call stage,place,$(call config_section,Placement); cat flow/scan_stitch.tcl flow/scan_enable.tcl,floorplan,\
		$(ORFS) do-place)

cts: place
	$(call stage,cts,$(call config_section,Clock tree); cat flow/pre_cts.tcl flow/post_cts.tcl flow/sram_clocks.tcl flow/scan_restitch.tcl,place,\
		$(ORFS) do-cts)

route: cts
	$(call stage,route,$(call config_section,Routing),cts,\
		$(ORFS) do-route)

final: route
	$(call stage,final,cat flow/final.tcl,route,\
		$(ORFS) do-final do-gds)

# Hand-off views
# Each corner's timing model and stand-alone constraints come from a timer session with that corner alone,
# because a session with both gave the fast model the slow clock-to-output. The power report comes from the
# power runs rather than runs of its own.
VIEWS := $(ROP_HOME)/build/views
VIEW_WORK := $(FLOW_BUILD)/views
VIEW_SOURCES := constraints/rop_func.sdc constraints/rop_shift.sdc flow/views_abstract.tcl flow/views_model.tcl \
	flow/views_latency.tcl flow/views_readback.tcl scripts/abstract_keepout.py scripts/check_lef.py \
	scripts/check_view_corners.py scripts/plain_sdc.py scripts/scan_listing.py scripts/scan_chains.py \
	scripts/power_report.py scripts/power_ratios.py
VIEW_SDCS := $(foreach mode,func shift,$(foreach corner,ss ff,$(mode)_$(corner)))
VIEW_SDC_func ?= constraints/rop_func.sdc
VIEW_SDC_shift ?= constraints/rop_shift.sdc
VIEW_OUTLINE ?= tall
# Ports whose case analysis in the functional constraints the timing models leave out, so that they get arcs
VIEW_MODEL_FREE ?=
views: final power
	$(call stage,views,cat $(VIEW_SOURCES) $(STAMPS)/power.key,final,\
		rm -rf $(VIEWS) $(VIEW_WORK) && mkdir -p $(VIEWS) $(VIEW_WORK) && \
		$(MAKE) --no-print-directory -j $(THREADS) view-files && ls -l $(VIEWS))

# Copy the views that the repository keeps from the last make views
keep-views:
	cp $(VIEWS)/rop.lef $(VIEWS)/rop_ss.lib $(VIEWS)/rop_ff.lib views/

.PHONY: view-files keep-views
view-files: $(VIEWS)/rop.gds $(VIEWS)/rop.lef $(VIEWS)/rop_ss.lib $(VIEWS)/rop_ff.lib $(VIEWS)/rop_scan_chains.txt \
		$(VIEWS)/rop_power.txt $(foreach sdc,$(VIEW_SDCS),$(VIEW_WORK)/$(sdc).latency $(VIEWS)/rop_$(sdc).sdc \
		$(VIEW_WORK)/$(sdc).readback)
	python3 scripts/check_view_corners.py --slow $(VIEWS)/rop_ss.lib --fast $(VIEWS)/rop_ff.lib
	python3 scripts/check_lef.py $(VIEWS)/rop.lef --outline $(VIEW_OUTLINE)
	@if grep -l -i -e "$(notdir $(PNR_EXE))" -e "$(SYNTH_EXE)" $(VIEWS)/rop.lef $(VIEWS)/rop_*.lib; then \
		echo "views: FAIL the views above name a tool"; exit 1; fi

# A timer session on the routed netlist with one corner: $(1) ss or ff
view_corner = $(if $(filter ff,$(1)),FF,SS)
view_timer = CORNER_LIBS="$(call orfs_value,$(if $(filter ff,$(1)),FAST,SLOW)_LIB_FILES)" \
	LEFS="$(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	VIEW_NETLIST=$(VIEWS)/rop.v VIEW_SPEF=$(VIEWS)/rop.spef taskset -c $(CPUS) $(PNR_CMD)

# Show a failed session's last lines
view_log = > $(1) 2>&1 || { tail -20 $(1); echo "views: FAIL, log $(1)"; exit 1; }

$(VIEWS)/rop.gds:
	cp $(RESULTS)/6_final.gds $@

$(VIEWS)/rop.v:
	cp $(RESULTS)/6_final.v $@

# The flow extracts one RC corner, the kit's only rules
$(VIEWS)/rop.spef:
	cp $(RESULTS)/6_final.spef $@

$(VIEWS)/rop.lef:
	@echo "views: abstract of the routed layout"
	@VIEW_DB=$(RESULTS)/6_final.odb VIEW_ABSTRACT=$(VIEW_WORK)/abstract.lef VIEW_KEEPOUT=$(VIEW_WORK)/keepout.txt \
		taskset -c $(CPUS) $(PNR_CMD) flow/views_abstract.tcl $(call view_log,$(VIEW_WORK)/abstract.log)
	@grep "^abstract:" $(VIEW_WORK)/abstract.log
	python3 scripts/abstract_keepout.py --abstract $(VIEW_WORK)/abstract.lef --shapes $(VIEW_WORK)/keepout.txt --out $@

$(VIEWS)/rop_%.lib: $(VIEWS)/rop.v $(VIEWS)/rop.spef
	@echo "views: timing model at $(call view_corner,$*)"
	@VIEW_SDC=$(VIEW_SDC_func) VIEW_MODEL_SDC=$(VIEW_WORK)/model_$*.sdc VIEW_LIB=$@ VIEW_LIBRARY=rop_$* VIEW_MODEL_FREE="$(VIEW_MODEL_FREE)" \
		VIEW_CORNER_NAME=$(call view_corner,$*) $(call view_timer,$*) flow/views_model.tcl $(call view_log,$(VIEW_WORK)/model_$*.log)
	@grep "^model:" $(VIEW_WORK)/model_$*.log

$(VIEWS)/rop_scan_chains.txt: $(VIEWS)/rop.v
	python3 scripts/scan_listing.py --netlist $< --out $@

$(VIEWS)/rop_power.txt:
	python3 scripts/power_report.py --runs $(POWER_OUT) --out $@

# Stand-alone constraints of each mode and corner, from the latency that the mode's own constraints find
$(VIEW_WORK)/%.latency: $(VIEWS)/rop.v $(VIEWS)/rop.spef
	@echo "views: clock latency of the $(firstword $(subst _, ,$*)) mode at $(call view_corner,$(lastword $(subst _, ,$*)))"
	@VIEW_SDC=$(VIEW_SDC_$(firstword $(subst _, ,$*))) VIEW_LATENCY=$@ \
		$(call view_timer,$(lastword $(subst _, ,$*))) flow/views_latency.tcl $(call view_log,$(VIEW_WORK)/latency_$*.log)

$(VIEWS)/rop_%.sdc: $(VIEW_WORK)/%.latency
	python3 scripts/plain_sdc.py --sdc $(VIEW_SDC_$(firstword $(subst _, ,$*))) --latency $< \
		--corner $(call view_corner,$(lastword $(subst _, ,$*))) --out $@

# Read each back on the routed netlist, with no warning allowed
$(VIEW_WORK)/%.readback: $(VIEWS)/rop_%.sdc
	@echo "views: reading back $(notdir $<)"
	@VIEW_SDC=$< VIEW_LATENCY=$(VIEW_WORK)/$*.latency \
		$(call view_timer,$(lastword $(subst _, ,$*))) flow/views_readback.tcl $(call view_log,$@.log)
	@grep "^readback:" $@.log
	@awk '/^readback: reading/ {on = 1} /^readback: timed/ {on = 0} on && tolower($$0) ~ /warning|error/ {print; bad = 1} \
		END {if (bad) print "views: FAIL warnings while reading $<"; exit bad}' $@.log
	@touch $@

# Release 1.1: the ECO's sources are the 1.0 RTL, model and bench with the patches of eco/ applied, in a copy
# under build/, with the testbench cases made again from the patched model
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
eco-sources:
	$(call stage,eco_sources,cat $(ECO_PATCHES) $$(find rtl tb model tests -type f | sort),,\
		rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb model tests $(ECO_SRC)/ && \
		rm -rf $(ECO_SRC)/tests/cases/check_inputs $(ECO_SRC)/tests/cases/*.patch && \
		for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done && \
		python3 $(ECO_SRC)/tests/gen_cases.py --model $(ECO_SRC)/model/rop_model.py --out $(ECO_SRC)/tests/cases)

# Synthesis of the patched RTL, which the ECO's equivalence checks take as reference
ECO_BUILD := $(ROP_HOME)/build/eco
ECO_RTL_FILES := $(addprefix $(ROP_HOME)/,$(shell python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))"))
eco-synth: eco-sources
	$(call stage,eco_synth,cat $(ECO_RTL_FILES) eco/design.json constraints/rop_func.sdc tools/synth.tcl; echo LANES=$(LANES),,\
		mkdir -p $(ECO_BUILD)/synth && \
		ROP_HOME=$(ROP_HOME) SYNTH_DIR=$(ECO_BUILD)/synth RTL_FILES="$(ECO_RTL_FILES)" LANES=$(LANES) THREADS=$(THREADS) \
		taskset -c $(CPUS) $(SYNTH_CMD) > $(ECO_BUILD)/synth/synth.log 2>&1; status=$$?; \
		grep -E "$(SYNTH_LOG_LINES)" $(ECO_BUILD)/synth/synth.log; exit $$status)

# The ECO's gates: one channel's clamp synthesized alone, as written for the constant and behind inverters
# for the sources, whose scan flops give QN
ECO_CELLS := $(ECO_BUILD)/cells
eco-cells: eco-sources
	$(call stage,eco_cells,cat $(ECO_SRC)/rtl/rop_lane_clamp.sv eco/rop_eco_clamp_inverted.sv constraints/eco_clamp.sdc scripts/eco_cells.py tools/tools.mk,,\
		mkdir -p $(ECO_CELLS) && \
		$(call ECO_CELLS_SYNTH,rop_lane_clamp,$(ECO_CELLS)/clamp.v,$(ECO_SRC)/rtl/rop_lane_clamp.sv,constraints/eco_clamp.sdc) > $(ECO_CELLS)/clamp.log 2>&1 && \
		$(call ECO_CELLS_SYNTH,rop_eco_clamp_inverted,$(ECO_CELLS)/clamp_inverted.v,$(ECO_SRC)/rtl/rop_lane_clamp.sv eco/rop_eco_clamp_inverted.sv,constraints/eco_clamp.sdc) \
			> $(ECO_CELLS)/clamp_inverted.log 2>&1 && \
		python3 scripts/eco_cells.py --netlist $(ECO_CELLS)/clamp.v --name true --out $(ECO_CELLS)/clamp.tcl && \
		python3 scripts/eco_cells.py --netlist $(ECO_CELLS)/clamp_inverted.v --name inverted --out $(ECO_CELLS)/clamp_inverted.tcl && \
		cat $(ECO_CELLS)/clamp.tcl $(ECO_CELLS)/clamp_inverted.tcl > $(ECO_CELLS)/cells.tcl)

# The ECO on the routed 1.0 database: the script writes the routed change as the eco variant's 5_route, and the
# stock final stage extracts it and writes its DEF, netlist and GDS
ECO_RESULTS := $(ORFS_WORK)/results/asap7/rop/eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco
eco: final eco-cells
	$(call stage,eco,cat flow/eco_clamp.tcl flow/final.tcl $(STAMPS)/eco_cells.key,final,\
		rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
		cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_start.odb && cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_start.sdc && \
		ECO_CELLS=$(ECO_CELLS)/cells.tcl $(ECO_ORFS) run RUN_SCRIPT=$(ROP_HOME)/flow/eco_clamp.tcl RUN_LOG_NAME_STEM=5_eco && \
		$(ECO_ORFS) do-final do-gds)

# Standard-cell power of the ECO layout at idle, partial and full load, from the patched bench's activity
ECO_POWER_OUT := $(ECO_BUILD)/power
ECO_POWER_INPUTS := signoff/rop_eco.toml signoff/rop.limits.toml signoff/power_*.toml eco/design.json constraints/rop_func.sdc \
	memory/*.sv $(ECO_SRC)/tb/rop_tb.sv $(ECO_SRC)/tests/cases/idle/* $(ECO_SRC)/tests/cases/partial/* \
	$(ECO_SRC)/tests/cases/workload/* scripts/power_runs.sh
eco-power: eco eco-sources
	$(call stage,eco_power,cat $(ECO_POWER_INPUTS) $(ECO_RTL_FILES); signoff --version,eco,\
		scripts/power_runs.sh --config signoff/rop_eco.toml --jobs $(POWER_JOBS) --cpus $(CPUS) --out $(ECO_POWER_OUT))
	for corner in SS TT; do \
		python3 scripts/power_ratios.py --idle $(ECO_POWER_OUT)/idle_$${corner}/report.json \
			--partial $(ECO_POWER_OUT)/partial_$${corner}/report.json --full $(ECO_POWER_OUT)/workload_$${corner}/report.json || exit 1; \
	done

# Hand-off views of the ECO layout, made by the rules of the 1.0 views on the ECO's results
ECO_VIEWS := $(ECO_BUILD)/views
eco-views: eco eco-power
	$(call stage,eco_views,cat $(VIEW_SOURCES) $(STAMPS)/eco_power.key,eco,\
		rm -rf $(ECO_VIEWS) $(ECO_BUILD)/view_work && mkdir -p $(ECO_VIEWS) $(ECO_BUILD)/view_work && \
		$(MAKE) --no-print-directory -j $(THREADS) view-files RESULTS=$(ECO_RESULTS) VIEWS=$(ECO_VIEWS) \
			VIEW_WORK=$(ECO_BUILD)/view_work POWER_OUT=$(ECO_POWER_OUT) && ls -l $(ECO_VIEWS))

# Copy the ECO views that the repository keeps
keep-eco-views:
	mkdir -p views/eco
	cp $(ECO_VIEWS)/rop.lef $(ECO_VIEWS)/rop_ss.lib $(ECO_VIEWS)/rop_ff.lib views/eco/

# Own checks of the ECO layout: clock gating and Vt mix of its DEF, the four-state run of the patched RTL, the
# floorplan check of its database and the scan flush of its netlist through the 1.0 chains, which it keeps
eco-checks: eco
	python3 scripts/check_clock_gating.py $(ECO_RESULTS)/6_final.def
	python3 scripts/check_vt_mix.py $(ECO_RESULTS)/6_final.def
	$(FOUR_STATE_CMD) $(ECO_RTL_FILES)
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(ECO_RESULTS)/6_final.odb
	$(SCAN_FLUSH_CMD) --netlist $(ECO_RESULTS)/6_final.v --listing $(RESULTS)/scan_chains.txt --work $(ECO_BUILD)/scan

# Whole sign-off of the ECO layout and its own checks: make eco-signoff SIGNOFF_ARGS=--release for a release
eco-signoff: eco eco-views eco-synth
	status=0; start=$$(date +%s); \
	signoff run signoff/rop_eco.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-power || status=1; \
	echo "eco-signoff: sign-off and own checks took $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Release 1.2: a new layout of the release 1.1 function, from the synthesis of the patched sources that
# make eco-synth writes, through the 1.0 flow with the settings of flow/config_1_2.mk, as the variant r12
R12_BUILD := $(ROP_HOME)/build/r12
R12_RESULTS := $(ORFS_WORK)/results/asap7/rop/r12
R12_ORFS = $(call orfs_run,config_1_2.mk,$(ECO_BUILD)/synth/rop.v) FLOW_VARIANT=r12
r12-floorplan: eco-synth
	$(call stage,r12_floorplan,$(config_head); cat flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl constraints/rop_func.sdc,eco_synth,\
		mkdir -p $(R12_RESULTS) && cp $(ECO_BUILD)/synth/rop.v $(R12_RESULTS)/1_2_yosys.v && \
		cp constraints/rop_func.sdc $(R12_RESULTS)/1_2_yosys.sdc && $(R12_ORFS) do-1_synth do-floorplan)

r12-place: r12-floorplan
	$(call stage,r12_place,$(call config_section,Placement); cat flow/config_1_2.mk flow/pin_places.tcl flow/scan_stitch.tcl flow/scan_enable.tcl,r12_floorplan,\
		$(R12_ORFS) do-place)

r12-cts: r12-place
	$(call stage,r12_cts,$(call config_section,Clock tree); cat flow/pre_cts.tcl flow/post_cts_1_2.tcl flow/sram_clocks.tcl \
		flow/sram_schedule.tcl flow/vt_swap.tcl flow/scan_restitch.tcl tools/pnr_hooks.tcl,r12_place,\
		$(R12_ORFS) do-cts)

r12-route: r12-cts
	$(call stage,r12_route,$(call config_section,Routing); cat flow/post_grt_1_2.tcl tools/pnr_hooks.tcl,r12_cts,\
		$(R12_ORFS) do-route)

r12-final: r12-route
	$(call stage,r12_final,cat flow/final.tcl,r12_route,\
		$(R12_ORFS) do-final do-gds)

# Standard-cell power of the 1.2 layout at idle, partial and full load, from the patched bench's activity
R12_POWER_OUT := $(R12_BUILD)/power
R12_POWER_INPUTS := signoff/rop_1_2.toml signoff/rop.limits.toml signoff/power_*.toml eco/design.json constraints/rop_func.sdc \
	memory/*.sv $(ECO_SRC)/tb/rop_tb.sv $(ECO_SRC)/tests/cases/idle/* $(ECO_SRC)/tests/cases/partial/* \
	$(ECO_SRC)/tests/cases/workload/* scripts/power_runs.sh
r12-power: r12-final eco-sources
	$(call stage,r12_power,cat $(R12_POWER_INPUTS) $(ECO_RTL_FILES); signoff --version,r12_final,\
		scripts/power_runs.sh --config signoff/rop_1_2.toml --jobs $(POWER_JOBS) --cpus $(CPUS) --out $(R12_POWER_OUT))
	for corner in SS TT; do \
		python3 scripts/power_ratios.py --idle $(R12_POWER_OUT)/idle_$${corner}/report.json \
			--partial $(R12_POWER_OUT)/partial_$${corner}/report.json --full $(R12_POWER_OUT)/workload_$${corner}/report.json || exit 1; \
	done

# Hand-off views of the 1.2 layout, made by the rules of the 1.0 views
R12_VIEWS := $(R12_BUILD)/views
r12-views: r12-final r12-power
	$(call stage,r12_views,cat $(VIEW_SOURCES) $(STAMPS)/r12_power.key,r12_final,\
		rm -rf $(R12_VIEWS) $(R12_BUILD)/view_work && mkdir -p $(R12_VIEWS) $(R12_BUILD)/view_work && \
		$(MAKE) --no-print-directory -j $(THREADS) view-files RESULTS=$(R12_RESULTS) VIEWS=$(R12_VIEWS) \
			VIEW_WORK=$(R12_BUILD)/view_work POWER_OUT=$(R12_POWER_OUT) && ls -l $(R12_VIEWS))

# Copy the 1.2 views that the repository keeps
keep-r12-views:
	mkdir -p views/r12
	cp $(R12_VIEWS)/rop.lef $(R12_VIEWS)/rop_ss.lib $(R12_VIEWS)/rop_ff.lib views/r12/

# Own checks of the 1.2 layout: its pins and arcs against release 1.1, clock gating and Vt mix of its DEF, the four-state run and the read-to-write
# monitor on the patched sources, the floorplan check of its database, the scan flush of its netlist and its
# hold buffers by class
r12-checks: r12-final r12-power r12-views eco-sources
	python3 scripts/compare_views.py --old views/eco --new $(R12_VIEWS) --threshold 5
	python3 scripts/check_clock_gating.py $(R12_RESULTS)/6_final.def
	python3 scripts/check_vt_mix.py $(R12_RESULTS)/6_final.def
	$(FOUR_STATE_CMD) $(ECO_RTL_FILES)
	BENCH_WORK=$(R12_BUILD)/bench $(BENCH_CMD) --design eco/design.json --bench-root $(ECO_SRC) --latency workload
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(R12_RESULTS)/6_final.odb FLOORPLAN_SYNTH=$(ECO_BUILD)/synth/results.txt
	$(SCAN_FLUSH_CMD) --netlist $(R12_RESULTS)/6_final.v --listing $(R12_RESULTS)/scan_chains.txt --work $(R12_BUILD)/scan
	$(MAKE) --no-print-directory hold-buffers STAGE=6_final RESULTS=$(R12_RESULTS) HOLD_OUT=$(R12_BUILD)
	python3 scripts/check_recovery.py --hold-report $(R12_BUILD)/hold_buffers_6_final.txt --power-runs $(R12_POWER_OUT) \
		$(foreach goal,$(R12_GOALS),--max "$(subst _, ,$(goal))")

# Goals of release 1.2 beside those of signoff/rop_1_2.toml: the 1.1 figure less half the saving estimated in
# runs/recovery_causes.rst, and the total hold buffers at most half of release 1.0's 7,269
R12_GOALS := SRAM_inputs=1738 from_input_ports=2624 between_flops=309 scan_links=15 total=3634 \
	full_load_SS_mW=37.04 idle_leakage_SS_mW=0.783

# Whole sign-off of the 1.2 layout and its own checks: make r12-signoff SIGNOFF_ARGS=--release for a release
r12-signoff: r12-final r12-views eco-synth
	status=0; start=$$(date +%s); \
	signoff run signoff/rop_1_2.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory r12-checks || status=1; \
	$(MAKE) --no-print-directory r12-power || status=1; \
	echo "r12-signoff: sign-off and own checks took $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Release 1.3: the release 1.1 function at the 1.2 GHz speed grade, synthesized and laid out against
# constraints/rop_func_1200.sdc with the settings of flow/config_1_3.mk, as the variant r13
R13_BUILD := $(ROP_HOME)/build/r13
R13_RESULTS := $(ORFS_WORK)/results/asap7/rop/r13
R13_SDC := constraints/rop_func_1200.sdc
R13_RTL_FILES = $(ECO_RTL_FILES)
R13_ORFS = $(call orfs_run,config_1_3.mk,$(R13_BUILD)/synth/rop.v) FLOW_VARIANT=r13

# Lines under one heading in the three configuration files that the variant reads
r13_section = awk 'FNR == 1 {last = ""} last == "" && /^\# / {on = ($$0 == "\# $(1)")} on; {last = $$0}' flow/config.mk flow/config_1_2.mk flow/config_1_3.mk

r13-synth: eco-sources
	$(call stage,r13_synth,cat $(R13_RTL_FILES) eco/design.json $(R13_SDC) tools/synth.tcl; echo LANES=$(LANES),,\
		mkdir -p $(R13_BUILD)/synth && \
		ROP_HOME=$(ROP_HOME) SYNTH_DIR=$(R13_BUILD)/synth RTL_FILES="$(R13_RTL_FILES)" LANES=$(LANES) THREADS=$(THREADS) \
		SYNTH_SDC=$(ROP_HOME)/$(R13_SDC) taskset -c $(CPUS) $(SYNTH_CMD) > $(R13_BUILD)/synth/synth.log 2>&1; status=$$?; \
		grep -E "$(SYNTH_LOG_LINES)" $(R13_BUILD)/synth/synth.log; exit $$status)

r13-floorplan: r13-synth
	$(call stage,r13_floorplan,$(config_head); $(call r13_section,Netlist and constraints); $(call r13_section,Floorplan); cat flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl $(R13_SDC),r13_synth,\
		mkdir -p $(R13_RESULTS) && cp $(R13_BUILD)/synth/rop.v $(R13_RESULTS)/1_2_yosys.v && \
		cp $(R13_SDC) $(R13_RESULTS)/1_2_yosys.sdc && $(R13_ORFS) do-1_synth do-floorplan)

r13-place: r13-floorplan
	$(call stage,r13_place,$(call r13_section,Placement); cat flow/pin_places.tcl flow/scan_stitch.tcl flow/scan_enable.tcl,r13_floorplan,\
		$(R13_ORFS) do-place)

r13-cts: r13-place
	$(call stage,r13_cts,$(call r13_section,Clock tree); cat flow/pre_cts.tcl flow/post_cts_1_3.tcl flow/sram_clocks.tcl \
		flow/sram_schedule.tcl flow/vt_swap.tcl flow/scan_restitch.tcl tools/pnr_hooks.tcl,r13_place,\
		$(R13_ORFS) do-cts)

r13-grt: r13-cts
	$(call stage,r13_grt,$(call r13_section,Routing); cat flow/post_grt_1_2.tcl tools/pnr_hooks.tcl,r13_cts,\
		$(R13_ORFS) do-5_1_grt)

r13-route: r13-grt
	$(call stage,r13_route,true,r13_grt,\
		$(R13_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

r13-final: r13-route
	$(call stage,r13_final,cat flow/final.tcl,r13_route,\
		$(R13_ORFS) do-final do-gds)

# Standard-cell power of the 1.3 layout at idle, partial and full load, from the patched bench's activity
R13_POWER_OUT := $(R13_BUILD)/power
R13_POWER_INPUTS := signoff/rop_1200.toml signoff/rop_1200.limits.toml signoff/power_*.toml eco/design.json $(R13_SDC) \
	memory/*.sv $(ECO_SRC)/tb/rop_tb.sv $(ECO_SRC)/tests/cases/idle/* $(ECO_SRC)/tests/cases/partial/* \
	$(ECO_SRC)/tests/cases/workload/* scripts/power_runs.sh
r13-power: r13-final eco-sources
	$(call stage,r13_power,cat $(R13_POWER_INPUTS) $(R13_RTL_FILES); signoff --version,r13_final,\
		scripts/power_runs.sh --config signoff/rop_1200.toml --jobs $(POWER_JOBS) --cpus $(CPUS) --out $(R13_POWER_OUT))
	for corner in SS TT; do \
		python3 scripts/power_ratios.py --idle $(R13_POWER_OUT)/idle_$${corner}/report.json \
			--partial $(R13_POWER_OUT)/partial_$${corner}/report.json --full $(R13_POWER_OUT)/workload_$${corner}/report.json || exit 1; \
	done

# Hand-off views of the 1.3 layout, made by the rules of the 1.0 views with the speed grade's constraints
R13_VIEWS := $(R13_BUILD)/views
r13-views: r13-final r13-power
	$(call stage,r13_views,cat $(VIEW_SOURCES) $(R13_SDC) $(STAMPS)/r13_power.key,r13_final,\
		rm -rf $(R13_VIEWS) $(R13_BUILD)/view_work && mkdir -p $(R13_VIEWS) $(R13_BUILD)/view_work && \
		$(MAKE) --no-print-directory -j $(THREADS) view-files RESULTS=$(R13_RESULTS) VIEWS=$(R13_VIEWS) VIEW_SDC_func=$(R13_SDC) \
			VIEW_WORK=$(R13_BUILD)/view_work POWER_OUT=$(R13_POWER_OUT) && ls -l $(R13_VIEWS))

# Copy the 1.3 views that the repository keeps
keep-r13-views:
	mkdir -p views/r13
	cp $(R13_VIEWS)/rop.lef $(R13_VIEWS)/rop_ss.lib $(R13_VIEWS)/rop_ff.lib views/r13/

# Own checks of the 1.3 layout: its pins and arcs against release 1.2, clock gating and Vt mix of its DEF, the
# four-state run and the read-to-write monitor on the patched sources, the floorplan check of its database, whose
# starting utilization of 0.54 +- 0.01 lies inside the speed grade's 0.56, the scan flush of its netlist, and its
# hold buffers and standard-cell power against the goals of runs/speed_grade_paths.rst
r13-checks: r13-final r13-power r13-views eco-sources
	python3 scripts/compare_views.py --old views/r12 --new $(R13_VIEWS) --threshold 5
	python3 scripts/check_clock_gating.py $(R13_RESULTS)/6_final.def
	python3 scripts/check_vt_mix.py $(R13_RESULTS)/6_final.def
	$(FOUR_STATE_CMD) $(R13_RTL_FILES)
	BENCH_WORK=$(R13_BUILD)/bench $(BENCH_CMD) --design eco/design.json --bench-root $(ECO_SRC) --latency workload
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(R13_RESULTS)/6_final.odb FLOORPLAN_SYNTH=$(R13_BUILD)/synth/results.txt
	$(SCAN_FLUSH_CMD) --netlist $(R13_RESULTS)/6_final.v --listing $(R13_RESULTS)/scan_chains.txt --work $(R13_BUILD)/scan
	$(MAKE) --no-print-directory hold-buffers STAGE=6_final RESULTS=$(R13_RESULTS) HOLD_OUT=$(R13_BUILD) SETUP_SDC=$(R13_SDC)
	python3 scripts/check_recovery.py --hold-report $(R13_BUILD)/hold_buffers_6_final.txt --power-runs $(R13_POWER_OUT) \
		$(foreach goal,$(R13_GOALS),--max "$(subst _, ,$(goal))")

# Goals of release 1.3 beside those of signoff/rop_1200.toml, from runs/speed_grade_paths.rst
R13_GOALS := total=2800

# Whole sign-off of the 1.3 layout and its own checks: make r13-signoff SIGNOFF_ARGS=--release for a release
r13-signoff: r13-final r13-views r13-synth
	status=0; start=$$(date +%s); \
	signoff run signoff/rop_1200.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory r13-checks || status=1; \
	$(MAKE) --no-print-directory r13-power || status=1; \
	echo "r13-signoff: sign-off and own checks took $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Release 1.3 from a clean clone: rebuild the 1.0, 1.1 and 1.2 layouts and compare their DEFs with the recorded
# hashes, then build the 1.3 layout, compare its DEF with its own hash, and judge it with the release bars
release-1-3:
	status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory layouts-1-3 || status=1; \
	$(MAKE) --no-print-directory r13-signoff SIGNOFF_ARGS=--release || status=1; \
	echo "release-1-3: took $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Small layout picture for the README, from the layout of release 1.3
r13-picture: r13-final
	$(MAKE) --no-print-directory image STAGE=6_final FLOW_BUILD=$(R13_BUILD) RESULTS=$(R13_RESULTS)
	convert $(R13_BUILD)/rop_6_final.png -resize 420x -colors 64 -strip doc/images/rop_layout.png

# Pin places of the routed release 1.0 layout, which release 1.2 keeps
pin-places: final
	python3 scripts/pin_places.py --def $(RESULTS)/6_final.def --out flow/pin_places.tcl

# Release 1.4: the release 1.1 function at 888 ps in a wide slot with spare cells, from the synthesis of the
# patched sources that make eco-synth writes, with the settings of flow/config_wide.mk, as the variant wide
WIDE_BUILD := $(ROP_HOME)/build/wide
WIDE_RESULTS := $(ORFS_WORK)/results/asap7/rop/wide
WIDE_ORFS = $(call orfs_run,config_wide.mk,$(ECO_BUILD)/synth/rop.v) FLOW_VARIANT=wide

# Lines under one heading in the three configuration files that the variant reads
wide_section = awk 'FNR == 1 {last = ""} last == "" && /^\# / {on = ($$0 == "\# $(1)")} on; {last = $$0}' flow/config.mk flow/config_1_2.mk flow/config_wide.mk

wide-floorplan: eco-synth
	$(call stage,wide_floorplan,$(config_head); $(call wide_section,Floorplan); cat flow/floorplan.tcl flow/pins_wide.tcl flow/macros_wide.tcl flow/pdn.tcl constraints/rop_func.sdc,eco_synth,\
		mkdir -p $(WIDE_RESULTS) && cp $(ECO_BUILD)/synth/rop.v $(WIDE_RESULTS)/1_2_yosys.v && \
		cp constraints/rop_func.sdc $(WIDE_RESULTS)/1_2_yosys.sdc && $(WIDE_ORFS) do-1_synth do-floorplan)

wide-place: wide-floorplan
	$(call stage,wide_place,$(call wide_section,Placement); cat flow/scan_stitch.tcl flow/scan_enable.tcl flow/place_wide.tcl flow/spare_cells.tcl,wide_floorplan,\
		$(WIDE_ORFS) do-place)

wide-cts: wide-place
	$(call stage,wide_cts,$(call wide_section,Clock tree); cat flow/pre_cts.tcl flow/post_cts_wide.tcl flow/spare_flops.tcl flow/post_cts_1_3.tcl \
		flow/sram_clocks.tcl flow/sram_schedule.tcl flow/vt_swap.tcl flow/scan_restitch.tcl tools/pnr_hooks.tcl,wide_place,\
		$(WIDE_ORFS) do-cts)

wide-grt: wide-cts
	$(call stage,wide_grt,$(call wide_section,Routing); cat flow/post_grt_1_2.tcl tools/pnr_hooks.tcl,wide_cts,\
		$(WIDE_ORFS) do-5_1_grt)

wide-route: wide-grt
	$(call stage,wide_route,true,wide_grt,\
		$(WIDE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

wide-final: wide-route
	$(call stage,wide_final,cat flow/final.tcl,wide_route,\
		$(WIDE_ORFS) do-final do-gds)

# Standard-cell power of the wide layout at idle, partial and full load, from the patched bench's activity
WIDE_POWER_OUT := $(WIDE_BUILD)/power
WIDE_POWER_INPUTS := signoff/rop_wide.toml signoff/rop_wide.limits.toml signoff/power_*.toml eco/design.json \
	constraints/rop_func.sdc memory/*.sv $(ECO_SRC)/tb/rop_tb.sv $(ECO_SRC)/tests/cases/idle/* \
	$(ECO_SRC)/tests/cases/partial/* $(ECO_SRC)/tests/cases/workload/* scripts/power_runs.sh
wide-power: wide-final eco-sources
	$(call stage,wide_power,cat $(WIDE_POWER_INPUTS) $(ECO_RTL_FILES); signoff --version,wide_final,\
		scripts/power_runs.sh --config signoff/rop_wide.toml --jobs $(POWER_JOBS) --cpus $(CPUS) --out $(WIDE_POWER_OUT))
	for corner in SS TT; do \
		python3 scripts/power_ratios.py --idle $(WIDE_POWER_OUT)/idle_$${corner}/report.json \
			--partial $(WIDE_POWER_OUT)/partial_$${corner}/report.json --full $(WIDE_POWER_OUT)/workload_$${corner}/report.json || exit 1; \
	done

# Hand-off views of the wide layout, made by the rules of the 1.0 views, and the listing of its spare cells
WIDE_VIEWS := $(WIDE_BUILD)/views
wide-views: wide-final wide-power
	$(call stage,wide_views,cat $(VIEW_SOURCES) scripts/spare_listing.py $(STAMPS)/wide_power.key,wide_final,\
		rm -rf $(WIDE_VIEWS) $(WIDE_BUILD)/view_work && mkdir -p $(WIDE_VIEWS) $(WIDE_BUILD)/view_work && \
		$(MAKE) --no-print-directory -j $(THREADS) view-files RESULTS=$(WIDE_RESULTS) VIEWS=$(WIDE_VIEWS) \
			VIEW_WORK=$(WIDE_BUILD)/view_work POWER_OUT=$(WIDE_POWER_OUT) VIEW_OUTLINE=wide && \
		python3 scripts/spare_listing.py --def $(WIDE_RESULTS)/6_final.def --out $(WIDE_VIEWS)/rop_spares.txt && \
		ls -l $(WIDE_VIEWS))

# Copy the wide views that the repository keeps
keep-wide-views:
	mkdir -p views/wide
	cp $(WIDE_VIEWS)/rop.lef $(WIDE_VIEWS)/rop_ss.lib $(WIDE_VIEWS)/rop_ff.lib $(WIDE_VIEWS)/rop_spares.txt views/wide/

# Spare cells of a saved stage: count, ties and spacing: make check-spares SPARE_DB=$(WIDE_RESULTS)/6_final.odb
SPARE_DB ?= $(WIDE_RESULTS)/6_final.odb
SPARE_MAP ?=
check-spares:
	PLACED_DB=$(SPARE_DB) $(if $(SPARE_MAP),SPARE_MAP=$(SPARE_MAP)) $(PNR_CMD) scripts/check_spares.tcl

# Own checks of the wide layout: its pins and arcs against release 1.2 on the new outline, clock gating and Vt mix
# of its DEF, the four-state run and the read-to-write monitor on the patched sources, the floorplan check with
# the slot's outline and edges, the scan flush of its netlist, the spare cells, and its hold buffers
wide-checks: wide-final wide-power wide-views eco-sources
	python3 scripts/compare_views.py --old views/r12 --new $(WIDE_VIEWS) --threshold 5 --new-outline
	python3 scripts/check_clock_gating.py $(WIDE_RESULTS)/6_final.def
	python3 scripts/check_vt_mix.py $(WIDE_RESULTS)/6_final.def
	$(FOUR_STATE_CMD) $(ECO_RTL_FILES)
	BENCH_WORK=$(WIDE_BUILD)/bench $(BENCH_CMD) --design eco/design.json --bench-root $(ECO_SRC) --latency workload
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(WIDE_RESULTS)/6_final.odb \
		FLOORPLAN_SYNTH=$(ECO_BUILD)/synth/results.txt FLOORPLAN_CONFIG=flow/config_wide.mk
	$(SCAN_FLUSH_CMD) --netlist $(WIDE_RESULTS)/6_final.v --listing $(WIDE_RESULTS)/scan_chains.txt --work $(WIDE_BUILD)/scan
	$(MAKE) --no-print-directory check-spares SPARE_DB=$(WIDE_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory hold-buffers STAGE=6_final RESULTS=$(WIDE_RESULTS) HOLD_OUT=$(WIDE_BUILD)
	python3 scripts/check_recovery.py --hold-report $(WIDE_BUILD)/hold_buffers_6_final.txt --power-runs $(WIDE_POWER_OUT) \
		$(foreach goal,$(WIDE_GOALS),--max "$(subst _, ,$(goal))")

# Goals of release 1.4 beside those of signoff/rop_wide.toml
WIDE_GOALS := total=3000

# Whole sign-off of the wide layout and its own checks: make wide-signoff SIGNOFF_ARGS=--release for a release
wide-signoff: wide-final wide-views eco-synth
	status=0; start=$$(date +%s); \
	signoff run signoff/rop_wide.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory wide-checks || status=1; \
	$(MAKE) --no-print-directory wide-power || status=1; \
	echo "wide-signoff: sign-off and own checks took $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Release 1.4 from a clean clone: rebuild the 1.0 to 1.3 layouts and compare their DEFs with the recorded hashes,
# then build the wide layout, compare its DEF with its own hash, and judge it with the release bars
release-1-4:
	status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory layouts-1-4 || status=1; \
	$(MAKE) --no-print-directory wide-signoff SIGNOFF_ARGS=--release || status=1; \
	echo "release-1-4: took $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Small layout picture for the README, from the layout of release 1.4
wide-picture: wide-final
	$(MAKE) --no-print-directory image STAGE=6_final FLOW_BUILD=$(WIDE_BUILD) RESULTS=$(WIDE_RESULTS)
	convert $(WIDE_BUILD)/rop_6_final.png -resize 420x -colors 64 -strip doc/images/rop_layout.png

# Placement of the slot with the checks that CI holds it to: the flow's on the global placement, and the floorplan
# and spare checks on the legalized one. The spare check must also fail on a copy with one spare input untied, and
# the wide floorplan check on the tall layout of make ci-place.
ci-wide-place: wide-place
	mkdir -p $(WIDE_BUILD)
	CORNER_LIBS="$(call orfs_value,SLOW_LIB_FILES)" PLACED_DB=$(WIDE_RESULTS)/3_3_place_gp.odb \
	ROP_SDC=$(ROP_HOME)/constraints/rop_func.sdc $(PNR_CMD) flow/ci_checks.tcl
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(WIDE_RESULTS)/3_place.odb \
		FLOORPLAN_SYNTH=$(ECO_BUILD)/synth/results.txt FLOORPLAN_CONFIG=flow/config_wide.mk
	$(MAKE) --no-print-directory check-spares SPARE_DB=$(WIDE_RESULTS)/3_place.odb
	PLACED_DB=$(WIDE_RESULTS)/3_place.odb UNTIED_DB=$(WIDE_BUILD)/untied_spare.odb $(PNR_CMD) scripts/untie_spare.tcl
	@if $(MAKE) --no-print-directory check-spares SPARE_DB=$(WIDE_BUILD)/untied_spare.odb > $(WIDE_BUILD)/untied_spare.txt 2>&1; then \
		echo "ci-wide-place: FAIL the spare check passed a spare with an untied input"; exit 1; fi; \
	grep "FAIL" $(WIDE_BUILD)/untied_spare.txt | head -3; \
	grep -q "^FAIL: .* spare inputs open" $(WIDE_BUILD)/untied_spare.txt || \
		{ echo "ci-wide-place: FAIL the spare check failed on the untied copy for another reason"; exit 1; }; \
	echo "ci-wide-place: the spare check fails on the untied copy, as it must"
	@if $(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(RESULTS)/3_3_place_gp.odb \
		FLOORPLAN_CONFIG=flow/config_wide.mk > $(WIDE_BUILD)/tall_as_wide.txt 2>&1; then \
		echo "ci-wide-place: FAIL the wide floorplan check passed the tall layout"; exit 1; fi; \
	grep "^FAIL" $(WIDE_BUILD)/tall_as_wide.txt | head -3; \
	grep -q "^FAIL: .* pins off their edge" $(WIDE_BUILD)/tall_as_wide.txt || \
		{ echo "ci-wide-place: FAIL the wide floorplan check failed on the tall layout for another reason"; exit 1; }; \
	echo "ci-wide-place: the wide floorplan check fails on the tall layout, as it must"

# Release 1.5: minimum and maximum return the other input when one is NaN, made as a metal-only ECO on the routed
# release 1.4 database from its spare cells. The sources are the release 1.1 copy with the patches of eco_minmax/
# applied after those of eco/, in a copy of their own, with the testbench cases made again from the patched model.
WIDE_ECO_BUILD := $(ROP_HOME)/build/wide_eco
WIDE_ECO_SRC := build/wide_eco/src
WIDE_ECO_PATCHES := $(sort $(wildcard eco_minmax/*.patch))
WIDE_ECO_RTL_FILES := $(addprefix $(ROP_HOME)/,$(shell python3 -c "import json; print(' '.join(json.load(open('eco_minmax/design.json'))['files']))"))
wide-eco-sources:
	$(call stage,wide_eco_sources,cat $(ECO_PATCHES) $(WIDE_ECO_PATCHES) $$(find rtl tb model tests -type f | sort),,\
		rm -rf $(WIDE_ECO_SRC) && mkdir -p $(WIDE_ECO_SRC) && cp -r rtl tb model tests $(WIDE_ECO_SRC)/ && \
		rm -rf $(WIDE_ECO_SRC)/tests/cases/check_inputs $(WIDE_ECO_SRC)/tests/cases/*.patch && \
		for patch in $(ECO_PATCHES) $(WIDE_ECO_PATCHES); do echo "wide-eco: applying $$patch"; patch -p1 -s -d $(WIDE_ECO_SRC) < $$patch || exit 1; done && \
		python3 $(WIDE_ECO_SRC)/tests/gen_cases.py --model $(WIDE_ECO_SRC)/model/rop_model.py --out $(WIDE_ECO_SRC)/tests/cases)

# Synthesis of the patched RTL, which the ECO's equivalence checks take as reference
wide-eco-synth: wide-eco-sources
	$(call stage,wide_eco_synth,cat $(WIDE_ECO_RTL_FILES) eco_minmax/design.json constraints/rop_func.sdc tools/synth.tcl; echo LANES=$(LANES),,\
		mkdir -p $(WIDE_ECO_BUILD)/synth && \
		ROP_HOME=$(ROP_HOME) SYNTH_DIR=$(WIDE_ECO_BUILD)/synth RTL_FILES="$(WIDE_ECO_RTL_FILES)" LANES=$(LANES) THREADS=$(THREADS) \
		taskset -c $(CPUS) $(SYNTH_CMD) > $(WIDE_ECO_BUILD)/synth/synth.log 2>&1; status=$$?; \
		grep -E "$(SYNTH_LOG_LINES)" $(WIDE_ECO_BUILD)/synth/synth.log; exit $$status)

# A variable of the stock flow as the wide configuration sets it
wide_value = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROP_HOME)/flow/config_wide.mk print-$(1) | sed 's/^$(1): //')

# The ECO on the routed 1.4 database: the gate map from the 1.4 netlist, which must equal the plan's, the edit,
# the route of the touched nets with every other wire held, and the stock final stage on the spliced result
WIDE_ECO_RESULTS := $(ORFS_WORK)/results/asap7/rop/wide_eco
WIDE_ECO_ORFS = $(call orfs_run,config_wide.mk,$(ECO_BUILD)/synth/rop.v) FLOW_VARIANT=wide_eco
WIDE_ECO_WORK := $(WIDE_ECO_BUILD)/eco

# Layers of the touched nets' new wiring. M1 serves pin access in the full spare groups: with M2 at the bottom,
# six end-of-line spacing violations stayed between pins of two AO21 gates side by side.
WIDE_ECO_LAYERS := M1 M5
wide-eco: wide-final
	$(call stage,wide_eco,cat eco_minmax/gate_map.txt scripts/eco_minmax_map.py scripts/eco_minmax_arrivals.tcl flow/eco_minmax.tcl \
		flow/eco_minmax_route.tcl scripts/splice_def.py flow/eco_minmax_db.tcl flow/final.tcl; echo THREADS=$(THREADS) LAYERS=$(WIDE_ECO_LAYERS),wide_final,\
		rm -rf $(WIDE_ECO_WORK) $(WIDE_ECO_RESULTS) && mkdir -p $(WIDE_ECO_WORK) $(WIDE_ECO_RESULTS) && \
		python3 scripts/eco_minmax_map.py --netlist $(WIDE_RESULTS)/6_final.v --def $(WIDE_RESULTS)/6_final.def \
			--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --nets-out $(WIDE_ECO_WORK)/map_nets.txt && \
		CORNER_LIBS="$(call wide_value,SLOW_LIB_FILES)" ECO_SDC=$(ROP_HOME)/constraints/rop_func.sdc ECO_SPEF=$(WIDE_RESULTS)/6_final.spef \
		ECO_START_DB=$(WIDE_RESULTS)/6_final.odb ECO_NETS=$(WIDE_ECO_WORK)/map_nets.txt ECO_ARRIVALS=$(WIDE_ECO_WORK)/map_arrivals.txt \
			taskset -c $(CPUS) $(PNR_CMD) scripts/eco_minmax_arrivals.tcl > $(WIDE_ECO_WORK)/arrivals.log 2>&1 && grep "^arrivals:" $(WIDE_ECO_WORK)/arrivals.log && \
		python3 scripts/eco_minmax_map.py --netlist $(WIDE_RESULTS)/6_final.v --def $(WIDE_RESULTS)/6_final.def \
			--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --arrivals $(WIDE_ECO_WORK)/map_arrivals.txt \
			--out $(WIDE_ECO_WORK)/gate_map.txt --report $(WIDE_ECO_WORK)/gate_map_report.txt && \
		diff eco_minmax/gate_map.txt $(WIDE_ECO_WORK)/gate_map.txt && \
		CORNER_LIBS="$(call wide_value,SLOW_LIB_FILES)" ECO_SDC=$(ROP_HOME)/constraints/rop_func.sdc ECO_SPEF=$(WIDE_RESULTS)/6_final.spef \
		ECO_START_DB=$(WIDE_RESULTS)/6_final.odb ECO_MAP=eco_minmax/gate_map.txt ECO_OUT=$(WIDE_ECO_WORK) \
			taskset -c $(CPUS) $(PNR_CMD) flow/eco_minmax.tcl > $(WIDE_ECO_WORK)/edit.log 2>&1 && grep "^eco:" $(WIDE_ECO_WORK)/edit.log && \
		LEFS="$(call wide_value,TECH_LEF) $(call wide_value,SC_LEF) $(call wide_value,ADDITIONAL_LEFS)" ECO_OUT=$(WIDE_ECO_WORK) \
		ECO_MIN_LAYER=$(word 1,$(WIDE_ECO_LAYERS)) ECO_MAX_LAYER=$(word 2,$(WIDE_ECO_LAYERS)) THREADS=$(THREADS) \
			taskset -c $(CPUS) $(PNR_CMD) flow/eco_minmax_route.tcl > $(WIDE_ECO_WORK)/route.log 2>&1 && grep "^eco route:" $(WIDE_ECO_WORK)/route.log && \
		python3 scripts/splice_def.py --edited $(WIDE_ECO_WORK)/eco_edit.def --routed $(WIDE_ECO_WORK)/eco_routed.def \
			--nets $(WIDE_ECO_WORK)/touched_nets.txt --out $(WIDE_ECO_WORK)/eco_spliced.def && \
		LEFS="$(call wide_value,TECH_LEF) $(call wide_value,SC_LEF) $(call wide_value,ADDITIONAL_LEFS)" ECO_OUT=$(WIDE_ECO_WORK) \
		ECO_DB=$(WIDE_ECO_RESULTS)/6_1_fill.odb $(PNR_CMD) flow/eco_minmax_db.tcl > $(WIDE_ECO_WORK)/db.log 2>&1 && \
		cp $(WIDE_RESULTS)/6_final.sdc $(WIDE_ECO_RESULTS)/6_1_fill.sdc && cp $(WIDE_RESULTS)/6_final.sdc $(WIDE_ECO_RESULTS)/6_final.sdc && \
		$(WIDE_ECO_ORFS) do-6_report do-gds)

# Standard-cell power of the ECO layout at idle, partial and full load, from the 1.5 bench's activity
WIDE_ECO_POWER_OUT := $(WIDE_ECO_BUILD)/power
WIDE_ECO_POWER_INPUTS := signoff/rop_wide_eco.toml signoff/rop_wide.limits.toml signoff/power_*.toml eco_minmax/design.json \
	constraints/rop_func.sdc memory/*.sv $(WIDE_ECO_SRC)/tb/rop_tb.sv $(WIDE_ECO_SRC)/tests/cases/idle/* \
	$(WIDE_ECO_SRC)/tests/cases/partial/* $(WIDE_ECO_SRC)/tests/cases/workload/* scripts/power_runs.sh
wide-eco-power: wide-eco wide-eco-sources
	$(call stage,wide_eco_power,cat $(WIDE_ECO_POWER_INPUTS) $(WIDE_ECO_RTL_FILES); signoff --version,wide_eco,\
		scripts/power_runs.sh --config signoff/rop_wide_eco.toml --jobs $(POWER_JOBS) --cpus $(CPUS) --out $(WIDE_ECO_POWER_OUT))
	for corner in SS TT; do \
		python3 scripts/power_ratios.py --idle $(WIDE_ECO_POWER_OUT)/idle_$${corner}/report.json \
			--partial $(WIDE_ECO_POWER_OUT)/partial_$${corner}/report.json --full $(WIDE_ECO_POWER_OUT)/workload_$${corner}/report.json || exit 1; \
	done

# Hand-off views of the ECO layout, made by the rules of the 1.0 views, and the spare listing with the used spares
WIDE_ECO_VIEWS := $(WIDE_ECO_BUILD)/views
wide-eco-views: wide-eco wide-eco-power
	$(call stage,wide_eco_views,cat $(VIEW_SOURCES) scripts/spare_listing.py eco_minmax/gate_map.txt $(STAMPS)/wide_eco_power.key,wide_eco,\
		rm -rf $(WIDE_ECO_VIEWS) $(WIDE_ECO_BUILD)/view_work && mkdir -p $(WIDE_ECO_VIEWS) $(WIDE_ECO_BUILD)/view_work && \
		$(MAKE) --no-print-directory -j $(THREADS) view-files RESULTS=$(WIDE_ECO_RESULTS) VIEWS=$(WIDE_ECO_VIEWS) \
			VIEW_WORK=$(WIDE_ECO_BUILD)/view_work POWER_OUT=$(WIDE_ECO_POWER_OUT) VIEW_OUTLINE=wide && \
		python3 scripts/spare_listing.py --def $(WIDE_ECO_RESULTS)/6_final.def --map eco_minmax/gate_map.txt \
			--out $(WIDE_ECO_VIEWS)/rop_spares.txt && ls -l $(WIDE_ECO_VIEWS))

# Copy the ECO views that the repository keeps, with the mask list of make wide-eco-checks
keep-wide-eco-views:
	mkdir -p views/wide_eco
	cp $(WIDE_ECO_VIEWS)/rop.lef $(WIDE_ECO_VIEWS)/rop_ss.lib $(WIDE_ECO_VIEWS)/rop_ff.lib $(WIDE_ECO_VIEWS)/rop_spares.txt views/wide_eco/
	{ echo "# Changed masks of release 1.5 against release 1.4, generated by scripts/changed_masks.py (make wide-eco-checks); do not edit"; \
		sed 's|$(ROP_HOME)/||' $(WIDE_ECO_BUILD)/changed_masks.txt; } > views/wide_eco/rop_masks.txt

# Own checks of the ECO layout: its pins and arcs against release 1.4, the changed nets and masks against the 1.4
# DEF and GDS, each also seen failing on a bad copy, the spare check against the gate map, also seen failing on a
# copy with one constant on the wrong tie, and the other checks of release 1.4
WIDE_ECO_MASKS := M1,M2,M3,M4,M5,M6,V1,V2,V3,V4,V5

# The DEF reader writes the keep-out's placement blockage to GDS layer 31/0, which the kit's layer map does not name
WIDE_ECO_MASK_NAMES := --name 31/0=PLACEMENT_BLK
wide-eco-checks: wide-eco wide-eco-power wide-eco-views wide-eco-sources
	python3 scripts/compare_views.py --old views/wide --new $(WIDE_ECO_VIEWS) --threshold 5
	python3 scripts/changed_nets.py --old $(WIDE_RESULTS)/6_final.def --new $(WIDE_ECO_RESULTS)/6_final.def \
		--touched $(WIDE_ECO_WORK)/touched_nets.txt --clock-ports clk,ring_clk --out $(WIDE_ECO_BUILD)/changed_nets.txt
	python3 scripts/move_net_point.py --in $(WIDE_ECO_RESULTS)/6_final.def --touched $(WIDE_ECO_WORK)/touched_nets.txt \
		--out $(WIDE_ECO_BUILD)/moved_net_point.def
	@if python3 scripts/changed_nets.py --old $(WIDE_RESULTS)/6_final.def --new $(WIDE_ECO_BUILD)/moved_net_point.def \
		--touched $(WIDE_ECO_WORK)/touched_nets.txt --clock-ports clk,ring_clk --out $(WIDE_ECO_BUILD)/moved_net_point.txt \
		> $(WIDE_ECO_BUILD)/moved_net_point.log 2>&1; then \
		echo "wide-eco-checks: FAIL the net check passed a copy with an untouched net moved"; exit 1; fi; \
	grep "FAIL" $(WIDE_ECO_BUILD)/moved_net_point.log | head -3; \
	echo "wide-eco-checks: the net check fails on the copy with an untouched net moved, as it must"
	$(PYTHON_EXE) scripts/changed_masks.py --old $(WIDE_RESULTS)/6_final.gds --new $(WIDE_ECO_RESULTS)/6_final.gds \
		--allowed $(WIDE_ECO_MASKS) $(WIDE_ECO_MASK_NAMES) --jobs 3 --out $(WIDE_ECO_BUILD)/changed_masks.txt
	$(PYTHON_EXE) scripts/move_base_shape.py --in $(WIDE_ECO_RESULTS)/6_final.gds --out $(WIDE_ECO_BUILD)/moved_base_shape.gds
	@if $(PYTHON_EXE) scripts/changed_masks.py --old $(WIDE_RESULTS)/6_final.gds --new $(WIDE_ECO_BUILD)/moved_base_shape.gds \
		--allowed $(WIDE_ECO_MASKS) $(WIDE_ECO_MASK_NAMES) --jobs 3 --out $(WIDE_ECO_BUILD)/moved_base_shape.txt \
		> $(WIDE_ECO_BUILD)/moved_base_shape.log 2>&1; then \
		echo "wide-eco-checks: FAIL the mask check passed a copy with a base-layer shape moved"; exit 1; fi; \
	grep "FAIL" $(WIDE_ECO_BUILD)/moved_base_shape.log | head -3; \
	echo "wide-eco-checks: the mask check fails on the copy with a base-layer shape moved, as it must"
	$(MAKE) --no-print-directory check-spares SPARE_DB=$(WIDE_ECO_RESULTS)/6_final.odb SPARE_MAP=eco_minmax/gate_map.txt
	PLACED_DB=$(WIDE_ECO_RESULTS)/6_final.odb WRONG_TIE_DB=$(WIDE_ECO_BUILD)/wrong_tie.odb $(PNR_CMD) scripts/wrong_tie.tcl
	@if $(MAKE) --no-print-directory check-spares SPARE_DB=$(WIDE_ECO_BUILD)/wrong_tie.odb SPARE_MAP=eco_minmax/gate_map.txt \
		> $(WIDE_ECO_BUILD)/wrong_tie.txt 2>&1; then \
		echo "wide-eco-checks: FAIL the spare check passed a constant on the wrong tie"; exit 1; fi; \
	grep -q "^FAIL: .* used spare pins differ from the gate map" $(WIDE_ECO_BUILD)/wrong_tie.txt || \
		{ echo "wide-eco-checks: FAIL the spare check failed on the wrong tie for another reason"; exit 1; }; \
	echo "wide-eco-checks: the spare check fails on the copy with a constant on the wrong tie, as it must"
	python3 scripts/check_clock_gating.py $(WIDE_ECO_RESULTS)/6_final.def
	python3 scripts/check_vt_mix.py $(WIDE_ECO_RESULTS)/6_final.def
	$(FOUR_STATE_CMD) $(WIDE_ECO_RTL_FILES)
	BENCH_WORK=$(WIDE_ECO_BUILD)/bench $(BENCH_CMD) --design eco_minmax/design.json --bench-root $(WIDE_ECO_SRC) --latency workload
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(WIDE_ECO_RESULTS)/6_final.odb \
		FLOORPLAN_SYNTH=$(WIDE_ECO_BUILD)/synth/results.txt FLOORPLAN_CONFIG=flow/config_wide.mk
	$(SCAN_FLUSH_CMD) --netlist $(WIDE_ECO_RESULTS)/6_final.v --listing $(WIDE_RESULTS)/scan_chains.txt --work $(WIDE_ECO_BUILD)/scan
	$(MAKE) --no-print-directory hold-buffers STAGE=6_final RESULTS=$(WIDE_ECO_RESULTS) HOLD_OUT=$(WIDE_ECO_BUILD)
	python3 scripts/check_recovery.py --hold-report $(WIDE_ECO_BUILD)/hold_buffers_6_final.txt --power-runs $(WIDE_ECO_POWER_OUT) \
		$(foreach goal,$(WIDE_GOALS),--max "$(subst _, ,$(goal))")

# Whole sign-off of the ECO layout and its own checks: make wide-eco-signoff SIGNOFF_ARGS=--release for a release
wide-eco-signoff: wide-eco wide-eco-views wide-eco-synth
	status=0; start=$$(date +%s); \
	signoff run signoff/rop_wide_eco.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory wide-eco-checks || status=1; \
	$(MAKE) --no-print-directory wide-eco-power || status=1; \
	echo "wide-eco-signoff: sign-off and own checks took $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Release 1.5 from a clean clone: rebuild the 1.0 to 1.4 layouts and compare their DEFs with the recorded hashes,
# then run the ECO, compare its DEF with its own hash, and judge it with the release bars
release-1-5:
	status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory layouts-1-5 || status=1; \
	$(MAKE) --no-print-directory wide-eco-signoff SIGNOFF_ARGS=--release || status=1; \
	echo "release-1-5: took $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Setup slack at SS of the registers that the ECO changes, by channel, with the worst path of each, read as the
# sign-off reads it: the slack check of SLACK_CONFIG runs into a folder of its own, and that folder's database
# copy and extraction are timed under the sign-off's timer build. The flow's final-stage extraction and the
# router's timer read these paths up to 13 ps worse (runs/wide_eco2_plan.rst). A failing slack check does not
# stop the scorer, a missing database or extraction does.
SLACK_CONFIG ?= signoff/rop_wide_eco2.toml
SLACK_OUT ?= $(ROP_HOME)/build/slacks/$(basename $(notdir $(SLACK_CONFIG)))
STA_CMD := openroad -no_splash -no_init -exit
wide-eco-slacks:
	rm -rf $(SLACK_OUT) && mkdir -p $(SLACK_OUT)
	signoff run $(SLACK_CONFIG) --only slack --out $(SLACK_OUT)/signoff > $(SLACK_OUT)/signoff.log 2>&1; \
	grep -E "^(FAIL|PASS) +slack|^ +fail |^figures:|^SIGNOFF" $(SLACK_OUT)/signoff.log
	CORNER_LIBS="$(call wide_value,SLOW_LIB_FILES)" STAGE_DB=$(SLACK_OUT)/signoff/layout/final.odb \
	STAGE_SPEF=$(SLACK_OUT)/signoff/parasitics/SS.spef STAGE_SDC=$(ROP_HOME)/constraints/rop_func.sdc SLACK_PATHS=1 \
		taskset -c $(CPUS) $(STA_CMD) scripts/eco_minmax_slacks.tcl > $(SLACK_OUT)/slacks.txt 2>&1; \
	status=$$?; grep "^slacks:" $(SLACK_OUT)/slacks.txt; exit $$status

# Small layout picture for the README, from the ECO layout of release 1.5
wide-eco-picture: wide-eco
	$(MAKE) --no-print-directory image STAGE=6_final FLOW_BUILD=$(WIDE_ECO_BUILD) RESULTS=$(WIDE_ECO_RESULTS)
	convert $(WIDE_ECO_BUILD)/rop_6_final.png -resize 420x -colors 64 -strip doc/images/rop_layout.png

# Release 1.5.1: the minimum and maximum change of release 1.5 with a new metal map on the same release 1.4 base
# layers. The six channels that keep their margin keep release 1.5's gates. The two alpha channels are mapped
# again from single spare gates of any group and the cell that the change releases, in the ways that the routed
# trials ranked first (runs/wide_eco2_plan.rst, runs/wide_eco2_layout.rst).
WIDE_ECO2_BUILD := $(ROP_HOME)/build/wide_eco2
WIDE_ECO2_RESULTS := $(ORFS_WORK)/results/asap7/rop/wide_eco2
WIDE_ECO2_ORFS = $(call orfs_run,config_wide.mk,$(ECO_BUILD)/synth/rop.v) FLOW_VARIANT=wide_eco2
WIDE_ECO2_WORK := $(WIDE_ECO2_BUILD)/eco
WIDE_ECO2_MAP := eco_minmax/gate_map_1_5_1.txt
WIDE_ECO2_REMAP := 0.3 1.3
WIDE_ECO2_WAYS := 0.3=nor/d|~(x|s); 1.3=hold ao320+ao320 on _129782_ at _041885_&net3160/s|x~dm
WIDE_ECO2_MAP_ARGS = --netlist $(WIDE_RESULTS)/6_final.v --def $(WIDE_RESULTS)/6_final.def \
	--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --base-map eco_minmax/gate_map.txt --remap "$(WIDE_ECO2_REMAP)"
wide-eco2: wide-final
	$(call stage,wide_eco2,cat $(WIDE_ECO2_MAP) eco_minmax/gate_map.txt scripts/eco_minmax2_map.py scripts/eco_minmax_map.py \
		scripts/eco_minmax_arrivals.tcl flow/eco_minmax.tcl flow/eco_minmax_route.tcl scripts/splice_def.py flow/eco_minmax_db.tcl \
		flow/final.tcl; echo THREADS=$(THREADS) LAYERS=$(WIDE_ECO_LAYERS) WAYS='$(WIDE_ECO2_WAYS)',wide_final,\
		rm -rf $(WIDE_ECO2_WORK) $(WIDE_ECO2_RESULTS) && mkdir -p $(WIDE_ECO2_WORK) $(WIDE_ECO2_RESULTS) && \
		python3 scripts/eco_minmax2_map.py $(WIDE_ECO2_MAP_ARGS) --nets-out $(WIDE_ECO2_WORK)/map_nets.txt && \
		CORNER_LIBS="$(call wide_value,SLOW_LIB_FILES)" ECO_SDC=$(ROP_HOME)/constraints/rop_func.sdc ECO_SPEF=$(WIDE_RESULTS)/6_final.spef \
		ECO_START_DB=$(WIDE_RESULTS)/6_final.odb ECO_NETS=$(WIDE_ECO2_WORK)/map_nets.txt ECO_ARRIVALS=$(WIDE_ECO2_WORK)/map_arrivals.txt \
			taskset -c $(CPUS) $(PNR_CMD) scripts/eco_minmax_arrivals.tcl > $(WIDE_ECO2_WORK)/arrivals.log 2>&1 && grep "^arrivals:" $(WIDE_ECO2_WORK)/arrivals.log && \
		python3 scripts/eco_minmax2_map.py $(WIDE_ECO2_MAP_ARGS) --choose '$(WIDE_ECO2_WAYS)' --arrivals $(WIDE_ECO2_WORK)/map_arrivals.txt \
			--out $(WIDE_ECO2_WORK)/gate_map.txt --report $(WIDE_ECO2_WORK)/gate_map_report.txt && \
		diff $(WIDE_ECO2_MAP) $(WIDE_ECO2_WORK)/gate_map.txt && \
		CORNER_LIBS="$(call wide_value,SLOW_LIB_FILES)" ECO_SDC=$(ROP_HOME)/constraints/rop_func.sdc ECO_SPEF=$(WIDE_RESULTS)/6_final.spef \
		ECO_START_DB=$(WIDE_RESULTS)/6_final.odb ECO_MAP=$(WIDE_ECO2_MAP) ECO_OUT=$(WIDE_ECO2_WORK) \
			taskset -c $(CPUS) $(PNR_CMD) flow/eco_minmax.tcl > $(WIDE_ECO2_WORK)/edit.log 2>&1 && grep "^eco:" $(WIDE_ECO2_WORK)/edit.log && \
		LEFS="$(call wide_value,TECH_LEF) $(call wide_value,SC_LEF) $(call wide_value,ADDITIONAL_LEFS)" ECO_OUT=$(WIDE_ECO2_WORK) \
		ECO_MIN_LAYER=$(word 1,$(WIDE_ECO_LAYERS)) ECO_MAX_LAYER=$(word 2,$(WIDE_ECO_LAYERS)) THREADS=$(THREADS) \
			taskset -c $(CPUS) $(PNR_CMD) flow/eco_minmax_route.tcl > $(WIDE_ECO2_WORK)/route.log 2>&1 && grep "^eco route:" $(WIDE_ECO2_WORK)/route.log && \
		python3 scripts/splice_def.py --edited $(WIDE_ECO2_WORK)/eco_edit.def --routed $(WIDE_ECO2_WORK)/eco_routed.def \
			--nets $(WIDE_ECO2_WORK)/touched_nets.txt --out $(WIDE_ECO2_WORK)/eco_spliced.def && \
		LEFS="$(call wide_value,TECH_LEF) $(call wide_value,SC_LEF) $(call wide_value,ADDITIONAL_LEFS)" ECO_OUT=$(WIDE_ECO2_WORK) \
		ECO_DB=$(WIDE_ECO2_RESULTS)/6_1_fill.odb $(PNR_CMD) flow/eco_minmax_db.tcl > $(WIDE_ECO2_WORK)/db.log 2>&1 && \
		cp $(WIDE_RESULTS)/6_final.sdc $(WIDE_ECO2_RESULTS)/6_1_fill.sdc && cp $(WIDE_RESULTS)/6_final.sdc $(WIDE_ECO2_RESULTS)/6_final.sdc && \
		$(WIDE_ECO2_ORFS) do-6_report do-gds)

# Standard-cell power of the 1.5.1 layout at idle, partial and full load, from the 1.5 bench's activity
WIDE_ECO2_POWER_OUT := $(WIDE_ECO2_BUILD)/power
WIDE_ECO2_POWER_INPUTS := $(subst signoff/rop_wide_eco.toml,signoff/rop_wide_eco2.toml,$(WIDE_ECO_POWER_INPUTS))
wide-eco2-power: wide-eco2 wide-eco-sources
	$(call stage,wide_eco2_power,cat $(WIDE_ECO2_POWER_INPUTS) $(WIDE_ECO_RTL_FILES); signoff --version,wide_eco2,\
		scripts/power_runs.sh --config signoff/rop_wide_eco2.toml --jobs $(POWER_JOBS) --cpus $(CPUS) --out $(WIDE_ECO2_POWER_OUT))
	for corner in SS TT; do \
		python3 scripts/power_ratios.py --idle $(WIDE_ECO2_POWER_OUT)/idle_$${corner}/report.json \
			--partial $(WIDE_ECO2_POWER_OUT)/partial_$${corner}/report.json --full $(WIDE_ECO2_POWER_OUT)/workload_$${corner}/report.json || exit 1; \
	done

# Hand-off views of the 1.5.1 layout, made by the rules of the 1.0 views, and the spare listing with the used spares
WIDE_ECO2_VIEWS := $(WIDE_ECO2_BUILD)/views
wide-eco2-views: wide-eco2 wide-eco2-power
	$(call stage,wide_eco2_views,cat $(VIEW_SOURCES) scripts/spare_listing.py $(WIDE_ECO2_MAP) $(STAMPS)/wide_eco2_power.key,wide_eco2,\
		rm -rf $(WIDE_ECO2_VIEWS) $(WIDE_ECO2_BUILD)/view_work && mkdir -p $(WIDE_ECO2_VIEWS) $(WIDE_ECO2_BUILD)/view_work && \
		$(MAKE) --no-print-directory -j $(THREADS) view-files RESULTS=$(WIDE_ECO2_RESULTS) VIEWS=$(WIDE_ECO2_VIEWS) \
			VIEW_WORK=$(WIDE_ECO2_BUILD)/view_work POWER_OUT=$(WIDE_ECO2_POWER_OUT) VIEW_OUTLINE=wide && \
		python3 scripts/spare_listing.py --def $(WIDE_ECO2_RESULTS)/6_final.def --map $(WIDE_ECO2_MAP) \
			--out $(WIDE_ECO2_VIEWS)/rop_spares.txt && ls -l $(WIDE_ECO2_VIEWS))

# Copy the 1.5.1 views that the repository keeps, with the mask list of make wide-eco2-checks
keep-wide-eco2-views:
	mkdir -p views/wide_eco2
	cp $(WIDE_ECO2_VIEWS)/rop.lef $(WIDE_ECO2_VIEWS)/rop_ss.lib $(WIDE_ECO2_VIEWS)/rop_ff.lib $(WIDE_ECO2_VIEWS)/rop_spares.txt views/wide_eco2/
	{ echo "# Changed masks of release 1.5.1 against release 1.4, generated by scripts/changed_masks.py (make wide-eco2-checks); do not edit"; \
		sed 's|$(ROP_HOME)/||' $(WIDE_ECO2_BUILD)/changed_masks.txt; } > views/wide_eco2/rop_masks.txt

# Own checks of the 1.5.1 layout, as for release 1.5: views, changed nets and masks against release 1.4 with their
# bad copies, the spare check against the new map with its wrong-tie and wrong-reuse copies, and the rest
wide-eco2-checks: wide-eco2 wide-eco2-power wide-eco2-views wide-eco-sources
	python3 scripts/compare_views.py --old views/wide --new $(WIDE_ECO2_VIEWS) --threshold 5
	python3 scripts/changed_nets.py --old $(WIDE_RESULTS)/6_final.def --new $(WIDE_ECO2_RESULTS)/6_final.def \
		--touched $(WIDE_ECO2_WORK)/touched_nets.txt --clock-ports clk,ring_clk --out $(WIDE_ECO2_BUILD)/changed_nets.txt
	python3 scripts/move_net_point.py --in $(WIDE_ECO2_RESULTS)/6_final.def --touched $(WIDE_ECO2_WORK)/touched_nets.txt \
		--out $(WIDE_ECO2_BUILD)/moved_net_point.def
	@if python3 scripts/changed_nets.py --old $(WIDE_RESULTS)/6_final.def --new $(WIDE_ECO2_BUILD)/moved_net_point.def \
		--touched $(WIDE_ECO2_WORK)/touched_nets.txt --clock-ports clk,ring_clk --out $(WIDE_ECO2_BUILD)/moved_net_point.txt \
		> $(WIDE_ECO2_BUILD)/moved_net_point.log 2>&1; then \
		echo "wide-eco2-checks: FAIL the net check passed a copy with an untouched net moved"; exit 1; fi; \
	grep "FAIL" $(WIDE_ECO2_BUILD)/moved_net_point.log | head -3; \
	echo "wide-eco2-checks: the net check fails on the copy with an untouched net moved, as it must"
	$(PYTHON_EXE) scripts/changed_masks.py --old $(WIDE_RESULTS)/6_final.gds --new $(WIDE_ECO2_RESULTS)/6_final.gds \
		--allowed $(WIDE_ECO_MASKS) $(WIDE_ECO_MASK_NAMES) --jobs 3 --out $(WIDE_ECO2_BUILD)/changed_masks.txt
	$(PYTHON_EXE) scripts/move_base_shape.py --in $(WIDE_ECO2_RESULTS)/6_final.gds --out $(WIDE_ECO2_BUILD)/moved_base_shape.gds
	@if $(PYTHON_EXE) scripts/changed_masks.py --old $(WIDE_RESULTS)/6_final.gds --new $(WIDE_ECO2_BUILD)/moved_base_shape.gds \
		--allowed $(WIDE_ECO_MASKS) $(WIDE_ECO_MASK_NAMES) --jobs 3 --out $(WIDE_ECO2_BUILD)/moved_base_shape.txt \
		> $(WIDE_ECO2_BUILD)/moved_base_shape.log 2>&1; then \
		echo "wide-eco2-checks: FAIL the mask check passed a copy with a base-layer shape moved"; exit 1; fi; \
	grep "FAIL" $(WIDE_ECO2_BUILD)/moved_base_shape.log | head -3; \
	echo "wide-eco2-checks: the mask check fails on the copy with a base-layer shape moved, as it must"
	$(MAKE) --no-print-directory check-spares SPARE_DB=$(WIDE_ECO2_RESULTS)/6_final.odb SPARE_MAP=$(WIDE_ECO2_MAP)
	PLACED_DB=$(WIDE_ECO2_RESULTS)/6_final.odb WRONG_TIE_DB=$(WIDE_ECO2_BUILD)/wrong_tie.odb $(PNR_CMD) scripts/wrong_tie.tcl
	@if $(MAKE) --no-print-directory check-spares SPARE_DB=$(WIDE_ECO2_BUILD)/wrong_tie.odb SPARE_MAP=$(WIDE_ECO2_MAP) \
		> $(WIDE_ECO2_BUILD)/wrong_tie.txt 2>&1; then \
		echo "wide-eco2-checks: FAIL the spare check passed a constant on the wrong tie"; exit 1; fi; \
	grep -q "^FAIL: .* used spare pins differ from the gate map" $(WIDE_ECO2_BUILD)/wrong_tie.txt || \
		{ echo "wide-eco2-checks: FAIL the spare check failed on the wrong tie for another reason"; exit 1; }; \
	echo "wide-eco2-checks: the spare check fails on the copy with a constant on the wrong tie, as it must"
	PLACED_DB=$(WIDE_ECO2_RESULTS)/6_final.odb SPARE_MAP=$(WIDE_ECO2_MAP) WRONG_REUSE_DB=$(WIDE_ECO2_BUILD)/wrong_reuse.odb \
		$(PNR_CMD) scripts/wrong_reuse.tcl
	@if $(MAKE) --no-print-directory check-spares SPARE_DB=$(WIDE_ECO2_BUILD)/wrong_reuse.odb SPARE_MAP=$(WIDE_ECO2_MAP) \
		> $(WIDE_ECO2_BUILD)/wrong_reuse.txt 2>&1; then \
		echo "wide-eco2-checks: FAIL the spare check passed a reused cell's input on the wrong net"; exit 1; fi; \
	grep -q "^FAIL: .* reused cell pins differ from the gate map" $(WIDE_ECO2_BUILD)/wrong_reuse.txt || \
		{ echo "wide-eco2-checks: FAIL the spare check failed on the wrong reuse for another reason"; exit 1; }; \
	echo "wide-eco2-checks: the spare check fails on the copy with a reused cell's input on the wrong net, as it must"
	python3 scripts/check_clock_gating.py $(WIDE_ECO2_RESULTS)/6_final.def
	python3 scripts/check_vt_mix.py $(WIDE_ECO2_RESULTS)/6_final.def
	$(FOUR_STATE_CMD) $(WIDE_ECO_RTL_FILES)
	BENCH_WORK=$(WIDE_ECO2_BUILD)/bench $(BENCH_CMD) --design eco_minmax/design.json --bench-root $(WIDE_ECO_SRC) --latency workload
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(WIDE_ECO2_RESULTS)/6_final.odb \
		FLOORPLAN_SYNTH=$(WIDE_ECO_BUILD)/synth/results.txt FLOORPLAN_CONFIG=flow/config_wide.mk
	$(SCAN_FLUSH_CMD) --netlist $(WIDE_ECO2_RESULTS)/6_final.v --listing $(WIDE_RESULTS)/scan_chains.txt --work $(WIDE_ECO2_BUILD)/scan
	$(MAKE) --no-print-directory hold-buffers STAGE=6_final RESULTS=$(WIDE_ECO2_RESULTS) HOLD_OUT=$(WIDE_ECO2_BUILD)
	python3 scripts/check_recovery.py --hold-report $(WIDE_ECO2_BUILD)/hold_buffers_6_final.txt --power-runs $(WIDE_ECO2_POWER_OUT) \
		$(foreach goal,$(WIDE_GOALS),--max "$(subst _, ,$(goal))")

# Whole sign-off of the 1.5.1 layout and its own checks: make wide-eco2-signoff SIGNOFF_ARGS=--release for a release
wide-eco2-signoff: wide-eco2 wide-eco2-views wide-eco-synth
	status=0; start=$$(date +%s); \
	signoff run signoff/rop_wide_eco2.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory wide-eco2-checks || status=1; \
	$(MAKE) --no-print-directory wide-eco2-power || status=1; \
	echo "wide-eco2-signoff: sign-off and own checks took $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Release 1.5.1 from a clean clone: rebuild the 1.0 to 1.5 layouts and compare their DEFs with the recorded hashes,
# then run the new ECO, compare its DEF with its own hash, and judge it with the release bars
release-1-5-1:
	status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory layouts-1-5-1 || status=1; \
	$(MAKE) --no-print-directory wide-eco2-signoff SIGNOFF_ARGS=--release || status=1; \
	echo "release-1-5-1: took $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Small layout picture for the README, from the layout of release 1.5.1
wide-eco2-picture: wide-eco2
	$(MAKE) --no-print-directory image STAGE=6_final FLOW_BUILD=$(WIDE_ECO2_BUILD) RESULTS=$(WIDE_ECO2_RESULTS)
	convert $(WIDE_ECO2_BUILD)/rop_6_final.png -resize 420x -colors 64 -strip doc/images/rop_layout.png

# Lane unit bench of release 1.5 on its patched copy, then on a copy with the release 1.4 channel and the same
# vectors, which must fail in the NaN minimum and maximum group and in no other
WIDE_ECO_LANE := $(WIDE_ECO_BUILD)/lane
WIDE_ECO_LANE_RANDOM ?= 3000
wide-eco-lane: wide-eco-sources
	rm -rf $(WIDE_ECO_LANE) && mkdir -p $(WIDE_ECO_LANE)
	LANE_WORK=$(WIDE_ECO_LANE)/r15 LANE_RANDOM=$(WIDE_ECO_LANE_RANDOM) taskset -c $(CPUS) \
		$(WIDE_ECO_SRC)/tb/unit/lane/run.sh > $(WIDE_ECO_LANE)/r15.log 2>&1 || { tail -30 $(WIDE_ECO_LANE)/r15.log; exit 1; }
	grep -E '^lane (group|bench)' $(WIDE_ECO_LANE)/r15.log
	cp -r $(WIDE_ECO_SRC) $(WIDE_ECO_LANE)/r14_src
	patch -R -p1 -s -d $(WIDE_ECO_LANE)/r14_src < eco_minmax/rtl.patch
	@if LANE_WORK=$(WIDE_ECO_LANE)/r14 LANE_VECTORS=$(WIDE_ECO_LANE)/r15/vectors.txt taskset -c $(CPUS) \
		$(WIDE_ECO_LANE)/r14_src/tb/unit/lane/run.sh > $(WIDE_ECO_LANE)/r14.log 2>&1; then \
		echo "wide-eco-lane: the release 1.4 channel passed the release 1.5 bench"; exit 1; \
	fi
	@grep -q '^lane bench FAIL' $(WIDE_ECO_LANE)/r14.log || { tail -30 $(WIDE_ECO_LANE)/r14.log; exit 1; }
	@failing=$$(grep '^lane group ' $(WIDE_ECO_LANE)/r14.log | grep -v ' 0 failed$$'); echo "$$failing"; \
	if [ -z "$$failing" ] || echo "$$failing" | grep -qv '^lane group NaN minimum and maximum: '; then \
		echo "wide-eco-lane: the release 1.4 channel must fail in the NaN minimum and maximum group alone"; exit 1; \
	fi
	@echo "wide-eco-lane: the release 1.4 channel fails as it must, in the NaN minimum and maximum group alone"

# Compare the DEFs of the named variants with their lines in runs/def_hashes.sha256, each of which must be there
def_check = @for variant in $(1); do \
		grep -q " build/flow/orfs/results/asap7/rop/$$variant/6_final.def$$" runs/def_hashes.sha256 || \
			{ echo "hashes: FAIL no line for $$variant in runs/def_hashes.sha256"; exit 1; }; \
	done; \
	grep -E " build/flow/orfs/results/asap7/rop/($(subst $(space),|,$(strip $(1))))/6_final.def$$" runs/def_hashes.sha256 | sha256sum -c

space := $(subst ,, )

# Each release's layout and those before it, from a clean clone: the earlier releases' DEFs are checked against
# their hashes before the release's own layout is built, and its own DEF after it
layouts-1-2:
	$(MAKE) --no-print-directory eco
	$(call def_check,base eco)
	$(MAKE) --no-print-directory r12-final
	$(call def_check,r12)

layouts-1-3:
	$(MAKE) --no-print-directory eco r12-final
	$(call def_check,base eco r12)
	$(MAKE) --no-print-directory r13-final
	$(call def_check,r13)

layouts-1-4:
	$(MAKE) --no-print-directory eco r12-final r13-final
	$(call def_check,base eco r12 r13)
	$(MAKE) --no-print-directory wide-final
	$(call def_check,wide)

layouts-1-5:
	$(MAKE) --no-print-directory eco r12-final r13-final wide-final
	$(call def_check,base eco r12 r13 wide)
	$(MAKE) --no-print-directory wide-eco
	$(call def_check,wide_eco)

layouts-1-5-1:
	$(MAKE) --no-print-directory eco r12-final r13-final wide-final wide-eco
	$(call def_check,base eco r12 r13 wide wide_eco)
	$(MAKE) --no-print-directory wide-eco2
	$(call def_check,wide_eco2)

# Release 1.2 from a clean clone: rebuild the 1.0 and 1.1 layouts and compare their DEFs with the recorded
# hashes, then build the 1.2 layout, compare its DEF with its own hash, and judge it with the release bars
release-1-2:
	status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory layouts-1-2 || status=1; \
	$(MAKE) --no-print-directory r12-signoff SIGNOFF_ARGS=--release || status=1; \
	echo "release-1-2: took $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Core outline from the synthesized area, for flow/config.mk
outline: synth
	@awk '/^area/ {area = $$2} /^registers/ {flops = $$2} END { \
		scan = area - 8964.2 + 0.0729 * flops; core = (scan + 8964.2) / 0.54; \
		sites = int(sqrt(core / 1.5) / 0.054 + 0.5); rows = int(1.5 * sqrt(core / 1.5) / 0.27 + 0.5); \
		printf "scan cell area %.1f um2, core %.0f um2, %d sites x %d rows = %.3f x %.2f um\n", \
			scan, core, sites, rows, sites * 0.054, rows * 0.27 }' $(FLOW_BUILD)/synth/results.txt

# Global placement only, with the checks that CI holds it to
ci-place: floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	CORNER_LIBS="$(call orfs_value,SLOW_LIB_FILES)" PLACED_DB=$(RESULTS)/3_3_place_gp.odb \
	ROP_SDC=$(ROP_HOME)/constraints/rop_func.sdc $(PNR_CMD) flow/ci_checks.tcl

# Floorplan and scan targets of a saved stage: make check-floorplan FLOORPLAN_DB=$(RESULTS)/6_final.odb for the routed one
FLOORPLAN_DB ?= $(RESULTS)/3_place.odb
FLOORPLAN_SYNTH ?= $(FLOW_BUILD)/synth/results.txt
FLOORPLAN_CONFIG ?=
check-floorplan: $(if $(FLOORPLAN_CONFIG),,place)
	PLACED_DB=$(FLOORPLAN_DB) SYNTH_RESULTS=$(FLOORPLAN_SYNTH) $(if $(FLOORPLAN_CONFIG),FLOORPLAN_CONFIG=$(FLOORPLAN_CONFIG) \
		FLOORPLAN_OUTLINE=wide) $(PNR_CMD) scripts/check_floorplan.tcl

# Equivalence of a layout netlist with the RTL: make equiv EQUIV_INPUT=$(RESULTS)/6_final.odb for the routed one
EQUIV_INPUT ?= $(RESULTS)/3_3_place_gp.odb
equiv:
	LANES=$(LANES) THREADS=4 $(EQUIV_CMD) $(EQUIV_INPUT)

# Own checks of a placed or routed DEF: make checks CHECK_DEF=$(FLOW_BUILD)/rop_6_final.def
CHECK_DEF ?= $(FLOW_BUILD)/rop_3_place.def
checks:
	python3 scripts/check_clock_gating.py $(CHECK_DEF)
	python3 scripts/check_vt_mix.py $(CHECK_DEF)
	$(FOUR_STATE_CMD)

# Function checks of the sign-off that need only the sources
function:
	signoff run signoff/rop.toml --only lock,design,bench,coverage,mutants -j 4 --out $(ROP_HOME)/build/ci/function

# Function checks of the ECO configuration on the patched copy, with the patched model's tests, and the lock
# and design checks of the 1.2, 1.3 and 1.4 configurations, whose design and bench are those of the ECO
eco-function: eco-sources
	cd $(ECO_SRC) && python3 -m pytest -q model
	signoff run signoff/rop_eco.toml --only lock,design,bench -j 4 --out $(ROP_HOME)/build/ci/eco_function
	signoff run signoff/rop_1_2.toml --only lock,design --out $(ROP_HOME)/build/ci/r12_design
	signoff run signoff/rop_1200.toml --only lock,design --out $(ROP_HOME)/build/ci/r13_design
	signoff run signoff/rop_wide.toml --only lock,design --out $(ROP_HOME)/build/ci/wide_design

# Function checks of release 1.5 on its patched copy: the patched model's tests, and the lock, design and bench
# checks of its configuration
wide-eco-function: wide-eco-sources
	cd $(WIDE_ECO_SRC) && python3 -m pytest -q model
	signoff run signoff/rop_wide_eco.toml --only lock,design,bench -j 4 --out $(ROP_HOME)/build/ci/wide_eco_function

# Continuous integration: each stage runs in turn, and the run stops at the first that fails
# The placements of releases 1.4 and 1.6 run in the stages of releases 1.5.2 and 1.6.1, whose flows they share.
CI_STAGES := model-tests check-tests function eco-function wide-eco-lane ring-unit place equiv early floorplan own-checks \
	deep-held-queue r152-function r152-late-arm r152-place r152-equiv r152-early \
	r161-function r161-late-arm r161-place r161-equiv r161-early
ci:
	@count=0; \
	for stage in $(CI_STAGES); do \
		echo "ci: $$stage"; \
		$(MAKE) --no-print-directory ci-$$stage || { echo "ci: $$stage failed after $$count passed stages"; exit 1; }; \
		count=$$((count + 1)); \
	done; \
	echo "ci: $$count of $(words $(CI_STAGES)) stages passed"

ci-model-tests:
	python3 -m pytest -q model

ci-check-tests:
	tests/run_check_tests.sh

ci-function: function

ci-eco-function: eco-function

ci-wide-eco-function: wide-eco-function

# The 1.4 layout and the ECO on it, each DEF against its recorded hash, and the spare check against the gate map
ci-wide-eco: wide-eco
	$(call def_check,wide wide_eco)
	$(MAKE) --no-print-directory check-spares SPARE_DB=$(WIDE_ECO_RESULTS)/6_final.odb SPARE_MAP=eco_minmax/gate_map.txt

# The 1.5.1 ECO on the same 1.4 layout, its DEF against its recorded hash, and the spare check against its map
ci-wide-eco2: wide-eco2
	$(call def_check,wide wide_eco2)
	$(MAKE) --no-print-directory check-spares SPARE_DB=$(WIDE_ECO2_RESULTS)/6_final.odb SPARE_MAP=$(WIDE_ECO2_MAP)

ci-wide-eco-lane: wide-eco-lane

ci-ring-unit:
	tb/unit/ring/run.sh

ci-equiv: equiv

ci-early: early

ci-floorplan: check-floorplan

ci-own-checks: checks

# Timing of a saved stage: make timing STAGE=3_place (4_cts, 5_1_grt, 6_final) TIMING_CORNER=slow (fast) MODE=func (shift)
STAGE ?= 3_place
TIMING_CORNER ?= slow
MODE ?= func
timing:
	CORNER_LIBS="$(call orfs_value,$(if $(filter fast,$(TIMING_CORNER)),FAST,SLOW)_LIB_FILES)" STAGE_DB=$(RESULTS)/$(STAGE).odb STAGE_SDC=$(ROP_HOME)/constraints/rop_$(MODE).sdc \
	STAGE_CLOCKS=$(if $(filter 3_%,$(STAGE)),ideal,propagated) STAGE_ROUTED=$(if $(filter 5_% 6_%,$(STAGE)),1,0) \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 STAGE_SPEF=$(RESULTS)/$(STAGE).spef \
	taskset -c $(CPUS) $(PNR_CMD) flow/report_timing.tcl > $(FLOW_BUILD)/timing_$(STAGE)_$(MODE)_$(TIMING_CORNER).txt 2>&1; \
	status=$$?; grep -E "^(worst|tns)|^  " $(FLOW_BUILD)/timing_$(STAGE)_$(MODE)_$(TIMING_CORNER).txt; exit $$status

# Hold buffers of a saved stage by the class of path that they pad, at FF: make hold-buffers STAGE=6_final
# (RESULTS=$(R12_RESULTS) HOLD_OUT=$(R12_BUILD) for the 1.2 layout)
HOLD_OUT ?= $(FLOW_BUILD)
hold-buffers:
	CORNER_LIBS="$(call orfs_value,FAST_LIB_FILES)" STAGE_DB=$(RESULTS)/$(STAGE).odb STAGE_SPEF=$(RESULTS)/$(STAGE).spef \
	STAGE_SDC=$(ROP_HOME)/$(SETUP_SDC) taskset -c $(CPUS) $(PNR_CMD) scripts/hold_buffers.tcl > $(HOLD_OUT)/hold_buffers_$(STAGE).txt 2>&1; \
	status=$$?; sed -n '/^hold buffers/,$$p' $(HOLD_OUT)/hold_buffers_$(STAGE).txt; exit $$status

# Hold of a saved stage with its hold buffers taken out, at FF, and setup at SS: make hold-causes STAGE=6_final
hold-causes:
	for corner in FAST SLOW; do \
		CORNER_LIBS="$$(if [ $$corner = FAST ]; then echo '$(call orfs_value,FAST_LIB_FILES)'; else echo '$(call orfs_value,SLOW_LIB_FILES)'; fi)" \
		STAGE_DB=$(RESULTS)/$(STAGE).odb STAGE_SDC=$(ROP_HOME)/constraints/rop_func.sdc taskset -c $(CPUS) $(PNR_CMD) \
			scripts/hold_causes.tcl > $(HOLD_OUT)/hold_causes_$(STAGE)_$$corner.txt 2>&1 || \
			{ tail -5 $(HOLD_OUT)/hold_causes_$(STAGE)_$$corner.txt; exit 1; }; \
		grep "^hold causes: done" $(HOLD_OUT)/hold_causes_$(STAGE)_$$corner.txt; \
	done

# Setup endpoints under CLASS_LIMIT ps at SS by path class, with each class's worst path split into cell, wire and
# clock skew: make setup-classes STAGE=5_1_grt RESULTS=$(R13_RESULTS) HOLD_OUT=$(R13_BUILD) SETUP_SDC=$(R13_SDC)
CLASS_LIMIT ?= 10
SETUP_SDC ?= constraints/rop_func.sdc
setup-classes:
	CORNER_LIBS="$(call orfs_value,SLOW_LIB_FILES)" STAGE_DB=$(RESULTS)/$(STAGE).odb STAGE_SPEF=$(RESULTS)/$(STAGE).spef \
	STAGE_SDC=$(ROP_HOME)/$(SETUP_SDC) CLASS_LIMIT=$(CLASS_LIMIT) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 taskset -c $(CPUS) $(PNR_CMD) scripts/setup_classes.tcl \
		> $(HOLD_OUT)/setup_classes_$(STAGE).txt 2>&1; \
	status=$$?; sed -n '/^setup classes: .* ends under/,$$p' $(HOLD_OUT)/setup_classes_$(STAGE).txt; exit $$status

# Drop of the header buffer's own current under each of its M5 strap variants, on the 1.3 floorplan before the
# grid (runs/header_grid_ir.rst): make header-grid-ir after make r13-floorplan, HEADER_IR_DB=... for another one
HEADER_IR_DB ?= $(R13_RESULTS)/2_3_floorplan_tapcell.odb
header-grid-ir:
	PNR_CMD="$(PNR_CMD)" scripts/header_grid_ir.sh --db $(HEADER_IR_DB) --cpus $(CPUS) --out $(R13_BUILD)/header_grid_ir

# Longest quad bus net and bank-to-lane distances of a saved stage: make floorplan-figures STAGE=3_place
# RESULTS=$(WIDE_RESULTS)
floorplan-figures:
	STAGE_DB=$(RESULTS)/$(STAGE).odb $(PNR_CMD) scripts/floorplan_figures.tcl > $(FLOW_BUILD)/floorplan_figures_$(STAGE).txt 2>&1; \
	status=$$?; grep "^floorplan figures" $(FLOW_BUILD)/floorplan_figures_$(STAGE).txt; exit $$status

# Standard-cell power by class and Vt of each power run: make power-classes POWER_RUNS=$(ECO_POWER_OUT)
POWER_RUNS ?= $(POWER_OUT)
power-classes:
	for run in idle_SS workload_SS workload_TT; do \
		python3 scripts/power_classes.py --runs $(POWER_RUNS) --run $$run || exit 1; \
	done

# DEF and picture of a saved stage: make image STAGE=3_place
image:
	STAGE_DB=$(RESULTS)/$(STAGE).odb STAGE_DEF=$(FLOW_BUILD)/rop_$(STAGE).def $(PNR_CMD) flow/write_def.tcl
	LEFS="$(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	STAGE_DEF=$(FLOW_BUILD)/rop_$(STAGE).def STAGE_IMAGE=$(FLOW_BUILD)/rop_$(STAGE).png \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl

# Whole sign-off of release 1.0, then the own checks of the targets that it does not measure, then the same for the
# ECO of release 1.1 and the layouts of releases 1.2, 1.3, 1.4, 1.6, 1.5.2 and 1.6.1: make signoff
# The metal ECOs of releases 1.5 and 1.5.1 are left out, since release 1.5.2 lays their function out anew.
# SIGNOFF_ARGS=--release for a release
SIGNOFF_ARGS ?=
signoff: final views check-floorplan
	status=0; start=$$(date +%s); \
	signoff run signoff/rop.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory image STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory checks CHECK_DEF=$(FLOW_BUILD)/rop_6_final.def || status=1; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(RESULTS)/6_final.odb || status=1; \
	$(SCAN_FLUSH_CMD) --netlist $(RESULTS)/6_final.v --listing $(RESULTS)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory power || status=1; \
	echo "signoff: release 1.0 sign-off and own checks took $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory r12-signoff || status=1; \
	$(MAKE) --no-print-directory r13-signoff || status=1; \
	$(MAKE) --no-print-directory wide-signoff || status=1; \
	$(MAKE) --no-print-directory deep-signoff || status=1; \
	$(MAKE) --no-print-directory r152-signoff || status=1; \
	$(MAKE) --no-print-directory r161-signoff || status=1; \
	echo "signoff: the eight releases took $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Standard-cell power at idle, partial and full load, at SS and TT, and their ratios
# A run peaks at 11 GB and keeps about two cores busy, so POWER_JOBS runs go side by side, one for each two
# cores of CPUS and three at most, since four would take 44 of the machine's 47 GB. make signoff starts them
# ahead of the whole sign-off, so its 36 GB never come on top. A run took 5.6 minutes alone on four cores,
# and the six took 20 minutes two at a time.
POWER_OUT := $(ROP_HOME)/build/power
POWER_JOBS ?= $(shell cores=$$(taskset -c $(CPUS) nproc); jobs=$$((cores / 2)); echo $$((jobs < 1 ? 1 : jobs > 3 ? 3 : jobs)))
POWER_INPUTS := signoff/rop.toml signoff/rop.limits.toml signoff/power_*.toml design.json constraints/rop_func.sdc \
	memory/*.sv tb/rop_tb.sv tests/cases/idle/* tests/cases/partial/* tests/cases/workload/*
power: final
	$(call stage,power,cat $(POWER_INPUTS) $(RTL_FILES); signoff --version,final,\
		scripts/power_runs.sh --jobs $(POWER_JOBS) --cpus $(CPUS) --out $(POWER_OUT))
	for corner in SS TT; do \
		python3 scripts/power_ratios.py --idle $(POWER_OUT)/idle_$${corner}/report.json \
			--partial $(POWER_OUT)/partial_$${corner}/report.json --full $(POWER_OUT)/workload_$${corner}/report.json || exit 1; \
	done

# Small layout picture for the README, from the routed design
picture:
	$(MAKE) --no-print-directory image STAGE=6_final
	convert $(FLOW_BUILD)/rop_6_final.png -resize 420x -colors 64 -strip doc/images/rop_layout.png

# Small layout picture for the README, from the ECO layout of the current release
eco-picture: eco
	$(MAKE) --no-print-directory image STAGE=6_final FLOW_BUILD=$(ECO_BUILD) RESULTS=$(ECO_RESULTS)
	convert $(ECO_BUILD)/rop_6_final.png -resize 420x -colors 64 -strip doc/images/rop_layout.png

# Small layout picture for the README, from the layout of release 1.2
r12-picture: r12-final
	$(MAKE) --no-print-directory image STAGE=6_final FLOW_BUILD=$(R12_BUILD) RESULTS=$(R12_RESULTS)
	convert $(R12_BUILD)/rop_6_final.png -resize 420x -colors 64 -strip doc/images/rop_layout.png

early: place
	STAGE_DB=$(RESULTS)/3_place.odb STAGE_DEF=$(FLOW_BUILD)/rop_3_place.def $(PNR_CMD) flow/write_def.tcl
	signoff run signoff/rop.toml --early $(FLOW_BUILD)/rop_3_place.def

model:
	model/murphi/run.sh

# Synthesis cell counts for each lane count
lane-counts:
	for lanes in 1 2 3; do \
		mkdir -p $(FLOW_BUILD)/lanes/$$lanes && \
		ROP_HOME=$(ROP_HOME) SYNTH_DIR=$(FLOW_BUILD)/lanes/$$lanes RTL_FILES="$(RTL_FILES)" LANES=$$lanes THREADS=$(THREADS) \
		taskset -c $(CPUS) $(SYNTH_CMD) > $(FLOW_BUILD)/lanes/$$lanes/synth.log 2>&1 || exit 1; \
		echo "LANES=$$lanes $$(grep -E '^(cells|registers|area)' $(FLOW_BUILD)/lanes/$$lanes/results.txt | tr '\n' ' ')"; \
	done

clean-flow:
	rm -rf $(FLOW_BUILD)/orfs $(STAMPS)
include deep/deep.mk
include core_reset/r152.mk core_reset/r161.mk
