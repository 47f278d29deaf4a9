# Layout checks: bus plan, cell targets and clock-path slew

LAYOUT_OUT := build/layout_checks
LAYOUT_CPUS ?= 10
LAYOUT_OPENROAD := taskset -c $(LAYOUT_CPUS) openroad -threads 1 -no_init -exit
BUS_PLAN_DB ?= $(BUILD)/6_final.odb
CELL_TARGETS_DB ?= $(BUILD)/6_final.odb
SLEW_DB ?= $(BUILD)/6_final.odb
SPARES_DB ?= $(BUILD)/6_final.odb
SLEW_PARASITICS ?= extract
SLEW_CORNERS ?= ss tt ff
SLEW_MODES ?= func shift

.PHONY: bus-plan-check bus-plan-check-fails cell-targets cell-targets-fails clock-slew clock-slew-fails \
  spare-check spare-check-fails spare-table

# The databases are not prerequisites, so that a check never starts a flow stage.
bus-plan-check:
	taskset -c $(LAYOUT_CPUS) python3 scripts/bus_plan_check.py --db $(BUS_PLAN_DB) --out $(LAYOUT_OUT)/bus_plan \
	  --openroad "taskset -c $(LAYOUT_CPUS) openroad -threads 1"

bus-plan-check-fails:
	python3 scripts/expect_failure.py --says "2 registers, planned 0" -- \
	  taskset -c $(LAYOUT_CPUS) python3 scripts/bus_plan_check.py --db $(BUS_PLAN_DB) --out $(LAYOUT_OUT)/bus_plan_fails \
	  --plan tests/cases/layout_checks/bus_plan_boq_free_direct.rst --openroad "taskset -c $(LAYOUT_CPUS) openroad -threads 1"

cell-targets:
	CELL_TARGETS_DB=$(CELL_TARGETS_DB) $(LAYOUT_OPENROAD) scripts/cell_targets.tcl

cell-targets-fails:
	python3 scripts/expect_failure.py --says "core_width_um is 63.936 um, not 64.368 um" -- \
	  env CELL_TARGETS_DB=$(CELL_TARGETS_DB) CELL_TARGETS=tests/cases/layout_checks/cell_targets_tight.txt \
	  $(LAYOUT_OPENROAD) scripts/cell_targets.tcl

# Run one session for each grade, corner and mode, and fail at the end if
# any failed. The first session extracts and the later ones read its SPEF,
# because the platform has one set of extraction rules and the wires are
# the same in every session.
clock-slew:
	@failed=0; parasitics=$(SLEW_PARASITICS); \
	for pair in $(GRADE_PERIODS); do grade=$${pair%:*}; period=$${pair#*:}; \
	for corner in $(SLEW_CORNERS); do for mode in $(SLEW_MODES); do \
	  out=$(LAYOUT_OUT)/clock_slew/$$grade; log=$$out/$${corner}_$$mode.log; spef=$$out/$${corner}_$$mode/donkey_chk.spef; \
	  mkdir -p $$out; rm -f $$spef; \
	  echo "clock_slew: $$grade $$corner $$mode at $$period ps, log in $$log"; \
	  start=$$(date +%s); \
	  SLEW_DB=$(SLEW_DB) SLEW_GRADE=$$grade CLK_PERIOD_PS=$$period SLEW_CORNER=$$corner SLEW_MODE=$$mode \
	    SLEW_PARASITICS=$$parasitics SLEW_OUT=$$out $(LAYOUT_OPENROAD) scripts/clock_slew.tcl > $$log 2>&1 || failed=1; \
	  grep -E "^(clock_slew:|Error)" $$log | grep -v "  over "; \
	  echo "clock_slew: $$grade $$corner $$mode finished in $$(( $$(date +%s) - start )) s"; \
	  if [ "$$parasitics" = extract ] && [ -s $$spef ]; then parasitics=$$spef; fi; \
	done; done; done; \
	test $$failed -eq 0

# The limit lowered to 20 ps must fail, and so must a session without its
# clk period.
clock-slew-fails:
	python3 scripts/expect_failure.py --says "pins over the 20.0 ps limit" -- \
	  env SLEW_DB=$(SLEW_DB) SLEW_GRADE=donkey_chk CLK_PERIOD_PS=$(CLK_PERIOD_donkey_chk) SLEW_CORNER=tt SLEW_MODE=func \
	  SLEW_PARASITICS=$(SLEW_PARASITICS) SLEW_SDC=tests/cases/layout_checks/func_slew_20ps.sdc \
	  SLEW_OUT=$(LAYOUT_OUT)/clock_slew_fails $(LAYOUT_OPENROAD) scripts/clock_slew.tcl
	python3 scripts/expect_failure.py --says "clock_slew: CLK_PERIOD_PS is not set" -- \
	  env -u CLK_PERIOD_PS SLEW_DB=$(SLEW_DB) SLEW_GRADE=donkey_chk SLEW_CORNER=tt SLEW_MODE=func \
	  SLEW_PARASITICS=$(SLEW_PARASITICS) SLEW_OUT=$(LAYOUT_OUT)/clock_slew_fails $(LAYOUT_OPENROAD) scripts/clock_slew.tcl

# Check every spare against its plan, and fail on a copy with one spare
# resized and on one with a spare output connected.
spare-check:
	SPARES_DB=$(SPARES_DB) $(LAYOUT_OPENROAD) scripts/check_spares.tcl

spare-check-fails:
	@mkdir -p $(LAYOUT_OUT)
	SPARES_DB=$(SPARES_DB) SPARES_BAD=$(LAYOUT_OUT)/spares_resized.odb $(LAYOUT_OPENROAD) tests/cases/spares/resize_spare.tcl
	python3 scripts/expect_failure.py --says "spare_w03_nand2_0 is NAND2x2_ASAP7_75t_R, planned NAND2x1_ASAP7_75t_R" -- \
	  env SPARES_DB=$(LAYOUT_OUT)/spares_resized.odb $(LAYOUT_OPENROAD) scripts/check_spares.tcl
	SPARES_DB=$(SPARES_DB) SPARES_BAD=$(LAYOUT_OUT)/spares_connected.odb $(LAYOUT_OPENROAD) tests/cases/spares/connect_spare.tcl
	python3 scripts/expect_failure.py --says "spare_e05_inv_0/Y drives eco_probe, and a spare output must be open" -- \
	  env SPARES_DB=$(LAYOUT_OUT)/spares_connected.odb $(LAYOUT_OPENROAD) scripts/check_spares.tcl

# cluster table of the integration notes
spare-table:
	SPARES_DB=$(SPARES_DB) SPARES_TABLE=doc/integration_spares.rst $(LAYOUT_OPENROAD) scripts/check_spares.tcl
