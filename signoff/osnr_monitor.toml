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

# own checks, each seen to fail on one planted fault
[[fault]]
name = "floorplan_flipped_history_sram"
needs = ["build/flow/def/3_place.def"]
build = "python3 checks/faults/plant.py flip-macro build/flow/def/3_place.def"
command = "make check-floorplan"
says = "FAIL  macro orientation"

[[fault]]
name = "pins_moved_packet_output"
needs = ["build/flow/def/6_final.def"]
build = "python3 checks/faults/plant.py move-pin build/flow/def/6_final.def"
command = "make check-pins"
says = "MISMATCH"

[[fault]]
name = "slvt_every_cell"
needs = ["build/flow/def/6_final.def"]
build = "python3 checks/faults/plant.py swap-slvt build/flow/def/6_final.def"
command = "make check-slvt"
says = "FAIL  SLVT share"

[[fault]]
name = "layers_signal_on_m7"
needs = ["build/flow/def/6_final.def"]
build = "python3 checks/faults/plant.py signal-m7 build/flow/def/6_final.def"
command = "make check-layers"
says = "FAIL  signal wiring"

[[fault]]
name = "clock_tree_unclocked_sram"
needs = ["build/flow/def/4_cts.def"]
build = "python3 checks/faults/plant.py unclock-sram build/flow/def/4_cts.def"
command = "make check-clock-tree"
says = "FAIL  clocked sinks"

[[fault]]
name = "liberty_slow_packet_arc"
needs = ["build/views/osnr_monitor.v", "build/views/osnr_monitor_SS.lib", "build/views/osnr_monitor_TT.lib", "build/views/osnr_monitor_FF.lib", "build/views/osnr_monitor_SS.spef", "build/views/osnr_monitor_TT.spef", "build/views/osnr_monitor_FF.spef"]
build = "python3 checks/faults/plant.py slow-arc build/views/osnr_monitor_SS.lib"
command = "make check-liberty"
says = "cfg_out_valid clock to output"

[[fault]]
name = "abutment_slow_packet_arc"
needs = ["build/views/osnr_monitor_SS.lib", "build/views/osnr_monitor_FF.lib"]
build = "python3 checks/faults/plant.py slow-arc build/views/osnr_monitor_SS.lib"
command = "make check-abutment"
says = "FAIL  setup across the boundary"

[[fault]]
name = "scan_broken_chain"
needs = ["build/flow/results/asap7/osnr_monitor/base/6_final.v"]
build = "python3 checks/faults/plant.py break-chain build/flow/results/asap7/osnr_monitor/base/6_final.v"
command = "make check-scan"
says = "FAIL osnr_scan_tb"

[[fault]]
name = "reset_missing_on_result_gate"
patch = "checks/faults/reset_gate.patch"
command = "make check-reset-rtl"
says = "after reset, 00000000 expected"

[[fault]]
name = "reset_missing_on_packet_valid"
patch = "checks/faults/reset_output.patch"
command = "make check-reset-rtl"
says = "control outputs unknown"
