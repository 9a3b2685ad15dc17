# sau_top flow to a routed GDS, included by the Makefile at the repository root

TOP = build/sau_top
TOP_STAMPS = $(TOP)/stamps
TOP_ORFS = $(abspath $(TOP)/orfs)
TOP_RESULTS = $(TOP_ORFS)/results/asap7/sau_top/base
TOP_RTL = rtl/common/sau_clock_gate.sv rtl/common/sau_reset_sync.sv rtl/common/sau_sync.sv \
          $(sort $(wildcard rtl/top/*.sv))
TOP_SDC = constraints/sau_top_func.sdc
TOP_COMMON = flow/asap7_views.tcl flow/asap7_settings.tcl flow/sau_top/settings.tcl $(TOP_SDC)
TOP_OPENROAD = TOP_SDC=$(TOP_SDC) openroad -exit -no_init -threads 8
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_LATE = flow/sau_top/corners.tcl flow/sau_top/clock_balance.tcl flow/asap7_settings.tcl flow/sau_top/settings.tcl \
           $(TOP_SDC) $(TOP)/sau_head_ss.lib $(TOP)/sau_head_ff.lib
TOP_CELL_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
                  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
TOP_CELL_GDS = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_R_220121a.gds \
                 asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

# Partition views
# The routed partition's own views are used once all three exist, each Liberty
# file renamed by corner so that one session can hold both. Until then the
# abstract and its timing views come from the partition's furthest database.
HEAD_VIEWS = build/sau_head/views
HEAD_VIEW_FILES = $(wildcard $(HEAD_VIEWS)/sau_head.lef $(HEAD_VIEWS)/sau_head_slow.lib $(HEAD_VIEWS)/sau_head_fast.lib)
HEAD_ODB ?= $(lastword $(wildcard build/sau_head/2_pdn.odb build/sau_head/3_place.odb build/sau_head/4_cts_tree.odb \
              build/sau_head/6_final.odb))
HEAD_TREE = $(if $(or $(filter 3,$(words $(HEAD_VIEW_FILES))),$(filter-out %/2_pdn.odb %/3_place.odb,$(HEAD_ODB))),1,0)
HEAD_GDS = $(wildcard build/sau_head/6_final.gds)

.PHONY: abstract-top synth-top floorplan-top place-top cts-top route-top eco-top hold-top swap-top final-top clean-top

FORCE:

ifeq ($(words $(HEAD_VIEW_FILES)),3)
$(TOP_STAMPS)/abstract.hash: FORCE
	@flow/stamp.sh $@ $(HEAD_VIEW_FILES)
else
$(TOP_STAMPS)/abstract.hash: FORCE
	@test -n "$(HEAD_ODB)" || (echo "No partition database with pins and power grid under build/sau_head"; exit 1)
	@flow/stamp.sh $@ flow/sau_top/abstract.tcl $(HEAD_ODB) flow/sau_top/corners.tcl flow/asap7_settings.tcl \
	  constraints/sau_head_func.sdc
endif
$(TOP_STAMPS)/synth.hash: FORCE $(TOP)/sau_head_ss.lib
	@flow/stamp.sh $@ $(TOP_RTL) flow/sau_top/config.mk $(TOP_SDC) $(TOP)/sau_head_ss.lib
$(TOP_STAMPS)/floorplan.hash: FORCE
	@flow/stamp.sh $@ flow/sau_top/floorplan.tcl $(TOP_COMMON)
$(TOP_STAMPS)/partitions.hash: FORCE
	@flow/stamp.sh $@ flow/sau_top/partitions.tcl $(TOP_COMMON)
$(TOP_STAMPS)/pins.hash: FORCE
	@flow/stamp.sh $@ flow/sau_top/pins.tcl $(TOP_COMMON)
$(TOP_STAMPS)/pdn.hash: FORCE
	@flow/stamp.sh $@ flow/sau_top/pdn.tcl $(TOP_COMMON)
$(TOP_STAMPS)/scan.hash: FORCE
	@flow/stamp.sh $@ flow/sau_top/scan.tcl $(TOP_COMMON)
$(TOP_STAMPS)/global.hash: FORCE
	@flow/stamp.sh $@ flow/sau_top/global_place.tcl $(TOP_COMMON)
$(TOP_STAMPS)/detail.hash: FORCE
	@flow/stamp.sh $@ flow/sau_top/detail_place.tcl $(TOP_COMMON)
$(TOP_STAMPS)/report.hash: FORCE
	@flow/stamp.sh $@ flow/sau_top/report.tcl $(TOP_COMMON)
$(TOP_STAMPS)/cts.hash: FORCE
	@echo $(HEAD_TREE) > $(TOP_STAMPS)/head_tree.txt
	@flow/stamp.sh $@ flow/sau_top/cts.tcl flow/sau_top/clock_trunk.tcl flow/port_balance.tcl $(TOP_LATE) $(TOP_STAMPS)/head_tree.txt
$(TOP_STAMPS)/cts_shift.hash: FORCE
	@flow/stamp.sh $@ flow/sau_top/cts_shift.tcl constraints/sau_top_shift.sdc $(TOP_LATE)
$(TOP_STAMPS)/groute.hash: FORCE
	@flow/stamp.sh $@ flow/sau_top/global_route.tcl flow/port_balance.tcl $(TOP_LATE)
$(TOP_STAMPS)/route.hash: FORCE
	@flow/stamp.sh $@ flow/sau_top/detail_route.tcl
$(TOP_STAMPS)/eco.hash: FORCE
	@flow/stamp.sh $@ flow/sau_top/eco_extract.tcl flow/sau_top/eco.tcl flow/vt_swap.tcl $(TOP_LATE)
$(TOP_STAMPS)/hold.hash: FORCE
	@flow/stamp.sh $@ flow/sau_top/route_hold.tcl flow/eco_route.tcl flow/port_balance.tcl flow/vt_swap.tcl $(TOP_LATE)
$(TOP_STAMPS)/swap.hash: FORCE
	@flow/stamp.sh $@ flow/sau_top/route_swap.tcl flow/slew_repair.tcl $(TOP_LATE)
$(TOP_STAMPS)/final.hash: FORCE
	@flow/stamp.sh $@ flow/sau_top/final.tcl flow/port_balance.tcl $(TOP_LATE)
$(TOP_STAMPS)/gds.hash: FORCE
	@flow/stamp.sh $@ flow/sau_top/top.mk $(TOP)/sau_head.lef $(HEAD_GDS)
$(TOP_STAMPS)/route_report.hash: FORCE
	@flow/stamp.sh $@ flow/sau_top/route_report.tcl

# Partition abstract and timing views
ifeq ($(words $(HEAD_VIEW_FILES)),3)
$(TOP)/sau_head.lef $(TOP)/sau_head_ss.lib $(TOP)/sau_head_ff.lib &: $(TOP_STAMPS)/abstract.hash
	mkdir -p $(TOP)/logs
	cp $(HEAD_VIEWS)/sau_head.lef $(TOP)/sau_head.lef
	sed -E '0,/^\s*library\s*\(/ s/^(\s*library\s*\()[^)]*/\1sau_head_ss/' $(HEAD_VIEWS)/sau_head_slow.lib > $(TOP)/sau_head_ss.lib
	sed -E '0,/^\s*library\s*\(/ s/^(\s*library\s*\()[^)]*/\1sau_head_ff/' $(HEAD_VIEWS)/sau_head_fast.lib > $(TOP)/sau_head_ff.lib
else
$(TOP)/sau_head.lef $(TOP)/sau_head_ss.lib $(TOP)/sau_head_ff.lib &: $(TOP_STAMPS)/abstract.hash
	mkdir -p $(TOP)/logs
	VIEW_CORNER=ss HEAD_ODB=$(HEAD_ODB) $(TOP_OPENROAD) flow/sau_top/abstract.tcl > $(TOP)/logs/1_abstract_ss.log 2>&1 \
	  || (tail -20 $(TOP)/logs/1_abstract_ss.log; exit 1)
	VIEW_CORNER=ff HEAD_ODB=$(HEAD_ODB) $(TOP_OPENROAD) flow/sau_top/abstract.tcl > $(TOP)/logs/1_abstract_ff.log 2>&1 \
	  || (tail -20 $(TOP)/logs/1_abstract_ff.log; exit 1)
endif

abstract-top: $(TOP)/sau_head.lef

# Synthesis
$(TOP)/1_synth.v: $(TOP_STAMPS)/synth.hash
	mkdir -p $(TOP)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/sau_top/config.mk) WORK_HOME=$(TOP_ORFS) \
	  SDC_FILE=$(abspath $(TOP_SDC)) DONT_USE_CELLS="$(TOP_DONT_USE)" clean_synth
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/sau_top/config.mk) WORK_HOME=$(TOP_ORFS) \
	  SDC_FILE=$(abspath $(TOP_SDC)) DONT_USE_CELLS="$(TOP_DONT_USE)" $(TOP_RESULTS)/1_2_yosys.v \
	  > $(TOP)/logs/1_synth.log 2>&1 || (tail -20 $(TOP)/logs/1_synth.log; exit 1)
	cp $(TOP_ORFS)/reports/asap7/sau_top/base/synth_stat.txt $(TOP)/1_synth_stat.txt
	cp $(TOP_RESULTS)/1_2_yosys.v $@

