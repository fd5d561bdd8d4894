include = ["signoff/denim_sci.limits.toml", "signoff/denim_sci.sources.toml"]
design = "design.json"

[files]
synth = "build/denim_sci/synth/synth.v"
odb = "build/denim_sci/final/final.odb"
gds = "build/denim_sci/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Every port, in both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan ports in functional mode, where nothing uses them
[[timing.port]]
name = ["scan_in*", "scan_en", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# Every port from the tester in shift mode
[[timing.port]]
name = ["ibc_*", "src_*", "ref_*", "rec_*", "lvl_*", "cdf_*", "ring_in_*", "ring_out_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan is built in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted in the layout, and scan_en is 0 in functional mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from ring_clk to clk"

[[allow]]
what = "unread_input"
names = ["ibc_cand_data[2]", "ibc_cand_data[3]", "ibc_cand_data[4]", "ibc_cand_data[5]", "ibc_cand_data[6]", "ibc_cand_data[7]"]
reason = "the candidate beat's plane field is not read, since the block counts planes itself, and bits 7 to 4 are reserved"

[[allow]]
what = "constant_output"
names = ["lvl_data[54]", "lvl_data[55]", "lvl_data[56]", "lvl_data[57]", "lvl_data[58]", "lvl_data[59]", "lvl_data[60]", "lvl_data[61]", "lvl_data[62]", "lvl_data[63]"]
reason = "bits 63 to 54 of the level beat are reserved and driven 0"

# Core levels into the ring domain
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q*", "u_regs.reload_q*", "u_regs.invalid_gray_q*", "u_regs.block_gray_q*",
        "u_regs.invalid_shown_q[7]*", "u_regs.block_count_q[7]*"]
reason = "acknowledge and reload levels and Gray-coded status counts, each through its own denim_sync; synthesis merges each Gray count's top bit with the equal bit of its binary count"

# Ring levels into the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.pending_q*", "u_regs.open_q*", "u_ring_rst_sync.stage2_q*"]
reason = "pending and open levels and the ring domain's reset state, each through its own denim_sync"

# Holding bank into the core shadows
[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_*"]
reason = "frozen from the commit until the acknowledge returns, and loaded into the shadows only while the synchronized pending level is high"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets, each released through its own synchronizer"

# The chain that passes from clk to ring_clk ends on the ring node's output
# port register (u_ring_out_port in runs 16 and 17). A pattern that matches
# no crossing fails the check, so u_regs is not listed.
[[crossing]]
scheme = "static"
from = ["u_ring*"]
to = ["scan_out*"]
modes = ["func"]
reason = "scan_out carries no functional data and is only read in shift mode, where both clocks come from the tester"

