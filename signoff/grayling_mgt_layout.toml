# A trial layout is judged with -D synth=DIR -D layout=DIR.
[vars]
synth = "build/synth"
layout = "build/layout"

[files]
synth = "$synth/grayling_mgt.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# POWER
# Each rail is fed at the chip's bump sites over the block, not along every M9 strap: VDD bumps on
# a 50 um grid at x = 27 + 50i and y = 26 + 50j, VSS bumps on the same grid 25 um further north.
# A bump is a 16 um pad, so it feeds each strap of its rail that runs under it, at points 4 um
# apart along the strap and inside the core.
[power]
sources.VDD = [
    ["M9", 32.52, 20], ["M9", 32.52, 24], ["M9", 32.52, 28], ["M9", 32.52, 32], ["M9", 21.72, 20],
    ["M9", 21.72, 24], ["M9", 21.72, 28], ["M9", 21.72, 32], ["M9", 75.72, 20], ["M9", 75.72, 24],
    ["M9", 75.72, 28], ["M9", 75.72, 32], ["M9", 129.72, 20], ["M9", 129.72, 24],
    ["M9", 129.72, 28], ["M9", 129.72, 32], ["M9", 183.72, 20], ["M9", 183.72, 24],
    ["M9", 183.72, 28], ["M9", 183.72, 32], ["M9", 172.92, 20], ["M9", 172.92, 24],
    ["M9", 172.92, 28], ["M9", 172.92, 32], ["M9", 226.92, 20], ["M9", 226.92, 24],
    ["M9", 226.92, 28], ["M9", 226.92, 32], ["M9", 280.92, 20], ["M9", 280.92, 24],
    ["M9", 280.92, 28], ["M9", 280.92, 32], ["M9", 270.12, 20], ["M9", 270.12, 24],
    ["M9", 270.12, 28], ["M9", 270.12, 32], ["M9", 32.52, 70], ["M9", 32.52, 74],
    ["M9", 32.52, 78], ["M9", 32.52, 82], ["M9", 21.72, 70], ["M9", 21.72, 74], ["M9", 21.72, 78],
    ["M9", 21.72, 82], ["M9", 75.72, 70], ["M9", 75.72, 74], ["M9", 75.72, 78], ["M9", 75.72, 82],
    ["M9", 129.72, 70], ["M9", 129.72, 74], ["M9", 129.72, 78], ["M9", 129.72, 82],
    ["M9", 183.72, 70], ["M9", 183.72, 74], ["M9", 183.72, 78], ["M9", 183.72, 82],
    ["M9", 172.92, 70], ["M9", 172.92, 74], ["M9", 172.92, 78], ["M9", 172.92, 82],
    ["M9", 226.92, 70], ["M9", 226.92, 74], ["M9", 226.92, 78], ["M9", 226.92, 82],
    ["M9", 280.92, 70], ["M9", 280.92, 74], ["M9", 280.92, 78], ["M9", 280.92, 82],
    ["M9", 270.12, 70], ["M9", 270.12, 74], ["M9", 270.12, 78], ["M9", 270.12, 82],
    ["M9", 32.52, 120], ["M9", 32.52, 124], ["M9", 32.52, 128], ["M9", 32.52, 132],
    ["M9", 21.72, 120], ["M9", 21.72, 124], ["M9", 21.72, 128], ["M9", 21.72, 132],
    ["M9", 75.72, 120], ["M9", 75.72, 124], ["M9", 75.72, 128], ["M9", 75.72, 132],
    ["M9", 129.72, 120], ["M9", 129.72, 124], ["M9", 129.72, 128], ["M9", 129.72, 132],
    ["M9", 183.72, 120], ["M9", 183.72, 124], ["M9", 183.72, 128], ["M9", 183.72, 132],
    ["M9", 172.92, 120], ["M9", 172.92, 124], ["M9", 172.92, 128], ["M9", 172.92, 132],
    ["M9", 226.92, 120], ["M9", 226.92, 124], ["M9", 226.92, 128], ["M9", 226.92, 132],
    ["M9", 280.92, 120], ["M9", 280.92, 124], ["M9", 280.92, 128], ["M9", 280.92, 132],
    ["M9", 270.12, 120], ["M9", 270.12, 124], ["M9", 270.12, 128], ["M9", 270.12, 132]
]
sources.VSS = [
    ["M9", 28.92, 45], ["M9", 28.92, 49], ["M9", 28.92, 53], ["M9", 28.92, 57], ["M9", 82.92, 45],
    ["M9", 82.92, 49], ["M9", 82.92, 53], ["M9", 82.92, 57], ["M9", 72.12, 45], ["M9", 72.12, 49],
    ["M9", 72.12, 53], ["M9", 72.12, 57], ["M9", 126.12, 45], ["M9", 126.12, 49],
    ["M9", 126.12, 53], ["M9", 126.12, 57], ["M9", 180.12, 45], ["M9", 180.12, 49],
    ["M9", 180.12, 53], ["M9", 180.12, 57], ["M9", 234.12, 45], ["M9", 234.12, 49],
    ["M9", 234.12, 53], ["M9", 234.12, 57], ["M9", 223.32, 45], ["M9", 223.32, 49],
    ["M9", 223.32, 53], ["M9", 223.32, 57], ["M9", 277.32, 45], ["M9", 277.32, 49],
    ["M9", 277.32, 53], ["M9", 277.32, 57], ["M9", 28.92, 95], ["M9", 28.92, 99],
    ["M9", 28.92, 103], ["M9", 28.92, 107], ["M9", 82.92, 95], ["M9", 82.92, 99],
    ["M9", 82.92, 103], ["M9", 82.92, 107], ["M9", 72.12, 95], ["M9", 72.12, 99],
    ["M9", 72.12, 103], ["M9", 72.12, 107], ["M9", 126.12, 95], ["M9", 126.12, 99],
    ["M9", 126.12, 103], ["M9", 126.12, 107], ["M9", 180.12, 95], ["M9", 180.12, 99],
    ["M9", 180.12, 103], ["M9", 180.12, 107], ["M9", 234.12, 95], ["M9", 234.12, 99],
    ["M9", 234.12, 103], ["M9", 234.12, 107], ["M9", 223.32, 95], ["M9", 223.32, 99],
    ["M9", 223.32, 103], ["M9", 223.32, 107], ["M9", 277.32, 95], ["M9", 277.32, 99],
    ["M9", 277.32, 103], ["M9", 277.32, 107], ["M9", 28.92, 145], ["M9", 28.92, 149],
    ["M9", 82.92, 145], ["M9", 82.92, 149], ["M9", 72.12, 145], ["M9", 72.12, 149],
    ["M9", 126.12, 145], ["M9", 126.12, 149], ["M9", 180.12, 145], ["M9", 180.12, 149],
    ["M9", 234.12, 145], ["M9", 234.12, 149], ["M9", 223.32, 145], ["M9", 223.32, 149],
    ["M9", 277.32, 145], ["M9", 277.32, 149]
]

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset pin is asynchronous and enters reset_sync as data"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
reason = "the management reset pin is asynchronous and enters reset_sync as data"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_toggle", "u_mgmt_reset.u_sync.q"]
reason = "the request toggle and the management reset level each pass a sync_2ff into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_toggle", "u_reg_port.core_busy", "u_reg_port.core_down_q"]
reason = "the acknowledge toggle and the core busy and down levels each pass a sync_2ff into the management clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_op", "u_reg_port.hold_arg0", "u_reg_port.hold_arg1", "u_reg_port.hold_arg2"]
reason = "the held command is copied into the core only at the start that follows the synchronised request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_code", "u_reg_port.held_result0", "u_reg_port.held_result1"]
reason = "the held result is taken on the management side only at the completion that follows the synchronised acknowledge toggle"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement, and the RTL ties scan_out low"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "the replication word carries no packet length, so descriptor bits 63 to 50 are never read"

[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "the lockup latch that the scan stitch puts where chain 15 passes from the management flops to the core flops"

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# HAND-OFF VIEWS
# make views writes them from the routed layout and views-save copies them to views/

[[rebuilt]]
committed = "views/grayling_mgt.lef"
built = "$layout/views/grayling_mgt.lef"

[[rebuilt]]
committed = "views/grayling_mgt_*.lib"
built = "$layout/views/grayling_mgt_*.lib"

[[rebuilt]]
committed = "views/manifest.tsv"
built = "$layout/views/manifest.tsv"
