# The two-instance top of functional ECO 1 (ID version 2), built from the views of the ECO's block
include = "signoff/bfw_pair.limits.toml"
design = "designs/bfw_pair_eco1.json"

# The top's own cells: port buffers, clock trunks and hold buffers around the two copies
cells = 1000

# Results of the pair's flow and the block's hand-off folder (make handoff: views and routed layout);
# -D points at other folders
[vars]
results = "build/eco1/flow/bfw_pair/results/asap7/bfw_pair/base"
views = "build/eco1/handoff/bfw"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The hardened block, by its views
[[macro]]
name = "bfw"
lef = "$views/bfw.lef"
gds = "$views/bfw.gds"
lib = { slow = "$views/bfw_ss.lib", typical = "$views/bfw_tt.lib", fast = "$views/bfw_ff.lib" }

# The block's memories: the kit's fakeram model ORs writes and fakeram7_256x32 ships a stub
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
sdc = ["constraints/bfw_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfw_pair_shift.sdc"]

# The copies' views take no input slew, so the pair holds its edges at their pins to 60 ps
[timing]
max_slew_ns = 0.06

# The pair's own port budgets are the block's less the pair's own port buffer and wire (40 ps on an
# input, 50 ps on an output, 150 ps on a port shared by both copies), counted from the copy's clock pin
# (doc/spec.rst, Port budgets). The SDC adds the copy's insertion to input delays and takes it from
# output delays, and the block keeps that insertion within 350 ps at SS: an input's minimum may reach
# 0.35 ns, and an output's maximum may fall to its budget less 0.35 ns. The catch-all entries say the
# same in shares of the clock period.
[[timing.port]]
name = ["chain_in_*"]
modes = ["func"]
input_ns = [0.35, 0.572]

[[timing.port]]
name = ["chain_out_*"]
modes = ["func"]
output_ns = [0.0, 0.212]
load_ff = 6.0

[[timing.port]]
name = ["*_wt_*"]
modes = ["func"]
input_ns = [0.35, 0.385]
output_ns = [0.0, 0.025]

[[timing.port]]
name = ["*_hsel", "*_haddr", "*_htrans", "*_hwrite", "*_hsize", "*_hwdata", "*_hready", "*_hrdata", "*_hreadyout", "*_hresp", "*_irq"]
modes = ["func"]
input_ns = [0.35, 1.2]
output_ns = [0.0, 0.85]

# Ports shared by both copies leave 150 ps of the block's half period to the top's repeaters and wires.
[[timing.port]]
name = ["rst_n", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.32, 0.3205]

[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.35, 1.1]

