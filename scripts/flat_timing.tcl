# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set clock_name $::env(FLAT_CLOCK)
set result_file $::env(FLAT_RESULT)
set report_file $::env(FLAT_REPORT)
file delete -force $result_file

# End the session with a verdict line that the summary can read
proc finish {verdict} {
  puts $verdict
  set channel [open $::result_file w]
  puts $channel $verdict
  close $channel
  exit [string match "* FAIL*" $verdict]
}

proc fail {reason} {
  finish "$::mode $::corner FAIL: $reason"
}

proc progress {text} {
  puts "flat timing: $::mode $::corner: $text"
}

# Check the inputs
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_BLOCK_SPEF) \
  $::env(FLAT_SDC) $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(SRAM_LEFS) {*}$::env(FLAT_LIBS)]
foreach input $inputs {
  if {![file isfile $input] || [file size $input] == 0} {
    fail "missing input $input"
  }
}
if {![llength $::env(FLAT_LIBS)]} {
  fail "no Liberty files for the corner"
}

set_thread_count $::env(FLAT_THREADS)

# Read the technology, cells and SRAMs
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the top with the partitions' own netlist
# The hierarchy must stay in the linked design, because each partition's parasitics are read
# below its instance and the top's parasitics end at the partitions' pins.
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)

# Find the partition instances
# Linking keeps the hierarchy by giving each instance a module of its own, named after the
# partition's module.
set block_names {}
foreach instance [get_cells -quiet -filter "ref_name =~ $::env(FLAT_BLOCK)*" *] {
  if {[get_property $instance is_hierarchical]} {
    lappend block_names [get_full_name $instance]
  }
}
set block_names [lsort $block_names]
if {![llength $block_names]} {
  fail "no instance of $::env(FLAT_BLOCK) in $::env(FLAT_TOP)"
}
progress "linked $::env(FLAT_TOP) with [llength $block_names] instances of $::env(FLAT_BLOCK)"

# Read the parasitics of the top and of every partition instance
read_spef $::env(FLAT_TOP_SPEF)
foreach name $block_names {
  read_spef -path $name $::env(FLAT_BLOCK_SPEF)
}

# Check that every driver is annotated. An output with no net (a spare gate's) has no wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section {}
set listed [dict create full 0 part 0]
set unannotated 0
set partial 0
set open_outputs 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section full
    dict set found full $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section part
    dict set found part $count
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$section eq "" || [llength [set pin [get_pins -quiet [string trim $line]]]] != 1} {
    fail "cannot read the annotation report at: [string trim $line]"
  } else {
    dict incr listed $section
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
      incr open_outputs
    } elseif {$section eq "full"} {
      incr unannotated
    } else {
      incr partial
    }
  }
}
if {![info exists found] || ![dict exists $found full] || ![dict exists $found part]
    || [dict get $found full] != [dict get $listed full] || [dict get $found part] != [dict get $listed part]} {
  fail "cannot read the annotation report: [string range [string trim $annotation] 0 200]"
}
if {$unannotated || $partial} {
  fail "parasitics do not annotate $unannotated drivers fully and $partial in part"
}
progress "$open_outputs outputs without a net (spare gates) left out"
progress "every driver annotated"

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Derate the SRAMs inside the partitions
# Their views are typical only, so their arcs take 10% each way as in the partition's constraints.
set sram_cells [get_lib_cells -quiet $::env(FLAT_SRAM_CELLS)]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# Report the worst setup and hold paths
set setup [worst_slack -max]
set hold [worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  fail "no slack: setup '$setup', hold '$hold'"
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 > $report_file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 >> $report_file
progress [format "worst setup slack %.1f ps, hold %.1f ps" $setup $hold]

# Report the paths that the BIST select registers launch
# No mode holds them, so their worst paths are listed at the core clock with their slack.
if {$::env(FLAT_SELECT_TOP) ne "" || $::env(FLAT_SELECT_BLOCK) ne ""} {
  set select_cells {}
  foreach pattern $::env(FLAT_SELECT_TOP) {
    lappend select_cells {*}[get_cells -quiet $pattern]
  }
  foreach name $block_names {
    foreach pattern $::env(FLAT_SELECT_BLOCK) {
      lappend select_cells {*}[get_cells -quiet $name/$pattern]
    }
  }
  set expected [expr {[llength $::env(FLAT_SELECT_TOP)] + [llength $::env(FLAT_SELECT_BLOCK)] * [llength $block_names]}]
  if {[llength $select_cells] != $expected} {
    fail "found [llength $select_cells] BIST select registers, expected $expected"
  }
  set channel [open $report_file a]
  puts $channel "\nPaths from the BIST select registers"
  close $channel
  foreach kind {max min} {
    set paths [find_timing_paths -from $select_cells -path_delay $kind -group_path_count 1]
    if {![llength $paths]} {
      fail "no $kind path from the BIST select registers"
    }
    set slack($kind) [get_property [lindex $paths 0] slack]
    report_checks -from $select_cells -path_delay $kind -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 >> $report_file
  }
  progress [format "paths from the %d BIST select registers: setup slack %.1f ps, hold %.1f ps" [llength $select_cells] $slack(max) $slack(min)]
}

# Measure the tree without the derates
# The insertion and skew targets are nominal figures, so the latencies are taken without OCV.
unset_timing_derate

# Collect the clock pins of registers and SRAMs
set clock_pins {}
set sram_names {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match $::env(FLAT_GATE_CELLS) $cell]} {
    continue
  }
  if {[string match $::env(FLAT_SRAM_CELLS) $cell]} {
    dict set sram_names [get_full_name $pin] 1
  }
  lappend clock_pins $pin
}
set sram_pins [dict size $sram_names]
set sram_count [llength [get_cells -quiet -hier -filter "ref_name =~ $::env(FLAT_SRAM_CELLS)" *]]
if {$sram_pins != $sram_count} {
  fail "$clock_name reaches $sram_pins of $sram_count SRAM clock pins"
}
if {![llength $clock_pins]} {
  fail "$clock_name reaches no register"
}

