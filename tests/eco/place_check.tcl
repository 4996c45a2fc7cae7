# Fixed places of the ECO

source [file join [file dirname [info script]] eco_common.tcl]
source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join $project_dir flow config.tcl]}]
set check eco_places
set frozen_path [required_path FROZEN_ODB $check]
set eco_path [required_path ECO_ODB $check]

# Read the frozen database with its Liberty to find the registers
puts "$check: reading $libs($slow_corner)"
foreach lib $libs($slow_corner) {
  if {![file exists $lib] || [catch {read_liberty $lib} message]} {
    finding FAIL liberty "$lib can't be read"
    finish $check
  }
}
if {![file exists $frozen_path]} {
  finding FAIL "frozen database" "$frozen_path is missing"
  finish $check
}
if {[catch {read_db $frozen_path} message]} {
  finding FAIL "frozen database" "$frozen_path is unreadable ($message)"
  finish $check
}
puts "$check: read $frozen_path"
set frozen_block [ord::get_db_block]
set eco_block [read_block $eco_path "ECO database" $check]

# Compare the place and orientation of a group of instances
proc compare_instances {item names} {
  global frozen_block eco_block
  if {[llength $names] == 0} {
    finding FAIL $item "none in the frozen database"
    return
  }
  set differ {}
  foreach name $names {
    set frozen [$frozen_block findInst $name]
    set eco [$eco_block findInst $name]
    if {$eco eq "NULL"} {
      lappend differ "$name missing"
      continue
    }
    set before [list [$frozen getLocation] [$frozen getOrient]]
    set after [list [$eco getLocation] [$eco getOrient]]
    if {$before ne $after} {
      lappend differ "$name {$before} to {$after}"
    }
  }
  if {[llength $differ]} {
    finding FAIL $item "[llength $differ] of [llength $names] differ: [first_names $differ 3]"
  } else {
    finding PASS $item "[llength $names] in the same place and orientation"
  }
}

# SRAMs
set macros {}
foreach inst [$frozen_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
compare_instances SRAMs $macros

# Fabric stage registers and latches
set registers {}
foreach register [all_registers -cells] {
  set inst [sta::sta_to_db_inst $register]
  if {[string match u_fab.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend registers [$inst getName]
  }
}
compare_instances "fabric registers" $registers

# Pin shapes
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
set differ {}
set pins [$frozen_block getBTerms]
foreach bterm $pins {
  set eco_bterm [$eco_block findBTerm [$bterm getName]]
  if {$eco_bterm eq "NULL"} {
    lappend differ "[$bterm getName] missing"
  } elseif {[pin_shapes $bterm] ne [pin_shapes $eco_bterm]} {
    lappend differ "[$bterm getName] {[pin_shapes $bterm]} to {[pin_shapes $eco_bterm]}"
  }
}
foreach bterm [$eco_block getBTerms] {
  if {[$frozen_block findBTerm [$bterm getName]] eq "NULL"} {
    lappend differ "[$bterm getName] added"
  }
}
if {[llength $pins] == 0} {
  finding FAIL pins "none in the frozen database"
} elseif {[llength $differ]} {
  finding FAIL pins "[llength $differ] of [llength $pins] differ: [first_names $differ 3]"
} else {
  finding PASS pins "[llength $pins] with the same shapes"
}
finish $check
