include = "signoff/veery_pf.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "flow"                  # build folder of the flow: signoff run ... -D flow=NAME

[files]
synth = "build/$flow/synth.v"
odb = "build/$flow/final.odb"
gds = "build/$flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/veery_pf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/veery_pf_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops and chains are stitched after the clock tree"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats BUSY as IDLE and SEQ as NONSEQ, so only htrans[1] decides a transfer"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "these bits are reserved in every tuning register, so writes to them are ignored"

[[allow]]
what = "unread_input"
names = ["fb_data[47]"]
reason = "the feedback word echoes the request's high-confidence hint, which the throttle does not use"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.stage1_q"]
modes = ["func"]
reason = "core reset pin, synchronized on core_clk and applied synchronously"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_rst_sync.stage1_q"]
modes = ["func"]
reason = "fabric reset pin, synchronized on fab_clk and applied synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_req", "u_ahb_regs.cfg_ack", "u_ahb_regs.cfg_needed", "u_ahb_regs.snap_req", "u_ahb_regs.snap_ack", "u_ahb_regs.core_in_reset"]
reason = "four-phase request and acknowledge levels and the core's flags, each held until the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cfg_word"]
reason = "configuration word held by the fabric while its request is high; the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["counter_index"]
to = ["u_ahb_regs.snap_data"]
reason = "counter number held by the fabric while the snapshot request is high; the snapshot register loads on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.snap_data"]
to = ["u_ahb_regs.read_data"]
reason = "snapshot held by the core while its acknowledge is high; the fabric takes it after the synchronized acknowledge"
