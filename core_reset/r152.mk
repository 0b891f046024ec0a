# Release 1.5.2: the release 1.5 function with the core reset mend, laid out anew in the wide slot

# The sources are release 1.5's patched copy with the patches of core_reset/ applied after those of eco/ and
# eco_minmax/, in a copy of their own, with the testbench cases made again from the patched model. The layout
# is release 1.4's flow, flow/config_wide.mk, on the synthesis of that copy, as the variant r152.
CORE_RESET_PATCHES := $(sort $(wildcard core_reset/*.patch))
R152_BUILD := $(ROP_HOME)/build/r152
R152_SRC := build/r152/src
R152_DESIGN := core_reset/design_1_5_2.json
R152_RTL_FILES := $(addprefix $(ROP_HOME)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(R152_DESIGN)'))['files']))"))
R152_RESULTS := $(ORFS_WORK)/results/asap7/rop/r152
# Hold margin of the clock-tree and global-route repairs
# The first layout of this release lost 8.3 ps from release 1.4's 11 ps margin to the routed sign-off at FF, on
# the path from scan_in[2], whose input delay counts from a reference pin that the sign-off picks on the final
# layout. The margin is the 5 ps hold goal plus that loss and 1 ps for its spread, rounded up.
R152_HOLD_MARGIN := 15
R152_ORFS = $(call orfs_run,config_wide.mk,$(R152_BUILD)/synth/rop.v) FLOW_VARIANT=r152 HOLD_SLACK_MARGIN=$(R152_HOLD_MARGIN)
R152_SHIFT_SDC := constraints/rop_shift_1_5_2.sdc
R152_SIGNOFF := signoff/rop_1_5_2.toml

.PHONY: r152-sources r152-synth r152-floorplan r152-place r152-cts r152-grt r152-route r152-final r152-power \
	r152-views keep-r152-views r152-checks r152-signoff r152-function r152-equiv r152-early r152-late-arm-r151 \
	ci-r152-function ci-r152-place ci-r152-late-arm ci-r152-equiv ci-r152-early r152-picture
r152-sources:
	$(call stage,r152_sources,cat $(ECO_PATCHES) $(WIDE_ECO_PATCHES) $(CORE_RESET_PATCHES) $$(find rtl tb model tests -type f | sort),,\
		rm -rf $(R152_SRC) && mkdir -p $(R152_SRC) && cp -r rtl tb model tests $(R152_SRC)/ && \
		rm -rf $(R152_SRC)/tests/cases/check_inputs $(R152_SRC)/tests/cases/*.patch && \
		for patch in $(ECO_PATCHES) $(WIDE_ECO_PATCHES) $(CORE_RESET_PATCHES); do \
			echo "r152: applying $$patch"; patch -p1 -s -d $(R152_SRC) < $$patch || exit 1; \
		done && \
		sed -i 's|"build/wide_eco/src/tests/cases/"|"$(R152_SRC)/tests/cases/"|' $(R152_SRC)/tb/rop_tb.sv && \
		grep -q '"$(R152_SRC)/tests/cases/"' $(R152_SRC)/tb/rop_tb.sv && \
		python3 $(R152_SRC)/tests/gen_cases.py --model $(R152_SRC)/model/rop_model.py --out $(R152_SRC)/tests/cases)

r152-synth: r152-sources
	$(call stage,r152_synth,cat $(R152_RTL_FILES) $(R152_DESIGN) constraints/rop_func.sdc tools/synth.tcl; echo LANES=$(LANES),,\
		mkdir -p $(R152_BUILD)/synth && \
		ROP_HOME=$(ROP_HOME) SYNTH_DIR=$(R152_BUILD)/synth RTL_FILES="$(R152_RTL_FILES)" LANES=$(LANES) THREADS=$(THREADS) \
		taskset -c $(CPUS) $(SYNTH_CMD) > $(R152_BUILD)/synth/synth.log 2>&1; status=$$?; \
		grep -E "$(SYNTH_LOG_LINES)" $(R152_BUILD)/synth/synth.log; exit $$status)

# Layout, stage by stage as for release 1.4
r152-floorplan: r152-synth
	$(call stage,r152_floorplan,$(config_head); $(call wide_section,Floorplan); cat flow/floorplan.tcl flow/pins_wide.tcl flow/macros_wide.tcl flow/pdn.tcl constraints/rop_func.sdc,r152_synth,\
		mkdir -p $(R152_RESULTS) && cp $(R152_BUILD)/synth/rop.v $(R152_RESULTS)/1_2_yosys.v && \
		cp constraints/rop_func.sdc $(R152_RESULTS)/1_2_yosys.sdc && $(R152_ORFS) do-1_synth do-floorplan)

r152-place: r152-floorplan
	$(call stage,r152_place,$(call wide_section,Placement); cat flow/scan_stitch.tcl flow/scan_enable.tcl flow/place_wide.tcl flow/spare_cells.tcl,r152_floorplan,\
		$(R152_ORFS) do-place)

r152-cts: r152-place
	$(call stage,r152_cts,$(call wide_section,Clock tree); echo HOLD_SLACK_MARGIN=$(R152_HOLD_MARGIN); cat flow/pre_cts.tcl flow/post_cts_wide.tcl flow/spare_flops.tcl flow/post_cts_1_3.tcl \
		flow/sram_clocks.tcl flow/sram_schedule.tcl flow/vt_swap.tcl flow/scan_restitch.tcl tools/pnr_hooks.tcl,r152_place,\
		$(R152_ORFS) do-cts)

r152-grt: r152-cts
	$(call stage,r152_grt,$(call wide_section,Routing); cat flow/post_grt_1_2.tcl tools/pnr_hooks.tcl,r152_cts,\
		$(R152_ORFS) do-5_1_grt)

r152-route: r152-grt
	$(call stage,r152_route,true,r152_grt,\
		$(R152_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

r152-final: r152-route
	$(call stage,r152_final,cat flow/final.tcl,r152_route,\
		$(R152_ORFS) do-final do-gds)

# Standard-cell power at idle, partial and full load, from the release's own bench activity
R152_POWER_OUT := $(R152_BUILD)/power
R152_POWER_INPUTS := $(R152_SIGNOFF) signoff/rop_wide.limits.toml signoff/power_*.toml $(R152_DESIGN) \
	constraints/rop_func.sdc memory/*.sv $(R152_SRC)/tb/rop_tb.sv $(R152_SRC)/tests/cases/idle/* \
	$(R152_SRC)/tests/cases/partial/* $(R152_SRC)/tests/cases/workload/* scripts/power_runs.sh
r152-power: r152-final r152-sources
	$(call stage,r152_power,cat $(R152_POWER_INPUTS) $(R152_RTL_FILES); signoff --version,r152_final,\
		scripts/power_runs.sh --config $(R152_SIGNOFF) --jobs $(POWER_JOBS) --cpus $(CPUS) --out $(R152_POWER_OUT))
	for corner in SS TT; do \
		python3 scripts/power_ratios.py --idle $(R152_POWER_OUT)/idle_$${corner}/report.json \
			--partial $(R152_POWER_OUT)/partial_$${corner}/report.json --full $(R152_POWER_OUT)/workload_$${corner}/report.json || exit 1; \
	done

# Hand-off views by the rules of the 1.0 views, with the shift mode that times scan_en, scan_en's arcs in the
# timing models, and the listing of the spare cells
R152_VIEWS := $(R152_BUILD)/views
r152-views: r152-final r152-power
	$(call stage,r152_views,cat $(VIEW_SOURCES) $(R152_SHIFT_SDC) scripts/spare_listing.py $(STAMPS)/r152_power.key,r152_final,\
		rm -rf $(R152_VIEWS) $(R152_BUILD)/view_work && mkdir -p $(R152_VIEWS) $(R152_BUILD)/view_work && \
		$(MAKE) --no-print-directory -j $(THREADS) view-files RESULTS=$(R152_RESULTS) VIEWS=$(R152_VIEWS) \
			VIEW_WORK=$(R152_BUILD)/view_work POWER_OUT=$(R152_POWER_OUT) VIEW_OUTLINE=wide \
			VIEW_SDC_shift=$(R152_SHIFT_SDC) VIEW_MODEL_FREE=scan_en && \
		python3 scripts/spare_listing.py --def $(R152_RESULTS)/6_final.def --out $(R152_VIEWS)/rop_spares.txt && \
		ls -l $(R152_VIEWS))

# Copy the views that the repository keeps
keep-r152-views:
	mkdir -p views/r152
	cp $(R152_VIEWS)/rop.lef $(R152_VIEWS)/rop_ss.lib $(R152_VIEWS)/rop_ff.lib $(R152_VIEWS)/rop_spares.txt views/r152/

# Own checks: pins and arcs against release 1.5.1, with scan_en's new arcs, clock gating and Vt mix of the DEF,
# the four-state run and the read-to-write monitor on the sources, the floorplan check with the slot's outline and
# edges, the scan flush of the netlist, the spare cells, and the hold buffers
R152_GOALS := total=3000
r152-checks: r152-final r152-power r152-views r152-sources
	python3 scripts/compare_views.py --old views/wide_eco2 --new $(R152_VIEWS) --threshold 5 --added-pin scan_en
	python3 scripts/check_clock_gating.py $(R152_RESULTS)/6_final.def
	python3 scripts/check_vt_mix.py $(R152_RESULTS)/6_final.def
	$(FOUR_STATE_CMD) $(R152_RTL_FILES)
	BENCH_WORK=$(R152_BUILD)/bench $(BENCH_CMD) --design $(R152_DESIGN) --bench-root $(R152_SRC) --latency workload
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(R152_RESULTS)/6_final.odb \
		FLOORPLAN_SYNTH=$(R152_BUILD)/synth/results.txt FLOORPLAN_CONFIG=flow/config_wide.mk
	$(SCAN_FLUSH_CMD) --netlist $(R152_RESULTS)/6_final.v --listing $(R152_RESULTS)/scan_chains.txt --work $(R152_BUILD)/scan
	$(MAKE) --no-print-directory check-spares SPARE_DB=$(R152_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory hold-buffers STAGE=6_final RESULTS=$(R152_RESULTS) HOLD_OUT=$(R152_BUILD)
	python3 scripts/check_recovery.py --hold-report $(R152_BUILD)/hold_buffers_6_final.txt --power-runs $(R152_POWER_OUT) \
		$(foreach goal,$(R152_GOALS),--max "$(subst _, ,$(goal))")

# Whole sign-off and own checks: make r152-signoff SIGNOFF_ARGS=--release for a release
r152-signoff: r152-final r152-views r152-synth
	status=0; start=$$(date +%s); \
	signoff run $(R152_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory r152-checks || status=1; \
	$(MAKE) --no-print-directory r152-power || status=1; \
	echo "r152-signoff: sign-off and own checks took $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Function checks on the patched copy: the patched model's tests, and the lock, design and bench checks
r152-function: r152-sources
	cd $(R152_SRC) && python3 -m pytest -q model
	signoff run $(R152_SIGNOFF) --only lock,design,bench -j 4 --out $(ROP_HOME)/build/ci/r152_function

# Equivalence of the global placement with the RTL
r152-equiv: r152-place
	LANES=$(LANES) THREADS=4 EQUIV_DESIGN=$(R152_DESIGN) EQUIV_FLOW_SYNTH=$(R152_RESULTS)/1_2_yosys.v \
		$(EQUIV_CMD) $(R152_RESULTS)/3_3_place_gp.odb

# Early sign-off checks on the legalized placement
r152-early: r152-place
	mkdir -p $(R152_BUILD)
	STAGE_DB=$(R152_RESULTS)/3_place.odb STAGE_DEF=$(R152_BUILD)/rop_3_place.def $(PNR_CMD) flow/write_def.tcl
	signoff run $(R152_SIGNOFF) --early $(R152_BUILD)/rop_3_place.def --out $(ROP_HOME)/build/ci/r152_early

# Release 1.5.2's resets run on release 1.5.1's RTL, which keeps the late arm of the dropped draw: the run must
# stop there, after the sequence's first 20 quads
R152_R151_ARM := build/r152/bench_r151
r152-late-arm-r151: r152-sources wide-eco-sources
	rm -rf $(R152_R151_ARM) && mkdir -p $(R152_R151_ARM) && cp -r $(WIDE_ECO_SRC) $(R152_R151_ARM)/src
	rm -rf $(R152_R151_ARM)/src/tests/cases
	cp -r $(R152_SRC)/tests/cases $(R152_R151_ARM)/src/tests/cases
	cp $(R152_SRC)/tb/rop_tb.sv $(R152_R151_ARM)/src/tb/rop_tb.sv
	sed -i 's|"$(R152_SRC)/tests/cases/"|"$(R152_R151_ARM)/src/tests/cases/"|' $(R152_R151_ARM)/src/tb/rop_tb.sv
	grep -q '"$(R152_R151_ARM)/src/tests/cases/"' $(R152_R151_ARM)/src/tb/rop_tb.sv
	BENCH_WORK=$(R152_R151_ARM)/run taskset -c $(CPUS) $(BENCH_CMD) --design eco_minmax/design.json \
		--bench-root $(R152_R151_ARM)/src --seed 5 resets > $(R152_R151_ARM)/bench.log 2>&1; status=$$?; \
		grep -E "BENCH" $(R152_R151_ARM)/bench.log | head -5; \
		if [ $$status -ne 0 ] && grep -q "BENCH FAIL: test=resets .* watchdog: quads 20/" $(R152_R151_ARM)/bench.log; then \
			echo "r152-late-arm-r151: PASS, release 1.5.1 fails the resets run, with its late arm, as it must"; \
		else \
			echo "r152-late-arm-r151: FAIL, release 1.5.1 did not fail the resets run (exit $$status)"; exit 1; \
		fi

# Continuous integration of the release: function checks with coverage and mutants, the resets run failing
# on release 1.5.1, and the placement with the flow's, floorplan and spare checks
ci-r152-function: r152-sources
	cd $(R152_SRC) && python3 -m pytest -q model
	signoff run $(R152_SIGNOFF) --only lock,design,bench,coverage,mutants -j 4 --out $(ROP_HOME)/build/ci/r152_function

ci-r152-late-arm: r152-late-arm-r151

ci-r152-equiv: r152-equiv

ci-r152-early: r152-early

ci-r152-place: r152-place
	CORNER_LIBS="$(call orfs_value,SLOW_LIB_FILES)" PLACED_DB=$(R152_RESULTS)/3_3_place_gp.odb \
	ROP_SDC=$(ROP_HOME)/constraints/rop_func.sdc $(PNR_CMD) flow/ci_checks.tcl
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(R152_RESULTS)/3_place.odb \
		FLOORPLAN_SYNTH=$(R152_BUILD)/synth/results.txt FLOORPLAN_CONFIG=flow/config_wide.mk
	$(MAKE) --no-print-directory check-spares SPARE_DB=$(R152_RESULTS)/3_place.odb

# Small layout picture, from the layout of release 1.5.2
r152-picture: r152-final
	$(MAKE) --no-print-directory image STAGE=6_final FLOW_BUILD=$(R152_BUILD) RESULTS=$(R152_RESULTS)
	convert $(R152_BUILD)/rop_6_final.png -resize 420x -colors 64 -strip doc/images/rop_layout.png
