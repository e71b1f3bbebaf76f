set top osnr_monitor
set out_dir [lindex $argv 0]
set file_list [lindex $argv 1]
set by_unit [expr {[lindex $argv 2] eq "units"}]

set_thread_count $::env(NUM_CORES)

# slow corner, LVT and RVT; the macros come last, since the first file sets the units
foreach library $::env(SYNTH_LIB_FILES) {
  read_liberty $library
}

# plain rising-edge flip-flops with QN only, so that every one of them can become
# an SDFHx1 after the floorplan
set_dont_use $::env(SYNTH_DONT_USE)

# the four lanes hold equal registers on purpose and equivalence names them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# for counting by unit, logic is still optimised over the module borders
if {$by_unit} {
  set_keep_hierarchy -all -across
}

# sources in the order of the file list, paths from the project root
set sources {}
foreach line [split [read [open $file_list]] "\n"] {
  set line [string trim [regsub {//.*$} $line ""]]
  if {$line ne ""} {
    lappend sources $line
  }
}
read_rtl -top $top {*}$sources
link_design $top

# a grade's constraints read the released ones from the folders of SYNTH_SDC_DIRS
set sdc_dirs [list -read_dir $::env(SIGNOFF_SDC_DIR)]
if {[info exists ::env(SYNTH_SDC_DIRS)]} {
  foreach dir $::env(SYNTH_SDC_DIRS) {
    lappend sdc_dirs -read_dir $dir
  }
}
read_sdc {*}$sdc_dirs $::env(SYNTH_SDC)

# the inner stages guide the equivalence check and leave the netlist as it is
if {$by_unit} {
  synthesize -effort high
} else {
  synthesize -effort high -stages $out_dir/stages
}
report_results
report_cell_usage

if {$by_unit} {
  write_netlist -flat -paths $out_dir/$top.units.v
} else {
  write_netlist $out_dir/$top.v
  write_register_record $out_dir/$top.registers.tsv
}