synth-top: $(TOP)/1_synth.v

# Floorplan, partitions, pins and power grid
$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(TOP)/sau_head.lef $(TOP_STAMPS)/floorplan.hash
	$(TOP_OPENROAD) flow/sau_top/floorplan.tcl > $(TOP)/logs/2_floorplan.log 2>&1 \
	  || (tail -20 $(TOP)/logs/2_floorplan.log; exit 1)
$(TOP)/2_partitions.odb: $(TOP)/2_floorplan.odb $(TOP_STAMPS)/partitions.hash
	$(TOP_OPENROAD) flow/sau_top/partitions.tcl > $(TOP)/logs/2_partitions.log 2>&1 \
	  || (tail -20 $(TOP)/logs/2_partitions.log; exit 1)
$(TOP)/2_pins.odb: $(TOP)/2_partitions.odb $(TOP_STAMPS)/pins.hash
	$(TOP_OPENROAD) flow/sau_top/pins.tcl > $(TOP)/logs/2_pins.log 2>&1 \
	  || (tail -20 $(TOP)/logs/2_pins.log; exit 1)
$(TOP)/2_pdn.odb: $(TOP)/2_pins.odb $(TOP_STAMPS)/pdn.hash
	$(TOP_OPENROAD) flow/sau_top/pdn.tcl > $(TOP)/logs/2_pdn.log 2>&1 \
	  || (tail -20 $(TOP)/logs/2_pdn.log; exit 1)

