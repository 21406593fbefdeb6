# Top sign-off configuration
include = "signoff/anqing_stt.limits.toml"
design = "designs/anqing_stt.json"

# The partition's routed views; an early run points at the placed partition's
[vars]
part_views = "build/stt_part"

[files]
synth = "build/anqing_stt/synth.v"
def = "build/anqing_stt/final.def"
gds = "build/anqing_stt/final.gds"

# Scan ports carry nothing in func, where the scan enable is held low, so the
# func constraints give them almost no outside share
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clock, reset and shift-mode ports take the budget table of the
# constraints, which gives every other port a 400 ps outside share in func
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["sdc/anqing_stt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/anqing_stt_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "stt_part"
lef = "build/stt_part/stt_part.lef"
gds = "build/stt_part/final.gds"
lib = { slow = "$part_views/stt_part_slow.lib", typical = "$part_views/stt_part_typical.lib", fast = "$part_views/stt_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement; each partition's scan inputs then come from the end of a top segment instead of a scan input port, and no partition register reads them while scan_en is 0, as the partition's own equivalence check shows"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers' flops stay off the scan chains, so in shift each raw reset still reaches only its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.ack", "u_bridge_core.down", "u_bridge_core.ready", "u_bridge_fab.req"]
reason = "the register bridge's request, acknowledge, ready and core-reset flags, each through a two-flop stt_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_fab.hold_addr", "u_bridge_fab.hold_write", "u_bridge_fab.hold_wdata"]
to = ["u_bridge_core.op_addr", "u_bridge_core.op_write", "u_bridge_core.op_wdata"]
reason = "the bridge's holding registers stay stable while the request is up, and the core side loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.rdata"]
to = ["u_ahb_slave.ahb_hrdata"]
reason = "the read data stay stable while the acknowledge is up, and the AHB-Lite slave loads them only on the synchronized acknowledge"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "every AXI4 read is one aligned 64-bit INCR beat of normal, non-cacheable, unprivileged, secure data, so these fields are fixed"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "axi_rlast", "axi_rresp[0]"]
reason = "the AHB-Lite slave needs neither burst nor protection information and tells a transfer by HTRANS[1] alone; a register write carries at most 28 data bits, the width of a page number; every AXI4 read is one beat, and only RRESP[1] marks an error"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches of the scan chains, transparent while fab_clk is low, which hand each chain from its fab_clk flops to its core_clk flops half a shift period later"

