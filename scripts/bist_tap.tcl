#!/usr/bin/env tclsh
# Memory BIST through the TAP on the block's netlists

set options [dict create \
    netlist {build/rbp_top/final.v build/rbp_port/final.v} \
    macros {rtl/models/fakeram_256x64.v rtl/models/fakeram_256x128.v} \
    models {} \
    tb tb/rbp_bist_tap_tb.sv \
    top rbp_bist_tap_tb \
    block rbp_top \
    partition rbp_port \
    fault u_port3.u_way1 \
    hook tools/bistsim.sh \
    work build/checks/bist_tap \
    timeout 600]
foreach {option value} $argv {
    set name [string range $option 1 end]
    if {[string index $option 0] ne "-" || ![dict exists $options $name]} {
        puts "bist tap: unknown option $option"
        puts "bist tap: FAIL"
        exit 1
    }
    dict set options $name $value
}
dict with options {}

proc fail {reason} {
    puts "bist tap: $reason"
    puts "bist tap: FAIL"
    exit 1
}

# Check the inputs
if {[llength $netlist] == 0 || [llength $macros] == 0 || [llength $models] == 0} {
    fail "give -netlist, -macros and -models with their files"
}
foreach input [list {*}$netlist {*}$macros {*}$models $tb $hook] {
    if {![file isfile $input]} {
        fail "missing $input"
    }
}
if {![regexp {^([A-Za-z_]+(\d+))\.(\w+)$} $fault -> fault_port fault_index fault_sram]} {
    fail "-fault $fault does not name PARTITION.SRAM (for example u_port3.u_way1)"
}
set fault_index [scan $fault_index %d]
if {$fault_index > 7} {
    fail "-fault $fault names a partition beyond the status word's eight"
}
if {![string is integer -strict $timeout] || $timeout < 1} {
    fail "-timeout $timeout is not a number of seconds"
}

