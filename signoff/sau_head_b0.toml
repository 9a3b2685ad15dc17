# sau_head, revision B0: hold and transition ECO on the routed A0 partition
include = "signoff/sau_head_b0.limits.toml"
design = "designs/sau_head.json"

# equiv proves B0 against A0's final netlist
[files]
synth = "build/sau_head/views/sau_head.v"
odb = "build/sau_head_b0/6_final.odb"
gds = "build/sau_head_b0/6_final.gds"

# B0 may only size cells, add buffers and swap like pins on the routed A0 layout
[frozen]
start = "build/sau_head/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

[[mode]]
name = "func"
sdc = ["constraints/sau_head_func.sdc", "flow/b0/margins.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sau_head_shift.sdc", "flow/b0/margins.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

# scan flops and chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by location after global placement"

# port budgets, derived in the specification, section Timing budgets
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

# the top's port registers drive and load the partition's pins like the unit's own ports
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "constant_output"
names = ["out_weight[14]", "out_weight[15]", "out_scale[31]"]
reason = "a weight is E(x) of an x at most 0, so at most 1.0 (BF16 0x3F80), and out_scale is zero or positive, so the sign bits and the weight's top exponent bit are always 0; synthesis folds them to ties (specification, Weights and correction, Outputs of the softmax)"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer or test bypass of its own; test_mode is on its fixed port list for the top's wiring"
