# Block top constraints

# Pick the mode
if {![info exists mode]} {
    set mode flow
}
if {$mode ni {flow func shift bist}} {
    error "rbp_top.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
    create_clock -name clk -period 5000 [get_ports clk]
} else {
    create_clock -name clk -period 941 [get_ports clk]
}
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# JTAG clock
create_clock -name jtag_tck -period 40000 [get_ports jtag_tck]
set_clock_uncertainty -setup 28 [get_clocks jtag_tck]
set_clock_uncertainty -hold 8 [get_clocks jtag_tck]

# Test controls
# Scan enable and test mode are static within each mode. The synthesis and layout flow leaves
# scan_en free, so that shift paths get hold repair at the core period. The BIST control's run
# register is not held, because it drives bist_run to every partition at the core clock, so func
# and bist time the same paths.
switch $mode {
    func {
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    bist {
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
    flow {
        set_case_analysis 0 [get_ports test_mode]
    }
}

# Reserved descriptor bits
# Bits 7 to 4 of every descriptor are tied to 0 inside the partition, whose timing view has no arc
# for them, so they are held at 0 here and the block's outputs read as constant, not unconstrained.
set_case_analysis 0 [get_pins {u_port*/ig_out_desc[4] u_port*/ig_out_desc[5] u_port*/ig_out_desc[6] u_port*/ig_out_desc[7]}]

# Drivers and loads
# Timing views are written with port_drivers set to 0, because a view would count the clock port's
# driver into every arc.
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set clock_reference [at_mean_arrival clk]
set tck_reference [at_mean_arrival jtag_tck]

proc port_budget {reference ports max} {
    set inputs {}
    set outputs {}
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $max $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $max $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# Test access port
port_budget $tck_reference {jtag_tms jtag_tdi jtag_tdo} 10000

if {$mode eq "shift"} {
    # Scan shift
    port_budget $clock_reference {ig_* eg_* cfg_* scan_in* scan_out* scan_en test_mode} 2000
} else {
    # Ingress header in
    port_budget $clock_reference {ig_in*} 330

    # Ingress result out
    port_budget $clock_reference {ig_out*} 420

    # Egress header in
    port_budget $clock_reference {eg_in*} 420

    # Egress header out
    port_budget $clock_reference {eg_out*} 330

    # Configuration stream
    port_budget $clock_reference {cfg_*} 470

    # Scan and test ports
    port_budget $clock_reference {scan_in* scan_out* scan_en test_mode} 470
}

# Scan enable in the flow
# The flow leaves scan_en free so that shift paths get hold repair, but scan_en is held at 0 in
# func and bist and its setup is checked in shift at 5 ns with a 2 ns budget. The flow therefore
# bounds it by the 3 ns that shift leaves, not by the core period.
if {$mode eq "flow"} {
    set_max_delay 3000 -from [get_ports scan_en]
}

# Asynchronous resets
# rst_n is asynchronous at the pin and reaches only the reset synchronizer, so it gets a bound of one core period and no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# jtag_trst_n is asynchronous and is released with TMS at 1, so every TAP register's next value equals its reset value
# whichever TCK edge it leaves reset at. It is bounded by the JTAG budget and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]

# BIST crossings between TCK and the core clock
# The BIST request enters the core clock through a two-register synchronizer, so its path is bounded by one core period and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_cells u_bist.request_q*] -to [get_cells u_bist.u_request_sync.stage1_q*]
set_false_path -hold -from [get_cells u_bist.request_q*] -to [get_cells u_bist.u_request_sync.stage1_q*]

# The done level returns to TCK through a two-register synchronizer, so its path is bounded by one core period and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_cells u_bist.done_q*] -to [get_cells u_bist.u_done_sync.stage1_q*]
set_false_path -hold -from [get_cells u_bist.done_q*] -to [get_cells u_bist.u_done_sync.stage1_q*]

# The result changes only while done is low, and after a core reset not before 4096 core cycles, more than the two periods of
# the slowest TCK (1 MHz) in which TCK can still load it. TCK therefore never loads it while it changes, so it is bounded by
# one core period and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_cells {u_bist.aborted_q* u_bist.fail_q*}] -to [get_cells {u_bist.result_aborted_q* u_bist.result_fail_q*}]
set_false_path -hold -from [get_cells {u_bist.aborted_q* u_bist.fail_q*}] -to [get_cells {u_bist.result_aborted_q* u_bist.result_fail_q*}]
