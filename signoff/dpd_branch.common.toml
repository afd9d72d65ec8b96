# The partition's files, modes, macros, clocks, port budgets and scan, for every configuration.
[files]
synth = "build/flow/dpd_branch/synth/synth.v"
def = "build/flow/dpd_branch/final/final.def"
gds = "build/flow/dpd_branch/final/dpd_branch.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpd_branch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_branch.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The bench is the top's, so the top's memories need their models here too.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

# FORWARDED DAC CLOCK
[[timing.clock]]
name = ["tx_fclk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.010]

# PORT BUDGETS
# Every partition port is registered at both ends. The top's transport, configuration and
# capture registers leave 400 ps of each cycle to the partition's side.
[[timing.port]]
name = ["in_*", "cfg_*", "out_enable", "rst_n", "peaking", "scan_en"]
modes = ["func"]
input_ns = [0.020, 0.400]

[[timing.port]]
name = ["tap_*", "scan_out*", "tx_fclk"]
modes = ["func"]
output_ns = [0.0, 0.400]

# Scan inputs hold still in this mode; the chain's first flop falls half a cycle and the
# partition's width from the pin, so the top keeps most of the budget.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.050]

# The partition's share of the DAC pin window: +-10 ps beside the 10 ps uncertainty.
[[timing.port]]
name = ["dac*"]
modes = ["func"]
output_ns = [0.020, -0.020]
against = "pin"
both_edges = true

# SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# EVERY PORT
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after global placement"

