GATE_WATCH_RUNS := $(filter-out workload,$(BENCH_RUNS))
# these runs must show a binned frame at the output
GATE_WATCH_BINNED_RUNS := binning edges resets_pixel resets_register
GATE_WATCH_CASES := output_gate_open
GATE_WATCH_RTL ?= rtl
# the folder of the runs: each level's sign-off gives its own, so that both can run together
GATE_WATCH_HOME ?= build/gate-watch
GATE_WATCH_OUT ?= $(GATE_WATCH_HOME)/design
GATE_WATCH_FILES = $(patsubst rtl/%,$(GATE_WATCH_RTL)/%,$(BENCH_RTL))

.PHONY: test-gate-watch test-gate-watch-bad

$(GATE_WATCH_OUT)/gate_watch_tb: tests/gate_watch/gate_watch_tb.sv tb/remosaic_tb.sv $(BENCH_MODELS) design.json \
		$(GATE_WATCH_FILES)
	@mkdir -p $(GATE_WATCH_OUT)
	@verilator --binary --timing -Wno-fatal -j 4 --top-module gate_watch_tb -Mdir $(GATE_WATCH_OUT)/obj \
		-o ../gate_watch_tb tests/gate_watch/gate_watch_tb.sv tb/remosaic_tb.sv $(BENCH_MODELS) $(GATE_WATCH_FILES) \
		-v $(BENCH_CELLS) > $(GATE_WATCH_OUT)/build.log 2>&1 \
		|| { tail -n 30 $(GATE_WATCH_OUT)/build.log; echo "test-gate-watch: FAIL, the bench does not build from $(GATE_WATCH_RTL)"; exit 1; }

# a run passes on BENCH PASS and GATE WATCH PASS with a zero exit, and nothing else
test-gate-watch: $(GATE_WATCH_OUT)/gate_watch_tb
	@[ -n "$(GATE_WATCH_RUNS)" ] || { echo "test-gate-watch: FAIL, no bench runs listed"; exit 1; }
	@failed=0; total=0; \
	for run in $(GATE_WATCH_RUNS); do \
		log=$(GATE_WATCH_OUT)/$$run.log; \
		binned=""; \
		case " $(GATE_WATCH_BINNED_RUNS) " in *" $$run "*) binned=+binned;; esac; \
		start=$$(date +%s.%N); \
		$(GATE_WATCH_OUT)/gate_watch_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) $$binned > $$log 2>&1; \
		status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		total=$$(echo "$$total + $$seconds" | bc); \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|GATE WATCH FAIL' $$log \
			&& grep -q '^GATE WATCH PASS' $$log; then \
			printf "%6.2f s  %s: PASS, %s\n" $$seconds $$run "$$(grep -m 1 -o '[0-9]* cycles in [0-9]* binned frames\?' $$log)"; \
		else \
			printf "%6.2f s  %s: FAIL, %s, see %s\n" $$seconds $$run \
				"$$(grep -m 1 '^GATE WATCH FAIL' $$log || grep -m 1 'BENCH FAIL' $$log || echo "no verdict, exit $$status")" $$log; \
			grep '^edge in a binned frame\|^copy mismatch' $$log | head -n 4 | sed 's/^/    /'; \
			failed=1; \
		fi; \
	done; \
	total=$$(printf "%.1f" $$total); \
	if [ $$failed -ne 0 ]; then echo "test-gate-watch: FAIL on $(GATE_WATCH_RTL) ($$total s of runs)"; exit 1; fi; \
	echo "test-gate-watch: PASS, no register gate passed an edge in a binned frame and every copy kept to its unit gate in $(words $(GATE_WATCH_RUNS)) runs ($$total s of runs)"

# each case is a patch on a copy of rtl/, and it passes only when the watch fails on it while the
# bench itself passes, so a copy that fails to build or changes an output counts as a miss.
test-gate-watch-bad:
	@failed=0; \
	for case in $(GATE_WATCH_CASES); do \
		copy=$(GATE_WATCH_HOME)/$$case; \
		rm -rf $$copy; \
		mkdir -p $$copy; \
		cp -r rtl $$copy/rtl; \
		if ! patch -s -p1 -d $$copy < tests/cases/gate_watch/$$case.patch; then \
			echo "test-gate-watch-bad: FAIL, tests/cases/gate_watch/$$case.patch does not apply"; failed=1; continue; \
		fi; \
		if $(MAKE) --no-print-directory test-gate-watch GATE_WATCH_RTL=$$copy/rtl GATE_WATCH_OUT=$$copy \
			> $$copy/test.log 2>&1; then \
			echo "test-gate-watch-bad: FAIL, the test passed $$case, see $$copy/test.log"; failed=1; \
		elif ! grep -q '^GATE WATCH FAIL' $$copy/*.log || grep -q 'BENCH FAIL' $$copy/*.log; then \
			echo "test-gate-watch-bad: FAIL, $$case did not fail on the watch alone, see $$copy/test.log"; failed=1; \
		else \
			echo "test-gate-watch-bad: $$case fails as it must"; \
			grep '^GATE WATCH FAIL' $$copy/*.log | sed 's|^.*/||; s|^|  |'; \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "test-gate-watch-bad: PASS, the test failed on every broken copy"
