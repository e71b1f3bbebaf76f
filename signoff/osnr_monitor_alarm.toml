include = "signoff/osnr_monitor_alarm.limits.toml"
design = "eco/design.json"

# layout of the ECO: [files], [frozen] and its goals come with the ECO's layout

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

# memories
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/models/fakeram7_128x64.v"]
