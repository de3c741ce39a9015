include = "signoff/grayling_mgt.limits.toml"
design = "design.json"

[files]
synth = "build/synth/grayling_mgt.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/grayling_mgt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grayling_mgt_shift.sdc"]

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

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]
