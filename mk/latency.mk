# Latency bound runs: the workload on RTL copies with late outputs

LATENCY_DIR := build/latency_fails
LATENCY_CPUS := 11-12
LATENCY_RUN := taskset -c $(LATENCY_CPUS)
LATENCY_DESIGN = $(shell python3 -c 'import json; design = json.load(open("design.json")); print($(1))')
LATENCY_RTL := $(call LATENCY_DESIGN," ".join(design["files"]))
LATENCY_BENCH_TOP := $(call LATENCY_DESIGN,design["bench"]["top"])
LATENCY_BENCH_FILES := $(call LATENCY_DESIGN," ".join(design["bench"]["files"]))
LATENCY_PLUSARGS := $(call LATENCY_DESIGN,design["bench"]["plusargs"][0]) \
  +period_ns=$(call LATENCY_DESIGN,design["clocks"][0]["period_ns"])
LATENCY_MODELS := tests/cases/latency/icg_latch.sv model/fakeregfile_128x64.sv
LATENCY_VERILATOR := $(LATENCY_RUN) verilator --binary --timing --timescale 1ns/1ps -j 2 \
  -Wno-fatal -Wno-lint -Wno-style --top-module $(LATENCY_BENCH_TOP)
LATENCY_BENCH_RUN := $(LATENCY_RUN) tests/cases/latency/run_bench.sh

# The RTL measures 5 load and 3 store cycles against bounds of 6 and 4, so a
# copy needs two extra stages before its latency passes the bound.
LATENCY_STAGES := 2
LATENCY_COPY_base :=
LATENCY_COPY_load := --late load --stages $(LATENCY_STAGES)
LATENCY_COPY_store := --late store --stages $(LATENCY_STAGES)
LATENCY_BENCHES := $(foreach copy,base load store,$(LATENCY_DIR)/$(copy)/obj/bench)

.PHONY: latency-fails
.PRECIOUS: $(LATENCY_DIR)/%/files.txt

# RTL copies
$(LATENCY_DIR)/%/files.txt: scripts/latency_fails.py mk/latency.mk design.json $(LATENCY_RTL)
	python3 scripts/latency_fails.py --out $(@D) $(LATENCY_COPY_$*)

# benches
$(LATENCY_DIR)/%/obj/bench: $(LATENCY_DIR)/%/files.txt $(LATENCY_MODELS) $(LATENCY_BENCH_FILES)
	@echo "latency: building the bench on the $* copy, log in $(LATENCY_DIR)/$*/build.log"
	@start=$$(date +%s); \
	if ! $(LATENCY_VERILATOR) -Mdir $(@D) -o bench $(LATENCY_MODELS) $$(cat $<) $(LATENCY_BENCH_FILES) \
	    > $(LATENCY_DIR)/$*/build.log 2>&1; then \
	  tail -20 $(LATENCY_DIR)/$*/build.log; echo "latency: build of the $* copy failed"; exit 1; \
	fi; \
	echo "latency: $* bench built in $$(( $$(date +%s) - start )) s"

# Run the workload on each copy and fail at the end if any run went wrong
# The bench checks the cycle of every load value and store, so a late copy
# fails on its first late value, long before the bound check at the end of
# the workload run.
latency-fails: $(LATENCY_BENCHES)
	@failed=0; start=$$(date +%s); \
	echo "latency: unchanged RTL, must pass"; \
	$(LATENCY_BENCH_RUN) $(LATENCY_DIR)/base/workload.log $(LATENCY_DIR)/base/obj/bench $(LATENCY_PLUSARGS) \
	  || failed=1; \
	echo "latency: load path $(LATENCY_STAGES) cycles late, must fail"; \
	$(LATENCY_RUN) python3 scripts/expect_failure.py --says "trail_lv value 0 in cycle 112, expected in cycle 110" -- \
	  $(LATENCY_BENCH_RUN) $(LATENCY_DIR)/load/workload.log $(LATENCY_DIR)/load/obj/bench $(LATENCY_PLUSARGS) \
	  || failed=1; \
	echo "latency: store path $(LATENCY_STAGES) cycles late, must fail"; \
	$(LATENCY_RUN) python3 scripts/expect_failure.py --says "store 0 left in cycle 110, expected in cycle 108" -- \
	  $(LATENCY_BENCH_RUN) $(LATENCY_DIR)/store/workload.log $(LATENCY_DIR)/store/obj/bench $(LATENCY_PLUSARGS) \
	  || failed=1; \
	echo "latency: runs finished in $$(( $$(date +%s) - start )) s, exit $$failed"; \
	exit $$failed
