# donkey_chk implementation flow

BUILD := build/flow
STAMPS := $(BUILD)/stamps
CPUS := 0-7
OPENROAD := taskset -c $(CPUS) openroad -no_init -exit
YOSYS := taskset -c $(CPUS) yosys
STAGE := scripts/run_stage.sh
STAMP := python3 scripts/stamp.py

DESIGN_FILES ?= $(shell python3 scripts/rtl_files.py)
export DESIGN_FILES

# Synthesis maps the freeze's configuration bridge, and a netlist change
# makes it the RTL's. A resynthesis of any RTL change maps the whole flat
# netlist afresh, which moved the SCB release loop by 77 ps at global
# routing (run 037).
FREEZE_PATCH := eco/rst_crossing.patch
NETLIST_ECO := eco/rst_crossing.py
FREEZE_BRIDGE := $(BUILD)/freeze/cfg_bridge.sv
SYNTH_FILES = $(patsubst rtl/cfg_bridge.sv,$(FREEZE_BRIDGE),$(DESIGN_FILES))

LIBRARY := flow/donkey_chk/setup.tcl flow/lib/libs.tcl flow/lib/stage.tcl flow/lib/floorplan.tcl flow/lib/report.tcl flow/lib/layer_rc.tcl \
  flow/lib/spares.tcl flow/lib/eco_swap.tcl
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.tcl
PIN_FILES := flow/donkey_chk/pins_west.txt flow/donkey_chk/pins_east.txt flow/donkey_chk/pins_north.txt flow/donkey_chk/pins_south.txt
NETLIST := $(BUILD)/synth/donkey_chk.v
SYNTH_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*)
CHECK_DB ?= $(BUILD)/3_gpl.odb
PLATFORM := $(FLOW_HOME)/platforms/asap7
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF := $(PLATFORM)/lef/fakeregfile_128x64.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TEMPLATE := $(PLATFORM)/KLayout/asap7.lyt

.PHONY: synth floorplan gpl resize place cts grt route eco final gds picture routed-picture ir ci-place ci-place-fails check-floorplan check-floorplan-fails pins FORCE

synth: $(NETLIST)
floorplan: $(BUILD)/2_floorplan.odb
gpl: $(BUILD)/3_gpl.odb
resize: $(BUILD)/3_resized.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# stamps: each holds a hash of its stage's inputs and changes only with them
$(STAMPS)/synth.sha: FORCE
	@$(STAMP) $@ $(DESIGN_FILES) $(FREEZE_PATCH) $(NETLIST_ECO) flow/donkey_chk/synth.tcl $(LIBRARY) \
	  scripts/synth_report.py

$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	@$(STAMP) $@ $(NETLIST) $(BUILD)/reports/synth_area.txt flow/donkey_chk/floorplan.tcl flow/donkey_chk/pdn.tcl \
	  scripts/scan.tcl $(LIBRARY) $(CONSTRAINTS) $(PIN_FILES)

$(STAMPS)/gpl.sha: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/2_floorplan.odb flow/donkey_chk/gpl.tcl scripts/scan.tcl $(LIBRARY) $(CONSTRAINTS)

$(STAMPS)/resize.sha: $(BUILD)/3_gpl.odb FORCE
	@$(STAMP) $@ $(BUILD)/3_gpl.odb flow/donkey_chk/resize.tcl $(LIBRARY) $(CONSTRAINTS)

$(STAMPS)/place.sha: $(BUILD)/3_resized.odb FORCE
	@$(STAMP) $@ $(BUILD)/3_resized.odb flow/donkey_chk/detail_place.tcl $(LIBRARY) $(CONSTRAINTS)

$(STAMPS)/cts.sha: $(BUILD)/3_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/3_place.odb flow/donkey_chk/clock.tcl flow/lib/clock.tcl scripts/scan.tcl $(LIBRARY) $(CONSTRAINTS)