# Find the modules, partitions, SRAMs and cells in the netlists
set defined {}
set partitions {}
set srams {}
set used [dict create]
foreach path $netlist {
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach {line name} [regexp -all -line -inline {^\s*module\s+(\w+)} $text] {
        lappend defined $name
    }
    foreach {line name} [regexp -all -line -inline "^\\s*$partition\\s+\\\\?(\\S+)\\s*\\(" $text] {
        lappend partitions $name
    }
    foreach {line name} [regexp -all -line -inline {^\s*fakeram_\w+\s+\\?(\S+)\s*\(} $text] {
        lappend srams $name
    }
    foreach {cell name level} [regexp -all -inline {\m(\w+?)_ASAP7_75t_(R|L|SL)\M} $text] {
        dict set used $name $level 1
    }
    unset text
}
foreach module [list $block $partition] {
    if {$module ni $defined} {
        fail "no module $module in [join $netlist {, }]"
    }
}
if {[llength $partitions] == 0 || [llength $srams] == 0} {
    fail "no $partition instances or no SRAMs in [join $netlist {, }]"
}
if {$fault_port ni $partitions} {
    fail "no partition $fault_port in $block (found [join [lsort $partitions] {, }])"
}
if {[lsearch -glob $srams "$fault_sram.*"] < 0 && $fault_sram ni $srams} {
    fail "no SRAM $fault_sram in $partition (found [join [lsort $srams] {, }])"
}
set fault_status [format %04x [expr {0x0006 | (1 << (4 + $fault_index))}]]
puts "bist tap: $block with [llength $partitions] partitions, $partition with [llength $srams] SRAMs, [dict size $used] cell types"

# Build models of the cells in use at their Vt levels, preferring a model of the exact cell
set exact [dict create]
set regular [dict create]
set primitives [dict create]
foreach path $models {
    set channel [open $path]
    set block_text {}
    set kind {}
    while {[gets $channel line] >= 0} {
        if {$kind eq ""} {
            if {[regexp {^\s*module\s+((\w+?)_ASAP7_75t_(R|L|SL))\M} $line -> full name level]} {
                set kind module
                set block_text [list $line]
            } elseif {[regexp {^\s*primitive\s+(\w+)} $line -> name]} {
                set kind primitive
                set block_text [list $line]
            }
            continue
        }
        lappend block_text $line
        if {$kind eq "module" && [regexp {^\s*endmodule} $line]} {
            if {![dict exists $exact $full]} {
                dict set exact $full [join $block_text \n]
            }
            if {$level eq "R" && ![dict exists $regular $name]} {
                dict set regular $name [join $block_text \n]
            }
            set kind {}
        } elseif {$kind eq "primitive" && [regexp {^\s*endprimitive} $line]} {
            if {![dict exists $primitives $name]} {
                dict set primitives $name [join $block_text \n]
            }
            set kind {}
        }
    }
    close $channel
    if {$kind ne ""} {
        fail "unfinished $kind in $path"
    }
}
file mkdir $work
set cells [file join $work cells.v]
set output [open $cells w]
puts $output "`timescale 1ns/10ps"
dict for {name text} $primitives {
    puts $output $text
}
set missing {}
set count 0
dict for {name levels} $used {
    foreach level [dict keys $levels] {
        set full ${name}_ASAP7_75t_$level
        if {[dict exists $exact $full]} {
            puts $output [dict get $exact $full]
        } elseif {[dict exists $regular $name]} {
            puts $output [regsub {_ASAP7_75t_R\M} [dict get $regular $name] _ASAP7_75t_$level]
        } else {
            lappend missing $full
            continue
        }
        incr count
    }
}
close $output
if {[llength $missing] > 0} {
    fail "no model for [join [lsort $missing] {, }] in [join $models {, }]"
}
puts "bist tap: $count cell models in $cells"

# Run one simulation under a time limit, printing the testbench's progress as it comes
proc simulate {name plusargs} {
    global work hook top cells macros netlist tb timeout
    set log [file join $work $name.log]
    file delete $log
    puts "bist tap: $name: simulating with [join $plusargs { }], log in $log"
    set command [list timeout $timeout sh $hook $top $log $cells {*}$macros {*}$netlist $tb {*}$plusargs]
    set start [clock milliseconds]
    set pipe [open |[concat $command [list 2>@1]] r]
    fconfigure $pipe -blocking 0
    set shown 0
    set lines {}
    set extra {}
    set running 1
    while {$running} {
        append extra [read $pipe]
        if {[eof $pipe]} {
            set running 0
        } else {
            after 1000
        }
        if {[file isfile $log]} {
            set channel [open $log]
            set lines [split [read $channel] \n]
            close $channel
            foreach line [lrange $lines $shown end-1] {
                if {[regexp {^bist: (note .*|status .*)$} $line -> text]} {
                    puts "bist tap: $name: $text"
                }
            }
            set shown [expr {max($shown, [llength $lines] - 1)}]
        }
    }
    fconfigure $pipe -blocking 1
    foreach line [split [string trim $extra] \n] {
        puts "bist tap: $name: $line"
    }
    set status 0
    if {[catch {close $pipe} message details]} {
        set code [dict get $details -errorcode]
        if {[lindex $code 0] eq "CHILDSTATUS"} {
            set status [lindex $code 2]
        } else {
            fail "$name: simulator did not start: $message"
        }
    }
    set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
    if {$status == 124} {
        fail "$name: time-out after $timeout s"
    }
    puts "bist tap: $name: simulator ended with status $status after $seconds s"
    if {![file isfile $log]} {
        fail "$name: no simulation log"
    }
    return [list $status $lines]
}

# Read a log, returning the final status, the polled words, the end time and the faulted SRAMs
proc judge {name status lines expect} {
    set result {}
    set final {}
    set polls {}
    set end {}
    set faults {}
    set warnings {}
    set problems 0
    foreach line $lines {
        if {[regexp {^bist: note } $line]} {
            continue
        } elseif {[regexp {^bist: status ([0-9a-fA-FxXzZ]{4}) poll \d+ cycle (\d+) at (\d+) ns$} $line -> word cycle time]} {
            lappend polls [string tolower $word]
            set end "$time ns (core cycle $cycle)"
        } elseif {[regexp {^bist: result ([0-9a-fA-FxXzZ]{4})$} $line -> word]} {
            set result [string tolower $word]
        } elseif {[regexp {^BIST_TAP (PASS|FAIL)$} $line -> verdict]} {
            lappend final $verdict
        } elseif {[regexp {^(\S+): bit \d+ of word \d+ stuck at [01]$} $line -> path]} {
            lappend faults $path
        } elseif {[regexp {^\S+: warning: } $line]} {
            lappend warnings $line
        } elseif {[string trim $line] ne ""} {
            puts "bist tap: $name: unparsed line: [string range $line 0 160]"
            incr problems
        }
    }
    if {[llength $warnings] > 0} {
        puts "bist tap: $name: [llength $warnings] simulator warning lines, the first: [lindex $warnings 0]"
    }
    if {$status != 0} {
        fail "$name: simulator failed, see [file join $::work $name.log]"
    }
    if {$problems > 0} {
        fail "$name: $problems unparsed lines"
    }
    if {[llength $final] != 1} {
        fail "$name: [llength $final] final lines, not one"
    }
    if {$final ne "PASS" && $result eq ""} {
        fail "$name: the testbench found no $expect result and read no final status"
    }
    if {$final ne "PASS"} {
        fail "$name: the testbench found no $expect result (status $result)"
    }
    if {$result eq "" || $result ne [lindex $polls end]} {
        fail "$name: no final status word in the log"
    }

    # The first poll falls inside a full run, so a result there means no run took place
    if {[lindex $polls 0] ne "0001"} {
        fail "$name: status [lindex $polls 0] at the first poll, before a full run could end"
    }
    puts "bist tap: $name: status [join $polls {, }] at [llength $polls] polls, ended at $end"
    return [list $result $faults]
}

# Run with good SRAMs, expecting a pass
lassign [simulate good [list +expect=pass]] status lines
lassign [judge good $status $lines pass] result faults
if {[llength $faults] > 0} {
    fail "good: faults reported by [join $faults {, }]"
}
if {$result ne "0002"} {
    fail "good: status $result, not 0002"
}
puts "bist tap: good: status $result, pass as expected"

# Run with one faulted SRAM, expecting a fail in its partition alone
lassign [simulate fault [list +expect=fail +sram_fault=$fault]] status lines
lassign [judge fault $status $lines fail] result faults
if {[llength $faults] != 1} {
    fail "fault: [llength $faults] SRAMs report a fault, not one ([join $faults {, }])"
}
if {$result ne $fault_status} {
    fail "fault: status $result, not $fault_status (partition $fault_index alone)"
}
puts "bist tap: fault: [lindex $faults 0] faulted, status $result, fail as expected"

puts "bist tap: PASS (status 0002 with good SRAMs, $fault_status with $fault faulted)"
exit 0
