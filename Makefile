# Heron-GRU implementation flow

NUM_CORES ?= 8
# Detailed routing runs alone (about 42 GB), so it takes more of the cores;
# its threads are pinned like the other stages'
ROUTE_CORES ?= 12
COLUMNS   ?= 8
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

FLOW     := build/flow
ORFS     := $(FLOW)/orfs
STAMPS   := $(FLOW)/stamps
LOGS     := $(FLOW)/logs
STAMP    := flow/scripts/stamp.sh
RUN      := NUM_CORES=$(NUM_CORES) QT_QPA_PLATFORM=offscreen flow/scripts/run_stage.sh
RUN_ROUTE := NUM_CORES=$(ROUTE_CORES) QT_QPA_PLATFORM=offscreen flow/scripts/run_stage.sh

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR = /tmp

COMMON    := flow/settings.tcl flow/scripts/load.tcl
TOOLS     := "OPENROAD=$(shell openroad -version 2>/dev/null)" "YOSYS=$(shell yosys -V 2>/dev/null)"

# The platform sets its own list, so ours goes on the command line
DONT_USE := $(shell sed -n 's/^set dont_use {\(.*\)}$$/\1/p' flow/settings.tcl)

ORFS_SYNTH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS) NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(RTL_FILES)" DONT_USE_CELLS="$(DONT_USE)"

.PHONY: all synth floorplan pdn scan place check-place cts route grt-check eco touch vt final gds report-clock report-final signoff bench synth-trials clean FORCE
all: place

# Stamps hold a hash of each stage's inputs and change only with it
$(STAMPS)/synth: FORCE
	@$(STAMP) $@ COLUMNS=$(COLUMNS) NUM_CORES=$(NUM_CORES) "DONT_USE=$(DONT_USE)" $(TOOLS) \
	  flow/config.mk flow/scripts/synth.tcl flow/scripts/yosys_abc.sh constraints/heron_gru_func.sdc flow/scripts/count_cells.tcl $(RTL_FILES)
$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	@$(STAMP) $@ $(STAMPS)/synth $(COMMON) flow/scripts/run_stage.sh flow/scripts/floorplan.tcl constraints/heron_gru_func.sdc
$(STAMPS)/pdn: $(STAMPS)/floorplan FORCE
	@$(STAMP) $@ $(STAMPS)/floorplan $(COMMON) flow/scripts/pdn.tcl
$(STAMPS)/scan: $(STAMPS)/pdn FORCE
	@$(STAMP) $@ $(STAMPS)/pdn $(COMMON) flow/scripts/scan.tcl
$(STAMPS)/place: $(STAMPS)/scan FORCE
	@$(STAMP) $@ $(STAMPS)/scan NUM_CORES=$(NUM_CORES) $(COMMON) \
	  flow/scripts/global_place.tcl flow/scripts/stitch.tcl flow/scripts/place.tcl
$(STAMPS)/report_place: $(STAMPS)/place FORCE
	@$(STAMP) $@ $(STAMPS)/place $(COMMON) flow/scripts/report_place.tcl
ROUTE_COMMON := $(COMMON) flow/settings_route.tcl flow/scripts/load_corners.tcl
$(STAMPS)/cts: $(STAMPS)/place FORCE
	@$(STAMP) $@ $(STAMPS)/place NUM_CORES=$(NUM_CORES) $(ROUTE_COMMON) flow/scripts/cts.tcl flow/scripts/clone_names.tcl flow/scripts/clock_tree_map.tcl constraints/heron_gru_func.sdc
$(STAMPS)/grt: $(STAMPS)/cts FORCE
	@$(STAMP) $@ $(STAMPS)/cts NUM_CORES=$(NUM_CORES) $(ROUTE_COMMON) flow/scripts/global_route.tcl flow/scripts/released.tcl \
	  flow/scripts/clock_rebalance.tcl flow/scripts/clock_tree_map.tcl constraints/heron_gru_func.sdc
$(STAMPS)/grt_check: $(STAMPS)/grt FORCE
	@$(STAMP) $@ $(STAMPS)/grt $(ROUTE_COMMON) flow/scripts/grt_check.tcl flow/scripts/entry_check.sh constraints/heron_gru_func.sdc
$(STAMPS)/drt: $(STAMPS)/grt FORCE
	@$(STAMP) $@ $(STAMPS)/grt ROUTE_CORES=$(ROUTE_CORES) $(ROUTE_COMMON) flow/scripts/detailed_route.tcl