floorplan-top: $(TOP)/2_pdn.odb

# Scan and placement
$(TOP)/2_scan.odb: $(TOP)/2_pdn.odb $(TOP_STAMPS)/scan.hash
	$(TOP_OPENROAD) flow/sau_top/scan.tcl > $(TOP)/logs/2_scan.log 2>&1 \
	  || (tail -20 $(TOP)/logs/2_scan.log; exit 1)
$(TOP)/3_global.odb: $(TOP)/2_scan.odb $(TOP_STAMPS)/global.hash
	$(TOP_OPENROAD) flow/sau_top/global_place.tcl > $(TOP)/logs/3_global.log 2>&1 \
	  || (tail -20 $(TOP)/logs/3_global.log; exit 1)
$(TOP)/3_detail.odb: $(TOP)/3_global.odb $(TOP_STAMPS)/detail.hash
	$(TOP_OPENROAD) flow/sau_top/detail_place.tcl > $(TOP)/logs/3_detail.log 2>&1 \
	  || (tail -20 $(TOP)/logs/3_detail.log; exit 1)
$(TOP)/reports/3_placed.png: $(TOP)/3_detail.odb $(TOP_STAMPS)/report.hash
	QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) flow/sau_top/report.tcl > $(TOP)/logs/3_report.log 2>&1 \
	  || (tail -20 $(TOP)/logs/3_report.log; exit 1)

