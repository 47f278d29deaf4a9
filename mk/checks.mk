# Landing and sign-off checks

SIGNOFF_CONFIG := signoff/donkey_chk.toml
CI_OUT := build/ci

.PHONY: ci ci-function ci-early tag-check banks-check signoff-early

# Run the landing checks: function with coverage, the flow through global placement, early sign-off, floorplan targets,
# the tag check, the readies after rst_n falls and the error log's meeting cases
ci:
	@mkdir -p $(CI_OUT)
	@echo "ci: sign-off function checks and the flow run side by side"
	@$(MAKE) --no-print-directory ci-function > $(CI_OUT)/function.log 2>&1 & function_pid=$$!; \
	  $(MAKE) --no-print-directory ci-place check-floorplan check-floorplan-fails ci-early; place_status=$$?; \
	  wait $$function_pid; function_status=$$?; \
	  tail -40 $(CI_OUT)/function.log; \
	  echo "ci: function exit $$function_status, flow exit $$place_status"; \
	  test $$function_status -eq 0 -a $$place_status -eq 0
	@$(MAKE) --no-print-directory tag-check
	@$(MAKE) --no-print-directory ready-reset ready-reset-fails
	@$(MAKE) --no-print-directory log-meeting log-meeting-fails

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j 6 --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function

# Judge the placed database against both grades' limits.
ci-early: $(BUILD)/3_gpl.odb
	@failed=0; for grade in $(SIGNOFF_GRADES); do \
	  signoff run signoff/$$grade.toml -j 4 --early $(BUILD)/3_gpl.odb --out $(CI_OUT)/early_$$grade || failed=1; \
	done; exit $$failed

tag-check:
	tests/tag_check/run.sh

# speed grades
# One layout signs off at both. A grade is named after its configuration
# signoff/GRADE.toml, and its clk period (ps) is read from the functional
# mode there, so that the own checks and views time what sign-off times.
SIGNOFF_GRADES := donkey_chk donkey_chk_1050
grade_period = $(shell python3 -c 'import tomllib; modes = tomllib.load(open("signoff/$(1).toml", "rb"))["mode"]; \
  print(next(mode["vars"]["CLK_PERIOD_PS"] for mode in modes if mode["name"] == "func"))')
CLK_PERIOD_donkey_chk := $(call grade_period,donkey_chk)
CLK_PERIOD_donkey_chk_1050 := $(call grade_period,donkey_chk_1050)
GRADE_PERIODS = $(foreach grade,$(SIGNOFF_GRADES),$(grade):$(CLK_PERIOD_$(grade)))

# full sign-off
# Both configurations run on the one build, then the project's own checks
# and their failing cases. An own check that fails counts only if
# tb/pending does not list it.
SIGNOFF_DIR := build/signoff
OWN_OUT := build/signoff/own
OWN_CHECKS := scan-sim reset-x bus-plan-check cell-targets clock-slew check-views spare-check
OWN_FAILS := $(OWN_CHECKS:%=%-fails) latency-fails log-meeting-fails

.PHONY: signoff signoff-command own-checks

signoff:
	$(MAKE) --no-print-directory gds handoff
	@status=0; $(MAKE) --no-print-directory signoff-command || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  echo "signoff: sign-off command and own checks exit $$status"; exit $$status

# SIGNOFF_ARGS reaches both configurations, for example --record to renew
# runs/signoff.csv after a change that moves the figures, or --release.
SIGNOFF_ARGS ?=

# Run the grades one after the other, each to the end, and fail if either failed.
signoff-command:
	@mkdir -p $(SIGNOFF_DIR)
	@failed=0; for grade in $(SIGNOFF_GRADES); do \
	  echo "signoff: signoff/$$grade.toml started, log in $(SIGNOFF_DIR)/$$grade.log"; \
	  taskset -c $(CPUS) signoff run signoff/$$grade.toml -j 8 $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/$$grade \
	    > $(SIGNOFF_DIR)/$$grade.log 2>&1; \
	  status=$$?; tail -80 $(SIGNOFF_DIR)/$$grade.log; \
	  echo "signoff: signoff/$$grade.toml exit $$status"; \
	  test $$status -eq 0 || failed=1; \
	done; exit $$failed

own-checks:
	@mkdir -p $(OWN_OUT)
	@failed=0; for check in $(OWN_CHECKS) $(OWN_FAILS); do \
	  echo "own: $$check started, log in $(OWN_OUT)/$$check.log"; \
	  if $(MAKE) --no-print-directory $$check > $(OWN_OUT)/$$check.log 2>&1; then \
	    echo "own: $$check PASS"; \
	  elif grep -q "^$$check " tb/pending; then \
	    echo "own: $$check FAIL, listed in tb/pending"; \
	  else \
	    echo "own: $$check FAIL"; failed=1; \
	  fi; \
	done; exit $$failed