# The ECO's three sessions have a stamp each, so that a change to one of
# them starts from its own session
$(STAMPS)/eco_repair: $(STAMPS)/drt FORCE
	@$(STAMP) $@ $(STAMPS)/drt NUM_CORES=$(NUM_CORES) $(ROUTE_COMMON) flow/scripts/eco_extract.tcl flow/scripts/eco.tcl flow/scripts/released.tcl \
	  flow/scripts/eco_common.tcl flow/scripts/clone_names.tcl constraints/heron_gru_func.sdc
$(STAMPS)/eco_route: $(STAMPS)/eco_repair FORCE
	@$(STAMP) $@ $(STAMPS)/eco_repair ROUTE_CORES=$(ROUTE_CORES) $(COMMON) flow/settings_route.tcl \
	  flow/scripts/eco_common.tcl flow/scripts/eco_route.tcl
$(STAMPS)/eco: $(STAMPS)/eco_route FORCE
	@$(STAMP) $@ $(STAMPS)/eco_route NUM_CORES=$(NUM_CORES) $(ROUTE_COMMON) flow/scripts/eco_common.tcl \
	  flow/scripts/eco_report.tcl constraints/heron_gru_func.sdc
$(STAMPS)/touch_repair: $(STAMPS)/eco FORCE
	@$(STAMP) $@ $(STAMPS)/eco NUM_CORES=$(NUM_CORES) $(ROUTE_COMMON) flow/scripts/touch.tcl flow/scripts/released.tcl \
	  flow/scripts/eco_common.tcl constraints/heron_gru_func.sdc
$(STAMPS)/touch_route: $(STAMPS)/touch_repair FORCE
	@$(STAMP) $@ $(STAMPS)/touch_repair ROUTE_CORES=$(ROUTE_CORES) $(COMMON) flow/settings_route.tcl \
	  flow/scripts/eco_common.tcl flow/scripts/touch_route.tcl
$(STAMPS)/touch: $(STAMPS)/touch_route FORCE
	@$(STAMP) $@ $(STAMPS)/touch_route NUM_CORES=$(NUM_CORES) $(ROUTE_COMMON) flow/scripts/eco_common.tcl \
	  flow/scripts/touch_report.tcl constraints/heron_gru_func.sdc
$(STAMPS)/vt: $(STAMPS)/touch FORCE
	@$(STAMP) $@ $(STAMPS)/touch NUM_CORES=$(NUM_CORES) $(ROUTE_COMMON) flow/scripts/eco_common.tcl \
	  flow/scripts/vt.tcl constraints/heron_gru_func.sdc
$(STAMPS)/final: $(STAMPS)/vt FORCE
	@$(STAMP) $@ $(STAMPS)/vt $(ROUTE_COMMON) flow/scripts/finish.tcl
$(STAMPS)/gds: $(STAMPS)/final FORCE
	@$(STAMP) $@ $(STAMPS)/final flow/scripts/gds.sh flow/scripts/gds_no_dates.py

