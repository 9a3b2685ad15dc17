# The project's own checks beside signoff, included by the Makefile at the repository root

.PHONY: reset-xcheck scan-shift measure

reset-xcheck:
	tests/reset_xcheck/run.sh

scan-shift:
	tests/scan_shift/run.sh

# SLVT share, hold-buffer share and top channel widths on the furthest databases
measure:
	openroad -exit -no_init -no_splash flow/measure/slvt_share.tcl
	openroad -exit -no_init -no_splash flow/measure/hold_buffer_share.tcl
	openroad -exit -no_init -no_splash flow/measure/top_channel_width.tcl

# Flat timing across the partitions, every corner and mode
.PHONY: flat-timing ir-sum
flat-timing:
	flow/flat/run.sh

# Partition and top static drop added per net, from each level's signoff ir folder
HEAD_IR ?= build/signoff/sau_head/ir
TOP_IR ?= build/signoff/sau_top/ir
ir-sum:
	python3 flow/flat/ir_sum.py --head $(HEAD_IR) --top $(TOP_IR)

# Scan shift simulation through every chain of the top, its partitions included
.PHONY: scan-shift-top
scan-shift-top:
	tests/scan_shift_top/run.sh

# Nets that the flow's timer leaves without a transition, on each level's final database
.PHONY: untimed-nets
untimed-nets:
	LEVEL=sau_head openroad -exit -no_init -no_splash flow/untimed_nets.tcl
	LEVEL=sau_top TOP_SDC=constraints/sau_top_func.sdc openroad -exit -no_init -no_splash flow/untimed_nets.tcl

# Timing at the partition's macro input pins in the func mode at SS and FF, from
# its hand-off views (a report: the sign-off's slack check is the pass or fail);
# BANK_SDC="..." times the same views with other constraint files
.PHONY: bank-pins
bank-pins:
	BANK_CORNER=SS sta -no_init -no_splash -exit flow/measure/head_bank_pins.tcl
	BANK_CORNER=FF sta -no_init -no_splash -exit flow/measure/head_bank_pins.tcl

# The macro pin report must stop when no macro pin has a check (constraints
# without a clock), and the flat timing table must fail a report that lacks the
# macro pin section (func SS's report, the section cut out)
.PHONY: test-bank-pins test-flat-summary test-route-markers
test-bank-pins:
	mkdir -p build/tests
	if BANK_CORNER=SS BANK_SDC=tests/cases/bank_pins_no_clock.sdc BANK_OUT=build/tests/bank_pins_no_clock.rpt \
	  sta -no_init -no_splash -exit flow/measure/head_bank_pins.tcl > build/tests/bank_pins_no_clock.log 2>&1; then \
	  echo "bank pin report passed constraints without a clock"; exit 1; fi
	grep "no macro input pin has a setup check" build/tests/bank_pins_no_clock.log
test-flat-summary:
	rm -rf build/tests/flat_no_macro && mkdir -p build/tests/flat_no_macro
	cp build/flat/*.rpt build/flat/*.status build/flat/*.log build/tests/flat_no_macro/
	sed -i '/^== Macro input pins ==$$/,/^== Worst setup path into a macro input pin ==$$/{/^== Worst setup path/!d}' \
	  build/tests/flat_no_macro/func_SS.rpt
	if FLAT_OUT=build/tests/flat_no_macro flow/flat/summary.sh > build/tests/flat_no_macro.log 2>&1; then \
	  echo "flat timing table passed a report without the macro pin section"; exit 1; fi
	grep "^func_SS .*FAIL: no section 'Macro input pins'" build/tests/flat_no_macro.log

# The last-violation stage's marker guard must stop on a report with markers
# and on a missing report, and pass an empty one
test-route-markers:
	mkdir -p build/tests
	if tclsh flow/route_markers.tcl tests/cases/route_markers_two.rpt > build/tests/route_markers_two.log 2>&1; then \
	  echo "marker guard passed a report with two markers"; exit 1; fi
	grep "2 routing markers left" build/tests/route_markers_two.log
	if tclsh flow/route_markers.tcl build/tests/no_such_report.rpt > build/tests/route_markers_missing.log 2>&1; then \
	  echo "marker guard passed a missing report"; exit 1; fi
	grep "routing report build/tests/no_such_report.rpt missing" build/tests/route_markers_missing.log
	: > build/tests/route_markers_empty.rpt
	tclsh flow/route_markers.tcl build/tests/route_markers_empty.rpt