$(STAMPS)/grt.sha: $(BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/4_cts.odb flow/donkey_chk/global_route.tcl flow/lib/clock.tcl scripts/scan.tcl $(LIBRARY) $(CONSTRAINTS)

$(STAMPS)/route.sha: $(BUILD)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_1_grt.odb flow/donkey_chk/detail_route.tcl $(LIBRARY)

$(STAMPS)/eco.sha: $(BUILD)/5_2_route.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_2_route.odb flow/donkey_chk/eco.tcl flow/donkey_chk/eco_apply.tcl flow/lib/eco.tcl flow/lib/eco_swap.tcl $(LIBRARY) $(CONSTRAINTS)

$(STAMPS)/final.sha: $(BUILD)/5_3_eco.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_3_eco.odb flow/donkey_chk/finish.tcl $(LIBRARY) $(CONSTRAINTS)

$(STAMPS)/gds.sha: $(BUILD)/6_final.odb FORCE
	@$(STAMP) $@ $(BUILD)/6_final.def $(KLAYOUT_TEMPLATE) $(CELL_GDS)

# stages
$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(dir $(FREEZE_BRIDGE))
	patch -R -s -o - rtl/cfg_bridge.sv $(FREEZE_PATCH) > $(FREEZE_BRIDGE)
	SYNTH_FILES="$(SYNTH_FILES)" NETLIST_ECO=$(NETLIST_ECO) $(STAGE) synth $(YOSYS) -c flow/donkey_chk/synth.tcl
	python3 scripts/synth_report.py --stat $(BUILD)/reports/synth_stat.json --macro fakeregfile_128x64 \
	  --out $(BUILD)/reports/synth_area.txt $(SYNTH_LIBS)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(STAGE) floorplan $(OPENROAD) flow/donkey_chk/floorplan.tcl

$(BUILD)/3_gpl.odb: $(STAMPS)/gpl.sha
	$(STAGE) gpl $(OPENROAD) flow/donkey_chk/gpl.tcl

$(BUILD)/3_resized.odb: $(STAMPS)/resize.sha
	$(STAGE) resize $(OPENROAD) flow/donkey_chk/resize.tcl

$(BUILD)/3_place.odb: $(STAMPS)/place.sha
	$(STAGE) place $(OPENROAD) flow/donkey_chk/detail_place.tcl
	@cat $(BUILD)/reports/place.txt

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sha
	$(STAGE) cts $(OPENROAD) flow/donkey_chk/clock.tcl

$(BUILD)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(STAGE) grt $(OPENROAD) flow/donkey_chk/global_route.tcl

$(BUILD)/5_2_route.odb: $(STAMPS)/route.sha
	$(STAGE) route $(OPENROAD) flow/donkey_chk/detail_route.tcl

$(BUILD)/5_3_eco.odb: $(STAMPS)/eco.sha
	$(STAGE) eco $(OPENROAD) flow/donkey_chk/eco.tcl
	$(STAGE) eco_apply $(OPENROAD) flow/donkey_chk/eco_apply.tcl

$(BUILD)/6_final.odb: $(STAMPS)/final.sha
	$(STAGE) final $(OPENROAD) flow/donkey_chk/finish.tcl
	@cat $(BUILD)/reports/final.txt

# The layer map is the platform's KLayout technology, whose LEF paths must
# count from the DEF's folder, or the GDS loses its vias.
$(BUILD)/6_final.gds: $(STAMPS)/gds.sha
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) \
	  --output $(BUILD)/klayout.lyt --reference-dir $(BUILD) --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)
	GDS_ALLOW_EMPTY='fakeregfile_128x64' $(STAGE) gds taskset -c $(CPUS) klayout -zz -rd design_name=donkey_chk \
	  -rd in_def=$(BUILD)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(BUILD)/6_final.tmp.gds \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py
	mv $(BUILD)/6_final.tmp.gds $@

# checks
ci-place: $(BUILD)/3_gpl.odb
	MODE=func $(STAGE) ci_place_func $(OPENROAD) scripts/ci_place.tcl
	MODE=shift $(STAGE) ci_place_shift $(OPENROAD) scripts/ci_place.tcl
	@grep "^ci_place:" $(BUILD)/logs/ci_place_func.log $(BUILD)/logs/ci_place_shift.log

ci-place-fails: $(BUILD)/3_gpl.odb
	python3 scripts/expect_failure.py --says "port 'lead_spare_*' not found" -- \
	  env MODE=func CI_SDC=tests/cases/func_unmatched_port.sdc $(OPENROAD) scripts/ci_place.tcl

ir: $(BUILD)/3_place.odb
	$(STAGE) ir $(OPENROAD) scripts/ir_drop.tcl
	@cat $(BUILD)/reports/ir.txt

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-fails: $(CHECK_DB)
	python3 scripts/expect_failure.py --says "trail_st_valid[0] lies on the east edge" -- \
	  env CHECK_DB=$(CHECK_DB) PIN_FILE_WEST=tests/cases/pins_west_wrong_side.txt $(OPENROAD) scripts/check_floorplan.tcl
	@mkdir -p build/layout_checks
	CHECK_DB=$(CHECK_DB) CHECK_BAD=build/layout_checks/spare_in_chain.odb $(OPENROAD) tests/cases/layout_checks/spare_in_chain.tcl
	python3 scripts/expect_failure.py --says "spare spare_w00_flop_0 is in chain 0" -- \
	  env CHECK_DB=build/layout_checks/spare_in_chain.odb $(OPENROAD) scripts/check_floorplan.tcl

pins:
	python3 scripts/make_pins.py

-include mk/checks.mk mk/sim_checks.mk mk/layout_checks.mk mk/views.mk mk/latency.mk mk/correlation.mk mk/eco_trial.mk \
  mk/ready_reset.mk mk/log_meeting.mk
-include model/murphi/model.mk

# layout picture for the README, by unit with the pins
PICTURE_DB ?= $(BUILD)/6_final.odb
PICTURE_TSV ?= $(BUILD)/picture_instances.tsv
picture: $(PICTURE_DB)
	PICTURE_DB=$(PICTURE_DB) PICTURE_TSV=$(PICTURE_TSV) $(OPENROAD) scripts/dump_instances.tcl
	taskset -c $(CPUS) $(PYTHON_EXE) scripts/layout_picture.py --dump $(PICTURE_TSV) \
	  --out runs/images/layout.png

# routed layout picture, M2 to M7
routed-picture: $(BUILD)/6_final.gds
	taskset -c $(CPUS) $(PYTHON_EXE) scripts/gds_picture.py --gds $(BUILD)/6_final.gds \
	  --out runs/images/routed.png
