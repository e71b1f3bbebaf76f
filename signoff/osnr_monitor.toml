include = "signoff/osnr_monitor.limits.toml"
design = "design.json"

[files]
synth = "build/synth/osnr_monitor.v"
def = "build/flow/results/asap7/osnr_monitor/base/6_final.def"
gds = "build/flow/results/asap7/osnr_monitor/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# reset and straps, which the specification gives no budget, take the packet
# inputs' 35% because each lands on one pin register
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.345]

[[timing.port]]
name = "inst_id*"
input_ns = [0.0, 0.345]

# scan in operation takes the pilot bus budget, and the tester's 40% in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.394]
output_ns = [0.0, 0.394]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# functional buses keep their budgets in shift, where they carry no data
[[timing.port]]
name = "pilot_*"
modes = ["shift"]
input_ns = [0.0, 0.394]

[[timing.port]]
name = "nef_*"
modes = ["shift"]
input_ns = [0.0, 0.443]

[[timing.port]]
name = "cfg_in_*"
modes = ["shift"]
input_ns = [0.0, 0.345]

[[timing.port]]
name = "cfg_out_*"
modes = ["shift"]
output_ns = [0.0, 0.345]

# supply feed, assumed until the chip's bump map is known: an array of
# bumps centred on the die, 25 um apart in x with VDD and VSS alternating, so
# that each rail's bumps are 50 um apart in x and y; each is a 16 um pad that
# lands on the M9 straps of its net within 8 um of its centre, taken as three
# points on each such strap, at the pad's centre and 6 um to either side
[power]
sources.VDD = [
  ["M9", 9.56, 15.44], ["M9", 9.56, 21.44], ["M9", 9.56, 27.44],
  ["M9", 9.56, 65.44], ["M9", 9.56, 71.44], ["M9", 9.56, 77.44],
  ["M9", 52.76, 15.44], ["M9", 52.76, 21.44], ["M9", 52.76, 27.44],
  ["M9", 52.76, 65.44], ["M9", 52.76, 71.44], ["M9", 52.76, 77.44],
  ["M9", 106.76, 15.44], ["M9", 106.76, 21.44], ["M9", 106.76, 27.44],
  ["M9", 106.76, 65.44], ["M9", 106.76, 71.44], ["M9", 106.76, 77.44],
  ["M9", 149.96, 15.44], ["M9", 149.96, 21.44], ["M9", 149.96, 27.44],
  ["M9", 149.96, 65.44], ["M9", 149.96, 71.44], ["M9", 149.96, 77.44],
  ["M9", 160.76, 15.44], ["M9", 160.76, 21.44], ["M9", 160.76, 27.44],
  ["M9", 160.76, 65.44], ["M9", 160.76, 71.44], ["M9", 160.76, 77.44],
]
sources.VSS = [
  ["M9", 25.76, 15.44], ["M9", 25.76, 21.44], ["M9", 25.76, 27.44],
  ["M9", 25.76, 65.44], ["M9", 25.76, 71.44], ["M9", 25.76, 77.44],
  ["M9", 36.56, 15.44], ["M9", 36.56, 21.44], ["M9", 36.56, 27.44],
  ["M9", 36.56, 65.44], ["M9", 36.56, 71.44], ["M9", 36.56, 77.44],
  ["M9", 79.76, 15.44], ["M9", 79.76, 21.44], ["M9", 79.76, 27.44],
  ["M9", 79.76, 65.44], ["M9", 79.76, 71.44], ["M9", 79.76, 77.44],
  ["M9", 122.96, 15.44], ["M9", 122.96, 21.44], ["M9", 122.96, 27.44],
  ["M9", 122.96, 65.44], ["M9", 122.96, 71.44], ["M9", 122.96, 77.44],
  ["M9", 133.76, 15.44], ["M9", 133.76, 21.44], ["M9", 133.76, 27.44],
  ["M9", 133.76, 65.44], ["M9", 133.76, 71.44], ["M9", 133.76, 77.44],
  ["M9", 176.96, 15.44], ["M9", 176.96, 21.44], ["M9", 176.96, 27.44],
  ["M9", 176.96, 65.44], ["M9", 176.96, 71.44], ["M9", 176.96, 77.44],
]

# memories
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement, and scan_out is tied low in the RTL"
