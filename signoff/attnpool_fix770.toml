# Girvan-AttnPool top level, 770 MHz revision with the status fix made on metal layers only
include = ["signoff/attnpool.limits.toml", "signoff/attnpool.bumps.toml"]
design = "designs/attnpool_fix.json"

# The top holds four slice views, sixteen memories and its fill at once, so its tools get more time.
patience = 3

# the fixed RTL's synthesized netlist, and the layout after the metal-only round
[files]
synth = "build/attnpool_fix/synth/attnpool.v"
def = "build/attnpool_fix770/final/attnpool.def"
gds = "build/attnpool_fix770/final/attnpool.gds"

[[mode]]
name = "func"
sdc = ["constraints/attnpool_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attnpool_shift.sdc"]

# the slice partition, hardened once and placed four times
[[macro]]
name = "attnpool_slice"
lef = "build/attnpool_slice/views/attnpool_slice.lef"
gds = "build/attnpool_slice/final/attnpool_slice.gds"
lib = { slow = "build/attnpool_slice/views/attnpool_slice_slow.lib", typical = "build/attnpool_slice/views/attnpool_slice_typ.lib", fast = "build/attnpool_slice/views/attnpool_slice_fast.lib" }

# history memories
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# query and result memories inside the slice
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register slave has no wait states and always answers OKAY (interface contract, AHB-Lite registers)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are whole words, so the byte address bits select nothing, and htrans[1] alone tells a transfer from IDLE or BUSY"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched after the first placement, and the RTL ties every scan output low"

# clock-domain crossings and the asynchronous reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_req", "u_ahb_regs.cfg_ack", "u_ahb_regs.core_request", "u_ahb_regs.st_req", "u_ahb_regs.st_ack"]
reason = "request and acknowledge levels of the configuration and status handshakes, each into a two-flop synchronizer"

# The spare flop that registers ahb_hresetn on hclk goes by its output net, since its name is that of its cluster.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.fabric_active_n"]
reason = "the fabric reset, registered on hclk, into the two-flop synchronizer that lets the core reset clear the event counts only while the fabric is in reset too"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cfg_held", "u_ahb_regs.snapshot_held"]
reason = "held copies, loaded only while their handshake is idle and captured on the synchronized request"

# Every cell stays in its place with the same master, fill and taps included, and M8 and M9 carry the same
# supply. The fix changes the logic, the netlist and the clock tree's sinks (three spare flops join the
# core and fabric clock nets), so those are left out.
[frozen]
start = "build/attnpool/final/attnpool.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "a functional fix on metal layers only, with spare cells already in place"
