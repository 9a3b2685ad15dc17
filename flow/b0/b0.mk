# Revision B0: hold and transition ECO on the routed A0 databases, included by the Makefile at the repository root

B0_HEAD = build/sau_head_b0
B0_TOP = build/sau_top_b0
B0_OPENROAD = openroad -exit -no_init -no_splash -threads 4
B0_SESSION = flow/b0/session.tcl flow/b0/changes.tcl flow/b0/eco_steps.tcl flow/b0/margins.sdc flow/slew_repair.tcl \
  flow/vt_swap.tcl
B0_HEAD_A0 = build/sau_head/6_final.odb build/sau_head/views/sau_head_slow.spef build/sau_head/views/sau_head_fast.spef
B0_TOP_A0 = build/sau_top/6_final.odb build/sau_top/6_final.spef

# Detailed routing needs 24 GB free on this shared machine. make signoff builds
# A0's top beside this, so a stage waits up to an hour for the memory, looking
# once a minute, and fails if it never comes.
B0_MEMORY = for i in $$(seq 60); do test $$(free -g | awk '/^Mem:/ {print $$7}') -ge 24 && exit 0; sleep 60; done; \
  echo "B0: less than 24 GB available for detailed routing after an hour"; exit 1

.PHONY: b0-head b0-top b0-worklist b0-retime b0-checks b0-test-checks b0-signoff

$(B0_HEAD)/stamps/eco.hash: FORCE
	@flow/stamp.sh $@ flow/b0/sau_head_eco.tcl $(B0_SESSION) flow/asap7_corners.tcl flow/asap7_settings.tcl \
	  constraints/sau_head_func.sdc constraints/sau_head_shift.sdc
$(B0_HEAD)/stamps/route.hash: FORCE
	@flow/stamp.sh $@ flow/b0/route.tcl flow/eco_route.tcl flow/b0/session.tcl
$(B0_HEAD)/stamps/fix.hash: FORCE
	@flow/stamp.sh $@ flow/b0/route_fix.tcl flow/b0/shift_legalize.tcl flow/eco_route.tcl $(B0_SESSION)
$(B0_HEAD)/stamps/swap.hash: FORCE
	@flow/stamp.sh $@ flow/b0/swap_fix.tcl $(B0_SESSION)
$(B0_HEAD)/stamps/final.hash: FORCE
	@flow/stamp.sh $@ flow/b0/final.tcl flow/b0/session.tcl
$(B0_HEAD)/stamps/views.hash: FORCE
	@flow/stamp.sh $@ flow/sau_head/views.tcl $(HEAD_BACK) constraints/sau_head_shift.sdc
$(B0_TOP)/stamps/eco.hash: FORCE
	@flow/stamp.sh $@ flow/b0/sau_top_eco.tcl $(B0_SESSION) flow/sau_top/corners.tcl flow/sau_top/settings.tcl \
	  flow/asap7_settings.tcl constraints/sau_top_func.sdc constraints/sau_top_shift.sdc
$(B0_TOP)/stamps/route.hash: FORCE
	@flow/stamp.sh $@ flow/b0/route.tcl flow/eco_route.tcl flow/b0/session.tcl
$(B0_TOP)/stamps/fix.hash: FORCE
	@flow/stamp.sh $@ flow/b0/route_fix.tcl flow/b0/shift_legalize.tcl flow/eco_route.tcl $(B0_SESSION)
$(B0_TOP)/stamps/swap.hash: FORCE
	@flow/stamp.sh $@ flow/b0/swap_fix.tcl $(B0_SESSION)
$(B0_TOP)/stamps/views.hash: FORCE
	@flow/stamp.sh $@ flow/sau_top/views.tcl flow/sau_top/corners.tcl constraints/sau_top_func.sdc \
	  constraints/sau_top_shift.sdc flow/b0/margins.sdc
$(B0_TOP)/stamps/final.hash: FORCE
	@flow/stamp.sh $@ flow/b0/final.tcl flow/b0/session.tcl
$(B0_TOP)/stamps/gds.hash: FORCE
	@flow/stamp.sh $@ flow/b0/b0.mk $(B0_HEAD)/views/sau_head.lef $(B0_HEAD)/6_final.gds

