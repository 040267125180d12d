# Bad cases of the spare check

foreach name {SPARE_DB SPARE_CASE SPARE_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set case $::env(SPARE_CASE)

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no $name in $::env(SPARE_DB)"
  }
  return $inst
}
proc find_pin {name} {
  lassign [split $name /] inst_name pin
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $name"
  }
  return $iterm
}
proc move_pin {name net} {
  set iterm [find_pin $name]
  $iterm disconnect
  $iterm connect $net
}

# Take a flop off its chain: its chain runs from the flop's scan input straight to what the
# flop's output fed, and the flop's output loops back to its scan input
proc bypass {name} {
  set flop [find_inst $name]
  set scan_input [$flop findITerm SI]
  set from [$scan_input getNet]
  set to [[$flop findITerm QN] getNet]
  foreach iterm [$to getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $from
    }
  }
  foreach bterm [$to getBTerms] {
    $bterm disconnect
    $bterm connect $from
  }
  $scan_input disconnect
  $scan_input connect $to
}

# Remove a whole group, its flops taken off their chains first
proc remove_group {group} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    if {[string match ${group}_* [$inst getName]]} {
      lappend insts $inst
    }
  }
  if {[llength $insts] == 0} {
    error "no group $group"
  }
  foreach inst $insts {
    if {[$inst findITerm SI] ne "NULL"} {
      bypass [$inst getName]
    }
  }
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  foreach net [$block getNets] {
    if {[string match ${group}_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
}

# A net of the design's own logic, driven by a standard cell that is not a spare
proc logic_net {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [string match spare_* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]
          && ![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
        return $net
      }
    }
  }
  error "no logic net"
}

# Lift dont_touch from the spares and their nets while the case is made, since the database
# refuses to rewire them otherwise, and note where to put it back
set kept_insts {}
set kept_nets {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match spare_* [$inst getName]]} {
    lappend kept_insts [$inst getName]
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [string match spare_* [$net getName]]} {
    lappend kept_nets [$net getName]
    $net setDoNotTouch 0
  }
}

puts "spares: case $case on $::env(SPARE_DB)"
switch -- $case {
  floating {
    [find_pin spare_g01_NAND2x1_0/B] disconnect
  }
  signal {
    move_pin spare_g01_NOR2x1_0/A [logic_net]
  }
  loaded {
    # A load of the logic taken onto a spare buffer's output
    set net [odb::dbNet_create $block spare_case_load]
    [find_pin spare_g01_BUFx2_0/Y] connect $net
    foreach iterm [[logic_net] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
  }
  removed {
    odb::dbInst_destroy [find_inst spare_g01_XOR2x1_0]
  }
  resized {
    [find_inst spare_g01_INVx1_1] swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
  }
  unfixed {
    [find_inst spare_g01_OR2x2_0] setPlacementStatus PLACED
  }
  touchable {
    # left without dont_touch below
    find_inst spare_g01_TIEHIx1
  }
  off_chain {
    bypass spare_g01_SDFHx1_0
  }
  clock {
    move_pin spare_g01_SDFHx1_1/CLK [[find_pin spare_g01_TIELOx1/L] getNet]
  }
  enable {
    move_pin spare_g01_SDFHx1_1/SE [[find_pin spare_g01_TIELOx1/L] getNet]
  }
  data {
    move_pin spare_g01_SDFHx1_1/D [[find_pin spare_g01_TIEHIx1/H] getNet]
  }
  beyond_reach {
    # The first group stands at the west end, nearest the south-west corner
    remove_group spare_g00
  }
  few_groups {
    foreach index {00 01 02 03 04 05 06 07 08 09 10 11} {
      if {[$block findInst spare_g${index}_TIEHIx1] ne "NULL"} {
        remove_group spare_g$index
      }
    }
  }
  tap_clock {
    move_pin spare_tap_DFFHQNx1_0/CLK [[$block findBTerm jtag_tck] getNet]
  }
  default {
    error "no case $case"
  }
}

# Put dont_touch back on what is left
foreach name $kept_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && !($case eq "touchable" && $name eq "spare_g01_TIEHIx1")} {
    $inst setDoNotTouch 1
  }
}
foreach name $kept_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

file mkdir [file dirname $::env(SPARE_OUTPUT)]
write_db $::env(SPARE_OUTPUT)
puts "spares: wrote $::env(SPARE_OUTPUT)"
