# Bad input for the ECO's clock-tree guard: a clock-net test that finds no
# clock net, and 80 fF more on one leaf net, so that the transition repair
# sizes the leaf's clock buffer
#
# TEST_OUT is the ECO's output folder. The stage must stop with the guard's
# error and write only the rejected database.

set design sau_head
set mode func
set a0_path build/sau_head/6_final.odb
set spef build/sau_head/views/sau_head_%s.spef
set out $::env(TEST_OUT)
source flow/b0/session.tcl
source flow/b0/changes.tcl
proc is_clock_net {net} {
  return 0
}
set_load 80 [get_nets clknet_leaf_85_clk_regs]
source flow/b0/eco_steps.tcl