# Partition ECO, one pass a mode
$(B0_HEAD)/5_eco_shift.odb: $(B0_HEAD_A0) $(B0_HEAD)/stamps/eco.hash
	mkdir -p $(B0_HEAD)/logs $(B0_HEAD)/reports
	B0_LEVEL=head B0_MODE=func B0_DB=build/sau_head/6_final.odb $(B0_OPENROAD) flow/b0/sau_head_eco.tcl \
	  > $(B0_HEAD)/logs/5_eco_func.log 2>&1 || (tail -20 $(B0_HEAD)/logs/5_eco_func.log; exit 1)
	B0_LEVEL=head B0_MODE=shift B0_DB=$(B0_HEAD)/5_eco_func.odb $(B0_OPENROAD) flow/b0/sau_head_eco.tcl \
	  > $(B0_HEAD)/logs/5_eco_shift.log 2>&1 || (tail -20 $(B0_HEAD)/logs/5_eco_shift.log; exit 1)

# Touched nets only, then fill, netlist and parasitics
$(B0_HEAD)/5_route.odb: $(B0_HEAD)/5_eco_shift.odb $(B0_HEAD)/stamps/route.hash
	@$(B0_MEMORY)
	B0_LEVEL=head B0_DB=$(B0_HEAD)/5_eco_shift.odb $(B0_OPENROAD) flow/b0/route.tcl > $(B0_HEAD)/logs/5_route.log 2>&1 \
	  || (tail -20 $(B0_HEAD)/logs/5_route.log; exit 1)
# Last violations on B0's own extraction, at 6 threads
$(B0_HEAD)/5_fix.odb: $(B0_HEAD)/5_route.odb $(B0_HEAD)/stamps/fix.hash
	@$(B0_MEMORY)
	B0_LEVEL=head B0_THREADS=6 $(B0_OPENROAD) flow/b0/route_fix.tcl > $(B0_HEAD)/logs/5_fix.log 2>&1 \
	  || (tail -20 $(B0_HEAD)/logs/5_fix.log; exit 1)
# Pins that the last route left over the limit: threshold swap of their drivers, no wire change
$(B0_HEAD)/5_swap.odb: $(B0_HEAD)/5_fix.odb $(B0_HEAD)/stamps/swap.hash
	B0_LEVEL=head $(B0_OPENROAD) flow/b0/swap_fix.tcl > $(B0_HEAD)/logs/5_swap.log 2>&1 \
	  || (tail -20 $(B0_HEAD)/logs/5_swap.log; exit 1)
$(B0_HEAD)/6_final.odb: $(B0_HEAD)/5_swap.odb $(B0_HEAD)/stamps/final.hash
	B0_LEVEL=head B0_ROUTED=5_swap $(B0_OPENROAD) flow/b0/final.tcl > $(B0_HEAD)/logs/6_final.log 2>&1 \
	  || (tail -20 $(B0_HEAD)/logs/6_final.log; exit 1)

