# Release 1.6.1: the deep-queue derivative with the core reset mend, laid out anew in the tall slot

# The sources are release 1.6's patched copy with the patches of core_reset/ applied last, in a copy of their
# own, with the testbench cases made again from the patched model. The layout is release 1.6's flow,
# flow/config_deep.mk, on the synthesis of that copy, as the variant r161.
R161_BUILD := $(ROP_HOME)/build/r161
R161_SRC := build/r161/src
R161_DESIGN := core_reset/design_1_6_1.json
R161_RTL_FILES := $(addprefix $(ROP_HOME)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(R161_DESIGN)'))['files']))"))
R161_RESULTS := $(ORFS_WORK)/results/asap7/rop/r161
R161_LAYOUT := $(R161_BUILD)/flow_layout
R161_ORFS = $(call orfs_run,config_deep.mk,$(R161_BUILD)/synth/rop.v) FLOW_VARIANT=r161
R161_SHIFT_SDC := constraints/rop_deep_shift_1_6_1.sdc
R161_SIGNOFF := signoff/rop_1_6_1.toml

.PHONY: r161-sources r161-synth r161-floorplan r161-place r161-cts r161-grt r161-route r161-final r161-power \
	r161-views keep-r161-views r161-checks r161-signoff r161-function r161-equiv r161-early r161-late-arm-r16 \
	r161-floorplan-check r161-picture ci-r161-function ci-r161-place ci-r161-equiv ci-r161-early ci-r161-late-arm
r161-sources:
	$(call stage,r161_sources,cat $(ECO_PATCHES) $(WIDE_ECO_PATCHES) $(DEEP_PATCHES) $(CORE_RESET_PATCHES) $$(find rtl tb model tests -type f | sort),,\
		rm -rf $(R161_SRC) && mkdir -p $(R161_SRC) && cp -r rtl tb model tests $(R161_SRC)/ && \
		rm -rf $(R161_SRC)/tests/cases/check_inputs $(R161_SRC)/tests/cases/*.patch && \
		for patch in $(ECO_PATCHES) $(WIDE_ECO_PATCHES) $(DEEP_PATCHES) $(CORE_RESET_PATCHES); do \
			echo "r161: applying $$patch"; patch -p1 -s -d $(R161_SRC) < $$patch || exit 1; \
		done && \
		sed -i 's|"build/deep/src/tests/cases/"|"$(R161_SRC)/tests/cases/"|' $(R161_SRC)/tb/rop_tb.sv && \
		grep -q '"$(R161_SRC)/tests/cases/"' $(R161_SRC)/tb/rop_tb.sv && \
		python3 $(R161_SRC)/tests/gen_cases.py --model $(R161_SRC)/model/rop_model.py --out $(R161_SRC)/tests/cases)

r161-synth: r161-sources
	$(call stage,r161_synth,cat $(R161_RTL_FILES) $(R161_DESIGN) $(DEEP_SDC) tools/synth.tcl; echo LANES=$(LANES),,\
		mkdir -p $(R161_BUILD)/synth && \
		ROP_HOME=$(ROP_HOME) SYNTH_DIR=$(R161_BUILD)/synth RTL_FILES="$(R161_RTL_FILES)" LANES=$(LANES) THREADS=$(THREADS) \
		SYNTH_MACROS="$(DEEP_MACROS)" SYNTH_SDC=$(ROP_HOME)/$(DEEP_SDC) taskset -c $(CPUS) $(SYNTH_CMD) > $(R161_BUILD)/synth/synth.log 2>&1; status=$$?; \
		grep -E "$(SYNTH_LOG_LINES)" $(R161_BUILD)/synth/synth.log; exit $$status)

# Layout, stage by stage as for release 1.6
r161-floorplan: r161-synth
	$(call stage,r161_floorplan,$(call deep_section,Netlist and constraints); $(call deep_section,Libraries); \
		$(call deep_section,Floorplan); cat flow/floorplan.tcl flow/macros_deep.tcl flow/pdn.tcl $(DEEP_SDC),r161_synth,\
		mkdir -p $(R161_RESULTS) && cp $(R161_BUILD)/synth/rop.v $(R161_RESULTS)/1_2_yosys.v && \
		cp $(DEEP_SDC) $(R161_RESULTS)/1_2_yosys.sdc && $(R161_ORFS) do-1_synth do-floorplan)

r161-place: r161-floorplan
	$(call stage,r161_place,$(call deep_section,Placement); cat flow/pins_deep.tcl flow/scan_stitch.tcl \
		flow/scan_enable.tcl flow/place_wide.tcl flow/spare_cells.tcl,r161_floorplan,\
		$(R161_ORFS) do-place)

r161-cts: r161-place
	$(call stage,r161_cts,$(call deep_section,Clock tree); cat flow/pre_cts.tcl flow/post_cts_wide.tcl flow/spare_flops.tcl \
		flow/post_cts_1_3.tcl flow/sram_clocks.tcl flow/sram_schedule.tcl flow/vt_swap.tcl flow/scan_restitch.tcl \
		tools/pnr_hooks.tcl,r161_place,\
		$(R161_ORFS) do-cts)

r161-grt: r161-cts
	$(call stage,r161_grt,$(call deep_section,Routing); cat flow/post_grt_1_2.tcl tools/pnr_hooks.tcl,r161_cts,\
		$(R161_ORFS) do-5_1_grt)

r161-route: r161-grt
	$(call stage,r161_route,true,r161_grt,\
		$(R161_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

r161-final: r161-route
	$(call stage,r161_final,cat flow/final.tcl flow/final_rcx.tcl; $(call deep_section,Final report),r161_route,\
		$(R161_ORFS) do-final do-gds)

# Floorplan check of a saved stage with the derivative's outline and SRAMs, the legalized placement unless
# FLOORPLAN_DB is given
r161-floorplan-check:
	PLACED_DB=$(if $(filter command line,$(origin FLOORPLAN_DB)),$(FLOORPLAN_DB),$(R161_RESULTS)/3_place.odb) \
	SYNTH_RESULTS=$(R161_BUILD)/synth/results.txt FLOORPLAN_CONFIG=flow/config_deep.mk FLOORPLAN_OUTLINE=deep \
	$(PNR_CMD) scripts/check_floorplan.tcl

# Standard-cell power at idle, partial and full load, from the release's own bench activity
R161_POWER_OUT := $(R161_BUILD)/power
R161_POWER_INPUTS := $(R161_SIGNOFF) signoff/rop_deep.limits.toml signoff/power_*.toml $(R161_DESIGN) \
	$(DEEP_SDC) memory/*.sv $(R161_SRC)/tb/rop_tb.sv $(R161_SRC)/tests/cases/idle/* $(R161_SRC)/tests/cases/partial/* \
	$(R161_SRC)/tests/cases/workload/* scripts/power_runs.sh
r161-power: r161-final r161-sources
	$(call stage,r161_power,cat $(R161_POWER_INPUTS) $(R161_RTL_FILES); signoff --version,r161_final,\
		scripts/power_runs.sh --config $(R161_SIGNOFF) --jobs $(POWER_JOBS) --cpus $(CPUS) --out $(R161_POWER_OUT))
	for corner in SS TT; do \
		python3 scripts/power_ratios.py --idle $(R161_POWER_OUT)/idle_$${corner}/report.json \
			--partial $(R161_POWER_OUT)/partial_$${corner}/report.json --full $(R161_POWER_OUT)/workload_$${corner}/report.json || exit 1; \
	done

# Hand-off views by the rules of the 1.0 views with the derivative's constraints, the shift mode that times
# scan_en, scan_en's arcs in the timing models, and the listing of the spare cells
R161_VIEWS := $(R161_BUILD)/views
r161-views: r161-final r161-power
	$(call stage,r161_views,cat $(VIEW_SOURCES) $(R161_SHIFT_SDC) $(DEEP_SDC) scripts/spare_listing.py $(STAMPS)/r161_power.key,r161_final,\
		rm -rf $(R161_VIEWS) $(R161_BUILD)/view_work && mkdir -p $(R161_VIEWS) $(R161_BUILD)/view_work && \
		$(MAKE) --no-print-directory -j $(THREADS) view-files RESULTS=$(R161_RESULTS) VIEWS=$(R161_VIEWS) \
			VIEW_WORK=$(R161_BUILD)/view_work POWER_OUT=$(R161_POWER_OUT) VIEW_OUTLINE=tall VALUE_CONFIG=config_deep.mk \
			VIEW_SDC_func=$(DEEP_SDC) VIEW_SDC_shift=$(R161_SHIFT_SDC) VIEW_MODEL_FREE=scan_en && \
		python3 scripts/spare_listing.py --def $(R161_RESULTS)/6_final.def --out $(R161_VIEWS)/rop_spares.txt && \
		ls -l $(R161_VIEWS))

# Copy the views that the repository keeps
keep-r161-views:
	mkdir -p views/r161
	cp $(R161_VIEWS)/rop.lef $(R161_VIEWS)/rop_ss.lib $(R161_VIEWS)/rop_ff.lib $(R161_VIEWS)/rop_spares.txt views/r161/

# Own checks: pins and arcs against release 1.6, with scan_en's new arcs, clock gating and Vt mix of the DEF,
# the four-state run and the read-to-write monitor on the sources, the floorplan check with the outline and
# SRAMs, the scan flush of the netlist, the spare cells, and the hold buffers
R161_GOALS := total=3000
r161-checks: r161-final r161-power r161-views r161-sources
	python3 scripts/compare_views.py --old views/deep --new $(R161_VIEWS) --threshold 5 --added-pin scan_en
	python3 scripts/check_clock_gating.py $(R161_RESULTS)/6_final.def
	python3 scripts/check_vt_mix.py $(R161_RESULTS)/6_final.def
	$(FOUR_STATE_CMD) $(R161_RTL_FILES)
	BENCH_WORK=$(R161_BUILD)/bench $(BENCH_CMD) --design $(R161_DESIGN) --bench-root $(R161_SRC) --latency workload
	$(MAKE) --no-print-directory r161-floorplan-check FLOORPLAN_DB=$(R161_RESULTS)/6_final.odb
	$(SCAN_FLUSH_CMD) --netlist $(R161_RESULTS)/6_final.v --listing $(R161_RESULTS)/scan_chains.txt --work $(R161_BUILD)/scan
	$(MAKE) --no-print-directory check-spares SPARE_DB=$(R161_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory hold-buffers STAGE=6_final RESULTS=$(R161_RESULTS) HOLD_OUT=$(R161_BUILD) SETUP_SDC=$(DEEP_SDC) \
		VALUE_CONFIG=config_deep.mk
	python3 scripts/check_recovery.py --hold-report $(R161_BUILD)/hold_buffers_6_final.txt --power-runs $(R161_POWER_OUT) \
		$(foreach goal,$(R161_GOALS),--max "$(subst _, ,$(goal))")

# Whole sign-off and own checks: make r161-signoff SIGNOFF_ARGS=--release for a release
r161-signoff: r161-final r161-views r161-synth
	status=0; start=$$(date +%s); \
	signoff run $(R161_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory r161-checks || status=1; \
	$(MAKE) --no-print-directory r161-power || status=1; \
	echo "r161-signoff: sign-off and own checks took $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Function checks on the patched copy: the patched model's tests, and the lock, design and bench checks
r161-function: r161-sources
	cd $(R161_SRC) && python3 -m pytest -q model
	signoff run $(R161_SIGNOFF) --only lock,design,bench -j 4 --out $(ROP_HOME)/build/ci/r161_function

# Equivalence of the global placement with the RTL
r161-equiv: r161-place
	LANES=$(LANES) THREADS=4 EQUIV_DESIGN=$(R161_DESIGN) EQUIV_MACROS="$(DEEP_MACROS)" SYNTH_SDC=$(ROP_HOME)/$(DEEP_SDC) \
		EQUIV_FLOW_SYNTH=$(R161_RESULTS)/1_2_yosys.v $(EQUIV_CMD) $(R161_RESULTS)/3_3_place_gp.odb

# Early sign-off checks on the legalized placement
r161-early: r161-place
	mkdir -p $(R161_LAYOUT)
	STAGE_DB=$(R161_RESULTS)/3_place.odb STAGE_DEF=$(R161_LAYOUT)/rop_3_place.def $(PNR_CMD) flow/write_def.tcl
	signoff run $(R161_SIGNOFF) --early $(R161_LAYOUT)/rop_3_place.def --out $(ROP_HOME)/build/ci/r161_early

# Release 1.6.1's resets run on release 1.6's RTL, which keeps the late arm of the dropped draw: the run must
# stop there, after the sequence's first 20 quads
R161_R16_ARM := build/r161/bench_r16
r161-late-arm-r16: r161-sources deep-sources
	rm -rf $(R161_R16_ARM) && mkdir -p $(R161_R16_ARM) && cp -r $(DEEP_SRC) $(R161_R16_ARM)/src
	rm -rf $(R161_R16_ARM)/src/tests/cases
	cp -r $(R161_SRC)/tests/cases $(R161_R16_ARM)/src/tests/cases
	cp $(R161_SRC)/tb/rop_tb.sv $(R161_R16_ARM)/src/tb/rop_tb.sv
	sed -i 's|"$(R161_SRC)/tests/cases/"|"$(R161_R16_ARM)/src/tests/cases/"|' $(R161_R16_ARM)/src/tb/rop_tb.sv
	grep -q '"$(R161_R16_ARM)/src/tests/cases/"' $(R161_R16_ARM)/src/tb/rop_tb.sv
	BENCH_WORK=$(R161_R16_ARM)/run taskset -c $(CPUS) $(BENCH_CMD) --design deep/design.json \
		--bench-root $(R161_R16_ARM)/src --seed 5 resets > $(R161_R16_ARM)/bench.log 2>&1; status=$$?; \
		grep -E "BENCH" $(R161_R16_ARM)/bench.log | head -5; \
		if [ $$status -ne 0 ] && grep -q "BENCH FAIL: test=resets .* watchdog: quads 20/" $(R161_R16_ARM)/bench.log; then \
			echo "r161-late-arm-r16: PASS, release 1.6 fails the resets run, with its late arm, as it must"; \
		else \
			echo "r161-late-arm-r16: FAIL, release 1.6 did not fail the resets run (exit $$status)"; exit 1; \
		fi

# Continuous integration of the release: function checks with coverage and mutants, the resets run failing
# on release 1.6, the placement with the flow's, floorplan and spare checks, the equivalence of that placement
# with the RTL, and the early sign-off checks on it
ci-r161-function: r161-sources
	cd $(R161_SRC) && python3 -m pytest -q model
	signoff run $(R161_SIGNOFF) --only lock,design,bench,coverage,mutants -j 4 --out $(ROP_HOME)/build/ci/r161_function

ci-r161-late-arm: r161-late-arm-r16

ci-r161-place: VALUE_CONFIG = config_deep.mk
ci-r161-place: r161-place
	CORNER_LIBS="$(call orfs_value,SLOW_LIB_FILES)" PLACED_DB=$(R161_RESULTS)/3_3_place_gp.odb \
	ROP_SDC=$(ROP_HOME)/$(DEEP_SDC) $(PNR_CMD) flow/ci_checks.tcl
	$(MAKE) --no-print-directory r161-floorplan-check FLOORPLAN_DB=$(R161_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory check-spares SPARE_DB=$(R161_RESULTS)/3_place.odb

ci-r161-equiv: r161-equiv

ci-r161-early: r161-early

# Small layout picture for the README, from the layout of release 1.6.1
r161-picture: r161-final
	$(MAKE) --no-print-directory image STAGE=6_final FLOW_BUILD=$(R161_BUILD) RESULTS=$(R161_RESULTS) VALUE_CONFIG=config_deep.mk
	convert $(R161_BUILD)/rop_6_final.png -resize 420x -colors 64 -strip doc/images/rop_layout.png

# Releases 1.5.2 and 1.6.1 from a clean clone: rebuild the layouts of releases 1.0 to 1.4 and 1.6 and compare
# their DEFs with the recorded hashes, then lay out both mended releases, compare their DEFs with their own
# hashes, and judge each with the release bars, one sign-off after the other
.PHONY: layouts-1-6-1 release-1-6-1
layouts-1-6-1:
	$(MAKE) --no-print-directory eco r12-final r13-final wide-final deep-final
	$(call def_check,base eco r12 r13 wide deep)
	$(MAKE) --no-print-directory r152-final r161-final
	$(call def_check,r152 r161)

release-1-6-1:
	status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory layouts-1-6-1 || status=1; \
	$(MAKE) --no-print-directory r152-signoff SIGNOFF_ARGS=--release || status=1; \
	$(MAKE) --no-print-directory r161-signoff SIGNOFF_ARGS=--release || status=1; \
	echo "release-1-6-1: took $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status
