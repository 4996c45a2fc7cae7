# Changed cells of the ECO

source [file join [file dirname [info script]] eco_common.tcl]
set check eco_changes
set limit_pct 10.0
set frozen_path [required_path FROZEN_ODB $check]
set eco_path [required_path ECO_ODB $check]
set changes_path [required_path ECO_CHANGES $check]

# Split one CSV line, with or without quoted fields
proc csv_fields {line} {
  set fields {}
  set field ""
  set quoted 0
  set length [string length $line]
  for {set index 0} {$index < $length} {incr index} {
    set char [string index $line $index]
    if {$quoted} {
      if {$char eq "\"" && [string index $line [expr {$index + 1}]] eq "\""} {
        append field "\""
        incr index
      } elseif {$char eq "\""} {
        set quoted 0
      } else {
        append field $char
      }
    } elseif {$char eq "\"" && $field eq ""} {
      set quoted 1
    } elseif {$char eq ","} {
      lappend fields $field
      set field ""
    } else {
      append field $char
    }
  }
  if {$quoted} {
    error "unclosed quote"
  }
  lappend fields $field
  return $fields
}

# Collect the non-fill instances of a block
proc cell_table {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} {
      continue
    }
    dict set table [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [$master isBlock]]
  }
  return $table
}

# Read both databases
set frozen_block [read_block $frozen_path "frozen database" $check]
set eco_block [read_block $eco_path "ECO database" $check]
set frozen [cell_table $frozen_block]
set eco [cell_table $eco_block]
set standard_cells 0
dict for {name data} $frozen {
  if {![lindex $data 3]} {
    incr standard_cells
  }
}
if {$standard_cells == 0} {
  finding FAIL "frozen database" "no standard cell in $frozen_path"
  finish $check
}
finding INFO "frozen cells" "$standard_cells standard cells without fill"

# Compare the databases instance by instance
# Each change is kept as instance, kind, master before and master after, the form of changes.csv.
set found [dict create]
set counts [dict create added 0 removed 0 resized 0 moved 0]
dict for {name data} $frozen {
  lassign $data master location orient
  if {![dict exists $eco $name]} {
    dict set found [list $name removed] [list $master ""]
    dict incr counts removed
    continue
  }
  lassign [dict get $eco $name] new_master new_location new_orient
  if {$new_master ne $master} {
    dict set found [list $name resized] [list $master $new_master]
    dict incr counts resized
  }
  if {$new_location ne $location || $new_orient ne $orient} {
    dict set found [list $name moved] [list $master $new_master]
    dict incr counts moved
  }
}
dict for {name data} $eco {
  if {![dict exists $frozen $name]} {
    dict set found [list $name added] [list "" [lindex $data 0]]
    dict incr counts added
  }
}

# Judge the share of changed cells
# Moved cells are reported beside the share but not counted in it.
set changed [expr {[dict get $counts added] + [dict get $counts removed] + [dict get $counts resized]}]
set share [expr {100.0 * $changed / $standard_cells}]
finding INFO "added" [dict get $counts added]
finding INFO "removed" [dict get $counts removed]
finding INFO "resized" [dict get $counts resized]
finding INFO "moved" "[dict get $counts moved], not counted in the share"
finding [expr {$share <= $limit_pct ? "PASS" : "FAIL"}] "changed cells" \
  [format "%d of %d, %.2f %% (limit %.0f %%)" $changed $standard_cells $share $limit_pct]

# Read changes.csv
if {![file exists $changes_path]} {
  finding FAIL "changes.csv" "$changes_path is missing"
  finish $check
}
puts "$check: reading $changes_path"
set handle [open $changes_path r]
set lines [split [string trimright [read $handle] \n] \n]
close $handle

# Skip the generator's title lines
# eco/eco.tcl starts the file with a comment that names it and the frozen database.
set comment_lines 0
while {[llength $lines] && [string match "#*" [lindex $lines 0]]} {
  set lines [lrange $lines 1 end]
  incr comment_lines
}
set header [lmap field [csv_fields [string trimright [lindex $lines 0] \r]] {
  string map {_ " "} [string tolower [string trim $field]]
}]
set columns [dict create]
foreach column {instance {master before} {master after} change} {
  set position [lsearch -exact $header $column]
  if {$position < 0} {
    finding FAIL "changes.csv" "the header has no column '$column' ([lindex $lines 0])"
    finish $check
  }
  dict set columns $column $position
}
set listed [dict create]
set fill_rows 0
set line_number [expr {$comment_lines + 1}]
foreach line [lrange $lines 1 end] {
  incr line_number
  set line [string trimright $line \r]
  if {[string trim $line] eq ""} {
    continue
  }
  if {[catch {csv_fields $line} fields] || [llength $fields] != [llength $header]} {
    finding FAIL "changes.csv" "line $line_number can't be read: $line"
    finish $check
  }
  set values [dict create]
  dict for {column position} $columns {
    dict set values $column [string trim [lindex $fields $position]]
  }
  set name [dict get $values instance]
  set kind [dict get $values change]
  set before [dict get $values {master before}]
  set after [dict get $values {master after}]
  if {$kind ni {added removed resized moved} || $name eq ""} {
    finding FAIL "changes.csv" "line $line_number has no instance or an unknown change: $line"
    finish $check
  }

  # Skip fill, which the databases' comparison leaves out too
  set fill 0
  foreach master_name [list $before $after] {
    foreach block [list $frozen_block $eco_block] {
      if {$master_name eq ""} {
        continue
      }
      set master [[$block getDataBase] findMaster $master_name]
      if {$master ne "NULL" && [is_fill $master]} {
        set fill 1
      }
    }
  }
  if {$fill} {
    incr fill_rows
    continue
  }
  if {[dict exists $listed [list $name $kind]]} {
    finding FAIL "changes.csv" "line $line_number lists $kind $name a second time"
    finish $check
  }
  dict set listed [list $name $kind] [list $before $after]
}
finding INFO "changes.csv" "[dict size $listed] rows on cells, $fill_rows on fill left out"

# Compare changes.csv with the databases
set missing {}
set extra {}
set wrong_masters {}
dict for {key masters} $found {
  if {![dict exists $listed $key]} {
    lappend missing [join $key " "]
  } elseif {[dict get $listed $key] ne $masters} {
    lappend wrong_masters "[join $key " "] ([join [dict get $listed $key] " to "] listed, [join $masters " to "] found)"
  }
}
dict for {key masters} $listed {
  if {![dict exists $found $key]} {
    lappend extra [join $key " "]
  }
}
if {[llength $missing] + [llength $extra] + [llength $wrong_masters] == 0} {
  finding PASS "changes.csv" "agrees with the databases on all [dict size $found] changes"
} else {
  if {[llength $missing]} {
    finding FAIL "changes.csv" "[llength $missing] changes found but not listed: [first_names $missing]"
  }
  if {[llength $extra]} {
    finding FAIL "changes.csv" "[llength $extra] changes listed but not found: [first_names $extra]"
  }
  if {[llength $wrong_masters]} {
    finding FAIL "changes.csv" "[llength $wrong_masters] changes with other masters: [first_names $wrong_masters 3]"
  }
}
finish $check
