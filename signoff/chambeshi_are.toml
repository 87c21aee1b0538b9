include = ["signoff/chambeshi_are.limits.toml", "signoff/chambeshi_are.bumps.toml"]
design = "design.json"

# The top holds about 100,000 cells of its own besides the eight slices
patience = 3

# The top's build folder; -D work=FOLDER judges another build
[vars]
work = "build/flow/chambeshi_are"

[files]
synth = "$work/synth/chambeshi_are.v"
def = "$work/final.def"
gds = "$work/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chambeshi_are.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chambeshi_are.shift.sdc"]

# Hardened slice, from its own layout
[[macro]]
name = "are_slice"
lef = "build/flow/are_slice/are_slice.lef"
gds = "build/flow/are_slice/final.gds"
lib = { slow = "build/flow/are_slice/are_slice_slow.lib", fast = "build/flow/are_slice/are_slice_fast.lib", typical = "build/flow/are_slice/are_slice_typ.lib" }

# SRAMs inside the slices, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, through the top's flops after slice 7, so the layout drives scan_out from the top's last scan flop where the RTL takes it from slice 7"

# Lockup latches between the hclk and clk parts of each scan chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while clk is low, where a chain passes from clk to hclk flops"

# AHB-Lite inputs that the slave does not use
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]", "ahb_hsize", "ahb_hburst", "ahb_hprot"]
reason = "the register file decodes a 4 KB window of word addresses (ahb_haddr[11:2]) and takes every transfer as a single word; HTRANS[0] (SEQ against NONSEQ), HSIZE, HBURST and HPROT do not change a register access"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "outside resets, asserted asynchronously and released through are_reset_sync"

# Register handshake between the AHB-Lite slave (hclk) and the core (clk)
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_toggle", "u_control.acknowledge", "u_control.engine_idle"]
reason = "request and acknowledge toggles of the register handshake, and the engine's idle status, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.command_word", "u_ahb_slave.command_control", "u_ahb_slave.command_enable", "u_ahb_slave.config_*"]
reason = "held in hclk registers from the request toggle until its acknowledge returns; the core captures them only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_control.hold_word"]
reason = "loaded only when a request is taken and reset by neither reset, so it holds in the core from the acknowledge toggle until the next request; the slave returns it as read data only after the synchronized acknowledge"

