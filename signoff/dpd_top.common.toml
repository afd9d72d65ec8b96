# The top's files, modes, macros, clocks, port budgets, crossings and scan, for every configuration.
[timing]
depth_derates = "the partitions' timing models carry the partition's own 5% OCV in every arc, so the top derates them by 1.0"

# The routed partition's views; the early check before routing takes the placed ones.
[vars]
branch_views = "build/flow/dpd_branch/final_views"

[files]
synth = "build/flow/dpd_top/synth/synth.v"
def = "build/flow/dpd_top/final/final.def"
gds = "build/flow/dpd_top/final/dpd_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The partition's abstract, its timing models (one corner a model) and its GDS.
[[macro]]
name = "dpd_branch"
lef = "$branch_views/dpd_branch.lef"
lib = { slow = "$branch_views/dpd_branch_SS.lib", typical = "$branch_views/dpd_branch_TT.lib", fast = "$branch_views/dpd_branch_FF.lib" }
gds = "build/flow/dpd_branch/final/dpd_branch.gds"
report = "build/signoff-runs/dpd_branch/report.json"

# SCAN PORTS IN FUNC MODE
# The chains hold still in func mode and reach the partitions and the east strip across the die,
# so the outside keeps 50 ps of each cycle on the scan ports there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.050]
output_ns = [0.0, 0.050]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan; the chains and the partitions' chains are stitched by place after global placement"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset pin, asserted at any time; released through the core, fb_clk0 and fb_clk1 reset synchronisers"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.held", "u_ahb.hreadyout"]
modes = ["func"]
reason = "hresetn keeps an address phase held in the hclk cycles before its synchroniser releases the slave (interface description, AHB-Lite slave); the two flops read it only ANDed with the held flag, which is low at the edge where hresetn rises, so that edge sees the same next state either way; at assertion the reset holds them for cycles"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "AHB reset pin, asserted at any time; released through the hclk reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "in shift mode scan_mode hands both resets to the tester past their synchronisers"

# OBSERVATION FIFOS (fb_clk0, fb_clk1 to core_clk)
[[crossing]]
scheme = "synchroniser"
from = ["u_receiver*.u_writer.write_gray*"]
reason = "Gray-coded write pointer; one bit changes per write, each bit through its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_receiver*.u_writer.running*"]
reason = "writer running flag, a level held for many cycles"

[[crossing]]
scheme = "qualified"
from = ["u_receiver*.u_writer.entry_data*", "u_receiver*.u_writer.entry_valid*"]
reason = "FIFO entries, read only once the synchronised write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.receiver_reset*"]
reason = "soft reset bit of each receiver, a control register level, into fb_clk"

# AHB BRIDGE (hclk and core_clk)
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request$*"]
reason = "request level of the request/acknowledge bridge into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write*", "u_ahb.request_address*", "u_ahb.request_data*"]
reason = "request fields, held still by hclk while its request is pending and read by core_clk after the synchronised request"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.acknowledge*"]
reason = "acknowledge level of the bridge into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_control.response_data*", "u_control.response_error*"]
reason = "response fields, loaded before the acknowledge changes and read by hclk after the synchronised acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second_stage*"]
reason = "core reset state into hclk, so that an access in core reset ends with ERROR"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.irq_level*"]
reason = "interrupt level into hclk"

# AHB INPUTS THE SLAVE DOES NOT READ
[[allow]]
what = "unread_input"
names = ["haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]",
    "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]",
    "hburst", "hprot", "htrans[0]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave decodes haddr[17:0], ignores hburst and hprot and takes SEQ as NONSEQ (interface description, AHB-Lite slave); no register holds write data above bit 26"
