# Band splitter top, modes wide, narrow and shift (ps, fF)

if {![info exists bsp_mode]} {
    set bsp_mode wide
    if {[info exists ::env(SIGNOFF_MODE)]} {
        set bsp_mode $::env(SIGNOFF_MODE)
    }
}
if {$bsp_mode ni {wide narrow shift}} {
    error "bsp_top.sdc: mode $bsp_mode is none of wide, narrow, shift"
}

# Clock-mux pins in the flat netlist
set gate_a u_core_clock_mux.u_branch_a.u_and/Y
set gate_b u_core_clock_mux.u_branch_b.u_and/Y
set gate_scan u_core_clock_mux.u_branch_scan.u_and/Y
set obs_select_pin u_obs_clock_mux.u_mux/A2
set scan_select_pin u_obs_clock_mux.u_mux/B2

# Clocks
set period(clk_a) 833.3
set period(clk_b) 1041.6
set period(scan_clk) 10000.0
set period(obs_clk) [expr {$bsp_mode eq "narrow" ? 2083.3 : 1666.6}]
create_clock -name clk_a -period $period(clk_a) [get_ports clk_a]
create_clock -name clk_b -period $period(clk_b) [get_ports clk_b]
create_clock -name scan_clk -period $period(scan_clk) [get_ports scan_clk]
create_clock -name obs_clk -period $period(obs_clk) [get_ports obs_clk]
# The lane clocks exist in every mode. The upconverter keeps them running in narrow and shift too, where
# each still clocks its lane mux's own request synchronizer and clock gate.
for {set lane 0} {$lane < 8} {incr lane} {
    set period(lane_clk_$lane) 833.3
    create_clock -name lane_clk_$lane -period 833.3 [get_ports "lane_clk\[$lane\]"]
}

foreach clock [array names period] {
    set_clock_uncertainty -setup [expr {0.03 * $period($clock)}] [get_clocks $clock]
    set_clock_uncertainty -hold 10 [get_clocks $clock]
}

# Mode pins and clock muxes
if {$bsp_mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]        ;# test mode forces scan_clk through every mux
    set_case_analysis 1 [get_ports scan_en]          ;# the chains shift in this mode
    set_case_analysis 1 [get_ports {lane_rst_n[*]}]  ;# lane output sides stay out of reset while the chains shift
    set_case_analysis 0 [get_pins $gate_a]           ;# clk_a branch of the core mux held off by test_mode
    set_case_analysis 0 [get_pins $gate_b]           ;# clk_b branch of the core mux held off by test_mode
    set_case_analysis 0 [get_pins $obs_select_pin]   ;# observation test mux drops obs_clk
    set_case_analysis 1 [get_pins $scan_select_pin]  ;# observation test mux passes scan_clk
} else {
    set_case_analysis 0 [get_ports test_mode]        ;# functional clocks through every mux
    set_case_analysis 0 [get_ports scan_en]          ;# scan inputs of the flops deselected
    set_case_analysis 0 [get_pins $gate_scan]        ;# scan_clk branch of the core mux is off outside test mode
    set_case_analysis 1 [get_pins $obs_select_pin]   ;# observation test mux passes obs_clk
    set_case_analysis 0 [get_pins $scan_select_pin]  ;# observation test mux drops scan_clk
}
if {$bsp_mode eq "wide"} {
    set_case_analysis 0 [get_pins $gate_b]           ;# wide mode runs the core on clk_a, so the clk_b branch is off
}
if {$bsp_mode eq "narrow"} {
    set_case_analysis 0 [get_pins $gate_a]           ;# narrow mode runs the core on clk_b, so the clk_a branch is off
}

# Drive and load
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have typical views only, so their cells carry 10% each way
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set core_clock [dict get {wide clk_a narrow clk_b shift scan_clk} $bsp_mode]
set core_period $period($core_clock)
set core_mean [at_mean_arrival $core_clock]

