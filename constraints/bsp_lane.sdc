# Lane partition, modes wide, narrow and shift, and the view mode for its timing abstract (ps, fF)

if {![info exists bsp_mode]} {
    set bsp_mode wide
    if {[info exists ::env(SIGNOFF_MODE)]} {
        set bsp_mode $::env(SIGNOFF_MODE)
    }
}
if {$bsp_mode ni {wide narrow shift views}} {
    error "bsp_lane.sdc: mode $bsp_mode is none of wide, narrow, shift, views"
}

# Clock-mux pins in the flat netlist
set gate_lane u_lane_clock_mux.u_branch_lane.u_and/Y
set gate_core u_lane_clock_mux.u_branch_core.u_and/Y

# Clocks
# In shift the core_clk pin carries scan_clk from the top mux.
set core_clock [dict get {wide core_clk narrow core_clk shift scan_clk views core_clk} $bsp_mode]
set period($core_clock) [dict get {wide 833.3 narrow 1041.6 shift 10000.0 views 833.3} $bsp_mode]
set period(lane_clk) 833.3
create_clock -name $core_clock -period $period($core_clock) [get_ports core_clk]
# lane_clk is created in every mode. The upconverter keeps it running in narrow and shift too, where it
# still clocks the lane mux's own request synchronizer and clock gate on its branch.
create_clock -name lane_clk -period $period(lane_clk) [get_ports lane_clk]

foreach clock [array names period] {
    set_clock_uncertainty -setup [expr {0.03 * $period($clock)}] [get_clocks $clock]
    set_clock_uncertainty -hold 10 [get_clocks $clock]
}

# Mode pins and clock mux
if {$bsp_mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]   ;# test mode forces the core branch of the lane mux
    set_case_analysis 1 [get_ports scan_en]     ;# the chains shift in this mode
    set_case_analysis 1 [get_ports lane_rst_n]  ;# the output side stays out of reset while the chains shift
    set_case_analysis 0 [get_pins $gate_lane]   ;# lane_clk branch held off by test_mode
} else {
    set_case_analysis 0 [get_ports test_mode]   ;# functional clocks through the lane mux
    set_case_analysis 0 [get_ports scan_en]     ;# scan inputs of the flops deselected
}
if {$bsp_mode eq "wide"} {
    set_case_analysis 0 [get_pins $gate_core]   ;# wide mode runs the output side on lane_clk, so the core branch is off
}
if {$bsp_mode eq "narrow"} {
    set_case_analysis 0 [get_pins $gate_lane]   ;# narrow mode runs the output side on the core clock, so the lane branch is off
}

# Drive and load
# The view mode leaves the clock pins undriven, because the abstract would count that driver into every arc.
set_load 5 [all_outputs]
# A west-column lane drives the top's wire through the channel below its row to the east edge.
set_load 35 [get_ports {out_data[*] out_valid}]
if {$bsp_mode eq "views"} {
    set driven [get_ports {core_rst_n sub_* tap_* ctl_* lane_rst_n scan_en scan_in[*] test_mode}]
} else {
    set driven [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $driven

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core_period $period($core_clock)
set core_mean [at_mean_arrival $core_clock]

# Core side, west
set core_inputs [get_ports {sub_data[*] sub_valid tap_valid tap_addr[*] tap_data[*] tap_commit ctl_bypass ctl_mute ctl_flush}]
set core_outputs [get_ports {sts_*}]
set core_share [expr {$bsp_mode eq "shift" ? 0.40 : 0.60}]
set_input_delay {*}$core_mean -max [expr {$core_share * $core_period}] $core_inputs
set_input_delay {*}$core_mean -min 0 $core_inputs
set_output_delay {*}$core_mean -max [expr {$core_share * $core_period}] $core_outputs
set_output_delay {*}$core_mean -min 0 $core_outputs

# ctl_narrow comes from a register beside the lane and ends in the lane mux's synchronizers, whose
# bound counts from the reference pin, so the top keeps only 30% of the period
set_input_delay {*}$core_mean -max [expr {($bsp_mode eq "shift" ? 0.40 : 0.30) * $core_period}] [get_ports ctl_narrow]
set_input_delay {*}$core_mean -min 0 [get_ports ctl_narrow]

# core_rst_n fans out to every core flop of the lane, so the lane keeps 60% of the period for its tree
set_input_delay {*}$core_mean -max [expr {0.40 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_mean -min 0 [get_ports core_rst_n]

# Upconverter output, east
# The specification gives the upconverter 50% of the period at the top's pin. A west-column lane's clock and
# outputs each cross about 150 um of channel on the way, so the lane keeps 10% of the period for that.
set out_ports [get_ports {out_data[*] out_valid}]
if {$bsp_mode in {wide views}} {
    set_output_delay -clock lane_clk -max [expr {0.60 * $period(lane_clk)}] $out_ports
    set_output_delay -clock lane_clk -min 0 $out_ports
} else {
    set out_share [expr {$bsp_mode eq "narrow" ? 0.50 : 0.40}]
    set_output_delay {*}$core_mean -max [expr {$out_share * $core_period}] $out_ports
    set_output_delay {*}$core_mean -min 0 $out_ports
}

# Scan, south
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_mean -max [expr {0.40 * $core_period}] $scan_inputs
# At the top the scan inputs come from the south pins with no cell on the way, timed from the top's mean
# arrival, which runs up to 60 ps ahead of the lane's flops at FF. The lane keeps that hold margin inside.
set_input_delay {*}$core_mean -min -100 $scan_inputs
set_output_delay {*}$core_mean -max [expr {0.40 * $core_period}] $scan_outputs
set_output_delay {*}$core_mean -min 0 $scan_outputs

# Resets
# lane_rst_n ends in synchronizers, in the asynchronous clear of the lane mux branch, in the core
# branch's select and in the AND at out_valid. One lane clock cycle bounds the spread of its arrivals,
# and hold has no meaning for it.
set_max_delay $period(lane_clk) -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

# Clock crossing
# The core clock and lane_clk are asynchronous. Every path between them ends in a synchronizer, a
# Gray-coded FIFO pointer or a FIFO word held until its pointer has crossed, so it is bounded by the
# shorter period and has no hold check.
foreach {from to} [list $core_clock lane_clk lane_clk $core_clock] {
    set_max_delay [expr {min($period($from), $period($to))}] -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
