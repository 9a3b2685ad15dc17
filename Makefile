# Axbridge SAU implementation

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
OPENROAD = openroad -exit -no_init -threads 8

HEAD = build/sau_head
HEAD_STAMPS = $(HEAD)/stamps
HEAD_ORFS = $(abspath $(HEAD)/orfs)
HEAD_RESULTS = $(HEAD_ORFS)/results/asap7/sau_head/base
HEAD_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/head/*.sv))
HEAD_SDC = constraints/sau_head_func.sdc
HEAD_COMMON = flow/asap7_views.tcl flow/asap7_settings.tcl $(HEAD_SDC)

# ORFS's platform file sets DONT_USE_CELLS outright, so the list goes on make's command line.
HEAD_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

HEAD_BACK = flow/asap7_corners.tcl flow/asap7_settings.tcl constraints/sau_head_flow.sdc $(HEAD_SDC)
HEAD_VIEWS = $(HEAD)/views

.PHONY: all synth-head floorplan-head pins-head pdn-head scan-head place-head report-head check-head test-check-head clean-head
.PHONY: scan-enable-head cts-head route-head eco-head hold-head fix-head swap-head final-head views-head
all: report-head

FORCE:

$(HEAD_STAMPS)/synth.hash: FORCE
	@flow/stamp.sh $@ $(HEAD_RTL) flow/sau_head/config.mk $(HEAD_SDC)
$(HEAD_STAMPS)/floorplan.hash: FORCE
	@flow/stamp.sh $@ flow/sau_head/floorplan.tcl $(HEAD_COMMON)
$(HEAD_STAMPS)/macros.hash: FORCE
	@flow/stamp.sh $@ flow/sau_head/macros.tcl $(HEAD_COMMON)
$(HEAD_STAMPS)/pins.hash: FORCE
	@flow/stamp.sh $@ flow/sau_head/pins.tcl $(HEAD_COMMON)
$(HEAD_STAMPS)/pdn.hash: FORCE
	@flow/stamp.sh $@ flow/sau_head/pdn.tcl $(HEAD_COMMON)
$(HEAD_STAMPS)/scan.hash: FORCE
	@flow/stamp.sh $@ flow/sau_head/scan.tcl $(HEAD_COMMON)
$(HEAD_STAMPS)/global.hash: FORCE
	@flow/stamp.sh $@ flow/sau_head/global_place.tcl $(HEAD_COMMON)
$(HEAD_STAMPS)/detail.hash: FORCE
	@flow/stamp.sh $@ flow/sau_head/detail_place.tcl $(HEAD_COMMON)
$(HEAD_STAMPS)/report.hash: FORCE
	@flow/stamp.sh $@ flow/sau_head/report.tcl $(HEAD_COMMON)
$(HEAD_STAMPS)/scan_enable.hash: FORCE
	@flow/stamp.sh $@ flow/sau_head/scan_enable.tcl $(HEAD_BACK)
$(HEAD_STAMPS)/cts.hash: FORCE
	@flow/stamp.sh $@ flow/sau_head/cts.tcl flow/port_balance.tcl flow/port_tree.tcl $(HEAD_BACK)
$(HEAD_STAMPS)/cts_repair.hash: FORCE
	@flow/stamp.sh $@ flow/sau_head/cts_repair.tcl $(HEAD_BACK)
$(HEAD_STAMPS)/global_route.hash: FORCE
	@flow/stamp.sh $@ flow/sau_head/global_route.tcl flow/port_balance.tcl flow/port_tree.tcl $(HEAD_BACK)
$(HEAD_STAMPS)/detail_route.hash: FORCE
	@flow/stamp.sh $@ flow/sau_head/detail_route.tcl $(HEAD_BACK)
$(HEAD_STAMPS)/eco.hash: FORCE
	@flow/stamp.sh $@ flow/sau_head/eco_extract.tcl flow/sau_head/eco.tcl flow/vt_swap.tcl $(HEAD_BACK)
$(HEAD_STAMPS)/hold.hash: FORCE
	@flow/stamp.sh $@ flow/sau_head/route_hold.tcl flow/eco_route.tcl flow/vt_swap.tcl flow/slew_repair.tcl $(HEAD_BACK)
$(HEAD_STAMPS)/fix.hash: FORCE
	@flow/stamp.sh $@ flow/sau_head/route_fix.tcl flow/eco_route.tcl flow/route_markers.tcl flow/port_balance.tcl flow/port_tree.tcl flow/slew_repair.tcl $(HEAD_BACK)
$(HEAD_STAMPS)/swap.hash: FORCE
	@flow/stamp.sh $@ flow/sau_head/route_swap.tcl flow/slew_repair.tcl $(HEAD_BACK)
$(HEAD_STAMPS)/final.hash: FORCE
	@flow/stamp.sh $@ flow/sau_head/final.tcl flow/sau_head/macro_edge_vias.tcl $(HEAD_BACK) constraints/sau_head_shift.sdc
$(HEAD_STAMPS)/views.hash: FORCE
	@flow/stamp.sh $@ flow/sau_head/views.tcl flow/asap7_corners.tcl $(HEAD_SDC) constraints/sau_head_shift.sdc
$(HEAD_STAMPS)/image.hash: FORCE
	@flow/stamp.sh $@ flow/route_image.py

# Synthesis
$(HEAD)/1_synth.v: $(HEAD_STAMPS)/synth.hash
	mkdir -p $(HEAD)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/sau_head/config.mk) WORK_HOME=$(HEAD_ORFS) \
	  DONT_USE_CELLS="$(HEAD_DONT_USE)" clean_synth
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/sau_head/config.mk) WORK_HOME=$(HEAD_ORFS) \
	  DONT_USE_CELLS="$(HEAD_DONT_USE)" $(HEAD_RESULTS)/1_2_yosys.v > $(HEAD)/logs/1_synth.log 2>&1
	cp $(HEAD_ORFS)/reports/asap7/sau_head/base/synth_stat.txt $(HEAD)/1_synth_stat.txt
	cp $(HEAD_RESULTS)/1_2_yosys.v $@

synth-head: $(HEAD)/1_synth.v

# Floorplan, macros, pins and power grid
$(HEAD)/2_floorplan.odb: $(HEAD)/1_synth.v $(HEAD_STAMPS)/floorplan.hash
	$(OPENROAD) flow/sau_head/floorplan.tcl > $(HEAD)/logs/2_floorplan.log 2>&1
$(HEAD)/2_macros.odb: $(HEAD)/2_floorplan.odb $(HEAD_STAMPS)/macros.hash
	$(OPENROAD) flow/sau_head/macros.tcl > $(HEAD)/logs/2_macros.log 2>&1
$(HEAD)/2_pins.odb: $(HEAD)/2_macros.odb $(HEAD_STAMPS)/pins.hash
	$(OPENROAD) flow/sau_head/pins.tcl > $(HEAD)/logs/2_pins.log 2>&1
$(HEAD)/2_pdn.odb: $(HEAD)/2_pins.odb $(HEAD_STAMPS)/pdn.hash
	$(OPENROAD) flow/sau_head/pdn.tcl > $(HEAD)/logs/2_pdn.log 2>&1

floorplan-head: $(HEAD)/2_macros.odb
pins-head: $(HEAD)/2_pins.odb
pdn-head: $(HEAD)/2_pdn.odb

# Scan and placement
$(HEAD)/3_scan.odb: $(HEAD)/2_pdn.odb $(HEAD_STAMPS)/scan.hash
	$(OPENROAD) flow/sau_head/scan.tcl > $(HEAD)/logs/3_scan.log 2>&1
$(HEAD)/3_gpl.odb: $(HEAD)/3_scan.odb $(HEAD_STAMPS)/global.hash
	$(OPENROAD) flow/sau_head/global_place.tcl > $(HEAD)/logs/3_gpl.log 2>&1
$(HEAD)/3_place.odb: $(HEAD)/3_gpl.odb $(HEAD_STAMPS)/detail.hash
	$(OPENROAD) flow/sau_head/detail_place.tcl > $(HEAD)/logs/3_place.log 2>&1

scan-head: $(HEAD)/3_scan.odb
place-head: $(HEAD)/3_place.odb

# Placement report and picture
$(HEAD)/reports/3_place.rpt: $(HEAD)/3_place.odb $(HEAD_STAMPS)/report.hash flow/layout_image.py
	$(OPENROAD) flow/sau_head/report.tcl > $(HEAD)/logs/3_report.log 2>&1
	klayout -zz -rd boxes=$(HEAD)/reports/3_place_boxes.txt -rd image=$(HEAD)/reports/3_place.png -r flow/layout_image.py

report-head: $(HEAD)/reports/3_place.rpt

# Scan enable tree, clock tree and repair
$(HEAD)/4_scan_enable.odb: $(HEAD)/3_place.odb $(HEAD_STAMPS)/scan_enable.hash
	$(OPENROAD) flow/sau_head/scan_enable.tcl > $(HEAD)/logs/4_scan_enable.log 2>&1
$(HEAD)/4_cts_tree.odb: $(HEAD)/4_scan_enable.odb $(HEAD_STAMPS)/cts.hash
	$(OPENROAD) flow/sau_head/cts.tcl > $(HEAD)/logs/4_cts_tree.log 2>&1
$(HEAD)/4_cts.odb: $(HEAD)/4_cts_tree.odb $(HEAD_STAMPS)/cts_repair.hash
	$(OPENROAD) flow/sau_head/cts_repair.tcl > $(HEAD)/logs/4_cts.log 2>&1

scan-enable-head: $(HEAD)/4_scan_enable.odb
cts-head: $(HEAD)/4_cts.odb

# Routing
$(HEAD)/5_grt.odb: $(HEAD)/4_cts.odb $(HEAD_STAMPS)/global_route.hash
	$(OPENROAD) flow/sau_head/global_route.tcl > $(HEAD)/logs/5_grt.log 2>&1
$(HEAD)/5_route.odb: $(HEAD)/5_grt.odb $(HEAD_STAMPS)/detail_route.hash
	$(OPENROAD) flow/sau_head/detail_route.tcl > $(HEAD)/logs/5_route.log 2>&1

route-head: $(HEAD)/5_route.odb

# Repair on the routed layout
$(HEAD)/5_eco.odb: $(HEAD)/5_route.odb $(HEAD_STAMPS)/eco.hash
	$(OPENROAD) flow/sau_head/eco_extract.tcl > $(HEAD)/logs/5_eco_extract.log 2>&1
	$(OPENROAD) flow/sau_head/eco.tcl > $(HEAD)/logs/5_eco.log 2>&1

eco-head: $(HEAD)/5_eco.odb

# Hold repair on the routed layout, with an ECO route of the touched nets
$(HEAD)/5_hold.odb: $(HEAD)/5_eco.odb $(HEAD_STAMPS)/hold.hash
	$(OPENROAD) flow/sau_head/route_hold.tcl > $(HEAD)/logs/5_hold.log 2>&1 || (tail -20 $(HEAD)/logs/5_hold.log; exit 1)

hold-head: $(HEAD)/5_hold.odb

# Last violations on the routed layout, with a route of the touched nets only
$(HEAD)/5_fix.odb: $(HEAD)/5_hold.odb $(HEAD_STAMPS)/fix.hash
	$(OPENROAD) flow/sau_head/route_fix.tcl > $(HEAD)/logs/5_fix.log 2>&1 || (tail -20 $(HEAD)/logs/5_fix.log; exit 1)

fix-head: $(HEAD)/5_fix.odb

# Setup and transitions left by the last-violation stage's route, by threshold
# swap on its wires (no placement or routing change)
$(HEAD)/5_swap.odb: $(HEAD)/5_fix.odb $(HEAD_STAMPS)/swap.hash
	$(OPENROAD) flow/sau_head/route_swap.tcl > $(HEAD)/logs/5_swap.log 2>&1 || (tail -20 $(HEAD)/logs/5_swap.log; exit 1)

swap-head: $(HEAD)/5_swap.odb

# Fill, final database, abstract, netlist and parasitics
$(HEAD)/6_final.odb: $(HEAD)/5_swap.odb $(HEAD_STAMPS)/final.hash
	$(OPENROAD) flow/sau_head/final.tcl > $(HEAD)/logs/6_final.log 2>&1

# GDS
# The fakeram macros have no layout in the kit and stay empty cells. KLayout
# finds the LEFs relative to the DEF's folder, so the technology file is made
# for build/sau_head.
HEAD_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
HEAD_CELL_GDS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(HEAD)/6_final.gds: $(HEAD)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(HEAD)/klayout.lyt --lef-files $(HEAD_LEFS) --reference-dir $(HEAD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=sau_head -rd in_def=$(HEAD)/6_final.def \
	  -rd in_files="$(HEAD_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(HEAD)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(HEAD)/logs/6_gds.log 2>&1

final-head: $(HEAD)/6_final.gds $(HEAD)/reports/6_final.png

# Routed picture
$(HEAD)/reports/6_final.png: $(HEAD)/6_final.gds $(HEAD_STAMPS)/image.hash
	klayout -zz -rd gds=$(HEAD)/6_final.gds -rd image=$@ -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -r flow/route_image.py

# Hand-off views
# The abstract, netlist and SDC come from one session without a corner, and
# each corner's SPEF and Liberty from a session of its own.
HEAD_VIEW_FILES_ALL = sau_head.gds sau_head.lef sau_head.v sau_head_func.sdc sau_head_shift.sdc \
  $(foreach corner,slow fast typical,sau_head_$(corner).lib sau_head_$(corner).spef)

$(HEAD_VIEWS)/sau_head.lef $(HEAD_VIEWS)/sau_head.v $(HEAD_VIEWS)/sau_head_func.sdc $(HEAD_VIEWS)/sau_head_shift.sdc &: \
    $(HEAD)/6_final.odb $(HEAD_STAMPS)/views.hash
	mkdir -p $(HEAD)/logs
	$(OPENROAD) flow/sau_head/views.tcl > $(HEAD)/logs/7_views.log 2>&1 || (tail -20 $(HEAD)/logs/7_views.log; exit 1)
$(HEAD_VIEWS)/sau_head_%.lib $(HEAD_VIEWS)/sau_head_%.spef: $(HEAD)/6_final.odb $(HEAD_STAMPS)/views.hash
	mkdir -p $(HEAD)/logs
	VIEW_CORNER=$* $(OPENROAD) flow/sau_head/views.tcl > $(HEAD)/logs/7_views_$*.log 2>&1 \
	  || (tail -20 $(HEAD)/logs/7_views_$*.log; exit 1)
$(HEAD_VIEWS)/sau_head.gds: $(HEAD)/6_final.gds
	mkdir -p $(HEAD_VIEWS)
	cp $< $@

views-head: $(addprefix $(HEAD_VIEWS)/,$(HEAD_VIEW_FILES_ALL))

# Floorplan and scan targets on the placed database
check-head: $(HEAD)/3_place.odb
	$(OPENROAD) flow/check_floorplan.tcl

# The check must reject a database with one score pin moved west, and one
# with a core too short for the outline's ratio
test-check-head: $(HEAD)/3_place.odb
	$(OPENROAD) tests/cases/check_floorplan_moved_pin.tcl > $(HEAD)/logs/test_moved_pin.log 2>&1
	if CHECK_DB=$(HEAD)/tests/moved_pin.odb $(OPENROAD) flow/check_floorplan.tcl >> $(HEAD)/logs/test_moved_pin.log 2>&1; then \
	  echo "check_floorplan passed a moved pin"; exit 1; \
	fi
	grep "FAIL: pin score_data\[0\] is not on the north edge" $(HEAD)/logs/test_moved_pin.log
	$(OPENROAD) tests/cases/check_floorplan_short_core.tcl > $(HEAD)/logs/test_short_core.log 2>&1
	if CHECK_DB=$(HEAD)/tests/short_core.odb $(OPENROAD) flow/check_floorplan.tcl >> $(HEAD)/logs/test_short_core.log 2>&1; then \
	  echo "check_floorplan passed a core 20 um short"; exit 1; \
	fi
	grep "FAIL: the outline's ratio 1:2.2[0-9] is outside 1:2.3 to 1:2.7" $(HEAD)/logs/test_short_core.log

clean-head:
	rm -rf $(HEAD)

include flow/sau_top/top.mk
include flow/checks.mk
include flow/b0/b0.mk
include flow/b0/b0_project.mk

# Sign-off
# A0's partition is built first: A0's top and B0's partition both start from
# it, and they build side by side (A0's top at 8 threads and about 13 GB, B0's
# partition at 4 threads and 6 for its last-violation route).
# B0's top then builds beside the sign-off runs of A0's partition, A0's top and
# B0's partition, one after another in that order, since a top's levels check
# reads its partition's run. Last, B0's top is signed off beside A0's project
# checks and then B0's. Each branch is a make of its own at -j1, so that no
# stage runs beside another of the same level, and the top is made after the
# partition's views exist, since its abstract rule reads which views exist
# when the makefile is read.
#
# Every build, run and check that can run runs, and one that fails adds a line
# to build/signoff.failed; the target fails at the end if that file is not
# empty. A level whose build fails is not signed off, and neither are the
# levels and checks built from it: each is listed as not run, since the build
# folder could still hold an earlier build's results. A level built here
# leaves build/signoff.built.NAME. A sign-off run counts as passed only where
# its last line is SIGNOFF PASS: SIGNOFF OPEN (every failed check under a row
# of signoff/pending) exits 0 but is not signed off, and is listed with its
# failed checks. Each sign-off run writes its figures to runs/signoff.csv and
# its output to build/signoff_NAME.log.
SIGNOFF_FAILED = build/signoff.failed
SIGNOFF_BUILT = build/signoff.built

# $(call signoff_build,NAME,make arguments,levels it is built from)
define signoff_build
	@missing=""; for level in $(3); do test -e $(SIGNOFF_BUILT).$$level || missing="$$missing $$level"; done; \
	if [ -n "$$missing" ]; then \
	  echo "$(1): not run, since$$missing failed or did not run" | tee -a $(SIGNOFF_FAILED); \
	elif $(MAKE) $(2); then \
	  touch $(SIGNOFF_BUILT).$(1); \
	else \
	  echo "$(1): failed (make $(2))" | tee -a $(SIGNOFF_FAILED); \
	fi
endef

# $(call signoff_level,NAME,jobs)
define signoff_level
	@if [ ! -e $(SIGNOFF_BUILT).$(1) ]; then \
	  echo "signoff run $(1): not run, since the level was not built" | tee -a $(SIGNOFF_FAILED); \
	else \
	  signoff run signoff/$(1).toml -j $(2) --record > build/signoff_$(1).log 2>&1; status=$$?; \
	  cat build/signoff_$(1).log; \
	  verdict=$$(grep -E '^ *SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' build/signoff_$(1).log | tail -n 1 | sed 's/^ *//'); \
	  case "$$verdict" in \
	    "SIGNOFF PASS"*) ;; \
	    *) echo "signoff run $(1): $${verdict:-no verdict} (exit $$status)" >> $(SIGNOFF_FAILED); \
	       grep -E '^ *(FAIL|OPEN) ' build/signoff_$(1).log | sed 's/^/    /' >> $(SIGNOFF_FAILED) || true;; \
	  esac; \
	fi
