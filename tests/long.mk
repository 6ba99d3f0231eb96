BENCH_LONG := build/bench-long
BENCH_LONG_RUNS := $(basename $(notdir $(wildcard tests/cases/long/*.run)))
BENCH_LONG_BIN ?= $(BENCH_VERILATOR)/remosaic_tb
BENCH_LONG_TIMEOUT := 1200

.PHONY: sim-long

# WINDOW_COLS comes from the default of the top module's parameter
$(BENCH_LONG)/vectors/%.hex: tests/cases/long/%.run model/remosaic.py rtl/remosaic.v
	@mkdir -p $(@D)
	@columns=$$(sed -nE 's/.*parameter[[:space:]]+(integer[[:space:]]+)?WINDOW_COLS[[:space:]]*=[[:space:]]*([0-9]+).*/\2/p' rtl/remosaic.v | head -n 1); \
	if [ -z "$$columns" ]; then echo "sim-long: no WINDOW_COLS default in rtl/remosaic.v" >&2; exit 1; fi; \
	$(or $(PYTHON),python3) model/remosaic.py case $< --window-cols $$columns --out $@.part > $(BENCH_LONG)/$*.model.log 2>&1 \
		&& mv $@.part $@ || { cat $(BENCH_LONG)/$*.model.log; rm -f $@.part; echo "sim-long: FAIL, no vectors for $*" >&2; exit 1; }

# a timeout or a nonzero exit adds a BENCH FAIL line to the log
sim-long: $(BENCH_LONG_BIN) $(BENCH_LONG_RUNS:%=$(BENCH_LONG)/vectors/%.hex)
	@[ -n "$(BENCH_LONG_RUNS)" ] || { echo "sim-long: FAIL, no run descriptions in tests/cases/long" >&2; exit 1; }
	@failed=0; \
	for run in $(BENCH_LONG_RUNS); do \
		log=$(BENCH_LONG)/$$run.log; \
		start=$$(date +%s.%N); \
		timeout $(BENCH_LONG_TIMEOUT) $(BENCH_LONG_BIN) +test=$$run +vectors=$(BENCH_LONG)/vectors \
			+period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 124 ]; then echo "BENCH FAIL test=$$run: stopped after $(BENCH_LONG_TIMEOUT) s" >> $$log; \
		elif [ $$status -ne 0 ]; then echo "BENCH FAIL test=$$run: exit status $$status" >> $$log; fi; \
		printf "%6.2f s  " $$(echo "$$(date +%s.%N) - $$start" | bc); \
		$(call bench_verdict,$$log,sim-long $$run); \
	done; \
	exit $$failed
