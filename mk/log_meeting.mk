# Error log meeting cases

LOG_MEETING_DIR := build/log_meeting
LOG_MEETING_CASES := tests/cases/log_meeting
LOG_MEETING_CPUS := 9-12
LOG_MEETING_RUN := taskset -c $(LOG_MEETING_CPUS)
LOG_MEETING_DESIGN = $(shell python3 -c 'import json; design = json.load(open("design.json")); print($(1))')
LOG_MEETING_RTL := $(call LOG_MEETING_DESIGN," ".join(design["files"]))
LOG_MEETING_TOP := $(call LOG_MEETING_DESIGN,design["bench"]["top"])
LOG_MEETING_TB := $(call LOG_MEETING_DESIGN," ".join(design["bench"]["files"]))
LOG_MEETING_MODELS := tests/cases/latency/icg_latch.sv model/fakeregfile_128x64.sv
LOG_MEETING_VERILATOR := $(LOG_MEETING_RUN) verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style --top-module $(LOG_MEETING_TOP)
LOG_MEETING_BENCH := $(LOG_MEETING_RUN) $(LOG_MEETING_CASES)/run.sh
LOG_MEETING_COPIES := lost logged

.PHONY: log-meeting log-meeting-fails
.PRECIOUS: $(LOG_MEETING_DIR)/%/error_log.sv

# log unit copies
$(LOG_MEETING_DIR)/%/error_log.sv: rtl/error_log.sv $(LOG_MEETING_CASES)/make_bad.py
	python3 $(LOG_MEETING_CASES)/make_bad.py --change $* --out $@

# bench on the RTL
$(LOG_MEETING_DIR)/good/obj/bench: $(LOG_MEETING_RTL) $(LOG_MEETING_MODELS) $(LOG_MEETING_TB) mk/log_meeting.mk
	@mkdir -p $(LOG_MEETING_DIR)/good
	@echo "log_meeting: building the bench on the RTL, log in $(LOG_MEETING_DIR)/good/build.log"
	@start=$$(date +%s); \
	if ! $(LOG_MEETING_VERILATOR) -Mdir $(@D) -o bench $(LOG_MEETING_MODELS) $(LOG_MEETING_RTL) $(LOG_MEETING_TB) \
	    > $(LOG_MEETING_DIR)/good/build.log 2>&1; then \
	  tail -20 $(LOG_MEETING_DIR)/good/build.log; echo "log_meeting: FAIL, the build failed"; exit 1; \
	fi; \
	echo "log_meeting: bench built in $$(( $$(date +%s) - start )) s"

# bench on each copy
$(foreach copy,$(LOG_MEETING_COPIES),$(LOG_MEETING_DIR)/$(copy)/obj/bench): $(LOG_MEETING_DIR)/%/obj/bench: \
  $(LOG_MEETING_DIR)/%/error_log.sv $(LOG_MEETING_RTL) $(LOG_MEETING_MODELS) $(LOG_MEETING_TB) mk/log_meeting.mk
	@echo "log_meeting: building the bench on the $* copy of the log unit, log in $(LOG_MEETING_DIR)/$*/build.log"
	@start=$$(date +%s); \
	if ! $(LOG_MEETING_VERILATOR) -Mdir $(@D) -o bench $(LOG_MEETING_MODELS) \
	    $(subst rtl/error_log.sv,$<,$(LOG_MEETING_RTL)) $(LOG_MEETING_TB) > $(LOG_MEETING_DIR)/$*/build.log 2>&1; then \
	  tail -20 $(LOG_MEETING_DIR)/$*/build.log; echo "log_meeting: FAIL, the build of the $* copy failed"; exit 1; \
	fi; \
	echo "log_meeting: bench on the $* copy built in $$(( $$(date +%s) - start )) s"

# Records behind a full log and store faults meeting load faults, on the RTL
log-meeting: $(LOG_MEETING_DIR)/good/obj/bench
	$(LOG_MEETING_BENCH) $(LOG_MEETING_DIR)/good/cases.log $< $(LOG_MEETING_CASES)/cases.args

# Five bad inputs: a log unit that loses a waiting record at rst_n, one that logs a fault over a waiting record,
# the rule's STATUS test inverted, the other fault expected where the first found is logged, and every load fault
# one cycle late
log-meeting-fails: $(LOG_MEETING_DIR)/good/obj/bench $(LOG_MEETING_COPIES:%=$(LOG_MEETING_DIR)/%/obj/bench)
	python3 scripts/expect_failure.py --says "round 1 B after the clear: no record within 300 hclk cycles" -- \
	  $(LOG_MEETING_BENCH) $(LOG_MEETING_DIR)/lost/run.log $(LOG_MEETING_DIR)/lost/obj/bench \
	  $(LOG_MEETING_CASES)/waiting_record.args
	python3 scripts/expect_failure.py --says "round 1 B after the clear: log holds C of round 1, expected B of round 1" -- \
	  $(LOG_MEETING_BENCH) $(LOG_MEETING_DIR)/logged/run.log $(LOG_MEETING_DIR)/logged/obj/bench \
	  $(LOG_MEETING_CASES)/waiting_record.args
	python3 scripts/expect_failure.py \
	  --says "round 1 B: the rule says undecidable for B of round 1, the round is built for waited" -- \
	  $(LOG_MEETING_BENCH) $(LOG_MEETING_DIR)/good/rule_inverted.log $(LOG_MEETING_DIR)/good/obj/bench \
	  $(LOG_MEETING_CASES)/rule_inverted.args
	python3 scripts/expect_failure.py \
	  --says "load fault on lane 0 at d-1: log holds the load fault, expected the store fault" -- \
	  $(LOG_MEETING_BENCH) $(LOG_MEETING_DIR)/good/meeting_other.log $(LOG_MEETING_DIR)/good/obj/bench \
	  $(LOG_MEETING_CASES)/meeting_other.args
	python3 scripts/expect_failure.py --says "band_meeting: no meeting made at d-1" -- \
	  $(LOG_MEETING_BENCH) $(LOG_MEETING_DIR)/good/meeting_skew.log $(LOG_MEETING_DIR)/good/obj/bench \
	  $(LOG_MEETING_CASES)/meeting_skew.args