endef

.PHONY: signoff signoff-levels signoff-a0-head signoff-a0-top signoff-b0-head signoff-b0-top
.PHONY: signoff-run-sau_head signoff-run-sau_top signoff-run-sau_head_b0 signoff-run-sau_top_b0
.PHONY: signoff-checks-a0 signoff-checks-b0
# Each level's sign-off run and checks start as soon as the levels that they
# read are built: A0's top and B0's partition build side by side after A0's
# partition, and B0's top after both, beside the sign-off runs of the others.
signoff:
	mkdir -p build && : > $(SIGNOFF_FAILED) && rm -f $(SIGNOFF_BUILT).*
	$(MAKE) -j8 signoff-levels
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff failed:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "make signoff: every sign-off run and project check passed"
signoff-levels: signoff-run-sau_head signoff-run-sau_top signoff-run-sau_head_b0 signoff-run-sau_top_b0 \
    signoff-checks-a0 signoff-checks-b0
signoff-a0-head:
	$(call signoff_build,sau_head,-j1 final-head views-head,)
signoff-a0-top: signoff-a0-head
	$(call signoff_build,sau_top,-j1 final-top views-top,sau_head)
signoff-b0-head: signoff-a0-head
	$(call signoff_build,sau_head_b0,-j1 b0-head,sau_head)
signoff-b0-top: signoff-a0-top signoff-b0-head
	$(call signoff_build,sau_top_b0,-j1 b0-top,sau_top sau_head_b0)
signoff-run-sau_head: signoff-a0-head
	$(call signoff_level,sau_head,3)
signoff-run-sau_top: signoff-a0-top
	$(call signoff_level,sau_top,3)
signoff-run-sau_head_b0: signoff-b0-head
	$(call signoff_level,sau_head_b0,3)
signoff-run-sau_top_b0: signoff-b0-top
	$(call signoff_level,sau_top_b0,4)
signoff-checks-a0: signoff-a0-head signoff-a0-top
	$(call signoff_build,a0-project-checks,-j1 -k measure flat-timing test-flat-summary bank-pins test-bank-pins test-route-markers ir-sum scan-shift scan-shift-top reset-xcheck untimed-nets,sau_head sau_top)
signoff-checks-b0: signoff-b0-head signoff-b0-top signoff-checks-a0
	$(call signoff_build,b0-checks,-j1 -k b0-checks b0-test-checks b0-project-checks,sau_head_b0 sau_top_b0)

# Landing checks, run by .ci/run
.PHONY: ci
ci:
	flow/ci.sh
