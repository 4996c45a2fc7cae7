# Banned cells of the kit update

# Read each cell's area, pins and output functions from a Liberty file
proc liberty_cells {path} {
  set cells [dict create]
  set handle [open $path]
  set depth 0
  set cell ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set cell $name
      set cell_depth $depth
      dict set cells $cell [dict create area 0.0 inputs {} outputs {} sequential 0]
    } elseif {$cell ne "" && [regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set pin $name
      set pin_depth $depth
      set direction ""
      set function ""
    } elseif {$cell ne "" && $pin eq "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> area]} {
      dict set cells $cell area $area
    } elseif {$cell ne "" && $pin eq "" && [regexp {^\s*(ff|latch|statetable)\s*\(} $line]} {
      dict set cells $cell sequential 1
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction]} {
    } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
    }
    incr depth [regexp -all "\{" $line]
    incr depth -[regexp -all "\}" $line]
    if {$pin ne "" && $depth <= $pin_depth} {
      if {$direction eq "input"} {
        dict with cells $cell {
          lappend inputs $pin
        }
      } elseif {$direction eq "output"} {
        dict with cells $cell {
          lappend outputs $pin [string map {" " ""} $function]
        }
      }
      set pin ""
    }
    if {$cell ne "" && $depth <= $cell_depth} {
      set cell ""
    }
  }
  close $handle
  if {![dict size $cells]} {
    error "no cell read from $path"
  }
  return $cells
}

# Split an expression at an operator outside parentheses
proc top_split {text operator} {
  set parts {}
  set depth 0
  set part ""
  foreach char [split $text ""] {
    if {$char eq "("} {
      incr depth
    } elseif {$char eq ")"} {
      incr depth -1
    }
    if {$depth == 0 && $char eq $operator} {
      lappend parts $part
      set part ""
    } else {
      append part $char
    }
  }
  lappend parts $part
  return $parts
}

# Drop parentheses that enclose a whole expression
proc strip_parentheses {text} {
  while {[string index $text 0] eq "(" && [string index $text end] eq ")" && [balanced [string range $text 1 end-1]]} {
    set text [string range $text 1 end-1]
  }
  return $text
}

proc balanced {text} {
  set depth 0
  foreach char [split $text ""] {
    if {$char eq "("} {
      incr depth
    } elseif {$char eq ")"} {
      incr depth -1
      if {$depth < 0} {
        return 0
      }
    }
  }
  return [expr {$depth == 0}]
}

# Tell an inverted two-level function: AOI is !(a*b + c ...), OAI is !((a+b) * c ...)
proc complex_inverting {function outer inner} {
  if {![regexp {^!\((.*)\)$} $function -> body] || ![balanced $body]} {
    return 0
  }
  set terms [top_split [strip_parentheses $body] $outer]
  if {[llength $terms] < 2} {
    return 0
  }
  set widest 0
  foreach term $terms {
    set literals [top_split [strip_parentheses $term] $inner]
    foreach literal $literals {
      if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $literal]} {
        return 0
      }
    }
    set widest [expr {max($widest, [llength $literals])}]
  }
  return [expr {$widest >= 2}]
}

# Classify the banned masters
# Every delay cell, and every drive-1 AOI or OAI cell with four or more inputs. The drive is the number after
# the last underscore of the kit's cell names.
proc banned_masters {cells} {
  set banned [dict create]
  dict for {name cell} $cells {
    set inputs [dict get $cell inputs]
    set outputs [dict get $cell outputs]
    if {[llength $outputs] != 2} {
      continue
    }
    set function [lindex $outputs 1]
    set drive [expr {[regexp {_(\d+)$} $name -> number] ? $number : 0}]
    if {[llength $inputs] == 1 && [strip_parentheses $function] eq [lindex $inputs 0] && [string match *dly* $name]} {
      dict set banned $name delay
    } elseif {$drive == 1 && [llength $inputs] >= 4} {
      if {[complex_inverting $function + *]} {
        dict set banned $name aoi
      } elseif {[complex_inverting $function * +]} {
        dict set banned $name oai
      }
    }
  }
  return $banned
}

# Truth table of a Liberty function over an ordered list of pins, as an integer
proc truth_table {function pins} {
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+^()01]} $function]
  set table 0
  for {set row 0} {$row < (1 << [llength $pins])} {incr row} {
    set text ""
    foreach token $tokens {
      set index [lsearch -exact $pins $token]
      if {$index >= 0} {
        append text [expr {($row >> $index) & 1}]
      } else {
        append text [string map {* & + |} $token]
      }
    }
    if {[expr $text]} {
      set table [expr {$table | (1 << $row)}]
    }
  }
  return $table
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

