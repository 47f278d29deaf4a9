# Readies after rst_n falls

READY_RESET_DIR := build/ready_reset
READY_RESET_CPUS := 13-14
READY_RESET_RUN := taskset -c $(READY_RESET_CPUS)
READY_RESET_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
READY_RESET_MODELS := tests/cases/latency/icg_latch.sv model/fakeregfile_128x64.sv
READY_RESET_TB := tests/ready_reset/ready_reset_tb.sv
READY_RESET_VERILATOR := $(READY_RESET_RUN) verilator --binary --timing --timescale 1ns/1ps -j 2 \
  -Wno-fatal -Wno-lint -Wno-style --top-module ready_reset_tb
READY_RESET_BENCH := $(READY_RESET_RUN) tests/ready_reset/run.sh
# the failing copy: lead_st_ready left out of the retire capture's reset
READY_RESET_BAD_UNIT := $(READY_RESET_DIR)/bad/retire_capture.sv
READY_RESET_BAD_RTL := $(subst rtl/retire_capture.sv,$(READY_RESET_BAD_UNIT),$(READY_RESET_RTL))

.PHONY: ready-reset ready-reset-fails

$(READY_RESET_DIR)/good/obj/bench: $(READY_RESET_RTL) $(READY_RESET_MODELS) $(READY_RESET_TB) mk/ready_reset.mk
	@mkdir -p $(READY_RESET_DIR)/good
	@echo "ready_reset: building the bench on the RTL, log in $(READY_RESET_DIR)/good/build.log"
	@start=$$(date +%s); \
	if ! $(READY_RESET_VERILATOR) -Mdir $(@D) -o bench $(READY_RESET_MODELS) $(READY_RESET_RTL) $(READY_RESET_TB) \
	    > $(READY_RESET_DIR)/good/build.log 2>&1; then \
	  tail -20 $(READY_RESET_DIR)/good/build.log; echo "ready_reset: FAIL, the build failed"; exit 1; \
	fi; \
	echo "ready_reset: bench built in $$(( $$(date +%s) - start )) s"

$(READY_RESET_BAD_UNIT): rtl/retire_capture.sv tests/ready_reset/make_bad.py
	python3 tests/ready_reset/make_bad.py --out $@

$(READY_RESET_DIR)/bad/obj/bench: $(READY_RESET_BAD_RTL) $(READY_RESET_MODELS) $(READY_RESET_TB) mk/ready_reset.mk
	@echo "ready_reset: building the bench on the copy without the reset of lead_st_ready, log in $(READY_RESET_DIR)/bad/build.log"
	@start=$$(date +%s); \
	if ! $(READY_RESET_VERILATOR) -Mdir $(@D) -o bench $(READY_RESET_MODELS) $(READY_RESET_BAD_RTL) $(READY_RESET_TB) \
	    > $(READY_RESET_DIR)/bad/build.log 2>&1; then \
	  tail -20 $(READY_RESET_DIR)/bad/build.log; echo "ready_reset: FAIL, the build of the copy failed"; exit 1; \
	fi; \
	echo "ready_reset: bench on the copy built in $$(( $$(date +%s) - start )) s"

# Every ready and output valid at 13 phases of the fall, with the interface's stated counts
ready-reset: $(READY_RESET_DIR)/good/obj/bench
	$(READY_RESET_BENCH) $(READY_RESET_DIR)/good/run.log $(READY_RESET_DIR)/good/obj/bench

# Three bad inputs: a stated count one cycle too small, one a cycle too large, and an RTL copy in which
# lead_st_ready is not cleared by the reset
ready-reset-fails: $(READY_RESET_DIR)/good/obj/bench $(READY_RESET_DIR)/bad/obj/bench
	python3 scripts/expect_failure.py \
	  --says "lead_st_ready high in cycle 2 after rst_n fell 1 ps after the edge, stated low from cycle 2" -- \
	  $(READY_RESET_BENCH) $(READY_RESET_DIR)/good/small.log $(READY_RESET_DIR)/good/obj/bench +stated_lead_st_ready=2
	python3 scripts/expect_failure.py \
	  --says "trail_ld_ready already low in cycle 4 after rst_n fell 1 ps after the edge: the stated 5 cycles is not the worst case" -- \
	  $(READY_RESET_BENCH) $(READY_RESET_DIR)/good/large.log $(READY_RESET_DIR)/good/obj/bench +stated_trail_ld_ready=5
	python3 scripts/expect_failure.py \
	  --says "lead_st_ready high in cycle 3 after rst_n fell 1 ps after the edge, stated low from cycle 3" -- \
	  $(READY_RESET_BENCH) $(READY_RESET_DIR)/bad/run.log $(READY_RESET_DIR)/bad/obj/bench
