# Design loading

set_thread_count $::env(LAYOUT_THREADS)

# Read the technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Read the timing libraries, of the slow and fast corners where both are given
if {[info exists ::env(FAST_TIMING_LIBS)]} {
  define_corners slow fast
  foreach lib $::env(TIMING_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_TIMING_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
  }
}

# Read the design of the stage before
if {[string match *.odb $::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN)
}
# Port budgets count from the built tree once it stands
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the settings of this level
source $::env(SETTINGS)
set block [ord::get_db_block]

# Give each core spare flop its own cell back after a repair, which swaps their threshold and
# size. They cannot be dont_touch like the other spares, since the tree builder and the repair
# of the scan enable's and clock's nets then stop at them.
proc keep_spare_masters {} {
  global spare_flavor
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] || ![regexp {^spare_g\d+_([A-Za-z0-9]+)_\d+$} [$inst getName] -> base]} {
      continue
    }
    if {[[$inst getMaster] getName] ne "$base$spare_flavor"} {
      replace_cell [get_cells [$inst getName]] $base$spare_flavor
      incr restored
    }
  }
  puts "spares: $restored flops given their own cell back"
}

proc save_stage {} {
  write_db $::env(STAGE_OUTPUT).odb
  write_def $::env(STAGE_OUTPUT).def
  puts "saved $::env(STAGE_OUTPUT).odb and .def"
}
