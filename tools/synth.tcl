# Synthesis of one level with gatesyn, driven by the variables that tools.mk exports

proc need { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "$name is not set"
  }
  return [string trim $::env($name)]
}

proc maybe { name } {
  if { [info exists ::env($name)] } { return [string trim $::env($name)] }
  return ""
}

set top [need SYNTH_TOP]
set out_dir [need SYNTH_OUT_DIR]
file mkdir $out_dir

set_thread_count [need SYNTH_THREADS]

# Libraries
# The slow standard cells come first so that they set the time unit. Macros follow.
set dont_use [need SYNTH_DONT_USE]
read_liberty -dont_use $dont_use {*}[need SYNTH_LIBS] {*}[maybe SYNTH_MACRO_LIBS]
read_lef -tech [need SYNTH_TECH_LEF]
read_lef -library {*}[need SYNTH_CELL_LEFS] {*}[maybe SYNTH_MACRO_LEFS]

set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_design_rules -keep_tap_names

# Registers stay as written so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers

# Units built apart for a proof by parts
set kept_units [maybe SYNTH_KEEP_UNITS]
if { $kept_units ne "" } {
  set_keep_hierarchy -ports {*}$kept_units
}

# Sources
set rtl_args [list -top $top -ignore_assertions]
foreach module [maybe SYNTH_BLACKBOX] {
  lappend rtl_args -blackbox $module
}
read_rtl {*}$rtl_args {*}[need SYNTH_SOURCES]
link_design $top

read_sdc -read_dir [need SYNTH_SDC_DIR] [need SYNTH_SDC]

# Build
synthesize -effort [need SYNTH_EFFORT] -stages $out_dir/stages

# Reports and netlist
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
write_netlist $out_dir/$top.v
