include = ["signoff/kiewa_trg.limits.toml", "signoff/kiewa_trg.bumps.toml"]
related_clocks = [["core_clk", "axi_clk"]]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# MACROS
# The kit's model ORs each write into the word, so simulation takes our own plain-write models.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
reason = "scan_out is read only while shifting, when tck clocks the last flop of every chain, so the other clocks' paths to it carry nothing"

[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.mbist_start_request*", "u_jtag_tap.mbist_select*"]
reason = "MBIST start request and select, from the TAP into the core through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_controller.done*"]
reason = "MBIST done, from the core into the TAP through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["*bist_fail*"]
reason = "the MBIST fail bits are held from 32 core cycles before done rises until the next run, and the TAP captures them only once it has seen done"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_aresetn"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP asynchronously and is released while tck is stopped, as IEEE 1149.1 allows"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_awprot*", "axi_arprot*", "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the AXI protection bits are accepted and ignored, and registers are whole words, so the two low address bits are never read"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain, open while the clock of the flop before them is low"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, and functional use holds scan_en and test_mode at 0"

[power]
mode = "func"
workload = "test=workload"
from_ns = "classify_start_ns"
to_ns = "classify_end_ns"
