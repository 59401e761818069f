# The testbench on an 8-lane build of mctf, from the project's root
#
# The sign-off bench cannot override LANES, so this target builds the bench with a copy of the
# package that sets LANES = 8 and runs the pacing and workload runs on it.

PYTHON ?= python3
LANES8_OUT ?= build/lanes8
LANES8_RUNS ?= pacing workload
LANES8_PERIOD ?= 0.941
LANES8_JOBS ?= 4

LANES8_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
LANES8_BENCH := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
LANES8_SOURCES := $(patsubst rtl/mctf_pkg.sv,$(LANES8_OUT)/mctf_pkg.sv,$(LANES8_RTL))

# The kit's clock gate from its proof model (latch open while CLK is low), and the macros' models
LANES8_MODELS := formal/ICGx1_ASAP7_75t_L.sv $(wildcard macros/*.v)

.PHONY: bench-lanes8

bench-lanes8:
	@mkdir -p $(LANES8_OUT)

# package with LANES = 8
	@test "$(filter rtl/mctf_pkg.sv,$(LANES8_RTL))" = rtl/mctf_pkg.sv || \
	    { echo "bench-lanes8: design.json does not list rtl/mctf_pkg.sv"; exit 1; }
	@test "$$(grep -c 'localparam int LANES = 16;' rtl/mctf_pkg.sv)" = 1 || \
	    { echo "bench-lanes8: rtl/mctf_pkg.sv does not hold 'localparam int LANES = 16;' exactly once"; exit 1; }
	sed 's/localparam int LANES = 16;/localparam int LANES = 8;/' rtl/mctf_pkg.sv > $(LANES8_OUT)/mctf_pkg.sv
	@test "$$(diff rtl/mctf_pkg.sv $(LANES8_OUT)/mctf_pkg.sv | grep -c '^>')" = 1 && \
	    test "$$(grep -c 'localparam int LANES = 8;' $(LANES8_OUT)/mctf_pkg.sv)" = 1 || \
	    { echo "bench-lanes8: the copy of the package does not differ in the LANES line alone"; exit 1; }

# bench build
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module mctf_tb \
	    -j $(LANES8_JOBS) --build-jobs $(LANES8_JOBS) -CFLAGS -O0 -Mdir $(LANES8_OUT)/obj -o simv \
	    $(LANES8_MODELS) $(LANES8_SOURCES) $(LANES8_BENCH) > $(LANES8_OUT)/build.log 2>&1 || \
	    { tail -20 $(LANES8_OUT)/build.log; echo "bench-lanes8: build failed, see $(LANES8_OUT)/build.log"; exit 1; }

# Runs. Verilator's own notes after $finish start with '- ' and are skipped when the last
# line is judged.
	@status=0; \
	for run in $(LANES8_RUNS); do \
	    $(LANES8_OUT)/obj/simv +test=$$run +period_ns=$(LANES8_PERIOD) > $(LANES8_OUT)/$$run.log 2>&1; \
	    last=$$(grep -v '^- ' $(LANES8_OUT)/$$run.log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(LANES8_OUT)/$$run.log; then \
	        echo "bench-lanes8 $$run: BENCH PASS"; \
	    else \
	        grep 'BENCH FAIL\|%Error' $(LANES8_OUT)/$$run.log | head -3; \
	        echo "bench-lanes8 $$run: failed, see $(LANES8_OUT)/$$run.log"; status=1; \
	    fi; \
	done; \
	exit $$status
