# Hand-off views and folder

VIEWS_DB ?= $(BUILD)/6_final.odb
VIEWS_DIR ?= $(BUILD)/views
VIEWS_PARASITICS ?= extract
VIEWS_CPUS ?= $(CPUS)
VIEWS_THREADS ?=
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_GDS ?= $(BUILD)/6_final.gds

VIEWS_OPENROAD = taskset -c $(VIEWS_CPUS) openroad -no_init -exit
VIEWS_SCRIPT := flow/donkey_chk/views.tcl
VIEWS_STAMPS = $(VIEWS_DIR)/stamps
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

VIEWS_LEF = $(VIEWS_DIR)/donkey_chk.lef
VIEWS_NETLISTS = $(VIEWS_DIR)/donkey_chk.v $(VIEWS_DIR)/donkey_chk_pg.v
VIEWS_SPEF = $(VIEW_CORNERS:%=$(VIEWS_DIR)/donkey_chk_%.spef)
VIEWS_LIBERTY = $(VIEW_CORNERS:%=$(VIEWS_DIR)/donkey_chk_%.lib)
VIEWS_SDC = $(foreach grade,$(SIGNOFF_GRADES),$(VIEW_MODES:%=$(VIEWS_DIR)/$(grade)_%.sdc))
VIEWS_FILES = $(VIEWS_LEF) $(VIEWS_NETLISTS) $(VIEWS_SPEF) $(VIEWS_LIBERTY) $(VIEWS_SDC)
VIEWS_PORTS = $(foreach grade,$(SIGNOFF_GRADES),$(VIEW_CORNERS:%=$(VIEWS_DIR)/reports/$(grade)/ports_%.txt))
INTEGRATION_DOCS := doc/integration.rst doc/integration_pins.rst doc/integration_ports.rst doc/integration_spares.rst
HANDOFF_FILES = $(HANDOFF_GDS) $(VIEWS_FILES) $(PIN_FILES) doc/bus_plan.rst $(INTEGRATION_DOCS)
CHECK_VIEWS = taskset -c $(VIEWS_CPUS) python3 scripts/check_views.py
VIEWS_CASES := tests/cases/views

.PHONY: views handoff check-views check-views-fails pin-table port-table

