SRAM_CLOCK_RUNS := $(BENCH_RUNS)
# full-width lines reach every macro; these runs print the whole table
SRAM_CLOCK_FULL_RUNS := workload
SRAM_CLOCK_CASES := gate_open enable_late
SRAM_CLOCK_RTL ?= rtl
# the folder of the runs: each level's sign-off gives its own, so that both can run together
SRAM_CLOCK_HOME ?= build/sram-clock
SRAM_CLOCK_OUT ?= $(SRAM_CLOCK_HOME)/design
SRAM_CLOCK_FILES = $(patsubst rtl/%,$(SRAM_CLOCK_RTL)/%,$(BENCH_RTL))

.PHONY: test-sram-clock test-sram-clock-bad

$(SRAM_CLOCK_OUT)/sram_clock_tb: tests/sram_clock/sram_clock_tb.sv tb/remosaic_tb.sv $(BENCH_MODELS) design.json \
		$(SRAM_CLOCK_FILES)
	@mkdir -p $(SRAM_CLOCK_OUT)
	@verilator --binary --timing -Wno-fatal -j 4 --top-module sram_clock_tb -Mdir $(SRAM_CLOCK_OUT)/obj \
		-o ../sram_clock_tb tests/sram_clock/sram_clock_tb.sv tb/remosaic_tb.sv $(BENCH_MODELS) $(SRAM_CLOCK_FILES) \
		-v $(BENCH_CELLS) > $(SRAM_CLOCK_OUT)/build.log 2>&1 \
		|| { tail -n 30 $(SRAM_CLOCK_OUT)/build.log; echo "test-sram-clock: FAIL, the bench does not build from $(SRAM_CLOCK_RTL)"; exit 1; }

# a run passes on BENCH PASS and SRAM CLOCK PASS with a zero exit, and nothing else
test-sram-clock: $(SRAM_CLOCK_OUT)/sram_clock_tb
	@[ -n "$(SRAM_CLOCK_RUNS)" ] || { echo "test-sram-clock: FAIL, no bench runs listed"; exit 1; }
	@failed=0; total=0; \
	for run in $(SRAM_CLOCK_RUNS); do \
		log=$(SRAM_CLOCK_OUT)/$$run.log; \
		every=""; \
		table='/^  all .* macros, mean/p'; \
		case " $(SRAM_CLOCK_FULL_RUNS) " in *" $$run "*) every=+every_macro; table='/^sram clock, /,/^  all .* guide/p';; esac; \
		start=$$(date +%s.%N); \
		$(SRAM_CLOCK_OUT)/sram_clock_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) $$every > $$log 2>&1; \
		status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		total=$$(echo "$$total + $$seconds" | bc); \
		grep -m 1 '^sram clock, ' $$log; \
		sed -n "$$table" $$log | grep -v '^sram clock, '; \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|SRAM CLOCK FAIL' $$log \
			&& grep -q '^SRAM CLOCK PASS' $$log; then \
			printf "%6.2f s  %s: PASS\n" $$seconds $$run; \
		else \
			printf "%6.2f s  %s: FAIL, %s, see %s\n" $$seconds $$run \
				"$$(grep -m 1 '^SRAM CLOCK FAIL' $$log || grep -m 1 'BENCH FAIL' $$log || echo "no verdict, exit $$status")" $$log; \
			failed=1; \
		fi; \
	done; \
	total=$$(printf "%.1f" $$total); \
	if [ $$failed -ne 0 ]; then echo "test-sram-clock: FAIL on $(SRAM_CLOCK_RTL) ($$total s of runs)"; exit 1; fi; \
	echo "test-sram-clock: PASS, every macro clock pulse matched ce_in in $(words $(SRAM_CLOCK_RUNS)) runs ($$total s of runs)"

# each case is a patch on a copy of rtl/, and it passes only when the test fails on it with
# mismatches found on raw and guide macros alike, so a copy that fails to build counts as a miss.
test-sram-clock-bad:
	@failed=0; \
	for case in $(SRAM_CLOCK_CASES); do \
		copy=$(SRAM_CLOCK_HOME)/$$case; \
		rm -rf $$copy; \
		mkdir -p $$copy; \
		cp -r rtl $$copy/rtl; \
		if ! patch -s -p1 -d $$copy < tests/cases/sram_clock/$$case.patch; then \
			echo "test-sram-clock-bad: FAIL, tests/cases/sram_clock/$$case.patch does not apply"; failed=1; continue; \
		fi; \
		if $(MAKE) --no-print-directory test-sram-clock SRAM_CLOCK_RTL=$$copy/rtl SRAM_CLOCK_OUT=$$copy \
			> $$copy/test.log 2>&1; then \
			echo "test-sram-clock-bad: FAIL, the test passed $$case, see $$copy/test.log"; failed=1; \
		elif ! grep -q '^mismatch .*(raw)' $$copy/*.log || ! grep -q '^mismatch .*(guide)' $$copy/*.log; then \
			echo "test-sram-clock-bad: FAIL, $$case failed without mismatches on both kinds of macro, see $$copy/test.log"; \
			failed=1; \
		else \
			echo "test-sram-clock-bad: $$case fails as it must"; \
			grep '^SRAM CLOCK FAIL\|^BENCH FAIL' $$copy/*.log | sed 's|^.*/||; s|^|  |'; \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "test-sram-clock-bad: PASS, the test failed on every broken copy"
