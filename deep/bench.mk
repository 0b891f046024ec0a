# Held queue count on release 1.5, and its check on the derivative

# Release 1.5 copy with the derivative's bench and cases, run on release 1.5's RTL. Its queue of 64 quads
# and the two skid-buffer entries take 66 quads before quad_ready stays low.
DEEP_R15_HELD := build/deep/bench_r15
R15_HELD_QUADS := 66

.PHONY: deep-held-queue-r15 deep-held-queue-check
deep-held-queue-r15: wide-eco-sources
	rm -rf $(DEEP_R15_HELD) && mkdir -p $(DEEP_R15_HELD) && cp -r $(WIDE_ECO_SRC) $(DEEP_R15_HELD)/src
	for patch in deep/bench.patch deep/cases.patch; do patch -p1 -s -d $(DEEP_R15_HELD)/src < $$patch || exit 1; done

# Point the bench at the copy's own cases, and write the draws case for the shallow queue
	sed -i 's|"build/deep/src/tests/cases/"|"$(DEEP_R15_HELD)/src/tests/cases/"|' $(DEEP_R15_HELD)/src/tb/rop_tb.sv
	grep -q '"$(DEEP_R15_HELD)/src/tests/cases/"' $(DEEP_R15_HELD)/src/tb/rop_tb.sv
	python3 $(DEEP_R15_HELD)/src/tests/gen_cases.py --model $(DEEP_R15_HELD)/src/model/rop_model.py \
		--out $(DEEP_R15_HELD)/src/tests/cases --held-quads $(R15_HELD_QUADS) draws

# Run the draws test, whose bench fails on any other count, and read the figure it prints
	BENCH_WORK=$(DEEP_R15_HELD)/run taskset -c $(CPUS) $(BENCH_CMD) --design eco_minmax/design.json \
		--bench-root $(DEEP_R15_HELD)/src draws > $(DEEP_R15_HELD)/bench.log 2>&1; status=$$?; \
		grep -E "held queue|FIGURE|BENCH|bench:" $(DEEP_R15_HELD)/bench.log; \
		if [ $$status -eq 0 ] && grep -qx "FIGURE queue_held_quads $(R15_HELD_QUADS)" $(DEEP_R15_HELD)/bench.log; then \
			echo "deep-held-queue-r15: PASS, release 1.5 took $(R15_HELD_QUADS) held quads"; \
		else \
			echo "deep-held-queue-r15: FAIL, release 1.5 did not take exactly $(R15_HELD_QUADS) held quads"; exit 1; \
		fi

# The derivative's draws test with the expected count one off either way, which must fail on the count
DEEP_HELD_CHECK := build/deep/bench_held_check
deep-held-queue-check: deep-sources
	@for count in 257 259; do \
		copy=$(DEEP_HELD_CHECK)_$$count; \
		rm -rf $$copy && mkdir -p $$copy && cp -r $(DEEP_SRC) $$copy/src && \
		sed -i "s|\"build/deep/src/tests/cases/\"|\"$$copy/src/tests/cases/\"|" $$copy/src/tb/rop_tb.sv && \
		grep -q "\"$$copy/src/tests/cases/\"" $$copy/src/tb/rop_tb.sv && \
		python3 $$copy/src/tests/gen_cases.py --model $$copy/src/model/rop_model.py --out $$copy/src/tests/cases \
			--held-quads $$count draws > /dev/null || exit 1; \
		BENCH_WORK=$$copy/run taskset -c $(CPUS) $(BENCH_CMD) --design deep/design.json --bench-root $$copy/src \
			draws > $$copy/bench.log 2>&1; status=$$?; \
		line=$$(grep -F -m1 "quads taken before quad_ready stayed low, expected $$count" $$copy/bench.log); \
		if [ $$status -ne 0 ] && [ -n "$$line" ]; then \
			echo "deep-held-queue-check: ok, $$count expected fails: $$line"; \
		else \
			echo "deep-held-queue-check: WRONG, $$count expected gave exit $$status"; tail -5 $$copy/bench.log; exit 1; \
		fi; \
	done; \
	echo "deep-held-queue-check: PASS, the held count fails one off either way"