# GDS, as for A0
$(B0_HEAD)/6_final.gds: $(B0_HEAD)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(B0_HEAD)/klayout.lyt --lef-files $(HEAD_LEFS) --reference-dir $(B0_HEAD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=sau_head -rd in_def=$(B0_HEAD)/6_final.def \
	  -rd in_files="$(HEAD_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(B0_HEAD)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(B0_HEAD)/logs/6_gds.log 2>&1

# The partition's hand-off abstract
# The top is laid out around A0's abstract, and B0 keeps outline, pins and the
# top's layout. B0's own abstract came out with its obstructions 12 nm short of
# A0's on the right edge (93.539 against 93.551 um), and the top's sign-off
# failed on the difference (macros: lef/sau_head). A0's abstract is the B0
# partition's view if B0's own has the same size and pins and obstructions
# within A0's; else the rule fails. The views session below runs A0's views
# script, which writes B0's own abstract to sau_head.lef too: in a make signoff
# from a clean checkout it ran after the copy and left B0's own abstract as the
# hand-off view. So that session removes the file it wrote, this rule waits for
# it, and a stamp of the check's script redoes the copy where a build holds
# the wrong one.
$(B0_HEAD)/stamps/abstract.hash: FORCE
	@flow/stamp.sh $@ flow/b0/abstract_check.py
$(B0_HEAD)/views/sau_head.lef: $(B0_HEAD)/6_final.odb build/sau_head/views/sau_head.lef $(B0_HEAD)/stamps/abstract.hash \
  $(B0_HEAD)/views/sau_head_func.sdc
	python3 flow/b0/abstract_check.py $(B0_HEAD)/views/sau_head_own.lef build/sau_head/views/sau_head.lef $@

# Timing views from A0's script, pointed at the B0 database
$(B0_HEAD)/views/sau_head_%.lib: $(B0_HEAD)/6_final.odb $(B0_HEAD)/stamps/views.hash
	VIEW_CORNER=$* VIEW_ODB=$(B0_HEAD)/6_final.odb VIEW_DIR=$(B0_HEAD)/views \
	  VIEW_FUNC_SDC="constraints/sau_head_func.sdc flow/b0/margins.sdc" \
	  VIEW_SHIFT_SDC="constraints/sau_head_shift.sdc flow/b0/margins.sdc" \
	  $(B0_OPENROAD) flow/sau_head/views.tcl > $(B0_HEAD)/logs/7_views_$*.log 2>&1 \
	  || (tail -20 $(B0_HEAD)/logs/7_views_$*.log; exit 1)

# Netlist, abstract and constraints by mode, the session without a corner
$(B0_HEAD)/views/sau_head_func.sdc: $(B0_HEAD)/6_final.odb $(B0_HEAD)/stamps/views.hash
	VIEW_ODB=$(B0_HEAD)/6_final.odb VIEW_DIR=$(B0_HEAD)/views \
	  VIEW_FUNC_SDC="constraints/sau_head_func.sdc flow/b0/margins.sdc" \
	  VIEW_SHIFT_SDC="constraints/sau_head_shift.sdc flow/b0/margins.sdc" \
	  $(B0_OPENROAD) flow/sau_head/views.tcl > $(B0_HEAD)/logs/7_views.log 2>&1 \
	  || (tail -20 $(B0_HEAD)/logs/7_views.log; exit 1)
	rm -f $(B0_HEAD)/views/sau_head.lef

# Routed pictures, as for A0
$(B0_HEAD)/reports/6_final.png: $(B0_HEAD)/6_final.gds flow/route_image.py
	klayout -zz -rd gds=$(B0_HEAD)/6_final.gds -rd image=$@ -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -r flow/route_image.py
$(B0_TOP)/reports/6_final.png: $(B0_TOP)/6_final.gds flow/route_image.py
	klayout -zz -rd gds=$(B0_TOP)/6_final.gds -rd image=$@ -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -r flow/route_image.py

b0-head: $(B0_HEAD)/reports/6_final.png $(B0_HEAD)/6_final.gds $(B0_HEAD)/views/sau_head.lef $(B0_HEAD)/views/sau_head_func.sdc $(B0_HEAD)/views/sau_head_slow.lib $(B0_HEAD)/views/sau_head_fast.lib \
  $(B0_HEAD)/views/sau_head_typical.lib

# The top times the B0 partition through its views, renamed by corner as for A0
$(B0_TOP)/sau_head_ss.lib: $(B0_HEAD)/views/sau_head_slow.lib
	mkdir -p $(B0_TOP)/logs $(B0_TOP)/reports
	sed -E '0,/^\s*library\s*\(/ s/^(\s*library\s*\()[^)]*/\1sau_head_ss/' $< > $@
$(B0_TOP)/sau_head_ff.lib: $(B0_HEAD)/views/sau_head_fast.lib
	mkdir -p $(B0_TOP)/logs $(B0_TOP)/reports
	sed -E '0,/^\s*library\s*\(/ s/^(\s*library\s*\()[^)]*/\1sau_head_ff/' $< > $@

# Top ECO, one pass a mode
$(B0_TOP)/5_eco_shift.odb: $(B0_TOP_A0) $(B0_TOP)/sau_head_ss.lib $(B0_TOP)/sau_head_ff.lib $(B0_TOP)/stamps/eco.hash
	B0_LEVEL=top B0_MODE=func B0_DB=build/sau_top/6_final.odb B0_HEAD_VIEWS=$(B0_TOP) \
	  $(B0_OPENROAD) flow/b0/sau_top_eco.tcl > $(B0_TOP)/logs/5_eco_func.log 2>&1 \
	  || (tail -20 $(B0_TOP)/logs/5_eco_func.log; exit 1)
	B0_LEVEL=top B0_MODE=shift B0_DB=$(B0_TOP)/5_eco_func.odb B0_HEAD_VIEWS=$(B0_TOP) \
	  $(B0_OPENROAD) flow/b0/sau_top_eco.tcl > $(B0_TOP)/logs/5_eco_shift.log 2>&1 \
	  || (tail -20 $(B0_TOP)/logs/5_eco_shift.log; exit 1)
$(B0_TOP)/5_route.odb: $(B0_TOP)/5_eco_shift.odb $(B0_TOP)/stamps/route.hash
	@$(B0_MEMORY)
	B0_LEVEL=top B0_DB=$(B0_TOP)/5_eco_shift.odb B0_HEAD_VIEWS=$(B0_TOP) B0_THREADS=6 $(B0_OPENROAD) flow/b0/route.tcl \
	  > $(B0_TOP)/logs/5_route.log 2>&1 || (tail -20 $(B0_TOP)/logs/5_route.log; exit 1)
# Last violations on B0's own extraction, as in the partition, at 6 threads
$(B0_TOP)/5_fix.odb: $(B0_TOP)/5_route.odb $(B0_TOP)/stamps/fix.hash
	@$(B0_MEMORY)
	B0_LEVEL=top B0_HEAD_VIEWS=$(B0_TOP) B0_THREADS=6 $(B0_OPENROAD) flow/b0/route_fix.tcl > $(B0_TOP)/logs/5_fix.log 2>&1 \
	  || (tail -20 $(B0_TOP)/logs/5_fix.log; exit 1)
$(B0_TOP)/5_swap.odb: $(B0_TOP)/5_fix.odb $(B0_TOP)/stamps/swap.hash
	B0_LEVEL=top B0_HEAD_VIEWS=$(B0_TOP) $(B0_OPENROAD) flow/b0/swap_fix.tcl > $(B0_TOP)/logs/5_swap.log 2>&1 \
	  || (tail -20 $(B0_TOP)/logs/5_swap.log; exit 1)
$(B0_TOP)/6_final.odb: $(B0_TOP)/5_swap.odb $(B0_TOP)/stamps/final.hash
	B0_LEVEL=top B0_ROUTED=5_swap B0_HEAD_VIEWS=$(B0_TOP) $(B0_OPENROAD) flow/b0/final.tcl > $(B0_TOP)/logs/6_final.log 2>&1 \
	  || (tail -20 $(B0_TOP)/logs/6_final.log; exit 1)

# Merged GDS with the B0 partition
$(B0_TOP)/6_final.gds: $(B0_TOP)/6_final.odb $(B0_HEAD)/6_final.gds $(B0_HEAD)/views/sau_head.lef $(B0_TOP)/stamps/gds.hash
	cp $(B0_HEAD)/views/sau_head.lef $(B0_TOP)/sau_head.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(abspath $(B0_TOP))/klayout.lyt --lef-files $(TOP_CELL_LEFS) $(abspath $(B0_TOP))/sau_head.lef \
	  --reference-dir $(abspath $(B0_TOP))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=sau_top \
	  -rd in_def=$(B0_TOP)/6_final.def -rd in_files="$(TOP_CELL_GDS) $(B0_HEAD)/6_final.gds" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(abspath $(B0_TOP))/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(B0_TOP)/logs/6_gds.log 2>&1 || (tail -20 $(B0_TOP)/logs/6_gds.log; exit 1)

# Hand-off views from A0's script, on the B0 database and the B0 partition's views
B0_TOP_VIEW_ENV = VIEW_ODB=$(B0_TOP)/6_final.odb VIEW_DIR=$(B0_TOP)/views VIEW_HEAD_DIR=$(B0_HEAD)/views \
  VIEW_FUNC_SDC="constraints/sau_top_func.sdc flow/b0/margins.sdc" \
  VIEW_SHIFT_SDC="constraints/sau_top_shift.sdc flow/b0/margins.sdc"
$(B0_TOP)/views/sau_top.lef $(B0_TOP)/views/sau_top_func.sdc $(B0_TOP)/views/sau_top_shift.sdc &: \
    $(B0_TOP)/6_final.odb $(B0_TOP)/stamps/views.hash
	$(B0_TOP_VIEW_ENV) $(B0_OPENROAD) flow/sau_top/views.tcl > $(B0_TOP)/logs/7_views.log 2>&1 \
	  || (tail -20 $(B0_TOP)/logs/7_views.log; exit 1)
$(B0_TOP)/views/sau_top_%.lib: $(B0_TOP)/6_final.odb $(B0_TOP)/stamps/views.hash \
    $(B0_HEAD)/views/sau_head_slow.lib $(B0_HEAD)/views/sau_head_fast.lib $(B0_HEAD)/views/sau_head_typical.lib
	VIEW_CORNER=$* $(B0_TOP_VIEW_ENV) $(B0_OPENROAD) flow/sau_top/views.tcl > $(B0_TOP)/logs/7_views_$*.log 2>&1 \
	  || (tail -20 $(B0_TOP)/logs/7_views_$*.log; exit 1)
$(B0_TOP)/views/sau_top.gds: $(B0_TOP)/6_final.gds
	cp $< $@

b0-top: $(B0_TOP)/reports/6_final.png $(B0_TOP)/6_final.gds $(addprefix $(B0_TOP)/views/,sau_top.gds sau_top.lef sau_top_func.sdc sau_top_shift.sdc \
  sau_top_ss.lib sau_top_ff.lib sau_top_tt.lib)

# Work list on the routed A0 databases: hold endpoints at 10 ps, pins over 110 ps, instances, room at the top-k array
b0-worklist: $(B0_HEAD_A0) $(B0_TOP_A0)
	mkdir -p build/b0_worklist
	for mode in func shift; do \
	  B0_LEVEL=head B0_MODE=$$mode B0_DB=build/sau_head/6_final.odb B0_SPEF=build/sau_head/views/sau_head_%s.spef \
	    $(B0_OPENROAD) flow/b0/worklist.tcl > build/b0_worklist/head_$$mode.log 2>&1 || exit 1; \
	  B0_LEVEL=top B0_MODE=$$mode B0_DB=build/sau_top/6_final.odb B0_SPEF=build/sau_top/6_final.spef \
	    B0_HEAD_VIEWS=build/sau_top \
	    $(B0_OPENROAD) flow/b0/worklist.tcl > build/b0_worklist/top_$$mode.log 2>&1 || exit 1; \
	done
	grep -h '^worklist' build/b0_worklist/*.log | sort -u

# The same report on the B0 databases and their own parasitics, after the ECO
b0-retime: $(B0_HEAD)/6_final.odb $(B0_TOP)/6_final.odb $(B0_TOP)/sau_head_ss.lib $(B0_TOP)/sau_head_ff.lib
	for mode in func shift; do \
	  B0_LEVEL=head B0_MODE=$$mode B0_DB=$(B0_HEAD)/6_final.odb B0_SPEF=$(B0_HEAD)/views/sau_head_%s.spef \
	    $(B0_OPENROAD) flow/b0/worklist.tcl > $(B0_HEAD)/reports/retime_$$mode.log 2>&1 || exit 1; \
	  B0_LEVEL=top B0_MODE=$$mode B0_DB=$(B0_TOP)/6_final.odb B0_SPEF=$(B0_TOP)/views/sau_top_slow.spef \
	    B0_HEAD_VIEWS=$(B0_TOP) $(B0_OPENROAD) flow/b0/worklist.tcl > $(B0_TOP)/reports/retime_$$mode.log 2>&1 || exit 1; \
	done
	grep -h '^worklist' $(B0_HEAD)/reports/retime_*.log $(B0_TOP)/reports/retime_*.log | sort -u

# The project's own B0 checks: added or moved instances, fixed macros, tree and pins, hold-buffer share
B0_CHECK = openroad -exit -no_init -no_splash -threads 1
b0-checks: $(B0_HEAD)/6_final.odb $(B0_TOP)/6_final.odb
	mkdir -p build/b0_checks
	status=0; \
	for level in head top; do \
	  for check in changes fixed; do \
	    B0_LABEL=sau_$$level B0_A0_DB=build/sau_$$level/6_final.odb B0_DB=build/sau_$${level}_b0/6_final.odb \
	      $(B0_CHECK) flow/b0/check_$$check.tcl > build/b0_checks/$${check}_$$level.log 2>&1 || status=1; \
	    grep "^b0_$$check" build/b0_checks/$${check}_$$level.log; \
	  done; \
	done; \
	MEASURE_DB=$(B0_HEAD)/6_final.odb $(B0_CHECK) flow/measure/hold_buffer_share.tcl || status=1; \
	exit $$status

# Each check must fail once on a bad input
B0_TESTS = build/b0_tests
b0-test-checks: $(B0_HEAD)/6_final.odb
	mkdir -p $(B0_TESTS)
	TEST_DB=$(B0_HEAD)/6_final.odb TEST_OUT=$(B0_TESTS)/moved_cells.odb $(B0_CHECK) tests/b0/moved_cells.tcl \
	  > $(B0_TESTS)/moved_cells.log 2>&1
	if B0_LABEL=sau_head B0_A0_DB=build/sau_head/6_final.odb B0_DB=$(B0_TESTS)/moved_cells.odb \
	  $(B0_CHECK) flow/b0/check_changes.tcl >> $(B0_TESTS)/moved_cells.log 2>&1; then \
	  echo "check_changes passed 3% of cells moved"; exit 1; fi
	grep "^b0_changes sau_head FAIL" $(B0_TESTS)/moved_cells.log
	TEST_DB=$(B0_HEAD)/6_final.odb TEST_OUT=$(B0_TESTS)/moved_fixed.odb $(B0_CHECK) tests/b0/moved_fixed.tcl \
	  > $(B0_TESTS)/moved_fixed.log 2>&1
	if B0_LABEL=sau_head B0_A0_DB=build/sau_head/6_final.odb B0_DB=$(B0_TESTS)/moved_fixed.odb \
	  $(B0_CHECK) flow/b0/check_fixed.tcl >> $(B0_TESTS)/moved_fixed.log 2>&1; then \
	  echo "check_fixed passed a moved macro, clock buffer and pin"; exit 1; fi
	grep "^b0_fixed macro .* changed" $(B0_TESTS)/moved_fixed.log
	grep "^b0_fixed clock .* changed" $(B0_TESTS)/moved_fixed.log
	grep "^b0_fixed pin score_valid changed" $(B0_TESTS)/moved_fixed.log
	TEST_DB=$(B0_HEAD)/6_final.odb TEST_OUT=$(B0_TESTS)/hold_cells.odb $(B0_CHECK) tests/b0/hold_cells.tcl \
	  > $(B0_TESTS)/hold_cells.log 2>&1
	if MEASURE_DB=$(B0_TESTS)/hold_cells.odb $(B0_CHECK) flow/measure/hold_buffer_share.tcl >> $(B0_TESTS)/hold_cells.log 2>&1; then \
	  echo "hold_buffer_share passed 9% of delay cells"; exit 1; fi
	grep "^hold_buffer_share_sau_head .* FAIL" $(B0_TESTS)/hold_cells.log
	sed -E '0,/^\s*RECT / s/^(\s*RECT\s+\S+\s+\S+\s+)\S+/\1 0.5/' $(B0_HEAD)/views/sau_head_own.lef > $(B0_TESTS)/pin_moved.lef
	if python3 flow/b0/abstract_check.py $(B0_TESTS)/pin_moved.lef build/sau_head/views/sau_head.lef $(B0_TESTS)/out.lef \
	  > $(B0_TESTS)/abstract_pin.log 2>&1; then echo "abstract_check passed a changed pin"; exit 1; fi
	grep "^b0_abstract FAIL" $(B0_TESTS)/abstract_pin.log
	sed -E '/^  OBS/,/^  END/ s/RECT\s+0 0 \S+ /RECT  0 0 93.88 /' $(B0_HEAD)/views/sau_head_own.lef > $(B0_TESTS)/obs_wide.lef
	if python3 flow/b0/abstract_check.py $(B0_TESTS)/obs_wide.lef build/sau_head/views/sau_head.lef $(B0_TESTS)/out.lef \
	  > $(B0_TESTS)/abstract_obs.log 2>&1; then echo "abstract_check passed a wider obstruction"; exit 1; fi
	grep "^b0_abstract FAIL" $(B0_TESTS)/abstract_obs.log
	if B0_LEVEL=head B0_MODE=func B0_DB=build/sau_head/6_final.odb TEST_OUT=$(B0_TESTS)/clock_guard \
	  $(B0_OPENROAD) tests/b0/clock_guard.tcl > $(B0_TESTS)/clock_guard.log 2>&1; then \
	  echo "the ECO's clock-tree guard passed a sized clock buffer"; exit 1; fi
	grep "clock-tree cells or clock nets of sau_head changed" $(B0_TESTS)/clock_guard.log
	test ! -f $(B0_TESTS)/clock_guard/5_eco_func.odb

# Sign-off of both B0 levels, the partition first, since the top's levels check reads its run
b0-signoff:
	$(MAKE) b0-head
	$(MAKE) b0-top
	status=0; \
	signoff run signoff/sau_head_b0.toml -j 8 --record || status=1; \
	signoff run signoff/sau_top_b0.toml -j 8 --record || status=1; \
	$(MAKE) -k b0-checks b0-test-checks b0-project-checks || status=1; \
	exit $$status
