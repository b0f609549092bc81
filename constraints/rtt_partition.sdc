# Ashtabula-RTT partition constraints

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

# Derate the table SRAM by 10% each way, because its view exists only at the typical corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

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
    set scan_data [get_pins -quiet {*/SI scan_lockup_*/D}]
    # scan inputs reach only scan data pins
    set_false_path -setup -from [get_ports scan_in*]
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
#
# Each port except scan meets a top station, which drives only wire and repeaters
# to the next flop. The outside share at SS, late derate included, is
#
#   input    station clock to output, LVT scan flop into 4 fF         84 ps
#            longest hop, 345 um of wire                              131 ps
#            station clock against the partition mean arrival          30 ps
#            sum 245 ps, budget 250 ps
#   output   longest hop                                              131 ps
#            station setup                                             30 ps
#            station clock against the partition mean arrival          30 ps
#            sum 191 ps, budget 200 ps
#
# The partition keeps 397 ps from an input pin to its register and 447 ps from
# an output register to its pin, setup uncertainty taken off. Scan ports run
# straight to the top pins, so they take the top budget of 333 ps plus about
# 200 ps of repeated wire from the south edge to the cluster centre (533 ps).
# In shift every port takes the tester budget of 4,000 ps plus 300 ps for the
# top wire and the scan_en tree.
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

set station_inputs [get_ports {rst_n lane_in_* shard_in_* csr_req csr_write csr_addr* csr_wdata*}]
set station_outputs [get_ports {lane_out_* shard_out_* csr_ack csr_rdata*}]

if {$mode eq "func"} {
    # Budget the station ports
    set_input_delay {*}$late_outside -max 250 $station_inputs
    set_input_delay {*}$early_outside -min 0 $station_inputs
    set_output_delay {*}$late_outside -max 200 $station_outputs
    set_output_delay {*}$early_outside -min 0 $station_outputs

    # Budget the scan ports
    set_input_delay {*}$late_outside -max 533 [get_ports scan_in*]
    set_input_delay {*}$early_outside -min 0 [get_ports scan_in*]
    set_output_delay {*}$late_outside -max 533 [get_ports scan_out*]
    set_output_delay {*}$early_outside -min 0 [get_ports scan_out*]
} else {
    # Budget every port for shift
    set shift_inputs [concat $station_inputs [get_ports {scan_en scan_in*}]]
    set shift_outputs [concat $station_outputs [get_ports scan_out*]]
    set_input_delay {*}$late_outside -max 4300 $shift_inputs
    set_input_delay {*}$early_outside -min 0 $shift_inputs
    set_output_delay {*}$late_outside -max 4300 $shift_outputs
    set_output_delay {*}$early_outside -min 0 $shift_outputs
}