# Take each pin's latency midway between its early and late arrival of the rising edge
set head "($clock_name ^)"
set latencies {}
set earliest {}
set latest {}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  with_output_to_variable arrival { report_arrival -digits 3 $pin }
  set latency ""
  foreach line [split $arrival "\n"] {
    if {[string first $head $line] != 0} {
      continue
    }
    if {![regexp {^\S+ \S+ r (\S+):(\S+) f (\S+):(\S+)\s*$} $line -> rise_early rise_late fall_early fall_late]} {
      fail "cannot read the arrival at $name: $line"
    }
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        set latency [expr {($early + $late) / 2.0}]
        lappend earliest $early
        lappend latest $late
        break
      }
    }
  }
  if {$latency eq ""} {
    fail "no arrival of $clock_name at $name"
  }
  dict set latencies $name $latency
}

# Sum up the latencies by level and by partition instance
proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  format "%6d pins  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f" [llength $values] $low $mean $high [expr {$high - $low}]
}

set groups {}
dict for {name latency} $latencies {
  set group top
  foreach block $block_names {
    if {[string first "$block/" $name] == 0} {
      set group $block
      break
    }
  }
  dict lappend groups $group $latency
}
set sram_values [lmap name [dict keys $sram_names] { dict get $latencies $name }]
set all_values [dict values $latencies]
set insertion [tcl::mathfunc::max {*}$all_values]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_values]}]

set channel [open $report_file a]
puts $channel "\nLatency of $clock_name in ps, without derates"
foreach group [lsort [dict keys $groups]] {
  puts $channel [format "%-10s %s" $group [spread [dict get $groups $group]]]
}
if {[llength $sram_values]} {
  puts $channel [format "%-10s %s" SRAMs [spread $sram_values]]
}
puts $channel [format "%-10s %s" all [spread $all_values]]
puts $channel [format "earliest early arrival %.1f, latest late arrival %.1f" [tcl::mathfunc::min {*}$earliest] \
  [tcl::mathfunc::max {*}$latest]]
close $channel

# Find the worst skew between launch and capture
# The figure leaves out the uncertainty that the report adds.
set path_skew 0.0
foreach check {setup hold} {
  with_output_to_variable text { report_clock_skew -$check -clock $clock_name -digits 3 }
  set channel [open $report_file a]
  puts $channel "\n$text"
  close $channel
  set in_clock 0
  set found 0
  set sum ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> name]} {
      set in_clock [expr {$name eq $clock_name}]
      set sum 0.0
    } elseif {!$in_clock || [string trim $line] eq "" || [regexp {^-+$} [string trim $line]]} {
      continue
    } elseif {[regexp {^\s*(-?[0-9.]+) (setup|hold) skew\s*$} $line -> total]} {
      set path_skew [expr {max($path_skew, abs($sum))}]
      set found 1
      set in_clock 0
    } elseif {[regexp {^\s*(-?[0-9.]+) clock uncertainty\s*$} $line]} {
      continue
    } elseif {[regexp {^\s*(-?[0-9.]+) (source latency|target latency|CRPR)} $line -> value]} {
      set sum [expr {$sum + $value}]
    } else {
      fail "cannot read the skew report: $line"
    }
  }
  if {!$found} {
    fail "no $check skew of $clock_name in the report: [string trim $text]"
  }
}
progress [format "insertion %.1f ps, skew %.1f ps, path skew %.1f ps over %d clock pins" $insertion $skew $path_skew [llength $clock_pins]]

# Judge the figures against the limits
set figures [format "%-5s %-6s %8.1f %7.1f %12.1f %7.1f %12.1f %10d %5d" $mode $corner $setup $hold $insertion $skew \
  $path_skew [llength $clock_pins] $sram_pins]
set faults {}
if {$insertion > $::env(FLAT_INSERTION_LIMIT)} {
  lappend faults [format "insertion %.1f ps over %s ps" $insertion $::env(FLAT_INSERTION_LIMIT)]
}
if {$skew > $::env(FLAT_SKEW_LIMIT)} {
  lappend faults [format "skew %.1f ps over %s ps" $skew $::env(FLAT_SKEW_LIMIT)]
}
if {$setup < 0} {
  lappend faults [format "setup slack %.1f ps" $setup]
}
if {$hold < 0} {
  lappend faults [format "hold slack %.1f ps" $hold]
}
if {[llength $faults]} {
  finish "$figures  FAIL: [join $faults {, }]"
}
finish "$figures  PASS"
