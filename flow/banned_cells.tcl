# Cell classes banned by the kit update

# Split an expression at the operator outside parentheses
# A sum at the top level is never split at a product, because the product binds tighter.
proc split_top_level {expression operator} {
  set parts {}
  set depth 0
  set start 0
  set other [expr {$operator eq "*" ? "+" : ""}]
  for {set index 0} {$index < [string length $expression]} {incr index} {
    set char [string index $expression $index]
    if {$char eq "("} {
      incr depth
    } elseif {$char eq ")"} {
      incr depth -1
    } elseif {$depth == 0 && $char eq $other} {
      return [list $expression]
    } elseif {$depth == 0 && $char eq $operator} {
      lappend parts [string range $expression $start [expr {$index - 1}]]
      set start [expr {$index + 1}]
    }
  }
  lappend parts [string range $expression $start end]
  return $parts
}

# Remove parentheses that enclose the whole expression
proc strip_outer {expression} {
  while {[string index $expression 0] eq "(" && [string index $expression end] eq ")"} {
    set depth 0
    for {set index 0} {$index < [string length $expression] - 1} {incr index} {
      set char [string index $expression $index]
      if {$char eq "("} {
        incr depth
      } elseif {$char eq ")"} {
        incr depth -1
      }
      if {$depth == 0} {
        return $expression
      }
    }
    set expression [string range $expression 1 end-1]
  }
  return $expression
}

# List the operands of a chain of one operator
proc flatten_chain {expression operator} {
  set expression [strip_outer $expression]
  set parts [split_top_level $expression $operator]
  if {[llength $parts] == 1} {
    return [list $expression]
  }
  set operands {}
  foreach part $parts {
    lappend operands {*}[flatten_chain $part $operator]
  }
  return $operands
}

# Tell whether a function is an inverted sum of products (outer +) or product of sums (outer *)
# Every input must appear once and uninverted, and at least one inner group must have two inputs,
# so NAND and NOR gates are not taken.
proc is_inverted_two_level {function outer inputs} {
  set function [string map {" " ""} $function]
  if {[string index $function 0] ne "!"} {
    return 0
  }
  set inner [expr {$outer eq "+" ? "*" : "+"}]
  set groups [flatten_chain [string range $function 1 end] $outer]
  if {[llength $groups] < 2} {
    return 0
  }
  set literals {}
  set widest 0
  foreach group $groups {
    set members [flatten_chain $group $inner]
    foreach member $members {
      if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $member]} {
        return 0
      }
    }
    lappend literals {*}$members
    set widest [expr {max($widest, [llength $members])}]
  }
  return [expr {$widest >= 2 && [lsort $literals] eq [lsort $inputs]
    && [llength [lsort -unique $literals]] == [llength $literals]}]
}

# Read the cell footprints from Liberty files
proc liberty_footprints {files} {
  set footprints [dict create]
  foreach file $files {
    set handle [open $file r]
    set cell ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
        set cell $name
      } elseif {$cell ne "" && [regexp {^\s*cell_footprint\s*:\s*"?([^";]+)"?\s*;} $line -> footprint]} {
        dict set footprints $cell [string trim $footprint]
      }
    }
    close $handle
  }
  return $footprints
}

# Classify the loaded Liberty cells
# A delay cell is a buffer by function (one input, output equal to it) whose Liberty footprint marks it as
# a delay (DLY1, DLY2, DLY4 in this kit). Buffers and delay cells share the function, so only the footprint
# tells them apart. The drive strength is the kit's name suffix, as the Liberty has no attribute for it.
# Returns a dictionary of banned cell name to class (delay, aoi or oai).
proc banned_lib_cells {liberty_files} {
  set footprints [liberty_footprints $liberty_files]
  set banned [dict create]
  foreach lib_cell [get_lib_cells */*] {
    set name [get_name $lib_cell]
    set inputs {}
    set outputs {}
    foreach pin [get_lib_pins -of_objects $lib_cell] {
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        lappend inputs [get_name $pin]
      } elseif {$direction in {output tristate}} {
        lappend outputs $pin
      }
    }
    if {[llength $outputs] != 1} {
      continue
    }
    set output [lindex $outputs 0]
    set function [string map {" " ""} [$output function]]
    set footprint [expr {[dict exists $footprints $name] ? [dict get $footprints $name] : ""}]

    # Delay cells
    if {[llength $inputs] == 1 && $function eq [lindex $inputs 0] && [$output tristate_enable] eq ""
        && [string match -nocase DLY* $footprint]} {
      dict set banned $name delay
      continue
    }

    # Drive-1 AOI and OAI cells with four or more inputs
    if {![string match *_1 $name] || [llength $inputs] < 4} {
      continue
    }
    if {[is_inverted_two_level $function + $inputs]} {
      dict set banned $name aoi
    } elseif {[is_inverted_two_level $function * $inputs]} {
      dict set banned $name oai
    }
  }
  return $banned
}