proc ordered_choices {items count} {
  if {$count == 0} {
    return [list {}]
  }
  set result {}
  foreach item $items {
    foreach rest [ordered_choices [lsearch -all -inline -exact -not $items $item] [expr {$count - 1}]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

# The usable single-output logic cells with their truth tables
proc usable_logic {cells excluded} {
  set usable [dict create]
  dict for {name cell} $cells {
    set outputs [dict get $cell outputs]
    set inputs [dict get $cell inputs]
    if {$name in $excluded || [llength $outputs] != 2 || [llength $inputs] < 1 || [lindex $outputs 1] eq ""} {
      continue
    }
    if {[regexp {IQ|int_} [lindex $outputs 1]]} {
      continue
    }
    dict set usable $name [dict create inputs $inputs output [lindex $outputs 0] \
      table [truth_table [lindex $outputs 1] $inputs] area [dict get $cell area]]
  }
  return $usable
}

# Find the same function at a higher drive
proc drive_twin {cells name excluded} {
  set cell [dict get $cells $name]
  set best ""
  set best_drive 0
  regexp {^(.*)_\d+$} $name -> stem
  dict for {other entry} $cells {
    if {$other in $excluded || ![regexp "^[list $stem]_(\\d+)$" $other -> drive] || $drive < 2} {
      continue
    }
    if {[dict get $entry outputs] eq [dict get $cell outputs]
        && [lsort [dict get $entry inputs]] eq [lsort [dict get $cell inputs]]
        && ($best eq "" || $drive < $best_drive)} {
      set best $other
      set best_drive $drive
    }
  }
  return $best
}

# Find two usable cells that give a banned cell's function
# The first cell takes some of the inputs, and the second takes the rest and the first's output. The pair of
# least area wins. The result maps each pin of both cells to a pin of the banned cell, or to "z" between them.
proc two_cell_split {cells name usable} {
  set cell [dict get $cells $name]
  set pins [dict get $cell inputs]
  set count [llength $pins]
  set target [truth_table [lindex [dict get $cell outputs] 1] $pins]
  set best ""
  set best_area 0.0
  dict for {first first_cell} $usable {
    set first_pins [dict get $first_cell inputs]
    set first_count [llength $first_pins]
    if {$first_count < 2 || $first_count >= $count} {
      continue
    }
    dict for {second second_cell} $usable {
      set second_pins [dict get $second_cell inputs]
      if {[llength $second_pins] != $count - $first_count + 1} {
        continue
      }
      set area [expr {[dict get $first_cell area] + [dict get $second_cell area]}]
      if {$best ne "" && $area >= $best_area} {
        continue
      }
      foreach chosen [ordered_choices $pins $first_count] {
        set rest {}
        foreach pin $pins {
          if {$pin ni $chosen} {
            lappend rest $pin
          }
        }
        foreach order [permutations [concat $rest z]] {
          if {[split_matches $pins $target $chosen [dict get $first_cell table] $order \
                [dict get $second_cell table]]} {
            set best [dict create first $first second $second \
              first_map [lmap pin $first_pins source $chosen {list $pin $source}] \
              second_map [lmap pin $second_pins source $order {list $pin $source}] \
              first_output [dict get $first_cell output] second_output [dict get $second_cell output]]
            set best_area $area
            break
          }
        }
        if {$best ne "" && $best_area == $area} {
          break
        }
      }
    }
  }
  return $best
}

proc split_matches {pins target chosen first_table order second_table} {
  set count [llength $pins]
  for {set row 0} {$row < (1 << $count)} {incr row} {
    set values [dict create]
    foreach pin $pins index [lsearch -all $pins *] {
      dict set values $pin [expr {($row >> $index) & 1}]
    }
    set first_row 0
    foreach pin $chosen index [lsearch -all $chosen *] {
      set first_row [expr {$first_row | ([dict get $values $pin] << $index)}]
    }
    dict set values z [expr {($first_table >> $first_row) & 1}]
    set second_row 0
    foreach pin $order index [lsearch -all $order *] {
      set second_row [expr {$second_row | ([dict get $values $pin] << $index)}]
    }
    if {(($second_table >> $second_row) & 1) != (($target >> $row) & 1)} {
      return 0
    }
  }
  return 1
}

# Replace one banned instance
# A delay cell becomes the given buffer, and an AOI or OAI its drive-2 twin. Without a twin, two usable cells
# that give the same function are placed where it stood, and legalization moves them apart.
proc replace_banned {inst kind liberty excluded delay_replacement} {
  global banned_splits
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$kind eq "delay"} {
    $inst swapMaster [$db findMaster $delay_replacement]
    return
  }

  # Take the drive-2 twin where the kit has one
  set twin [drive_twin $liberty $master $excluded]
  if {$twin ne ""} {
    $inst swapMaster [$db findMaster $twin]
    return
  }

  # Find the two-cell equivalent once for each master
  if {![info exists banned_splits($master)]} {
    set banned_splits($master) [two_cell_split $liberty $master [usable_logic $liberty $excluded]]
    if {$banned_splits($master) eq ""} {
      error "no drive-2 twin and no two-cell equivalent for $master"
    }
    puts "banned cells: $master becomes [dict get $banned_splits($master) first] into\
      [dict get $banned_splits($master) second]"
  }
  set plan $banned_splits($master)

  # Note the banned cell's place and nets, and remove it
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set connections [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set output [lindex [dict get [dict get $liberty $master] outputs] 0]
  odb::dbInst_destroy $inst

  # Build the pair
  dict set connections z [odb::dbNet_create $block ${name}_eco_split]
  set first [odb::dbInst_create $block [$db findMaster [dict get $plan first]] ${name}_eco_in]
  set second [odb::dbInst_create $block [$db findMaster [dict get $plan second]] ${name}_eco_out]
  [$first findITerm [dict get $plan first_output]] connect [dict get $connections z]
  [$second findITerm [dict get $plan second_output]] connect [dict get $connections $output]
  foreach {new map} [list $first [dict get $plan first_map] $second [dict get $plan second_map]] {
    foreach pair $map {
      lassign $pair pin source
      [$new findITerm $pin] connect [dict get $connections $source]
    }
    $new setLocation {*}$location
    $new setOrient $orient
    $new setPlacementStatus PLACED
  }
}