views: $(VIEWS_FILES) $(VIEWS_PORTS)
	@for file in $^; do \
	  if [ ! -s $$file ]; then echo "views: $$file is missing or empty"; exit 1; fi; \
	done
	@echo "views: $(words $(VIEWS_FILES)) files and $(words $(VIEWS_PORTS)) port reports in $(VIEWS_DIR)"
	@cat $(VIEWS_DIR)/logs/*.time

handoff: views $(HANDOFF_DIR)/MANIFEST
	@cat $(HANDOFF_DIR)/MANIFEST

# view check
# The report is a file, so the hand-off folder is written only after the
# views that it holds have passed.
VIEWS_CHECK = $(VIEWS_DIR)/check_views.txt
VIEWS_CHECK_ARGS = --lef $(VIEWS_LEF) --netlist $(VIEWS_DIR)/donkey_chk.v --pg-netlist $(VIEWS_DIR)/donkey_chk_pg.v \
  $(foreach corner,$(VIEW_CORNERS),--liberty $(corner)=$(VIEWS_DIR)/donkey_chk_$(corner).lib) $(foreach edge,west east north south,--pins $(edge)=flow/donkey_chk/pins_$(edge).txt)

check-views: $(VIEWS_CHECK)

$(VIEWS_CHECK): $(VIEWS_FILES) $(PIN_FILES) scripts/check_views.py
	@if $(CHECK_VIEWS) $(VIEWS_CHECK_ARGS) > $@.tmp 2>&1; then \
	  mv $@.tmp $@; cat $@; \
	else \
	  cat $@.tmp; rm -f $@.tmp; exit 1; \
	fi

# failing cases
# Each case replaces one file of the small good set, since a later option
# wins, and the check must fail on it with the message given.
VIEWS_GOOD_ARGS = --lef $(VIEWS_CASES)/good.lef --netlist $(VIEWS_CASES)/good.v --pg-netlist $(VIEWS_CASES)/good_pg.v \
  --liberty ss=$(VIEWS_CASES)/good_ss.lib --liberty ff=$(VIEWS_CASES)/good_ff.lib \
  $(foreach edge,west east north south,--pins $(edge)=$(VIEWS_CASES)/pins_$(edge).txt)
VIEWS_EXPECT = python3 scripts/expect_failure.py --says

check-views-fails:
	$(CHECK_VIEWS) $(VIEWS_GOOD_ARGS)
	$(VIEWS_EXPECT) "west edge: place 2 holds lead_ld_addr[0], the pin order has lead_ld_valid[1]" -- \
	  $(CHECK_VIEWS) $(VIEWS_GOOD_ARGS) --lef $(VIEWS_CASES)/west_out_of_order.lef
	$(VIEWS_EXPECT) "trail_lv_valid[0] is on M6, the pin order has M4" -- \
	  $(CHECK_VIEWS) $(VIEWS_GOOD_ARGS) --lef $(VIEWS_CASES)/east_wrong_layer.lef
	$(VIEWS_EXPECT) "VSS has no pin shape on M8" -- \
	  $(CHECK_VIEWS) $(VIEWS_GOOD_ARGS) --lef $(VIEWS_CASES)/supply_without_m8.lef
	$(VIEWS_EXPECT) "LEF: M3 is not covered by an obstruction" -- \
	  $(CHECK_VIEWS) $(VIEWS_GOOD_ARGS) --lef $(VIEWS_CASES)/m3_uncovered.lef
	$(VIEWS_EXPECT) "ss model: LEF pin fault is missing" -- \
	  $(CHECK_VIEWS) $(VIEWS_GOOD_ARGS) --liberty ss=$(VIEWS_CASES)/missing_pin_ss.lib
	$(VIEWS_EXPECT) "ff model: lead_ld_ready is an input, the LEF has an output" -- \
	  $(CHECK_VIEWS) $(VIEWS_GOOD_ARGS) --liberty ff=$(VIEWS_CASES)/wrong_direction_ff.lib
	$(VIEWS_EXPECT) "netlist: lead_ld_addr is 3 bits wide, the LEF has 4" -- \
	  $(CHECK_VIEWS) $(VIEWS_GOOD_ARGS) --netlist $(VIEWS_CASES)/narrow_bus.v
	$(VIEWS_EXPECT) "ss is not slower than ff" -- \
	  $(CHECK_VIEWS) $(VIEWS_GOOD_ARGS) --liberty ff=$(VIEWS_CASES)/slow_ff.lib
	@echo "check_views: every bad case failed"

# port timing tables of the integration notes, one a grade, from the views of run PORT_RUN
# The reports are not prerequisites, so that the tables never start a flow stage.
port-table:
	python3 scripts/port_table.py --run $(PORT_RUN) --out doc/integration_ports.rst \
	  --grade "1.0 GHz" $(CLK_PERIOD_donkey_chk) $(VIEWS_DIR)/reports/donkey_chk/ports_ss.txt \
	  $(VIEWS_DIR)/reports/donkey_chk/ports_ff.txt \
	  --grade "1.05 GHz grade" $(CLK_PERIOD_donkey_chk_1050) $(VIEWS_DIR)/reports/donkey_chk_1050/ports_ss.txt \
	  $(VIEWS_DIR)/reports/donkey_chk_1050/ports_ff.txt

# pin tables of the integration notes
pin-table: $(VIEWS_LEF)
	taskset -c $(VIEWS_CPUS) python3 scripts/pin_table.py --lef $(VIEWS_LEF) $(foreach edge,west east north south,--pins $(edge)=flow/donkey_chk/pins_$(edge).txt) \
	  --out doc/integration_pins.rst

# Run one openroad session of views.tcl with its own log and time: name, then settings
define views_session
@mkdir -p $(VIEWS_DIR)/logs
@echo "views: $(1) started, log in $(VIEWS_DIR)/logs/$(1).log"
@start=$$(date +%s); \
if ! env $(2) VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
    VIEWS_THREADS=$(VIEWS_THREADS) $(VIEWS_OPENROAD) $(VIEWS_SCRIPT) > $(VIEWS_DIR)/logs/$(1).log 2>&1; then \
  echo "views: $(1) failed after $$(( $$(date +%s) - start )) s; last lines of $(VIEWS_DIR)/logs/$(1).log:"; \
  grep -E "ERROR|Error|error:" $(VIEWS_DIR)/logs/$(1).log | tail -5; \
  tail -15 $(VIEWS_DIR)/logs/$(1).log; \
  exit 1; \
fi; \
seconds=$$(( $$(date +%s) - start )); \
echo "$(1) $$seconds s" > $(VIEWS_DIR)/logs/$(1).time; \
echo "views: $(1) finished in $$seconds s"
endef

# stamps: each holds a hash of its session's inputs and changes only with them
# The parasitics source and the grades' clk periods are settings, not
# files, so each is kept in a file that is rewritten only when the setting
# changes.
$(VIEWS_STAMPS)/parasitics.txt: FORCE
	@mkdir -p $(@D)
	@echo $(VIEWS_PARASITICS) > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; echo "views: parasitics from $(VIEWS_PARASITICS)"; fi

$(SIGNOFF_GRADES:%=$(VIEWS_STAMPS)/period_%.txt): $(VIEWS_STAMPS)/period_%.txt: FORCE
	@mkdir -p $(@D)
	@echo $(CLK_PERIOD_$*) > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; echo "views: $* at $(CLK_PERIOD_$*) ps"; fi

$(VIEWS_STAMPS)/lef.sha: $(VIEWS_DB) FORCE
	@$(STAMP) $@ $(VIEWS_DB) $(VIEWS_SCRIPT) $(LIBRARY)

$(VIEWS_STAMPS)/netlist.sha: $(VIEWS_DB) FORCE
	@$(STAMP) $@ $(VIEWS_DB) $(VIEWS_SCRIPT) $(LIBRARY)

$(VIEWS_STAMPS)/spef.sha: $(VIEWS_DB) $(VIEWS_STAMPS)/parasitics.txt FORCE
	@$(STAMP) $@ $(VIEWS_DB) $(VIEWS_STAMPS)/parasitics.txt $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(VIEWS_SCRIPT) $(LIBRARY)

$(VIEW_CORNERS:%=$(VIEWS_STAMPS)/liberty_%.sha): $(VIEWS_STAMPS)/liberty_%.sha: $(VIEWS_DB) $(VIEWS_DIR)/donkey_chk_%.spef \
    $(VIEWS_STAMPS)/period_donkey_chk.txt FORCE
	@$(STAMP) $@ $(VIEWS_DB) $(VIEWS_DIR)/donkey_chk_$*.spef $(VIEWS_STAMPS)/period_donkey_chk.txt $(VIEWS_SCRIPT) \
	  $(LIBRARY) $(CONSTRAINTS)

$(VIEW_CORNERS:%=$(VIEWS_STAMPS)/ports_1050_%.sha): $(VIEWS_STAMPS)/ports_1050_%.sha: $(VIEWS_DB) $(VIEWS_DIR)/donkey_chk_%.spef \
    $(VIEWS_STAMPS)/period_donkey_chk_1050.txt FORCE
	@$(STAMP) $@ $(VIEWS_DB) $(VIEWS_DIR)/donkey_chk_$*.spef $(VIEWS_STAMPS)/period_donkey_chk_1050.txt $(VIEWS_SCRIPT) \
	  $(LIBRARY) $(CONSTRAINTS)

$(VIEW_MODES:%=$(VIEWS_STAMPS)/sdc_%.sha): $(VIEWS_STAMPS)/sdc_%.sha: $(VIEWS_DB) $(VIEWS_SPEF) \
    $(VIEWS_STAMPS)/period_donkey_chk.txt FORCE
	@$(STAMP) $@ $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_STAMPS)/period_donkey_chk.txt $(VIEWS_SCRIPT) $(LIBRARY) $(CONSTRAINTS)

$(VIEW_MODES:%=$(VIEWS_STAMPS)/sdc_1050_%.sha): $(VIEWS_STAMPS)/sdc_1050_%.sha: $(VIEWS_DB) $(VIEWS_SPEF) \
    $(VIEWS_STAMPS)/period_donkey_chk_1050.txt FORCE
	@$(STAMP) $@ $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_STAMPS)/period_donkey_chk_1050.txt $(VIEWS_SCRIPT) $(LIBRARY) \
	  $(CONSTRAINTS)

# sessions
$(VIEWS_LEF): $(VIEWS_STAMPS)/lef.sha
	$(call views_session,lef,VIEW=lef)

$(VIEWS_NETLISTS) &: $(VIEWS_STAMPS)/netlist.sha
	$(call views_session,netlist,VIEW=netlist)

$(VIEWS_SPEF) &: $(VIEWS_STAMPS)/spef.sha
	$(call views_session,spef,VIEW=spef)

# timing models with the block's port reports
# The model holds no clk period, so one model per corner is written, at the
# block's 1000 ps, and serves both grades. Written at 952 ps on run 026's
# database, it differed only in the clk insertion at the falling edge, by
# under 0.0001 ps, which is rounding of the arrival at half the period.
$(VIEWS_DIR)/donkey_chk_%.lib $(VIEWS_DIR)/reports/donkey_chk/ports_%.txt: $(VIEWS_STAMPS)/liberty_%.sha
	$(call views_session,liberty_$*,VIEW=liberty CORNER=$* VIEWS_GRADE=donkey_chk CLK_PERIOD_PS=$(CLK_PERIOD_donkey_chk))

# port reports of the 1.05 GHz grade
$(VIEW_CORNERS:%=$(VIEWS_DIR)/reports/donkey_chk_1050/ports_%.txt): $(VIEWS_DIR)/reports/donkey_chk_1050/ports_%.txt: \
    $(VIEWS_STAMPS)/ports_1050_%.sha
	$(call views_session,ports_1050_$*,VIEW=ports CORNER=$* VIEWS_GRADE=donkey_chk_1050 \
	  CLK_PERIOD_PS=$(CLK_PERIOD_donkey_chk_1050))

$(VIEW_MODES:%=$(VIEWS_DIR)/donkey_chk_%.sdc): $(VIEWS_DIR)/donkey_chk_%.sdc: $(VIEWS_STAMPS)/sdc_%.sha
	$(call views_session,sdc_$*,VIEW=sdc MODE=$* VIEWS_GRADE=donkey_chk CLK_PERIOD_PS=$(CLK_PERIOD_donkey_chk))

$(VIEW_MODES:%=$(VIEWS_DIR)/donkey_chk_1050_%.sdc): $(VIEWS_DIR)/donkey_chk_1050_%.sdc: $(VIEWS_STAMPS)/sdc_1050_%.sha
	$(call views_session,sdc_1050_$*,VIEW=sdc MODE=$* VIEWS_GRADE=donkey_chk_1050 \
	  CLK_PERIOD_PS=$(CLK_PERIOD_donkey_chk_1050))

# hand-off folder
# The manifest is written last, so a folder without one was never completed.
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES) $(VIEWS_CHECK)
	@mkdir -p $(HANDOFF_DIR)
	@rm -f $@
	@for file in $^; do \
	  if [ ! -s $$file ]; then echo "handoff: $$file is missing or empty"; exit 1; fi; \
	done
	@cp $(HANDOFF_GDS) $(HANDOFF_DIR)/donkey_chk.gds
	@cp $(filter-out $(HANDOFF_GDS),$^) $(HANDOFF_DIR)/
	@echo "handoff: copied $(words $^) files to $(HANDOFF_DIR)"
	@cd $(HANDOFF_DIR) && { \
	  echo "# donkey_chk hand-off: file, bytes, SHA-256"; \
	  for name in donkey_chk.gds $(notdir $(filter-out $(HANDOFF_GDS),$^)); do \
	    if [ ! -s $$name ]; then echo "handoff: $$name is missing or empty" >&2; exit 1; fi; \
	    printf "%-28s %11s  %s\n" $$name $$(stat -c %s $$name) $$(sha256sum $$name | cut -d" " -f1); \
	  done; } > MANIFEST.tmp
	@mv $(HANDOFF_DIR)/MANIFEST.tmp $@