# Synthesis
synth: $(FLOW)/1_synth.v
$(FLOW)/1_synth.v: $(STAMPS)/synth
	@test -n "$(RTL_FILES)" || { echo "no RTL files"; exit 1; }
	rm -rf $(ORFS)/*/asap7/heron_gru/columns$(COLUMNS)
	(git rev-parse --short HEAD; git diff --quiet HEAD -- $(RTL_FILES) || echo +) | tr -d '\n' > $(FLOW)/1_synth.commit
	$(ORFS_SYNTH) FLOW_VARIANT=columns$(COLUMNS) COLUMNS=$(COLUMNS) synth
	cp $(ORFS)/results/asap7/heron_gru/columns$(COLUMNS)/1_2_yosys.v $@
	mkdir -p $(LOGS)
	COLUMNS=$(COLUMNS) $(RUN) $(LOGS)/1_count_cells.log flow/scripts/count_cells.tcl

# Floorplan, power grid, scan swap and placement
floorplan: $(FLOW)/2_floorplan.odb
$(FLOW)/2_floorplan.odb: $(STAMPS)/floorplan $(FLOW)/1_synth.v
	mkdir -p $(LOGS)
	$(RUN) $(LOGS)/2_floorplan.log flow/scripts/floorplan.tcl

pdn: $(FLOW)/3_pdn.odb
$(FLOW)/3_pdn.odb: $(STAMPS)/pdn $(FLOW)/2_floorplan.odb
	$(RUN) $(LOGS)/3_pdn.log flow/scripts/pdn.tcl

scan: $(FLOW)/4_scan.odb
$(FLOW)/4_scan.odb: $(STAMPS)/scan $(FLOW)/3_pdn.odb
	$(RUN) $(LOGS)/4_scan.log flow/scripts/scan.tcl

place: $(FLOW)/5_place.odb $(FLOW)/reports/place/metrics.csv
$(FLOW)/5_place.odb: $(STAMPS)/place $(FLOW)/4_scan.odb
	$(RUN) $(LOGS)/5_1_global_place.log flow/scripts/global_place.tcl
	$(RUN) $(LOGS)/5_2_place.log flow/scripts/place.tcl
$(FLOW)/reports/place/metrics.csv: $(STAMPS)/report_place $(FLOW)/5_place.odb
	$(RUN) $(LOGS)/5_report_place.log flow/scripts/report_place.tcl

# Clock tree, routing, fill and GDS
cts: $(FLOW)/6_cts.odb
$(FLOW)/6_cts.odb: $(STAMPS)/cts $(FLOW)/5_place.odb
	$(RUN) $(LOGS)/6_cts.log flow/scripts/cts.tcl

route: $(FLOW)/7_route.odb
$(FLOW)/7_1_grt.odb: $(STAMPS)/grt $(FLOW)/6_cts.odb
	$(RUN) $(LOGS)/7_1_global_route.log flow/scripts/global_route.tcl
# Entry check for detailed routing: the clock on the router's parasitics
# against the aims in flow/settings_route.tcl, one session a corner. A
# session that fails, a corner without its report or a row that reads
# neither pass nor FAIL stops the flow. A row that misses its aim is
# listed as a miss (here and in make signoff's summary) and detailed
# routing goes on: the touch-up ECO works on the clock after routing, and
# sign-off judges the routed block. make grt-check fails on any miss.
# Detailed routing waits for the check but is not redone when only the
# check is.
ENTRY_CHECK := $(FLOW)/reports/route/entry_check.csv
ENTRY_PARTS := $(foreach corner,SS TT FF,$(FLOW)/reports/route/entry_$(corner).csv)
$(ENTRY_CHECK): $(STAMPS)/grt_check $(FLOW)/7_1_grt.odb
	rm -f $@ $(ENTRY_PARTS)
	for corner in SS TT FF; do \
	  GRT_CHECK_CORNER=$$corner $(RUN) $(LOGS)/7_1_grt_check_$$corner.log flow/scripts/grt_check.tcl || exit 1; \
	done
	flow/scripts/entry_check.sh merge $@ $(ENTRY_PARTS)
grt-check: $(ENTRY_CHECK)
	flow/scripts/entry_check.sh gate $<
$(FLOW)/7_route.odb: $(STAMPS)/drt $(FLOW)/7_1_grt.odb | $(ENTRY_CHECK)
	$(RUN_ROUTE) $(LOGS)/7_2_detailed_route.log flow/scripts/detailed_route.tcl

eco: $(FLOW)/7_3_eco.odb
# run_stage.sh can fail on its log after the database is saved, so a failed
# session removes its target
$(FLOW)/7_3_1_eco_repair.odb: $(STAMPS)/eco_repair $(FLOW)/7_route.odb
	$(RUN) $(LOGS)/7_3_0_eco_extract.log flow/scripts/eco_extract.tcl
	$(RUN) $(LOGS)/7_3_1_eco_repair.log flow/scripts/eco.tcl || { rm -f $@; exit 1; }
$(FLOW)/7_3_2_eco_route.odb: $(STAMPS)/eco_route $(FLOW)/7_3_1_eco_repair.odb
	$(RUN_ROUTE) $(LOGS)/7_3_2_eco_route.log flow/scripts/eco_route.tcl || { rm -f $@; exit 1; }
$(FLOW)/7_3_eco.odb: $(STAMPS)/eco $(FLOW)/7_3_2_eco_route.odb
	$(RUN) $(LOGS)/7_3_3_eco_report.log flow/scripts/eco_report.tcl || { rm -f $@; exit 1; }

# Touch-up ECO: the few items that the ECO's route leaves (hold endpoints,
# clock and signal slew, early port registers), mended by a few hundred
# cells, and the whole block routed again (run route-07). Its three
# scripts repeat parts of the ECO's rather than share them, because a
# change to a file in the ECO's stamps makes its 3 h result stale.
touch: $(FLOW)/7_4_touch.odb
$(FLOW)/7_4_1_touch_repair.odb: $(STAMPS)/touch_repair $(FLOW)/7_3_eco.odb
	$(RUN) $(LOGS)/7_4_1_touch_repair.log flow/scripts/touch.tcl || { rm -f $@; exit 1; }
$(FLOW)/7_4_2_touch_route.odb: $(STAMPS)/touch_route $(FLOW)/7_4_1_touch_repair.odb
	$(RUN_ROUTE) $(LOGS)/7_4_2_touch_route.log flow/scripts/touch_route.tcl || { rm -f $@; exit 1; }
$(FLOW)/7_4_touch.odb: $(STAMPS)/touch $(FLOW)/7_4_2_touch_route.odb
	$(RUN) $(LOGS)/7_4_3_touch_report.log flow/scripts/touch_report.tcl || { rm -f $@; exit 1; }

final: $(FLOW)/final.odb
# Threshold-voltage swaps for the last few ps: no cell moves and no wire
# changes, so nothing is routed again (run route-07)
vt: $(FLOW)/7_5_vt.odb
$(FLOW)/7_5_vt.odb: $(STAMPS)/vt $(FLOW)/7_4_touch.odb
	$(RUN) $(LOGS)/7_5_vt.log flow/scripts/vt.tcl || { rm -f $@; exit 1; }

$(FLOW)/final.odb: $(STAMPS)/final $(FLOW)/7_5_vt.odb
	$(RUN) $(LOGS)/8_finish.log flow/scripts/finish.tcl

gds: $(FLOW)/final.gds
$(FLOW)/final.gds: $(STAMPS)/gds $(FLOW)/final.odb
	flow/scripts/gds.sh

# The clock tree of a stage (CLOCK_STAGE, default 6_cts), its branches and
# its picture in build/flow/reports/clock
CLOCK_STAGE ?= 6_cts
report-clock:
	@test -f $(FLOW)/$(CLOCK_STAGE).odb || { echo "no $(FLOW)/$(CLOCK_STAGE).odb"; exit 1; }
	CLOCK_STAGE=$(CLOCK_STAGE) $(RUN) $(LOGS)/report_clock_$(CLOCK_STAGE).log flow/scripts/report_clock_tree.tcl
	python3 scripts/clock_tree_png.py $(FLOW)/reports/clock/$(CLOCK_STAGE)_edges.csv \
	  $$(cat $(FLOW)/reports/clock/$(CLOCK_STAGE)_die.txt) $(FLOW)/reports/clock/$(CLOCK_STAGE)_tree.png

report-final: $(FLOW)/final.odb
	$(RUN) $(LOGS)/8_report_final.log flow/scripts/report_final.tcl

# Sign-off of the built block: the command and our own checks, outside CI
signoff: gds views
	bash scripts/signoff.sh

# Checks on the placed design that CI stops on
check-place: $(FLOW)/5_place.odb
	MODE=func $(RUN) $(LOGS)/check_place_func.log flow/scripts/check_place.tcl
	MODE=shift $(RUN) $(LOGS)/check_place_shift.log flow/scripts/check_place.tcl
	signoff run signoff/heron_gru.toml --early $(FLOW)/5_place.odb --out $(FLOW)/early
	$(RUN) $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl
	tests/flow/run_check_floorplan_bad.sh

# RTL against the testbench
bench:
	signoff run signoff/heron_gru.toml --only lock,design,bench --out $(FLOW)/bench

# Trial synthesis at 6, 7 and 8 lanes, counted by unit
TRIALS := 6 7 8
TRIAL_INPUTS := $(RTL_FILES) flow/config.mk flow/scripts/synth.tcl flow/scripts/count_cells.tcl
synth-trials:
	$(MAKE) -j3 runs/synth_trials.csv
runs/synth_trials.csv: $(foreach columns,$(TRIALS),$(FLOW)/trial$(columns).csv)
	echo "# generated by make synth-trials (flow/scripts/count_cells.tcl) at COLUMNS $(TRIALS)" > $@
	cat $^ | grep -v '^#' | awk '!(/^columns/ && seen++)' >> $@
$(FLOW)/trial%.csv: $(TRIAL_INPUTS)
	mkdir -p $(LOGS)
	rm -rf $(ORFS)/*/asap7/heron_gru/trial$*
	$(ORFS_SYNTH) FLOW_VARIANT=trial$* COLUMNS=$* $(ORFS)/results/asap7/heron_gru/trial$*/1_2_yosys.v > $(LOGS)/trial$*.log 2>&1
	NETLIST=$(ORFS)/results/asap7/heron_gru/trial$*/1_2_yosys.v CELLS_CSV=$@ COLUMNS=$* \
	  $(RUN) $(LOGS)/trial$*.count.log flow/scripts/count_cells.tcl

clean:
	rm -rf $(FLOW)

-include flow/views.mk
