# Ashtabula-RTT top constraints

# Pick the mode
if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "MODE is '$mode', but only func and shift are defined"
}

# Define the clock
if {$mode eq "func"} {
    set period 666.67
} else {
    set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM views by 10% each way, because they exist only at the typical corner.
# The table SRAM sits inside the partitions and is present only where they are read
# flat, so each view is looked up quietly and skipped where it is absent.
foreach sram {fakeregfile_128x64 fakeram_256x64} {
    set sram_cells [get_lib_cells -quiet */$sram]
    if {[llength $sram_cells]} {
        set_timing_derate -cell_delay -early 0.90 $sram_cells
        set_timing_derate -cell_delay -late 1.10 $sram_cells
    }
}

# Set the scan enable
#
# In shift, scan_en stays free as a clocked input. Its tree to the scan muxes
# and clock gates is then timed at the shift clock, and no clock gate has its
# test enable held high, which would stop the clock edge in the timer.
if {$mode eq "func"} {
    # Hold scan_en low in functional mode, so that the scan muxes and clock gate test enables stay off.
    set_case_analysis 0 [get_ports scan_en]

    # Take setup off the scan data paths. With scan_en held low every scan flop takes D and the
    # lockup latches feed nothing but scan inputs, so nothing launched into SI can reach a Q, but
    # the library gives the SI setup check no condition on SE. Hold stays on these paths, and
    # shift mode times them fully at the shift clock.
    set scan_data [get_pins -quiet -hierarchical {*/SI scan_lockup_*/D}]
    # scan inputs reach only scan data pins, here and in the partitions
    set_false_path -setup -through [get_pins u_partition_*/scan_in*]
    # scan outputs are read only in shift
    set_false_path -setup -to [get_ports scan_out*]
    if {[llength $scan_data]} {
        # scan data pins and lockup latches, once the chains are stitched
        set_false_path -setup -to $scan_data
    }
}

# Set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budget the ports
source /opt/signoff/sdc.tcl

# Pick the registers that the budgets count from
#
# Sign-off times one corner at a time and counts from the register nearest the
# mean clock arrival at that corner. Where the flow loads the slow and the fast
# corner together, the late budgets count from the slow corner's register and
# the early budgets from the fast corner's, so that the repairs time every port
# as sign-off does. A register nearest at both corners at once can sit 10 ps
# off the fast corner's mean, which is a hold miss of 10 ps that the repairs
# would not see.
proc nearest_register {arrivals} {
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set ranked [lmap {pin time} $arrivals {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
    lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2
}
set late_outside [at_mean_arrival clk]
set early_outside $late_outside
if {[info commands ::clock_arrival::sinks] ne ""} {
    set arrivals [::clock_arrival::sinks clk]
    if {[dict exists $arrivals ss] && [dict exists $arrivals ff]} {
        set late_outside [list -clock clk -reference_pin [nearest_register [dict get $arrivals ss]]]
        set early_outside [list -clock clk -reference_pin [nearest_register [dict get $arrivals ff]]]
    }
}

set parser_inputs [get_ports parser_*]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set sample_outputs [get_ports sample_*]

if {$mode eq "func"} {
    # Budget the parser bus
    set_input_delay {*}$late_outside -max 267 $parser_inputs
    set_input_delay {*}$early_outside -min 0 $parser_inputs

    # Budget the samples
    set_output_delay {*}$late_outside -max 300 $sample_outputs
    set_output_delay {*}$early_outside -min 0 $sample_outputs

    # Budget the register port
    set_input_delay {*}$late_outside -max 333 $register_inputs
    set_input_delay {*}$early_outside -min 0 $register_inputs
    set_output_delay {*}$late_outside -max 333 $register_outputs
    set_output_delay {*}$early_outside -min 0 $register_outputs

    # Budget the scan ports
    set_input_delay {*}$late_outside -max 333 [get_ports scan_in*]
    set_input_delay {*}$early_outside -min 0 [get_ports scan_in*]
    set_output_delay {*}$late_outside -max 333 [get_ports scan_out*]
    set_output_delay {*}$early_outside -min 0 [get_ports scan_out*]
} else {
    # Budget every port for shift
    set shift_inputs [concat $parser_inputs $register_inputs [get_ports {scan_en scan_in*}]]
    set shift_outputs [concat $sample_outputs $register_outputs [get_ports scan_out*]]
    set_input_delay {*}$late_outside -max 4000 $shift_inputs
    set_input_delay {*}$early_outside -min 0 $shift_inputs
    set_output_delay {*}$late_outside -max 4000 $shift_outputs
    set_output_delay {*}$early_outside -min 0 $shift_outputs
}

# Bound the asynchronous reset
#
# rst_n has no timing relation to clk and goes only to the two-flop synchronizer.
# Bound its wire to the first stage by one functional cycle so that the edge
# lands in a known cycle at the synchronizer, and drop the hold check, which the
# synchronizer makes meaningless for an asynchronous edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 666.67
set_false_path -hold -from [get_ports rst_n]
