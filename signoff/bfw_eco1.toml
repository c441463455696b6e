# Functional ECO 1 (ID version 2) on release 1.1's routed block: the patched copy's design and bench
# (make eco1-src), the resynthesized patched netlist, and the ECO's database (make eco1)
include = "signoff/bfw.limits.toml"
design = "designs/bfw_eco1.json"

# Results of the ECO, and release 1.1's routed database that it starts from; -D points at other folders
[vars]
results = "build/eco1/flow/bfw/results/asap7/bfw/base"
release = "build/flow/bfw/results/asap7/bfw/base"

[files]
synth = "build/eco1/flow/bfw/results/asap7/bfw/base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Nothing of release 1.1 but the patched cone may change: the ECO places only new cells, with every
# start cell locked, and routes only the nets that it changed.
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_104081_", "_104095_", "_104096_", "_104097_", "_104098_", "_104099_", "_104100_", "_104101_",
  "_104102_", "_104103_", "_104104_", "_104105_", "_104106_", "_104107_", "_104108_", "_104109_",
  "_104110_", "_104111_", "_104112_", "_104113_", "_104114_", "_104115_", "_104116_", "_104117_",
  "_104118_", "_104119_", "_104120_", "_104121_", "_104122_", "_104123_", "_104125_", "_104126_",
  "_104127_", "_104128_", "_104129_", "_104130_", "_104131_", "_104132_", "_104133_", "_104134_",
  "_104135_", "_104136_", "_104137_", "_104138_", "_104139_", "_104140_", "_104141_", "_104142_",
  "_104143_", "_104144_", "_104146_", "_104148_", "_104149_", "_138266_", "_138267_"
]
reason = "gates of the 18 old register-input cones that the ECO left without loads, removed as dead (runs/r27_eco1.rst)"

# The ECO's own targets, from the size of the patch: 100 cells rebuild the 18 changed register inputs
# (eco/eco1/cone.py on release 1.1's database), and the gates of the old cones that are left without
# loads go. The router may move some neighbours of the 178 changed nets, so twice their number is allowed.
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 360

# Macro models: the kit's fakeram model ORs writes and fakeram7_256x32 ships a stub
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/bfw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfw_shift.sdc"]

# Scan chains are stitched after placement; the RTL declares the ports and ties scan_out low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is inserted by the flow after placement; functional mode holds scan_en and test_mode low"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the AHB-Lite slave handles NONSEQ and SEQ transfers alike, so only htrans[1] is decoded"

# Crossings between clk and hclk (doc/spec.rst, clocks and crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_regs.ack", "u_regs.irq_level"]
reason = "register request and acknowledge of the four-phase handshake, and the level interrupt, each a single bit into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ahb.u_rst_sync.stage1_q"]
modes = ["func"]
reason = "the AHB slave watches a synchronized copy of the compute reset to end a waiting transfer with ERROR"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_addr", "u_ahb.req_strb", "u_ahb.req_wdata", "u_ahb.req_write"]
reason = "request fields held steady from before the request rises until the acknowledge is seen, sampled in clk only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_err"]
reason = "read data and error flag held steady while the acknowledge is high, taken into the AHB response only behind the synchronized acknowledge"