# Bump sources, written by flow/anqing_stt/bumps.py from the mesh in the DEF
[power.sources]
VDD = [
    ["M9", 7.470, 19.667],
    ["M9", 7.470, 22.333],
    ["M9", 7.470, 25.000],
    ["M9", 7.470, 27.667],
    ["M9", 7.470, 30.333],
    ["M9", 7.470, 69.667],
    ["M9", 7.470, 72.333],
    ["M9", 7.470, 75.000],
    ["M9", 7.470, 77.667],
    ["M9", 7.470, 80.333],
    ["M9", 7.470, 119.667],
    ["M9", 7.470, 122.333],
    ["M9", 7.470, 125.000],
    ["M9", 7.470, 127.667],
    ["M9", 7.470, 130.333],
    ["M9", 7.470, 169.667],
    ["M9", 7.470, 172.333],
    ["M9", 7.470, 175.000],
    ["M9", 7.470, 177.667],
    ["M9", 7.470, 180.333],
    ["M9", 7.470, 219.667],
    ["M9", 7.470, 222.333],
    ["M9", 7.470, 225.000],
    ["M9", 7.470, 227.667],
    ["M9", 7.470, 230.333],
    ["M9", 47.470, 19.667],
    ["M9", 47.470, 22.333],
    ["M9", 47.470, 25.000],
    ["M9", 47.470, 27.667],
    ["M9", 47.470, 30.333],
    ["M9", 47.470, 69.667],
    ["M9", 47.470, 72.333],
    ["M9", 47.470, 75.000],
    ["M9", 47.470, 77.667],
    ["M9", 47.470, 80.333],
    ["M9", 47.470, 119.667],
    ["M9", 47.470, 122.333],
    ["M9", 47.470, 125.000],
    ["M9", 47.470, 127.667],
    ["M9", 47.470, 130.333],
    ["M9", 47.470, 169.667],
    ["M9", 47.470, 172.333],
    ["M9", 47.470, 175.000],
    ["M9", 47.470, 177.667],
    ["M9", 47.470, 180.333],
    ["M9", 47.470, 219.667],
    ["M9", 47.470, 222.333],
    ["M9", 47.470, 225.000],
    ["M9", 47.470, 227.667],
    ["M9", 47.470, 230.333],
    ["M9", 87.470, 19.667],
    ["M9", 87.470, 22.333],
    ["M9", 87.470, 25.000],
    ["M9", 87.470, 27.667],
    ["M9", 87.470, 30.333],
    ["M9", 87.470, 69.667],
    ["M9", 87.470, 72.333],
    ["M9", 87.470, 75.000],
    ["M9", 87.470, 77.667],
    ["M9", 87.470, 80.333],
    ["M9", 87.470, 119.667],
    ["M9", 87.470, 122.333],
    ["M9", 87.470, 125.000],
    ["M9", 87.470, 127.667],
    ["M9", 87.470, 130.333],
    ["M9", 87.470, 169.667],
    ["M9", 87.470, 172.333],
    ["M9", 87.470, 175.000],
    ["M9", 87.470, 177.667],
    ["M9", 87.470, 180.333],
    ["M9", 87.470, 219.667],
    ["M9", 87.470, 222.333],
    ["M9", 87.470, 225.000],
    ["M9", 87.470, 227.667],
    ["M9", 87.470, 230.333],
    ["M9", 127.470, 19.667],
    ["M9", 127.470, 22.333],
    ["M9", 127.470, 25.000],
    ["M9", 127.470, 27.667],
    ["M9", 127.470, 30.333],
    ["M9", 127.470, 69.667],
    ["M9", 127.470, 72.333],
    ["M9", 127.470, 75.000],
    ["M9", 127.470, 77.667],
    ["M9", 127.470, 80.333],
    ["M9", 127.470, 119.667],
    ["M9", 127.470, 122.333],
    ["M9", 127.470, 125.000],
    ["M9", 127.470, 127.667],
    ["M9", 127.470, 130.333],
    ["M9", 127.470, 169.667],
    ["M9", 127.470, 172.333],
    ["M9", 127.470, 175.000],
    ["M9", 127.470, 177.667],
    ["M9", 127.470, 180.333],
    ["M9", 127.470, 219.667],
    ["M9", 127.470, 222.333],
    ["M9", 127.470, 225.000],
    ["M9", 127.470, 227.667],
    ["M9", 127.470, 230.333],
    ["M9", 167.470, 19.667],
    ["M9", 167.470, 22.333],
    ["M9", 167.470, 25.000],
    ["M9", 167.470, 27.667],
    ["M9", 167.470, 30.333],
    ["M9", 167.470, 69.667],
    ["M9", 167.470, 72.333],
    ["M9", 167.470, 75.000],
    ["M9", 167.470, 77.667],
    ["M9", 167.470, 80.333],
    ["M9", 167.470, 119.667],
    ["M9", 167.470, 122.333],
    ["M9", 167.470, 125.000],
    ["M9", 167.470, 127.667],
    ["M9", 167.470, 130.333],
    ["M9", 167.470, 169.667],
    ["M9", 167.470, 172.333],
    ["M9", 167.470, 175.000],
    ["M9", 167.470, 177.667],
    ["M9", 167.470, 180.333],
    ["M9", 167.470, 219.667],
    ["M9", 167.470, 222.333],
    ["M9", 167.470, 225.000],
    ["M9", 167.470, 227.667],
    ["M9", 167.470, 230.333],
    ["M9", 207.470, 19.667],
    ["M9", 207.470, 22.333],
    ["M9", 207.470, 25.000],
    ["M9", 207.470, 27.667],
    ["M9", 207.470, 30.333],
    ["M9", 207.470, 69.667],
    ["M9", 207.470, 72.333],
    ["M9", 207.470, 75.000],
    ["M9", 207.470, 77.667],
    ["M9", 207.470, 80.333],
    ["M9", 207.470, 119.667],
    ["M9", 207.470, 122.333],
    ["M9", 207.470, 125.000],
    ["M9", 207.470, 127.667],
    ["M9", 207.470, 130.333],
    ["M9", 207.470, 169.667],
    ["M9", 207.470, 172.333],
    ["M9", 207.470, 175.000],
    ["M9", 207.470, 177.667],
    ["M9", 207.470, 180.333],
    ["M9", 207.470, 219.667],
    ["M9", 207.470, 222.333],
    ["M9", 207.470, 225.000],
    ["M9", 207.470, 227.667],
    ["M9", 207.470, 230.333],
    ["M9", 247.470, 19.667],
    ["M9", 247.470, 22.333],
    ["M9", 247.470, 25.000],
    ["M9", 247.470, 27.667],
    ["M9", 247.470, 30.333],
    ["M9", 247.470, 69.667],
    ["M9", 247.470, 72.333],
    ["M9", 247.470, 75.000],
    ["M9", 247.470, 77.667],
    ["M9", 247.470, 80.333],
    ["M9", 247.470, 119.667],
    ["M9", 247.470, 122.333],
    ["M9", 247.470, 125.000],
    ["M9", 247.470, 127.667],
    ["M9", 247.470, 130.333],
    ["M9", 247.470, 169.667],
    ["M9", 247.470, 172.333],
    ["M9", 247.470, 175.000],
    ["M9", 247.470, 177.667],
    ["M9", 247.470, 180.333],
    ["M9", 247.470, 219.667],
    ["M9", 247.470, 222.333],
    ["M9", 247.470, 225.000],
    ["M9", 247.470, 227.667],
    ["M9", 247.470, 230.333],
    ["M9", 287.470, 19.667],
    ["M9", 287.470, 22.333],
    ["M9", 287.470, 25.000],
    ["M9", 287.470, 27.667],
    ["M9", 287.470, 30.333],
    ["M9", 287.470, 69.667],
    ["M9", 287.470, 72.333],
    ["M9", 287.470, 75.000],
    ["M9", 287.470, 77.667],
    ["M9", 287.470, 80.333],
    ["M9", 287.470, 119.667],
    ["M9", 287.470, 122.333],
    ["M9", 287.470, 125.000],
    ["M9", 287.470, 127.667],
    ["M9", 287.470, 130.333],
    ["M9", 287.470, 169.667],
    ["M9", 287.470, 172.333],
    ["M9", 287.470, 175.000],
    ["M9", 287.470, 177.667],
    ["M9", 287.470, 180.333],
    ["M9", 287.470, 219.667],
    ["M9", 287.470, 222.333],
    ["M9", 287.470, 225.000],
    ["M9", 287.470, 227.667],
    ["M9", 287.470, 230.333],
    ["M9", 327.470, 19.667],
    ["M9", 327.470, 22.333],
    ["M9", 327.470, 25.000],
    ["M9", 327.470, 27.667],
    ["M9", 327.470, 30.333],
    ["M9", 327.470, 69.667],
    ["M9", 327.470, 72.333],
    ["M9", 327.470, 75.000],
    ["M9", 327.470, 77.667],
    ["M9", 327.470, 80.333],
    ["M9", 327.470, 119.667],
    ["M9", 327.470, 122.333],
    ["M9", 327.470, 125.000],
    ["M9", 327.470, 127.667],
    ["M9", 327.470, 130.333],
    ["M9", 327.470, 169.667],
    ["M9", 327.470, 172.333],
    ["M9", 327.470, 175.000],
    ["M9", 327.470, 177.667],
    ["M9", 327.470, 180.333],
    ["M9", 327.470, 219.667],
    ["M9", 327.470, 222.333],
    ["M9", 327.470, 225.000],
    ["M9", 327.470, 227.667],
    ["M9", 327.470, 230.333],
    ["M9", 367.470, 19.667],
    ["M9", 367.470, 22.333],
    ["M9", 367.470, 25.000],
    ["M9", 367.470, 27.667],
    ["M9", 367.470, 30.333],
    ["M9", 367.470, 69.667],
    ["M9", 367.470, 72.333],
    ["M9", 367.470, 75.000],
    ["M9", 367.470, 77.667],
    ["M9", 367.470, 80.333],
    ["M9", 367.470, 119.667],
    ["M9", 367.470, 122.333],
    ["M9", 367.470, 125.000],
    ["M9", 367.470, 127.667],
    ["M9", 367.470, 130.333],
    ["M9", 367.470, 169.667],
    ["M9", 367.470, 172.333],
    ["M9", 367.470, 175.000],
    ["M9", 367.470, 177.667],
    ["M9", 367.470, 180.333],
    ["M9", 367.470, 219.667],
    ["M9", 367.470, 222.333],
    ["M9", 367.470, 225.000],
    ["M9", 367.470, 227.667],
    ["M9", 367.470, 230.333],
    ["M9", 407.470, 19.667],
    ["M9", 407.470, 22.333],
    ["M9", 407.470, 25.000],
    ["M9", 407.470, 27.667],
    ["M9", 407.470, 30.333],
    ["M9", 407.470, 69.667],
    ["M9", 407.470, 72.333],
    ["M9", 407.470, 75.000],
    ["M9", 407.470, 77.667],
    ["M9", 407.470, 80.333],
    ["M9", 407.470, 119.667],
    ["M9", 407.470, 122.333],
    ["M9", 407.470, 125.000],
    ["M9", 407.470, 127.667],
    ["M9", 407.470, 130.333],
    ["M9", 407.470, 169.667],
    ["M9", 407.470, 172.333],
    ["M9", 407.470, 175.000],
    ["M9", 407.470, 177.667],
    ["M9", 407.470, 180.333],
    ["M9", 407.470, 219.667],
    ["M9", 407.470, 222.333],
    ["M9", 407.470, 225.000],
    ["M9", 407.470, 227.667],
    ["M9", 407.470, 230.333],
    ["M9", 447.470, 19.667],
    ["M9", 447.470, 22.333],
    ["M9", 447.470, 25.000],
    ["M9", 447.470, 27.667],
    ["M9", 447.470, 30.333],
    ["M9", 447.470, 69.667],
    ["M9", 447.470, 72.333],
    ["M9", 447.470, 75.000],
    ["M9", 447.470, 77.667],
    ["M9", 447.470, 80.333],
    ["M9", 447.470, 119.667],
    ["M9", 447.470, 122.333],
    ["M9", 447.470, 125.000],
    ["M9", 447.470, 127.667],
    ["M9", 447.470, 130.333],
    ["M9", 447.470, 169.667],
    ["M9", 447.470, 172.333],
    ["M9", 447.470, 175.000],
    ["M9", 447.470, 177.667],
    ["M9", 447.470, 180.333],
    ["M9", 447.470, 219.667],
    ["M9", 447.470, 222.333],
    ["M9", 447.470, 225.000],
    ["M9", 447.470, 227.667],
    ["M9", 447.470, 230.333],
    ["M9", 487.470, 19.667],
    ["M9", 487.470, 22.333],
    ["M9", 487.470, 25.000],
    ["M9", 487.470, 27.667],
    ["M9", 487.470, 30.333],
    ["M9", 487.470, 69.667],
    ["M9", 487.470, 72.333],
    ["M9", 487.470, 75.000],
    ["M9", 487.470, 77.667],
    ["M9", 487.470, 80.333],
    ["M9", 487.470, 119.667],
    ["M9", 487.470, 122.333],
    ["M9", 487.470, 125.000],
    ["M9", 487.470, 127.667],
    ["M9", 487.470, 130.333],
    ["M9", 487.470, 169.667],
    ["M9", 487.470, 172.333],
    ["M9", 487.470, 175.000],
    ["M9", 487.470, 177.667],
    ["M9", 487.470, 180.333],
    ["M9", 487.470, 219.667],
    ["M9", 487.470, 222.333],
    ["M9", 487.470, 225.000],
    ["M9", 487.470, 227.667],
    ["M9", 487.470, 230.333],
    ["M9", 527.470, 19.667],
    ["M9", 527.470, 22.333],
    ["M9", 527.470, 25.000],
    ["M9", 527.470, 27.667],
    ["M9", 527.470, 30.333],
    ["M9", 527.470, 69.667],
    ["M9", 527.470, 72.333],
    ["M9", 527.470, 75.000],
    ["M9", 527.470, 77.667],
    ["M9", 527.470, 80.333],
    ["M9", 527.470, 119.667],
    ["M9", 527.470, 122.333],
    ["M9", 527.470, 125.000],
    ["M9", 527.470, 127.667],
    ["M9", 527.470, 130.333],
    ["M9", 527.470, 169.667],
    ["M9", 527.470, 172.333],
    ["M9", 527.470, 175.000],
    ["M9", 527.470, 177.667],
    ["M9", 527.470, 180.333],
    ["M9", 527.470, 219.667],
    ["M9", 527.470, 222.333],
    ["M9", 527.470, 225.000],
    ["M9", 527.470, 227.667],
    ["M9", 527.470, 230.333],
    ["M9", 567.470, 19.667],
    ["M9", 567.470, 22.333],
    ["M9", 567.470, 25.000],
    ["M9", 567.470, 27.667],
    ["M9", 567.470, 30.333],
    ["M9", 567.470, 69.667],
    ["M9", 567.470, 72.333],
    ["M9", 567.470, 75.000],
    ["M9", 567.470, 77.667],
    ["M9", 567.470, 80.333],
    ["M9", 567.470, 119.667],
    ["M9", 567.470, 122.333],
    ["M9", 567.470, 125.000],
    ["M9", 567.470, 127.667],
    ["M9", 567.470, 130.333],
    ["M9", 567.470, 169.667],
    ["M9", 567.470, 172.333],
    ["M9", 567.470, 175.000],
    ["M9", 567.470, 177.667],
    ["M9", 567.470, 180.333],
    ["M9", 567.470, 219.667],
    ["M9", 567.470, 222.333],
    ["M9", 567.470, 225.000],
    ["M9", 567.470, 227.667],
    ["M9", 567.470, 230.333],
]
VSS = [
    ["M9", 24.270, 44.667],
    ["M9", 24.270, 47.333],
    ["M9", 24.270, 50.000],
    ["M9", 24.270, 52.667],
    ["M9", 24.270, 55.333],
    ["M9", 24.270, 94.667],
    ["M9", 24.270, 97.333],
    ["M9", 24.270, 100.000],
    ["M9", 24.270, 102.667],
    ["M9", 24.270, 105.333],
    ["M9", 24.270, 144.667],
    ["M9", 24.270, 147.333],
    ["M9", 24.270, 150.000],
    ["M9", 24.270, 152.667],
    ["M9", 24.270, 155.333],
    ["M9", 24.270, 194.667],
    ["M9", 24.270, 197.333],
    ["M9", 24.270, 200.000],
    ["M9", 24.270, 202.667],
    ["M9", 24.270, 205.333],
    ["M9", 24.270, 244.667],
    ["M9", 24.270, 247.333],
    ["M9", 24.270, 250.000],
    ["M9", 24.270, 252.667],
    ["M9", 24.270, 255.333],
    ["M9", 64.270, 44.667],
    ["M9", 64.270, 47.333],
    ["M9", 64.270, 50.000],
    ["M9", 64.270, 52.667],
    ["M9", 64.270, 55.333],
    ["M9", 64.270, 94.667],
    ["M9", 64.270, 97.333],
    ["M9", 64.270, 100.000],
    ["M9", 64.270, 102.667],
    ["M9", 64.270, 105.333],
    ["M9", 64.270, 144.667],
    ["M9", 64.270, 147.333],
    ["M9", 64.270, 150.000],
    ["M9", 64.270, 152.667],
    ["M9", 64.270, 155.333],
    ["M9", 64.270, 194.667],
    ["M9", 64.270, 197.333],
    ["M9", 64.270, 200.000],
    ["M9", 64.270, 202.667],
    ["M9", 64.270, 205.333],
    ["M9", 64.270, 244.667],
    ["M9", 64.270, 247.333],
    ["M9", 64.270, 250.000],
    ["M9", 64.270, 252.667],
    ["M9", 64.270, 255.333],
    ["M9", 104.270, 44.667],
    ["M9", 104.270, 47.333],
    ["M9", 104.270, 50.000],
    ["M9", 104.270, 52.667],
    ["M9", 104.270, 55.333],
    ["M9", 104.270, 94.667],
    ["M9", 104.270, 97.333],
    ["M9", 104.270, 100.000],
    ["M9", 104.270, 102.667],
    ["M9", 104.270, 105.333],
    ["M9", 104.270, 144.667],
    ["M9", 104.270, 147.333],
    ["M9", 104.270, 150.000],
    ["M9", 104.270, 152.667],
    ["M9", 104.270, 155.333],
    ["M9", 104.270, 194.667],
    ["M9", 104.270, 197.333],
    ["M9", 104.270, 200.000],
    ["M9", 104.270, 202.667],
    ["M9", 104.270, 205.333],
    ["M9", 104.270, 244.667],
    ["M9", 104.270, 247.333],
    ["M9", 104.270, 250.000],
    ["M9", 104.270, 252.667],
    ["M9", 104.270, 255.333],
    ["M9", 144.270, 44.667],
    ["M9", 144.270, 47.333],
    ["M9", 144.270, 50.000],
    ["M9", 144.270, 52.667],
    ["M9", 144.270, 55.333],
    ["M9", 144.270, 94.667],
    ["M9", 144.270, 97.333],
    ["M9", 144.270, 100.000],
    ["M9", 144.270, 102.667],
    ["M9", 144.270, 105.333],
    ["M9", 144.270, 144.667],
    ["M9", 144.270, 147.333],
    ["M9", 144.270, 150.000],
    ["M9", 144.270, 152.667],
    ["M9", 144.270, 155.333],
    ["M9", 144.270, 194.667],
    ["M9", 144.270, 197.333],
    ["M9", 144.270, 200.000],
    ["M9", 144.270, 202.667],
    ["M9", 144.270, 205.333],
    ["M9", 144.270, 244.667],
    ["M9", 144.270, 247.333],
    ["M9", 144.270, 250.000],
    ["M9", 144.270, 252.667],
    ["M9", 144.270, 255.333],
    ["M9", 184.270, 44.667],
    ["M9", 184.270, 47.333],
    ["M9", 184.270, 50.000],
    ["M9", 184.270, 52.667],
    ["M9", 184.270, 55.333],
    ["M9", 184.270, 94.667],
    ["M9", 184.270, 97.333],
    ["M9", 184.270, 100.000],
    ["M9", 184.270, 102.667],
    ["M9", 184.270, 105.333],
    ["M9", 184.270, 144.667],
    ["M9", 184.270, 147.333],
    ["M9", 184.270, 150.000],
    ["M9", 184.270, 152.667],
    ["M9", 184.270, 155.333],
    ["M9", 184.270, 194.667],
    ["M9", 184.270, 197.333],
    ["M9", 184.270, 200.000],
    ["M9", 184.270, 202.667],
    ["M9", 184.270, 205.333],
    ["M9", 184.270, 244.667],
    ["M9", 184.270, 247.333],
    ["M9", 184.270, 250.000],
    ["M9", 184.270, 252.667],
    ["M9", 184.270, 255.333],
    ["M9", 224.270, 44.667],
    ["M9", 224.270, 47.333],
    ["M9", 224.270, 50.000],
    ["M9", 224.270, 52.667],
    ["M9", 224.270, 55.333],
    ["M9", 224.270, 94.667],
    ["M9", 224.270, 97.333],
    ["M9", 224.270, 100.000],
    ["M9", 224.270, 102.667],
    ["M9", 224.270, 105.333],
    ["M9", 224.270, 144.667],
    ["M9", 224.270, 147.333],
    ["M9", 224.270, 150.000],
    ["M9", 224.270, 152.667],
    ["M9", 224.270, 155.333],
    ["M9", 224.270, 194.667],
    ["M9", 224.270, 197.333],
    ["M9", 224.270, 200.000],
    ["M9", 224.270, 202.667],
    ["M9", 224.270, 205.333],
    ["M9", 224.270, 244.667],
    ["M9", 224.270, 247.333],
    ["M9", 224.270, 250.000],
    ["M9", 224.270, 252.667],
    ["M9", 224.270, 255.333],
    ["M9", 264.270, 44.667],
    ["M9", 264.270, 47.333],
    ["M9", 264.270, 50.000],
    ["M9", 264.270, 52.667],
    ["M9", 264.270, 55.333],
    ["M9", 264.270, 94.667],
    ["M9", 264.270, 97.333],
    ["M9", 264.270, 100.000],
    ["M9", 264.270, 102.667],
    ["M9", 264.270, 105.333],
    ["M9", 264.270, 144.667],
    ["M9", 264.270, 147.333],
    ["M9", 264.270, 150.000],
    ["M9", 264.270, 152.667],
    ["M9", 264.270, 155.333],
    ["M9", 264.270, 194.667],
    ["M9", 264.270, 197.333],
    ["M9", 264.270, 200.000],
    ["M9", 264.270, 202.667],
    ["M9", 264.270, 205.333],
    ["M9", 264.270, 244.667],
    ["M9", 264.270, 247.333],
    ["M9", 264.270, 250.000],
    ["M9", 264.270, 252.667],
    ["M9", 264.270, 255.333],
    ["M9", 304.270, 44.667],
    ["M9", 304.270, 47.333],
    ["M9", 304.270, 50.000],
    ["M9", 304.270, 52.667],
    ["M9", 304.270, 55.333],
    ["M9", 304.270, 94.667],
    ["M9", 304.270, 97.333],
    ["M9", 304.270, 100.000],
    ["M9", 304.270, 102.667],
    ["M9", 304.270, 105.333],
    ["M9", 304.270, 144.667],
    ["M9", 304.270, 147.333],
    ["M9", 304.270, 150.000],
    ["M9", 304.270, 152.667],
    ["M9", 304.270, 155.333],
    ["M9", 304.270, 194.667],
    ["M9", 304.270, 197.333],
    ["M9", 304.270, 200.000],
    ["M9", 304.270, 202.667],
    ["M9", 304.270, 205.333],
    ["M9", 304.270, 244.667],
    ["M9", 304.270, 247.333],
    ["M9", 304.270, 250.000],
    ["M9", 304.270, 252.667],
    ["M9", 304.270, 255.333],
    ["M9", 344.270, 44.667],
    ["M9", 344.270, 47.333],
    ["M9", 344.270, 50.000],
    ["M9", 344.270, 52.667],
    ["M9", 344.270, 55.333],
    ["M9", 344.270, 94.667],
    ["M9", 344.270, 97.333],
    ["M9", 344.270, 100.000],
    ["M9", 344.270, 102.667],
    ["M9", 344.270, 105.333],
    ["M9", 344.270, 144.667],
    ["M9", 344.270, 147.333],
    ["M9", 344.270, 150.000],
    ["M9", 344.270, 152.667],
    ["M9", 344.270, 155.333],
    ["M9", 344.270, 194.667],
    ["M9", 344.270, 197.333],
    ["M9", 344.270, 200.000],
    ["M9", 344.270, 202.667],
    ["M9", 344.270, 205.333],
    ["M9", 344.270, 244.667],
    ["M9", 344.270, 247.333],
    ["M9", 344.270, 250.000],
    ["M9", 344.270, 252.667],
    ["M9", 344.270, 255.333],
    ["M9", 384.270, 44.667],
    ["M9", 384.270, 47.333],
    ["M9", 384.270, 50.000],
    ["M9", 384.270, 52.667],
    ["M9", 384.270, 55.333],
    ["M9", 384.270, 94.667],
    ["M9", 384.270, 97.333],
    ["M9", 384.270, 100.000],
    ["M9", 384.270, 102.667],
    ["M9", 384.270, 105.333],
    ["M9", 384.270, 144.667],
    ["M9", 384.270, 147.333],
    ["M9", 384.270, 150.000],
    ["M9", 384.270, 152.667],
    ["M9", 384.270, 155.333],
    ["M9", 384.270, 194.667],
    ["M9", 384.270, 197.333],
    ["M9", 384.270, 200.000],
    ["M9", 384.270, 202.667],
    ["M9", 384.270, 205.333],
    ["M9", 384.270, 244.667],
    ["M9", 384.270, 247.333],
    ["M9", 384.270, 250.000],
    ["M9", 384.270, 252.667],
    ["M9", 384.270, 255.333],
    ["M9", 424.270, 44.667],
    ["M9", 424.270, 47.333],
    ["M9", 424.270, 50.000],
    ["M9", 424.270, 52.667],
    ["M9", 424.270, 55.333],
    ["M9", 424.270, 94.667],
    ["M9", 424.270, 97.333],
    ["M9", 424.270, 100.000],
    ["M9", 424.270, 102.667],
    ["M9", 424.270, 105.333],
    ["M9", 424.270, 144.667],
    ["M9", 424.270, 147.333],
    ["M9", 424.270, 150.000],
    ["M9", 424.270, 152.667],
    ["M9", 424.270, 155.333],
    ["M9", 424.270, 194.667],
    ["M9", 424.270, 197.333],
    ["M9", 424.270, 200.000],
    ["M9", 424.270, 202.667],
    ["M9", 424.270, 205.333],
    ["M9", 424.270, 244.667],
    ["M9", 424.270, 247.333],
    ["M9", 424.270, 250.000],
    ["M9", 424.270, 252.667],
    ["M9", 424.270, 255.333],
    ["M9", 464.270, 44.667],
    ["M9", 464.270, 47.333],
    ["M9", 464.270, 50.000],
    ["M9", 464.270, 52.667],
    ["M9", 464.270, 55.333],
    ["M9", 464.270, 94.667],
    ["M9", 464.270, 97.333],
    ["M9", 464.270, 100.000],
    ["M9", 464.270, 102.667],
    ["M9", 464.270, 105.333],
    ["M9", 464.270, 144.667],
    ["M9", 464.270, 147.333],
    ["M9", 464.270, 150.000],
    ["M9", 464.270, 152.667],
    ["M9", 464.270, 155.333],
    ["M9", 464.270, 194.667],
    ["M9", 464.270, 197.333],
    ["M9", 464.270, 200.000],
    ["M9", 464.270, 202.667],
    ["M9", 464.270, 205.333],
    ["M9", 464.270, 244.667],
    ["M9", 464.270, 247.333],
    ["M9", 464.270, 250.000],
    ["M9", 464.270, 252.667],
    ["M9", 464.270, 255.333],
    ["M9", 504.270, 44.667],
    ["M9", 504.270, 47.333],
    ["M9", 504.270, 50.000],
    ["M9", 504.270, 52.667],
    ["M9", 504.270, 55.333],
    ["M9", 504.270, 94.667],
    ["M9", 504.270, 97.333],
    ["M9", 504.270, 100.000],
    ["M9", 504.270, 102.667],
    ["M9", 504.270, 105.333],
    ["M9", 504.270, 144.667],
    ["M9", 504.270, 147.333],
    ["M9", 504.270, 150.000],
    ["M9", 504.270, 152.667],
    ["M9", 504.270, 155.333],
    ["M9", 504.270, 194.667],
    ["M9", 504.270, 197.333],
    ["M9", 504.270, 200.000],
    ["M9", 504.270, 202.667],
    ["M9", 504.270, 205.333],
    ["M9", 504.270, 244.667],
    ["M9", 504.270, 247.333],
    ["M9", 504.270, 250.000],
    ["M9", 504.270, 252.667],
    ["M9", 504.270, 255.333],
    ["M9", 544.270, 44.667],
    ["M9", 544.270, 47.333],
    ["M9", 544.270, 50.000],
    ["M9", 544.270, 52.667],
    ["M9", 544.270, 55.333],
    ["M9", 544.270, 94.667],
    ["M9", 544.270, 97.333],
    ["M9", 544.270, 100.000],
    ["M9", 544.270, 102.667],
    ["M9", 544.270, 105.333],
    ["M9", 544.270, 144.667],
    ["M9", 544.270, 147.333],
    ["M9", 544.270, 150.000],
    ["M9", 544.270, 152.667],
    ["M9", 544.270, 155.333],
    ["M9", 544.270, 194.667],
    ["M9", 544.270, 197.333],
    ["M9", 544.270, 200.000],
    ["M9", 544.270, 202.667],
    ["M9", 544.270, 205.333],
    ["M9", 544.270, 244.667],
    ["M9", 544.270, 247.333],
    ["M9", 544.270, 250.000],
    ["M9", 544.270, 252.667],
    ["M9", 544.270, 255.333],
]
# End of bump sources