[[timing.port]]
name = ["rst_n", "scan_en", "test_mode", "hresetn"]
modes = ["shift"]
input_ns = [0.35, 4.85]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [37.2, 45.7]
output_pct = [0.0, 7.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [3.5, 49.6]
output_pct = [0.0, 46.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scan chains are stitched inside each copy; the block's RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["west_scan_in*", "west_scan_out*", "east_scan_in*", "east_scan_out*"]
stage = "layout"
reason = "full scan is inserted in each copy by the block's flow; functional mode holds scan_en and test_mode low"

# Bumps 50 um apart on each rail, VSS on a square grid centred on the die and VDD on the same grid
# moved 25 um in x and y. Each bump is a 16 um pad, fed at the three M9 straps of its net under the pad,
# at the pad's middle and 7 um either side. The two lists are written by scripts/bump_sources.py.
[power]
sources.VDD = [
  ["M9", 5.304, 8.720], ["M9", 5.304, 15.720], ["M9", 5.304, 22.720], ["M9", 11.304, 8.720],
  ["M9", 11.304, 15.720], ["M9", 11.304, 22.720], ["M9", 17.304, 8.720], ["M9", 17.304, 15.720],
  ["M9", 17.304, 22.720], ["M9", 5.304, 58.720], ["M9", 5.304, 65.720], ["M9", 5.304, 72.720],
  ["M9", 11.304, 58.720], ["M9", 11.304, 65.720], ["M9", 11.304, 72.720], ["M9", 17.304, 58.720],
  ["M9", 17.304, 65.720], ["M9", 17.304, 72.720], ["M9", 5.304, 108.720], ["M9", 5.304, 115.720],
  ["M9", 5.304, 122.720], ["M9", 11.304, 108.720], ["M9", 11.304, 115.720], ["M9", 11.304, 122.720],
  ["M9", 17.304, 108.720], ["M9", 17.304, 115.720], ["M9", 17.304, 122.720], ["M9", 5.304, 158.720],
  ["M9", 5.304, 165.720], ["M9", 5.304, 172.720], ["M9", 11.304, 158.720], ["M9", 11.304, 165.720],
  ["M9", 11.304, 172.720], ["M9", 17.304, 158.720], ["M9", 17.304, 165.720], ["M9", 17.304, 172.720],
  ["M9", 55.304, 8.720], ["M9", 55.304, 15.720], ["M9", 55.304, 22.720], ["M9", 61.304, 8.720],
  ["M9", 61.304, 15.720], ["M9", 61.304, 22.720], ["M9", 67.304, 8.720], ["M9", 67.304, 15.720],
  ["M9", 67.304, 22.720], ["M9", 55.304, 58.720], ["M9", 55.304, 65.720], ["M9", 55.304, 72.720],
  ["M9", 61.304, 58.720], ["M9", 61.304, 65.720], ["M9", 61.304, 72.720], ["M9", 67.304, 58.720],
  ["M9", 67.304, 65.720], ["M9", 67.304, 72.720], ["M9", 55.304, 108.720], ["M9", 55.304, 115.720],
  ["M9", 55.304, 122.720], ["M9", 61.304, 108.720], ["M9", 61.304, 115.720], ["M9", 61.304, 122.720],
  ["M9", 67.304, 108.720], ["M9", 67.304, 115.720], ["M9", 67.304, 122.720], ["M9", 55.304, 158.720],
  ["M9", 55.304, 165.720], ["M9", 55.304, 172.720], ["M9", 61.304, 158.720], ["M9", 61.304, 165.720],
  ["M9", 61.304, 172.720], ["M9", 67.304, 158.720], ["M9", 67.304, 165.720], ["M9", 67.304, 172.720],
  ["M9", 105.304, 8.720], ["M9", 105.304, 15.720], ["M9", 105.304, 22.720], ["M9", 111.304, 8.720],
  ["M9", 111.304, 15.720], ["M9", 111.304, 22.720], ["M9", 117.304, 8.720], ["M9", 117.304, 15.720],
  ["M9", 117.304, 22.720], ["M9", 105.304, 58.720], ["M9", 105.304, 65.720], ["M9", 105.304, 72.720],
  ["M9", 111.304, 58.720], ["M9", 111.304, 65.720], ["M9", 111.304, 72.720], ["M9", 117.304, 58.720],
  ["M9", 117.304, 65.720], ["M9", 117.304, 72.720], ["M9", 105.304, 108.720], ["M9", 105.304, 115.720],
  ["M9", 105.304, 122.720], ["M9", 111.304, 108.720], ["M9", 111.304, 115.720], ["M9", 111.304, 122.720],
  ["M9", 117.304, 108.720], ["M9", 117.304, 115.720], ["M9", 117.304, 122.720], ["M9", 105.304, 158.720],
  ["M9", 105.304, 165.720], ["M9", 105.304, 172.720], ["M9", 111.304, 158.720], ["M9", 111.304, 165.720],
  ["M9", 111.304, 172.720], ["M9", 117.304, 158.720], ["M9", 117.304, 165.720], ["M9", 117.304, 172.720],
  ["M9", 155.304, 8.720], ["M9", 155.304, 15.720], ["M9", 155.304, 22.720], ["M9", 161.304, 8.720],
  ["M9", 161.304, 15.720], ["M9", 161.304, 22.720], ["M9", 167.304, 8.720], ["M9", 167.304, 15.720],
  ["M9", 167.304, 22.720], ["M9", 155.304, 58.720], ["M9", 155.304, 65.720], ["M9", 155.304, 72.720],
  ["M9", 161.304, 58.720], ["M9", 161.304, 65.720], ["M9", 161.304, 72.720], ["M9", 167.304, 58.720],
  ["M9", 167.304, 65.720], ["M9", 167.304, 72.720], ["M9", 155.304, 108.720], ["M9", 155.304, 115.720],
  ["M9", 155.304, 122.720], ["M9", 161.304, 108.720], ["M9", 161.304, 115.720], ["M9", 161.304, 122.720],
  ["M9", 167.304, 108.720], ["M9", 167.304, 115.720], ["M9", 167.304, 122.720], ["M9", 155.304, 158.720],
  ["M9", 155.304, 165.720], ["M9", 155.304, 172.720], ["M9", 161.304, 158.720], ["M9", 161.304, 165.720],
  ["M9", 161.304, 172.720], ["M9", 167.304, 158.720], ["M9", 167.304, 165.720], ["M9", 167.304, 172.720],
  ["M9", 205.304, 8.720], ["M9", 205.304, 15.720], ["M9", 205.304, 22.720], ["M9", 211.304, 8.720],
  ["M9", 211.304, 15.720], ["M9", 211.304, 22.720], ["M9", 217.304, 8.720], ["M9", 217.304, 15.720],
  ["M9", 217.304, 22.720], ["M9", 205.304, 58.720], ["M9", 205.304, 65.720], ["M9", 205.304, 72.720],
  ["M9", 211.304, 58.720], ["M9", 211.304, 65.720], ["M9", 211.304, 72.720], ["M9", 217.304, 58.720],
  ["M9", 217.304, 65.720], ["M9", 217.304, 72.720], ["M9", 205.304, 108.720], ["M9", 205.304, 115.720],
  ["M9", 205.304, 122.720], ["M9", 211.304, 108.720], ["M9", 211.304, 115.720], ["M9", 211.304, 122.720],
  ["M9", 217.304, 108.720], ["M9", 217.304, 115.720], ["M9", 217.304, 122.720], ["M9", 205.304, 158.720],
  ["M9", 205.304, 165.720], ["M9", 205.304, 172.720], ["M9", 211.304, 158.720], ["M9", 211.304, 165.720],
  ["M9", 211.304, 172.720], ["M9", 217.304, 158.720], ["M9", 217.304, 165.720], ["M9", 217.304, 172.720],
  ["M9", 255.304, 8.720], ["M9", 255.304, 15.720], ["M9", 255.304, 22.720], ["M9", 261.304, 8.720],
  ["M9", 261.304, 15.720], ["M9", 261.304, 22.720], ["M9", 267.304, 8.720], ["M9", 267.304, 15.720],
  ["M9", 267.304, 22.720], ["M9", 255.304, 58.720], ["M9", 255.304, 65.720], ["M9", 255.304, 72.720],
  ["M9", 261.304, 58.720], ["M9", 261.304, 65.720], ["M9", 261.304, 72.720], ["M9", 267.304, 58.720],
  ["M9", 267.304, 65.720], ["M9", 267.304, 72.720], ["M9", 255.304, 108.720], ["M9", 255.304, 115.720],
  ["M9", 255.304, 122.720], ["M9", 261.304, 108.720], ["M9", 261.304, 115.720], ["M9", 261.304, 122.720],
  ["M9", 267.304, 108.720], ["M9", 267.304, 115.720], ["M9", 267.304, 122.720], ["M9", 255.304, 158.720],
  ["M9", 255.304, 165.720], ["M9", 255.304, 172.720], ["M9", 261.304, 158.720], ["M9", 261.304, 165.720],
  ["M9", 261.304, 172.720], ["M9", 267.304, 158.720], ["M9", 267.304, 165.720], ["M9", 267.304, 172.720],
  ["M9", 305.304, 8.720], ["M9", 305.304, 15.720], ["M9", 305.304, 22.720], ["M9", 311.304, 8.720],
  ["M9", 311.304, 15.720], ["M9", 311.304, 22.720], ["M9", 317.304, 8.720], ["M9", 317.304, 15.720],
  ["M9", 317.304, 22.720], ["M9", 305.304, 58.720], ["M9", 305.304, 65.720], ["M9", 305.304, 72.720],
  ["M9", 311.304, 58.720], ["M9", 311.304, 65.720], ["M9", 311.304, 72.720], ["M9", 317.304, 58.720],
  ["M9", 317.304, 65.720], ["M9", 317.304, 72.720], ["M9", 305.304, 108.720], ["M9", 305.304, 115.720],
  ["M9", 305.304, 122.720], ["M9", 311.304, 108.720], ["M9", 311.304, 115.720], ["M9", 311.304, 122.720],
  ["M9", 317.304, 108.720], ["M9", 317.304, 115.720], ["M9", 317.304, 122.720], ["M9", 305.304, 158.720],
  ["M9", 305.304, 165.720], ["M9", 305.304, 172.720], ["M9", 311.304, 158.720], ["M9", 311.304, 165.720],
  ["M9", 311.304, 172.720], ["M9", 317.304, 158.720], ["M9", 317.304, 165.720], ["M9", 317.304, 172.720],
  ["M9", 355.304, 8.720], ["M9", 355.304, 15.720], ["M9", 355.304, 22.720], ["M9", 361.304, 8.720],
  ["M9", 361.304, 15.720], ["M9", 361.304, 22.720], ["M9", 367.304, 8.720], ["M9", 367.304, 15.720],
  ["M9", 367.304, 22.720], ["M9", 355.304, 58.720], ["M9", 355.304, 65.720], ["M9", 355.304, 72.720],
  ["M9", 361.304, 58.720], ["M9", 361.304, 65.720], ["M9", 361.304, 72.720], ["M9", 367.304, 58.720],
  ["M9", 367.304, 65.720], ["M9", 367.304, 72.720], ["M9", 355.304, 108.720], ["M9", 355.304, 115.720],
  ["M9", 355.304, 122.720], ["M9", 361.304, 108.720], ["M9", 361.304, 115.720], ["M9", 361.304, 122.720],
  ["M9", 367.304, 108.720], ["M9", 367.304, 115.720], ["M9", 367.304, 122.720], ["M9", 355.304, 158.720],
  ["M9", 355.304, 165.720], ["M9", 355.304, 172.720], ["M9", 361.304, 158.720], ["M9", 361.304, 165.720],
  ["M9", 361.304, 172.720], ["M9", 367.304, 158.720], ["M9", 367.304, 165.720], ["M9", 367.304, 172.720],
  ["M9", 405.304, 8.720], ["M9", 405.304, 15.720], ["M9", 405.304, 22.720], ["M9", 411.304, 8.720],
  ["M9", 411.304, 15.720], ["M9", 411.304, 22.720], ["M9", 417.304, 8.720], ["M9", 417.304, 15.720],
  ["M9", 417.304, 22.720], ["M9", 405.304, 58.720], ["M9", 405.304, 65.720], ["M9", 405.304, 72.720],
  ["M9", 411.304, 58.720], ["M9", 411.304, 65.720], ["M9", 411.304, 72.720], ["M9", 417.304, 58.720],
  ["M9", 417.304, 65.720], ["M9", 417.304, 72.720], ["M9", 405.304, 108.720], ["M9", 405.304, 115.720],
  ["M9", 405.304, 122.720], ["M9", 411.304, 108.720], ["M9", 411.304, 115.720], ["M9", 411.304, 122.720],
  ["M9", 417.304, 108.720], ["M9", 417.304, 115.720], ["M9", 417.304, 122.720], ["M9", 405.304, 158.720],
  ["M9", 405.304, 165.720], ["M9", 405.304, 172.720], ["M9", 411.304, 158.720], ["M9", 411.304, 165.720],
  ["M9", 411.304, 172.720], ["M9", 417.304, 158.720], ["M9", 417.304, 165.720], ["M9", 417.304, 172.720],
  ["M9", 455.304, 8.720], ["M9", 455.304, 15.720], ["M9", 455.304, 22.720], ["M9", 461.304, 8.720],
  ["M9", 461.304, 15.720], ["M9", 461.304, 22.720], ["M9", 467.304, 8.720], ["M9", 467.304, 15.720],
  ["M9", 467.304, 22.720], ["M9", 455.304, 58.720], ["M9", 455.304, 65.720], ["M9", 455.304, 72.720],
  ["M9", 461.304, 58.720], ["M9", 461.304, 65.720], ["M9", 461.304, 72.720], ["M9", 467.304, 58.720],
  ["M9", 467.304, 65.720], ["M9", 467.304, 72.720], ["M9", 455.304, 108.720], ["M9", 455.304, 115.720],
  ["M9", 455.304, 122.720], ["M9", 461.304, 108.720], ["M9", 461.304, 115.720], ["M9", 461.304, 122.720],
  ["M9", 467.304, 108.720], ["M9", 467.304, 115.720], ["M9", 467.304, 122.720], ["M9", 455.304, 158.720],
  ["M9", 455.304, 165.720], ["M9", 455.304, 172.720], ["M9", 461.304, 158.720], ["M9", 461.304, 165.720],
  ["M9", 461.304, 172.720], ["M9", 467.304, 158.720], ["M9", 467.304, 165.720], ["M9", 467.304, 172.720],
]
sources.VSS = [
  ["M9", 30.304, 33.720], ["M9", 30.304, 40.720], ["M9", 30.304, 47.720], ["M9", 36.304, 33.720],
  ["M9", 36.304, 40.720], ["M9", 36.304, 47.720], ["M9", 42.304, 33.720], ["M9", 42.304, 40.720],
  ["M9", 42.304, 47.720], ["M9", 30.304, 83.720], ["M9", 30.304, 90.720], ["M9", 30.304, 97.720],
  ["M9", 36.304, 83.720], ["M9", 36.304, 90.720], ["M9", 36.304, 97.720], ["M9", 42.304, 83.720],
  ["M9", 42.304, 90.720], ["M9", 42.304, 97.720], ["M9", 30.304, 133.720], ["M9", 30.304, 140.720],
  ["M9", 30.304, 147.720], ["M9", 36.304, 133.720], ["M9", 36.304, 140.720], ["M9", 36.304, 147.720],
  ["M9", 42.304, 133.720], ["M9", 42.304, 140.720], ["M9", 42.304, 147.720], ["M9", 80.304, 33.720],
  ["M9", 80.304, 40.720], ["M9", 80.304, 47.720], ["M9", 86.304, 33.720], ["M9", 86.304, 40.720],
  ["M9", 86.304, 47.720], ["M9", 92.304, 33.720], ["M9", 92.304, 40.720], ["M9", 92.304, 47.720],
  ["M9", 80.304, 83.720], ["M9", 80.304, 90.720], ["M9", 80.304, 97.720], ["M9", 86.304, 83.720],
  ["M9", 86.304, 90.720], ["M9", 86.304, 97.720], ["M9", 92.304, 83.720], ["M9", 92.304, 90.720],
  ["M9", 92.304, 97.720], ["M9", 80.304, 133.720], ["M9", 80.304, 140.720], ["M9", 80.304, 147.720],
  ["M9", 86.304, 133.720], ["M9", 86.304, 140.720], ["M9", 86.304, 147.720], ["M9", 92.304, 133.720],
  ["M9", 92.304, 140.720], ["M9", 92.304, 147.720], ["M9", 130.304, 33.720], ["M9", 130.304, 40.720],
  ["M9", 130.304, 47.720], ["M9", 136.304, 33.720], ["M9", 136.304, 40.720], ["M9", 136.304, 47.720],
  ["M9", 142.304, 33.720], ["M9", 142.304, 40.720], ["M9", 142.304, 47.720], ["M9", 130.304, 83.720],
  ["M9", 130.304, 90.720], ["M9", 130.304, 97.720], ["M9", 136.304, 83.720], ["M9", 136.304, 90.720],
  ["M9", 136.304, 97.720], ["M9", 142.304, 83.720], ["M9", 142.304, 90.720], ["M9", 142.304, 97.720],
  ["M9", 130.304, 133.720], ["M9", 130.304, 140.720], ["M9", 130.304, 147.720], ["M9", 136.304, 133.720],
  ["M9", 136.304, 140.720], ["M9", 136.304, 147.720], ["M9", 142.304, 133.720], ["M9", 142.304, 140.720],
  ["M9", 142.304, 147.720], ["M9", 180.304, 33.720], ["M9", 180.304, 40.720], ["M9", 180.304, 47.720],
  ["M9", 186.304, 33.720], ["M9", 186.304, 40.720], ["M9", 186.304, 47.720], ["M9", 192.304, 33.720],
  ["M9", 192.304, 40.720], ["M9", 192.304, 47.720], ["M9", 180.304, 83.720], ["M9", 180.304, 90.720],
  ["M9", 180.304, 97.720], ["M9", 186.304, 83.720], ["M9", 186.304, 90.720], ["M9", 186.304, 97.720],
  ["M9", 192.304, 83.720], ["M9", 192.304, 90.720], ["M9", 192.304, 97.720], ["M9", 180.304, 133.720],
  ["M9", 180.304, 140.720], ["M9", 180.304, 147.720], ["M9", 186.304, 133.720], ["M9", 186.304, 140.720],
  ["M9", 186.304, 147.720], ["M9", 192.304, 133.720], ["M9", 192.304, 140.720], ["M9", 192.304, 147.720],
  ["M9", 230.304, 33.720], ["M9", 230.304, 40.720], ["M9", 230.304, 47.720], ["M9", 236.304, 33.720],
  ["M9", 236.304, 40.720], ["M9", 236.304, 47.720], ["M9", 242.304, 33.720], ["M9", 242.304, 40.720],
  ["M9", 242.304, 47.720], ["M9", 230.304, 83.720], ["M9", 230.304, 90.720], ["M9", 230.304, 97.720],
  ["M9", 236.304, 83.720], ["M9", 236.304, 90.720], ["M9", 236.304, 97.720], ["M9", 242.304, 83.720],
  ["M9", 242.304, 90.720], ["M9", 242.304, 97.720], ["M9", 230.304, 133.720], ["M9", 230.304, 140.720],
  ["M9", 230.304, 147.720], ["M9", 236.304, 133.720], ["M9", 236.304, 140.720], ["M9", 236.304, 147.720],
  ["M9", 242.304, 133.720], ["M9", 242.304, 140.720], ["M9", 242.304, 147.720], ["M9", 280.304, 33.720],
  ["M9", 280.304, 40.720], ["M9", 280.304, 47.720], ["M9", 286.304, 33.720], ["M9", 286.304, 40.720],
  ["M9", 286.304, 47.720], ["M9", 292.304, 33.720], ["M9", 292.304, 40.720], ["M9", 292.304, 47.720],
  ["M9", 280.304, 83.720], ["M9", 280.304, 90.720], ["M9", 280.304, 97.720], ["M9", 286.304, 83.720],
  ["M9", 286.304, 90.720], ["M9", 286.304, 97.720], ["M9", 292.304, 83.720], ["M9", 292.304, 90.720],
  ["M9", 292.304, 97.720], ["M9", 280.304, 133.720], ["M9", 280.304, 140.720], ["M9", 280.304, 147.720],
  ["M9", 286.304, 133.720], ["M9", 286.304, 140.720], ["M9", 286.304, 147.720], ["M9", 292.304, 133.720],
  ["M9", 292.304, 140.720], ["M9", 292.304, 147.720], ["M9", 330.304, 33.720], ["M9", 330.304, 40.720],
  ["M9", 330.304, 47.720], ["M9", 336.304, 33.720], ["M9", 336.304, 40.720], ["M9", 336.304, 47.720],
  ["M9", 342.304, 33.720], ["M9", 342.304, 40.720], ["M9", 342.304, 47.720], ["M9", 330.304, 83.720],
  ["M9", 330.304, 90.720], ["M9", 330.304, 97.720], ["M9", 336.304, 83.720], ["M9", 336.304, 90.720],
  ["M9", 336.304, 97.720], ["M9", 342.304, 83.720], ["M9", 342.304, 90.720], ["M9", 342.304, 97.720],
  ["M9", 330.304, 133.720], ["M9", 330.304, 140.720], ["M9", 330.304, 147.720], ["M9", 336.304, 133.720],
  ["M9", 336.304, 140.720], ["M9", 336.304, 147.720], ["M9", 342.304, 133.720], ["M9", 342.304, 140.720],
  ["M9", 342.304, 147.720], ["M9", 380.304, 33.720], ["M9", 380.304, 40.720], ["M9", 380.304, 47.720],
  ["M9", 386.304, 33.720], ["M9", 386.304, 40.720], ["M9", 386.304, 47.720], ["M9", 392.304, 33.720],
  ["M9", 392.304, 40.720], ["M9", 392.304, 47.720], ["M9", 380.304, 83.720], ["M9", 380.304, 90.720],
  ["M9", 380.304, 97.720], ["M9", 386.304, 83.720], ["M9", 386.304, 90.720], ["M9", 386.304, 97.720],
  ["M9", 392.304, 83.720], ["M9", 392.304, 90.720], ["M9", 392.304, 97.720], ["M9", 380.304, 133.720],
  ["M9", 380.304, 140.720], ["M9", 380.304, 147.720], ["M9", 386.304, 133.720], ["M9", 386.304, 140.720],
  ["M9", 386.304, 147.720], ["M9", 392.304, 133.720], ["M9", 392.304, 140.720], ["M9", 392.304, 147.720],
  ["M9", 430.304, 33.720], ["M9", 430.304, 40.720], ["M9", 430.304, 47.720], ["M9", 436.304, 33.720],
  ["M9", 436.304, 40.720], ["M9", 436.304, 47.720], ["M9", 442.304, 33.720], ["M9", 442.304, 40.720],
  ["M9", 442.304, 47.720], ["M9", 430.304, 83.720], ["M9", 430.304, 90.720], ["M9", 430.304, 97.720],
  ["M9", 436.304, 83.720], ["M9", 436.304, 90.720], ["M9", 436.304, 97.720], ["M9", 442.304, 83.720],
  ["M9", 442.304, 90.720], ["M9", 442.304, 97.720], ["M9", 430.304, 133.720], ["M9", 430.304, 140.720],
  ["M9", 430.304, 147.720], ["M9", 436.304, 133.720], ["M9", 436.304, 140.720], ["M9", 436.304, 147.720],
  ["M9", 442.304, 133.720], ["M9", 442.304, 140.720], ["M9", 442.304, 147.720],
]
