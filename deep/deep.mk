# Release 1.6, the deep-queue derivative: sources and synthesis

# The sources are release 1.5's patched copy with the patches of deep/ applied after those of eco/ and
# eco_minmax/, in a copy of their own, with the testbench cases made again from the patched model
DEEP_BUILD := $(ROP_HOME)/build/deep
DEEP_SRC := build/deep/src
DEEP_PATCHES := $(sort $(wildcard deep/*.patch))
DEEP_RTL_FILES := $(addprefix $(ROP_HOME)/,$(shell python3 -c "import json; print(' '.join(json.load(open('deep/design.json'))['files']))"))
DEEP_MACROS := fakeram_256x128 fakeram7_256x256 fakeram_256x64
DEEP_SDC := constraints/rop_deep_func.sdc

.PHONY: deep-sources deep-synth deep-function deep-outline
deep-sources:
	$(call stage,deep_sources,cat $(ECO_PATCHES) $(WIDE_ECO_PATCHES) $(DEEP_PATCHES) $$(find rtl tb model tests -type f | sort),,\
		rm -rf $(DEEP_SRC) && mkdir -p $(DEEP_SRC) && cp -r rtl tb model tests $(DEEP_SRC)/ && \
		rm -rf $(DEEP_SRC)/tests/cases/check_inputs $(DEEP_SRC)/tests/cases/*.patch && \
		for patch in $(ECO_PATCHES) $(WIDE_ECO_PATCHES) $(DEEP_PATCHES); do \
			echo "deep: applying $$patch"; patch -p1 -s -d $(DEEP_SRC) < $$patch || exit 1; \
		done && \
		python3 $(DEEP_SRC)/tests/gen_cases.py --model $(DEEP_SRC)/model/rop_model.py --out $(DEEP_SRC)/tests/cases)

# Synthesis of the derivative's RTL, with its own SRAM views
deep-synth: deep-sources
	$(call stage,deep_synth,cat $(DEEP_RTL_FILES) deep/design.json $(DEEP_SDC) tools/synth.tcl; echo LANES=$(LANES),,\
		mkdir -p $(DEEP_BUILD)/synth && \
		ROP_HOME=$(ROP_HOME) SYNTH_DIR=$(DEEP_BUILD)/synth RTL_FILES="$(DEEP_RTL_FILES)" LANES=$(LANES) THREADS=$(THREADS) \
		SYNTH_MACROS="$(DEEP_MACROS)" SYNTH_SDC=$(ROP_HOME)/$(DEEP_SDC) taskset -c $(CPUS) $(SYNTH_CMD) > $(DEEP_BUILD)/synth/synth.log 2>&1; status=$$?; \
		grep -E "$(SYNTH_LOG_LINES)" $(DEEP_BUILD)/synth/synth.log; exit $$status)

# Core outline from the derivative's synthesized area: core area = (scan cell area + 11,906.16 um2 of SRAM) / 0.54,
# 1.5:1 tall, in whole sites and rows, with the core inset 2.16 um on every side as in every earlier outline
DEEP_SRAM_AREA := 11906.16
deep-outline: deep-synth
	@awk '/^area/ {area = $$2} /^registers/ {flops = $$2} END { \
		scan = area - $(DEEP_SRAM_AREA) + 0.0729 * flops; core = (scan + $(DEEP_SRAM_AREA)) / 0.54; \
		sites = int(sqrt(core / 1.5) / 0.054 + 0.5); rows = int(1.5 * sqrt(core / 1.5) / 0.27 + 0.5); \
		width = sites * 0.054; height = rows * 0.27; \
		printf "scan cell area %.1f um2, core %.0f um2, %d sites x %d rows = %.3f x %.2f um, die %.3f x %.2f um = %.0f um2\n", \
			scan, core, sites, rows, width, height, width + 4.32, height + 4.32, (width + 4.32) * (height + 4.32) }' \
		$(DEEP_BUILD)/synth/results.txt

# Function checks of the derivative on its patched copy: the patched model's tests, and the lock, design and bench
# checks of its configuration
deep-function: deep-sources
	cd $(DEEP_SRC) && python3 -m pytest -q model
	signoff run signoff/rop_deep.toml --only lock,design,bench -j 4 --out $(ROP_HOME)/build/ci/deep_function

# Standard-cell power of the derivative's layout at idle, partial and full load, from its own bench's activity
DEEP_RESULTS := $(ORFS_WORK)/results/asap7/rop/deep
DEEP_POWER_OUT := $(DEEP_BUILD)/power
DEEP_POWER_INPUTS := signoff/rop_deep.toml signoff/rop_deep.limits.toml signoff/power_*.toml deep/design.json \
	$(DEEP_SDC) memory/*.sv $(DEEP_SRC)/tb/rop_tb.sv $(DEEP_SRC)/tests/cases/idle/* $(DEEP_SRC)/tests/cases/partial/* \
	$(DEEP_SRC)/tests/cases/workload/* scripts/power_runs.sh
.PHONY: deep-power deep-views keep-deep-views deep-checks deep-signoff release-1-6 layouts-1-6 deep-picture deep-equiv
deep-power: deep-final deep-sources
	$(call stage,deep_power,cat $(DEEP_POWER_INPUTS) $(DEEP_RTL_FILES); signoff --version,deep_final,\
		scripts/power_runs.sh --config signoff/rop_deep.toml --jobs $(POWER_JOBS) --cpus $(CPUS) --out $(DEEP_POWER_OUT))
	for corner in SS TT; do \
		python3 scripts/power_ratios.py --idle $(DEEP_POWER_OUT)/idle_$${corner}/report.json \
			--partial $(DEEP_POWER_OUT)/partial_$${corner}/report.json --full $(DEEP_POWER_OUT)/workload_$${corner}/report.json || exit 1; \
	done

# Hand-off views of the derivative's layout, made by the rules of the 1.0 views with its own constraints, and the
# listing of its spare cells
DEEP_VIEWS := $(DEEP_BUILD)/views
deep-views: deep-final deep-power
	$(call stage,deep_views,cat $(VIEW_SOURCES) constraints/rop_deep_shift.sdc $(DEEP_SDC) scripts/spare_listing.py $(STAMPS)/deep_power.key,deep_final,\
		rm -rf $(DEEP_VIEWS) $(DEEP_BUILD)/view_work && mkdir -p $(DEEP_VIEWS) $(DEEP_BUILD)/view_work && \
		$(MAKE) --no-print-directory -j $(THREADS) view-files RESULTS=$(DEEP_RESULTS) VIEWS=$(DEEP_VIEWS) \
			VIEW_WORK=$(DEEP_BUILD)/view_work POWER_OUT=$(DEEP_POWER_OUT) VIEW_OUTLINE=tall VALUE_CONFIG=config_deep.mk \
			VIEW_SDC_func=$(DEEP_SDC) VIEW_SDC_shift=constraints/rop_deep_shift.sdc && \
		python3 scripts/spare_listing.py --def $(DEEP_RESULTS)/6_final.def --out $(DEEP_VIEWS)/rop_spares.txt && \
		ls -l $(DEEP_VIEWS))

# Copy the derivative's views that the repository keeps
keep-deep-views:
	mkdir -p views/deep
	cp $(DEEP_VIEWS)/rop.lef $(DEEP_VIEWS)/rop_ss.lib $(DEEP_VIEWS)/rop_ff.lib $(DEEP_VIEWS)/rop_spares.txt views/deep/

# Own checks of the derivative's layout: its pins and arcs against release 1.2, clock gating and Vt mix of its
# DEF, the four-state run and the read-to-write monitor on its sources, the floorplan check with its outline and
# macros, the scan flush of its netlist, the spare cells, and its hold buffers
DEEP_GOALS := total=3000
deep-checks: deep-final deep-power deep-views deep-sources
	python3 scripts/compare_views.py --old views/r12 --new $(DEEP_VIEWS) --threshold 5 --new-outline
	python3 scripts/check_clock_gating.py $(DEEP_RESULTS)/6_final.def
	python3 scripts/check_vt_mix.py $(DEEP_RESULTS)/6_final.def
	$(FOUR_STATE_CMD) $(DEEP_RTL_FILES)
	BENCH_WORK=$(DEEP_BUILD)/bench $(BENCH_CMD) --design deep/design.json --bench-root $(DEEP_SRC) --latency workload
	$(MAKE) --no-print-directory deep-floorplan-check FLOORPLAN_DB=$(DEEP_RESULTS)/6_final.odb
	$(SCAN_FLUSH_CMD) --netlist $(DEEP_RESULTS)/6_final.v --listing $(DEEP_RESULTS)/scan_chains.txt --work $(DEEP_BUILD)/scan
	$(MAKE) --no-print-directory check-spares SPARE_DB=$(DEEP_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory hold-buffers STAGE=6_final RESULTS=$(DEEP_RESULTS) HOLD_OUT=$(DEEP_BUILD) SETUP_SDC=$(DEEP_SDC) \
		VALUE_CONFIG=config_deep.mk
	python3 scripts/check_recovery.py --hold-report $(DEEP_BUILD)/hold_buffers_6_final.txt --power-runs $(DEEP_POWER_OUT) \
		$(foreach goal,$(DEEP_GOALS),--max "$(subst _, ,$(goal))")

# Whole sign-off of the derivative's layout and its own checks: make deep-signoff SIGNOFF_ARGS=--release for a release
deep-signoff: deep-final deep-views deep-synth
	status=0; start=$$(date +%s); \
	signoff run signoff/rop_deep.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory deep-checks || status=1; \
	$(MAKE) --no-print-directory deep-power || status=1; \
	echo "deep-signoff: sign-off and own checks took $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Release 1.6 from a clean clone: rebuild the 1.0 to 1.5.1 layouts and compare their DEFs with the recorded hashes,
# then build the derivative's layout, compare its DEF with its own hash, and judge it with the release bars
layouts-1-6:
	$(MAKE) --no-print-directory eco r12-final r13-final wide-final wide-eco wide-eco2
	$(call def_check,base eco r12 r13 wide wide_eco wide_eco2)
	$(MAKE) --no-print-directory deep-final
	$(call def_check,deep)

release-1-6:
	status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory layouts-1-6 || status=1; \
	$(MAKE) --no-print-directory deep-signoff SIGNOFF_ARGS=--release || status=1; \
	echo "release-1-6: took $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Small layout picture for the README, from the derivative's layout
deep-picture: deep-final
	$(MAKE) --no-print-directory image STAGE=6_final FLOW_BUILD=$(DEEP_BUILD) RESULTS=$(DEEP_RESULTS) VALUE_CONFIG=config_deep.mk
	convert $(DEEP_BUILD)/rop_6_final.png -resize 420x -colors 64 -strip doc/images/rop_layout.png

# Equivalence of the derivative's global placement with its RTL
deep-equiv:
	LANES=$(LANES) THREADS=4 EQUIV_DESIGN=deep/design.json EQUIV_MACROS="$(DEEP_MACROS)" SYNTH_SDC=$(ROP_HOME)/$(DEEP_SDC) \
		EQUIV_FLOW_SYNTH=$(DEEP_RESULTS)/1_2_yosys.v $(EQUIV_CMD) $(DEEP_RESULTS)/3_3_place_gp.odb

# Layout of the derivative
include deep/flow.mk
include deep/bench.mk

# Continuous integration of the derivative: its function checks with coverage and mutants, the held-queue count on
# release 1.5 and its one-off check, its placement with the flow's, floorplan and spare checks, the equivalence of
# that placement with its RTL, and the early sign-off checks on it
.PHONY: ci-deep-function ci-deep-held-queue ci-deep-equiv ci-deep-early deep-early
ci-deep-function: deep-sources
	cd $(DEEP_SRC) && python3 -m pytest -q model
	signoff run signoff/rop_deep.toml --only lock,design,bench,coverage,mutants -j 4 --out $(ROP_HOME)/build/ci/deep_function

ci-deep-held-queue: deep-held-queue-r15 deep-held-queue-check

ci-deep-equiv: deep-equiv

deep-early: deep-place
	mkdir -p $(DEEP_LAYOUT)
	STAGE_DB=$(DEEP_RESULTS)/3_place.odb STAGE_DEF=$(DEEP_LAYOUT)/rop_3_place.def $(PNR_CMD) flow/write_def.tcl
	signoff run signoff/rop_deep.toml --early $(DEEP_LAYOUT)/rop_3_place.def --out $(ROP_HOME)/build/ci/deep_early

ci-deep-early: deep-early

# The flow's routed timing against the sign-off's slack check: the router's timer on the final database and its
# SPEF finds the ten worst setup ends at SS and the worst hold end at FF, and the sign-off's timer gives the same
# ends on the slack check's own database copy and extraction. It fails on a difference over 2 ps.
DEEP_CORRELATION := $(DEEP_BUILD)/correlation
.PHONY: deep-correlation
deep-correlation: VALUE_CONFIG = config_deep.mk
deep-correlation: deep-final
	rm -rf $(DEEP_CORRELATION) && mkdir -p $(DEEP_CORRELATION)
	signoff run signoff/rop_deep.toml --only slack --out $(DEEP_CORRELATION)/signoff > $(DEEP_CORRELATION)/signoff.log 2>&1; \
	grep -E "^(FAIL|PASS) +slack|^figures:" $(DEEP_CORRELATION)/signoff.log
	@for corner in SS FF; do \
		side=$$([ $$corner = SS ] && echo max || echo min); \
		libs=$$([ $$corner = SS ] && echo '$(call orfs_value,SLOW_LIB_FILES)' || echo '$(call orfs_value,FAST_LIB_FILES)'); \
		echo "correlation: $$corner, the flow's timer on its final SPEF"; \
		CORNER_LIBS="$$libs" STAGE_DB=$(DEEP_RESULTS)/6_final.odb STAGE_SPEF=$(DEEP_RESULTS)/6_final.spef \
			STAGE_SDC=$(ROP_HOME)/$(DEEP_SDC) END_SIDE=$$side taskset -c $(CPUS) $(PNR_CMD) scripts/end_slacks.tcl \
			> $(DEEP_CORRELATION)/flow_$$corner.txt 2>&1 || { tail -5 $(DEEP_CORRELATION)/flow_$$corner.txt; exit 1; }; \
		grep "^ends: " $(DEEP_CORRELATION)/flow_$$corner.txt | awk '{print $$3}' > $(DEEP_CORRELATION)/ends_$$corner.txt; \
		echo "correlation: $$corner, the sign-off's timer on the slack check's database and extraction"; \
		CORNER_LIBS="$$libs" STAGE_DB=$(DEEP_CORRELATION)/signoff/layout/final.odb \
			STAGE_SPEF=$(DEEP_CORRELATION)/signoff/parasitics/$$corner.spef STAGE_SDC=$(ROP_HOME)/$(DEEP_SDC) END_SIDE=$$side \
			END_LIST=$(DEEP_CORRELATION)/ends_$$corner.txt taskset -c $(CPUS) $(STA_CMD) scripts/end_slacks.tcl \
			> $(DEEP_CORRELATION)/signoff_$$corner.txt 2>&1 || { tail -5 $(DEEP_CORRELATION)/signoff_$$corner.txt; exit 1; }; \
	done
	python3 scripts/compare_end_slacks.py --flow $(DEEP_CORRELATION)/flow_SS.txt $(DEEP_CORRELATION)/flow_FF.txt \
		--signoff $(DEEP_CORRELATION)/signoff_SS.txt $(DEEP_CORRELATION)/signoff_FF.txt --limit 2