place-top: $(TOP)/reports/3_placed.png

# Clock trees
$(TOP)/4_cts.odb: $(TOP)/3_detail.odb $(TOP_STAMPS)/cts.hash
	HEAD_TREE=$(HEAD_TREE) $(TOP_OPENROAD) flow/sau_top/cts.tcl > $(TOP)/logs/4_cts.log 2>&1 \
	  || (tail -20 $(TOP)/logs/4_cts.log; exit 1)

$(TOP)/4_cts_shift.odb: $(TOP)/4_cts.odb $(TOP_STAMPS)/cts_shift.hash
	$(TOP_OPENROAD) flow/sau_top/cts_shift.tcl > $(TOP)/logs/4_cts_shift.log 2>&1 \
	  || (tail -20 $(TOP)/logs/4_cts_shift.log; exit 1)

cts-top: $(TOP)/4_cts_shift.odb

# Routing
$(TOP)/5_groute.odb: $(TOP)/4_cts_shift.odb $(TOP_STAMPS)/groute.hash
	$(TOP_OPENROAD) flow/sau_top/global_route.tcl > $(TOP)/logs/5_groute.log 2>&1 \
	  || (tail -20 $(TOP)/logs/5_groute.log; exit 1)
$(TOP)/5_route.odb: $(TOP)/5_groute.odb $(TOP_STAMPS)/route.hash
	$(TOP_OPENROAD) flow/sau_top/detail_route.tcl > $(TOP)/logs/5_route.log 2>&1 \
	  || (tail -20 $(TOP)/logs/5_route.log; exit 1)

route-top: $(TOP)/5_route.odb

# Setup repair on the routed layout
$(TOP)/5_eco.odb: $(TOP)/5_route.odb $(TOP_STAMPS)/eco.hash
	$(TOP_OPENROAD) flow/sau_top/eco_extract.tcl > $(TOP)/logs/5_eco_extract.log 2>&1 \
	  || (tail -20 $(TOP)/logs/5_eco_extract.log; exit 1)
	$(TOP_OPENROAD) flow/sau_top/eco.tcl > $(TOP)/logs/5_eco.log 2>&1 \
	  || (tail -20 $(TOP)/logs/5_eco.log; exit 1)

eco-top: $(TOP)/5_eco.odb

# Clock trim and hold repair on the routed layout, with an ECO route of the touched nets
$(TOP)/5_hold.odb: $(TOP)/5_eco.odb $(TOP_STAMPS)/hold.hash
	$(TOP_OPENROAD) flow/sau_top/route_hold.tcl > $(TOP)/logs/5_hold.log 2>&1 \
	  || (tail -20 $(TOP)/logs/5_hold.log; exit 1)

hold-top: $(TOP)/5_hold.odb

# Setup by threshold swap on the routed repair stage's extraction, no wire change
$(TOP)/5_swap.odb: $(TOP)/5_hold.odb $(TOP_STAMPS)/swap.hash
	$(TOP_OPENROAD) flow/sau_top/route_swap.tcl > $(TOP)/logs/5_swap.log 2>&1 \
	  || (tail -20 $(TOP)/logs/5_swap.log; exit 1)

swap-top: $(TOP)/5_swap.odb