# Composite input, west
set in_ports [get_ports {in_data[*] in_valid}]
set in_share [expr {$bsp_mode eq "shift" ? 0.40 : 0.45}]
set_input_delay {*}$core_mean -max [expr {$in_share * $core_period}] $in_ports
set_input_delay {*}$core_mean -min 0 $in_ports

# Observation input, north
set obs_ports [get_ports {obs_data[*] obs_valid}]
if {$bsp_mode eq "shift"} {
    set_input_delay {*}$core_mean -max [expr {0.40 * $core_period}] $obs_ports
    set_input_delay {*}$core_mean -min 0 $obs_ports
} else {
    set_input_delay -clock obs_clk -max [expr {0.40 * $period(obs_clk)}] $obs_ports
    set_input_delay -clock obs_clk -min 0 $obs_ports
}

# Lane outputs, east
set lane_ports [get_ports {lane_data[*] lane_valid[*]}]
if {$bsp_mode eq "wide"} {
    for {set lane 0} {$lane < 8} {incr lane} {
        set names [list "lane_valid\[$lane\]"]
        for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
            lappend names "lane_data\[$bit\]"
        }
        set_output_delay -clock lane_clk_$lane -max [expr {0.50 * $period(lane_clk_$lane)}] [get_ports $names]
        set_output_delay -clock lane_clk_$lane -min 0 [get_ports $names]
    }
} else {
    set lane_share [expr {$bsp_mode eq "narrow" ? 0.50 : 0.40}]
    set_output_delay {*}$core_mean -max [expr {$lane_share * $core_period}] $lane_ports
    set_output_delay {*}$core_mean -min 0 $lane_ports
}

# The lane views carry output arcs from both inputs of the lane clock mux. The input that this mode
# deselects inside the lane launches nothing, so its arcs to the lane outputs are false.
set idle_lane_clocks [expr {$bsp_mode eq "wide" ? "clk_a" : "lane_clk_*"}]
set_false_path -from [get_clocks $idle_lane_clocks] -to $lane_ports

# Scan, south
# Outside shift the tester holds the scan inputs and ignores the scan outputs, so they keep 10% of the core
# period there. The lanes' scan inputs carry 100 ps of hold delay inside the lane, which 40% would not leave.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set scan_share [expr {$bsp_mode eq "shift" ? 0.40 : 0.10}]
set_input_delay {*}$core_mean -max [expr {$scan_share * $core_period}] $scan_inputs
set_input_delay {*}$core_mean -min 0 $scan_inputs
set_output_delay {*}$core_mean -max [expr {$scan_share * $core_period}] $scan_outputs
set_output_delay {*}$core_mean -min 0 $scan_outputs

# Register port, north
# The host holds address, data and write from 2 ns before reg_req until reg_ack, and both handshake
# lines are synchronized at their far end, so every path of the port is bounded by that window.
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_rdata[*] reg_ack}]
set_max_delay 2000 -ignore_clock_latency -from $reg_inputs
set_false_path -hold -from $reg_inputs
set_max_delay 2000 -ignore_clock_latency -to [get_ports reg_ack]
set_false_path -hold -to $reg_outputs

# reg_rdata is loaded a core cycle before the ack flop sets. Bounding its path to the pins well inside the
# wide period, less the core skew, makes the data settle at the pins before reg_ack rises.
set_max_delay 600 -ignore_clock_latency -to [get_ports {reg_rdata[*]}]

# Asynchronous inputs
# Resets and mode_narrow end in synchronizers or asynchronous clears. One wide core cycle bounds the
# spread of their arrivals, and hold has no meaning for them.
set async_inputs [get_ports {rst_n obs_rst_n lane_rst_n[*] mode_narrow}]
set_max_delay $period(clk_a) -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Clock crossings
# The pin clocks are asynchronous to each other. Every path between two of them ends in a
# synchronizer, a Gray-coded pointer or a word held under a synchronized flag, so it is bounded by
# the shorter of the two periods (2 ns at most) and has no hold check.
foreach from [array names period] {
    foreach to [array names period] {
        if {$from eq $to} continue
        set bound [expr {min($period($from), $period($to), 2000.0)}]
        set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}
