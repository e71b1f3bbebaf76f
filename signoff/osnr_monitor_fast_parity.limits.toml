# parity-protected memories on the second spin of the 150 GBd grade: the
# limits of the grade, the 34-bit SRAMs, an outline of its own and a goal on power
kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M6"
top_supply_layer = "M9"

# SRAM power of the specification, 4 mW per 256x64 at 1.015625 GHz, in
# proportion to the bits (256x34: 2.125 mW) and scaled to 1.171875 GHz
[power]
macro_mw.fakeram7_256x34 = 2.452

# clock: 150 GBd, four pilots a cycle
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.853333
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# port budgets of the released block, in time, so that the grade drops into
# a chip that met them; each is larger than its share of the shorter period

# pilot bus
[[timing.port]]
name = "pilot_*"
modes = ["func"]
input_ns = [0.0, 0.394]

# side bus
[[timing.port]]
name = "nef_*"
modes = ["func"]
input_ns = [0.0, 0.443]

# packet stream
[[timing.port]]
name = "cfg_in_*"
modes = ["func"]
input_ns = [0.0, 0.345]

[[timing.port]]
name = "cfg_out_*"
modes = ["func"]
output_ns = [0.0, 0.345]

# every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# throughput and pass-through
[[goal]]
figure = "bench_pilots_per_kcycle"
min = 4000

[[goal]]
figure = "bench_max_passthrough_cycles"
max = 3

# an outline of its own at 52% starting utilization, about 18,700 um2 by the
# plan's estimate; the ceiling leaves room for parity logic three times that
[[goal]]
figure = "die_area_um2"
max = 19600

# release 3.0's recovery kept, at TT on the workload at 853.3 ps, with the
# ten SRAM figures above
[[goal]]
figure = "power_mw"
max = 40.5