# Final database and GDS
# Without a routed partition GDS, sau_head stays an empty cell of its LEF size.
# The memories inside the partition have no layout in the kit.
$(TOP)/6_final.odb: $(TOP)/5_swap.odb $(TOP_STAMPS)/final.hash
	$(TOP_OPENROAD) flow/sau_top/final.tcl > $(TOP)/logs/6_final.log 2>&1 \
	  || (tail -20 $(TOP)/logs/6_final.log; exit 1)
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(TOP_STAMPS)/gds.hash
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(abspath $(TOP))/klayout.lyt --lef-files $(TOP_CELL_LEFS) $(abspath $(TOP))/sau_head.lef \
	  --reference-dir $(abspath $(TOP))
	GDS_ALLOW_EMPTY='fakeram.*$(if $(HEAD_GDS),,|sau_head)' klayout -zz -rd design_name=sau_top \
	  -rd in_def=$(TOP)/6_final.def -rd in_files="$(TOP_CELL_GDS) $(HEAD_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(abspath $(TOP))/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/6_gds.log 2>&1 || (tail -20 $(TOP)/logs/6_gds.log; exit 1)
$(TOP)/reports/6_routed.png: $(TOP)/6_final.odb $(TOP_STAMPS)/route_report.hash
	QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) flow/sau_top/route_report.tcl > $(TOP)/logs/6_report.log 2>&1 \
	  || (tail -20 $(TOP)/logs/6_report.log; exit 1)


# Bump feed points for the IR check
$(TOP)/reports/power_sources.toml: $(TOP)/6_final.odb flow/sau_top/bumps.tcl
	$(TOP_OPENROAD) flow/sau_top/bumps.tcl > $(TOP)/logs/6_bumps.log 2>&1 || (tail -20 $(TOP)/logs/6_bumps.log; exit 1)

final-top: $(TOP)/6_final.gds $(TOP)/reports/6_routed.png $(TOP)/reports/power_sources.toml

clean-top:
	rm -rf $(TOP)

# Hand-off views
# Each corner's timing model reads the partition's Liberty of the same corner.
TOP_VIEWS = $(TOP)/views
TOP_VIEW_FILES_ALL = sau_top.gds sau_top.lef sau_top.v sau_top_func.sdc sau_top_shift.sdc \
  $(foreach corner,ss ff tt,sau_top_$(corner).lib sau_top_$(corner).spef)

$(TOP_STAMPS)/views.hash: FORCE
	@flow/stamp.sh $@ flow/sau_top/views.tcl flow/sau_top/corners.tcl $(TOP_SDC) constraints/sau_top_shift.sdc

$(TOP_VIEWS)/sau_top.lef $(TOP_VIEWS)/sau_top.v $(TOP_VIEWS)/sau_top_func.sdc $(TOP_VIEWS)/sau_top_shift.sdc &: \
    $(TOP)/6_final.odb $(TOP_STAMPS)/views.hash
	mkdir -p $(TOP)/logs
	$(TOP_OPENROAD) flow/sau_top/views.tcl > $(TOP)/logs/7_views.log 2>&1 || (tail -20 $(TOP)/logs/7_views.log; exit 1)
$(TOP_VIEWS)/sau_top_%.lib $(TOP_VIEWS)/sau_top_%.spef: $(TOP)/6_final.odb $(TOP_STAMPS)/views.hash \
    $(HEAD_VIEWS)/sau_head_slow.lib $(HEAD_VIEWS)/sau_head_fast.lib $(HEAD_VIEWS)/sau_head_typical.lib
	mkdir -p $(TOP)/logs
	VIEW_CORNER=$* $(TOP_OPENROAD) flow/sau_top/views.tcl > $(TOP)/logs/7_views_$*.log 2>&1 \
	  || (tail -20 $(TOP)/logs/7_views_$*.log; exit 1)
$(TOP_VIEWS)/sau_top.gds: $(TOP)/6_final.gds
	mkdir -p $(TOP_VIEWS)
	cp $< $@

.PHONY: views-top
views-top: $(addprefix $(TOP_VIEWS)/,$(TOP_VIEW_FILES_ALL))
