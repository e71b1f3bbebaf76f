# electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# pilot bus
set_input_delay {*}$outside -max 394 [get_ports pilot_*]
set_input_delay {*}$outside -min 0 [get_ports pilot_*]

# side bus
set_input_delay {*}$outside -max 443 [get_ports nef_*]
set_input_delay {*}$outside -min 0 [get_ports nef_*]

# packet stream
set_input_delay {*}$outside -max 345 [get_ports cfg_in_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_in_*]

# the next instance assumes cfg_in valid 345 ps after its clock, and its clock
# may arrive up to 40 ps before or after ours, so an output is valid by
# 984.615 - 345 + 40 = 680 ps before the next edge and holds for 40 ps after it;
# a grade at another period sets cfg_out_budget by the same rule
if {![info exists cfg_out_budget]} {
  set cfg_out_budget 680
}
set_output_delay {*}$outside -max $cfg_out_budget [get_ports cfg_out_*]
set_output_delay {*}$outside -min -40 [get_ports cfg_out_*]

# reset and straps
# rst_n comes from the chip's reset register on the same clock and lands on one
# pin register, so it gets the packet inputs' 35% budget
set_input_delay {*}$outside -max 345 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# the straps are static while rst_n is high but are still timed, with the budget
# of the packet header that they are compared with
set_input_delay {*}$outside -max 345 [get_ports inst_id]
set_input_delay {*}$outside -min 0 [get_ports inst_id]

# scan
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
