# Port partition constraints

# Pick the mode
if {![info exists mode]} {
    set mode flow
}
if {$mode ni {flow func shift bist}} {
    error "rbp_port.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
    create_clock -name clk -period 5000 [get_ports clk]
} else {
    create_clock -name clk -period 941 [get_ports clk]
}
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# Scan enable and test mode are static within each mode. The synthesis and layout flow leaves
# scan_en free, so that shift paths get hold repair at the core period. The BIST engine's ownership
# and select registers are not held, because they change at the core clock at the start and end of
# every run and clear, so func and bist time the same paths.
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
# The SRAM views are typical only, so their arcs take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x*]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set clock_reference [at_mean_arrival clk]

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
        set_input_delay {*}$reference -min -20 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $max $outputs
        set_output_delay {*}$reference -min -20 $outputs
    }
}

if {$mode eq "shift"} {
    # Scan shift
    port_budget $clock_reference [all_inputs -no_clocks] 2065
    port_budget $clock_reference [all_outputs] 2065
} else {
    # Ingress header in
    port_budget $clock_reference {ig_in_*} 395

    # Ingress result out
    port_budget $clock_reference {ig_out_*} 485

    # Egress header in
    port_budget $clock_reference {eg_in_*} 485

    # Egress header out
    port_budget $clock_reference {eg_out_*} 395

    # Table bus and drop events
    port_budget $clock_reference {tbus_req_* tbus_rsp_* drop_evt*} 200

    # BIST handshake
    port_budget $clock_reference {bist_run bist_done bist_fail} 300

    # Reset from the top's synchronizer
    port_budget $clock_reference {rst_n} 500

    # Scan and test ports
    port_budget $clock_reference {scan_in* scan_out* scan_en test_mode} 535
}
