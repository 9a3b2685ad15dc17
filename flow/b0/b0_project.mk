# Revision B0: the project's own checks on the B0 netlists and databases, included after flow/b0/b0.mk

# Inputs
# Each can be set on make's command line, for example to time the B0 partition
# under another top netlist while the B0 top is being built.
B0_TOP_NETLIST = $(B0_TOP)/views/sau_top.v
B0_TOP_SPEF = $(B0_TOP)/views/sau_top_%s.spef
B0_TOP_DB = $(B0_TOP)/6_final.odb
B0_TOP_IR = build/signoff/sau_top_b0/ir
B0_HEAD_NETLIST = $(B0_HEAD)/views/sau_head.v
B0_HEAD_SPEF = $(B0_HEAD)/views/sau_head_%s.spef
B0_HEAD_DB = $(B0_HEAD)/6_final.odb
B0_HEAD_IR = build/signoff/sau_head_b0/ir
B0_PROJECT = build/b0_project

.PHONY: flat-timing-b0 ir-sum-b0 scan-shift-b0 scan-shift-top-b0 reset-xcheck-b0 measure-b0 b0-project-checks

# Flat timing at every corner and mode, B0's margins read after each mode's constraints
# A %s in a SPEF name is the view (slow, fast, typical), in a constraint file's name the mode.
B0_FLAT_JOBS = 1
B0_FLAT_THREADS = 2
flat-timing-b0:
	FLAT_OUT=$(B0_PROJECT)/flat FLAT_JOBS=$(B0_FLAT_JOBS) FLAT_THREADS=$(B0_FLAT_THREADS) \
	  TOP_NETLIST=$(B0_TOP_NETLIST) TOP_SPEF=$(B0_TOP_SPEF) HEAD_NETLIST=$(B0_HEAD_NETLIST) HEAD_SPEF=$(B0_HEAD_SPEF) \
	  FLAT_SDC="constraints/sau_top_%s.sdc flow/b0/margins.sdc" flow/flat/run.sh

# Partition and top static drop added per net, against B0's own limits files
ir-sum-b0:
	mkdir -p $(B0_PROJECT)/ir_sum
	status=0; \
	python3 flow/flat/ir_sum.py --head $(B0_HEAD_IR) --top $(B0_TOP_IR) \
	  --head-limits signoff/sau_head_b0.limits.toml --top-limits signoff/sau_top_b0.limits.toml \
	  > $(B0_PROJECT)/ir_sum/ir_sum.log 2>&1 || status=1; \
	cat $(B0_PROJECT)/ir_sum/ir_sum.log; \
	exit $$status

# Scan shift through every chain of the partition netlist, then of the top with its partitions
scan-shift-b0:
	NETLIST=$(B0_HEAD_NETLIST) SCAN_OUT=$(B0_PROJECT)/scan_shift tests/scan_shift/run.sh

scan-shift-top-b0:
	TOP_NETLIST=$(B0_TOP_NETLIST) HEAD_NETLIST=$(B0_HEAD_NETLIST) SCAN_OUT=$(B0_PROJECT)/scan_shift_top \
	  tests/scan_shift_top/run.sh

# Four-state reset simulation of the top and partition netlists
reset-xcheck-b0:
	TOP_NETLIST=$(B0_TOP_NETLIST) HEAD_NETLIST=$(B0_HEAD_NETLIST) XCHECK_OUT=$(B0_PROJECT)/reset_xcheck \
	  tests/reset_xcheck/run_netlist.sh

# SLVT share of each level and hold-buffer share of the partition
B0_MEASURE = openroad -exit -no_init -no_splash -threads 1
measure-b0:
	mkdir -p $(B0_PROJECT)/measure
	status=0; \
	MEASURE_DB=$(B0_HEAD_DB) $(B0_MEASURE) flow/measure/slvt_share.tcl > $(B0_PROJECT)/measure/slvt_head.log 2>&1 \
	  || status=1; \
	MEASURE_DB=$(B0_TOP_DB) $(B0_MEASURE) flow/measure/slvt_share.tcl > $(B0_PROJECT)/measure/slvt_top.log 2>&1 \
	  || status=1; \
	MEASURE_DB=$(B0_HEAD_DB) $(B0_MEASURE) flow/measure/hold_buffer_share.tcl > $(B0_PROJECT)/measure/hold_head.log 2>&1 \
	  || status=1; \
	cat $(B0_PROJECT)/measure/slvt_head.log $(B0_PROJECT)/measure/slvt_top.log $(B0_PROJECT)/measure/hold_head.log; \
	exit $$status

# Every check runs, one at a time, and the target fails if any failed
b0-project-checks:
	$(MAKE) -k -j1 measure-b0 ir-sum-b0 scan-shift-b0 scan-shift-top-b0 reset-xcheck-b0 flat-timing-b0
