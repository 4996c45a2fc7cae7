# Hold cells of crg by path class

source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] config.tcl]}]
source [file join $project_dir flow stage_report.tcl]
set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$build_dir/final.odb"}]
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : "$build_dir/clock_final.spef"}]
set report [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : "$build_dir/reports/hold_cells.rpt"}]
set chain_table [file rootname $report].tsv
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : $fast_corner}]
set mode [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "func"}]
set_thread_count $threads
set start [clock seconds]

# Settings
# The default margin is the one the hold repair of the clock and ECO stages works to.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.05}]
set change_limit 0.10
set replacement sg13g2_buf_1

# Read the design at one corner
foreach path [list $database $spef] {
  if {![file exists $path]} {
    puts "hold_cells: FAIL, $path is missing"
    exit 1
  }
}
foreach lib $libs($corner) {
  read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
suppress_message STA 1010
read_sdc $sdc($mode)
set block [ord::get_db_block]
puts "hold_cells: $database with [file tail $spef], [file tail $cell_lib($corner)], $mode mode"

# Find the hold cells
# Hold repair names every cell it adds hold<N>, whatever master it takes.
set hold_cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $delay_cells} {
    dict set hold_cells [$inst getName] delay
  } elseif {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set hold_cells [$inst getName] buffer
  }
}
puts "hold_cells: [dict size $hold_cells] hold cells"

# Link the cells into chains
# A chain is every hold cell reached from one cell whose input is driven by something else.
set children [dict create]
set heads {}
dict for {name kind} $hold_cells {
  set net [[[$block findInst $name] findITerm A] getNet]
  set parent ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [[$iterm getInst] getName]
    }
  }
  if {[dict exists $hold_cells $parent]} {
    dict lappend children $parent $name
  } else {
    lappend heads $name
  }
}
puts "hold_cells: [llength $heads] chains"

# Read a single-arc cell's delay tables from the Liberty
proc delay_tables {text cell} {
  set first [string first "cell ($cell)" $text]
  if {$first < 0} {
    error "$cell is not in the Liberty"
  }
  set last [string first "cell (" $text [expr {$first + 6}]]
  set body [string range $text $first $last]
  set tables {}
  foreach table {cell_rise cell_fall} {
    if {![regexp "$table \\(\[^)\]*\\) \\\x7b\\s*index_1 \\(\"(\[^\"\]*)\"\\);\\s*index_2 \\(\"(\[^\"\]*)\"\\);\\s*values \\((\[^;\]*)\\);" \
        $body -> index_1 index_2 values]} {
      error "$cell has no $table table"
    }
    set number {[-+0-9.eE]+}
    lappend tables [list [regexp -all -inline $number $index_1] [regexp -all -inline $number $index_2] \
      [regexp -all -inline $number $values]]
  }
  return $tables
}

# Interpolate a table at one slew and load, linearly past its edges
proc table_value {table slew load} {
  lassign $table slews loads values
  set columns [llength $loads]
  set position {}
  foreach axis [list $slews $loads] value [list $slew $load] {
    set index 0
    while {$index < [llength $axis] - 2 && $value > [lindex $axis [expr {$index + 1}]]} {
      incr index
    }
    set low [lindex $axis $index]
    set high [lindex $axis [expr {$index + 1}]]
    lappend position $index [expr {($value - $low) / ($high - $low)}]
  }
  lassign $position row row_fraction column column_fraction
  set corners {}
  foreach step_row {0 1} {
    foreach step_column {0 1} {
      lappend corners [lindex $values [expr {($row + $step_row) * $columns + $column + $step_column}]]
    }
  }
  lassign $corners v00 v01 v10 v11
  set near [expr {$v00 + ($v01 - $v00) * $column_fraction}]
  set far [expr {$v10 + ($v11 - $v10) * $column_fraction}]
  return [expr {$near + ($far - $near) * $row_fraction}]
}

# Return the middle value of a list
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return 0.0
  }
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

# Measure the typical input slew and load of the delay cells in this layout
set scene [sta::cmd_scene]
set slews {}
set loads {}
dict for {name kind} $hold_cells {
  if {$kind ne "delay"} {
    continue
  }
  set input [get_pins $name/A]
  lappend slews [expr {([get_property $input slew_min_rise] + [get_property $input slew_min_fall]) / 2.0}]
  set net [get_nets -of_objects [get_pins $name/X]]
  lappend loads [expr {[$net capacitance $scene min] * 1e12}]
}
set typical_slew [median $slews]
set typical_load [median $loads]

# Find each cell's delay in the Liberty at that point, and the replacement count of each delay cell
set handle [open $cell_lib($corner)]
set liberty [read $handle]
close $handle
set liberty_delay [dict create]
foreach cell [concat $replacement $delay_cells] {
  set delays [lmap table [delay_tables $liberty $cell] {table_value $table $typical_slew $typical_load}]
  dict set liberty_delay $cell [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}
set replacement_delay [dict get $liberty_delay $replacement]
set replacement_count [dict create]
foreach cell $delay_cells {
  dict set replacement_count $cell [expr {int(ceil([dict get $liberty_delay $cell] / $replacement_delay))}]
}
puts [format "hold_cells: typical slew %.4f ns, load %.4f pF, %s %.4f ns" $typical_slew $typical_load $replacement \
  $replacement_delay]

# Find the replacement's delay inside a chain of its own, where it drives one replacement input and no wire
set first [string first "pin (A)" $liberty [string first "cell ($replacement)" $liberty]]
regexp {\scapacitance : ([0-9.eE+-]+);} [string range $liberty $first end] -> input_load
set delays [lmap table [delay_tables $liberty $replacement] {table_value $table $typical_slew $input_load}]
set chained_delay [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]

# Find the clocks that capture at an endpoint
proc endpoint_clocks {instance} {
  if {$instance eq ""} {
    return {}
  }
  set clocks {}
  foreach other [get_pins -of_objects [get_cells $instance]] {
    if {[get_property $other direction] eq "input"} {
      foreach clock [get_property $other clocks] {
        lappend clocks [get_name $clock]
      }
    }
  }
  return [lsort -unique $clocks]
}

# Name the class of a chain from the start and end of its worst path
proc path_class {start_pin end_pin} {
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set start_port [expr {[string first / $start] < 0}]
  set end_instance [string range $end 0 [expr {[string last / $end] - 1}]]
  set clocks [endpoint_clocks $end_instance]
  if {$end_instance ne "" && [string match RM_* [get_property [get_cells $end_instance] ref_name]]} {
    return "SRAM inputs"
  }
  if {[string match */SCD $end] || [string match scan_out* $end]} {
    return "scan path"
  }
  if {"clk_ctl" in $clocks} {
    return "control domain"
  }
  if {"clk_fab" in $clocks} {
    return [expr {$start_port ? "fabric input ports" : "fabric registers"}]
  }
  if {[string match pix_in_* $start] || [string match *skid_* $end_instance]} {
    return "input skid"
  }
  if {[string match *u_fetch_*.g_slot* $end_instance]} {
    return "line windows"
  }
  if {$start_port} {
    return "other input ports"
  }
  set start_bus [regsub -all {\[[0-9]+\]} [string range $start 0 [expr {[string last / $start] - 1}]] {[]}]
  set end_bus [regsub -all {\[[0-9]+\]} $end_instance {[]}]
  if {$start_bus eq $end_bus} {
    return "same register bus"
  }
  return "other register to register"
}

# Follow every chain to its endpoints and back to its start
set classes {"SRAM inputs" "scan path" "control domain" "fabric input ports" "fabric registers" "input skid" \
  "line windows" "same register bus" "other input ports" "other register to register" "unconstrained"}
set rows {}
set done 0
foreach head $heads {
  set members {}
  set pending [list $head]
  while {[llength $pending]} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend members $name
    if {[dict exists $children $name]} {
      lappend pending {*}[dict get $children $name]
    }
  }
  set delay_count 0
  set buffers_needed 0
  foreach name $members {
    set master [get_property [get_cells $name] ref_name]
    if {[dict get $hold_cells $name] eq "delay"} {
      incr delay_count
      incr buffers_needed [dict get $replacement_count $master]
    }
  }

  # Take the delay from the head's input to the latest output of the chain
  # A branch that case analysis blocks has no arrival in this mode and is skipped.
  set input [get_pins $head/A]
  set chain_delay 0.0
  foreach name $members {
    if {[dict exists $children $name]} {
      continue
    }
    set output [get_pins $name/X]
    set arrivals [lmap pin [list $output $input $output $input] edge {rise rise fall fall} {
      get_property $pin arrival_min_$edge
    }]
    if {[tcl::mathfunc::max {*}[lmap arrival $arrivals {expr {abs($arrival)}}]] > 1e6} {
      continue
    }
    lassign $arrivals output_rise input_rise output_fall input_fall
    set chain_delay [expr {max($chain_delay, min($output_rise - $input_rise, $output_fall - $input_fall))}]
  }

  # Find the endpoints, the worst path and its class
  # A chain whose paths have no hold check in this mode is counted as unconstrained.
  set outputs [lmap name $members {get_pins $name/X}]
  set endpoints [get_fanout -from $outputs -endpoints_only -flat]
  set path [find_timing_paths -path_delay min -through [get_pins $head/X] -group_path_count 1]
  if {[llength $path] && abs([get_property $path slack]) < 1e6} {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set class [path_class $start_pin $end_pin]
    set start_name [get_full_name $start_pin]
    set end_name [get_full_name $end_pin]
    set demand [expr {max(0.0, $chain_delay - $slack + $hold_margin)}]
  } else {
    lassign {unconstrained - - 0.0 0.0} class start_name end_name slack demand
  }
  set demand_buffers [expr {int(ceil($demand / $replacement_delay - 1e-9))}]
  lappend rows [list $head $class [llength $members] $delay_count [llength $endpoints] $chain_delay $slack $demand \
    $buffers_needed $demand_buffers $start_name $end_name [lmap pin $endpoints {get_full_name $pin}]]
  incr done
  if {$done % 250 == 0} {
    puts "hold_cells: $done of [llength $heads] chains after [expr {[clock seconds] - $start}] s"
  }
}

# Sum the classes
set class_lines {}
set totals [dict create chains 0 cells 0 delay 0 endpoints 0 like 0 demand 0]
foreach class $classes {
  set chains 0
  set cells 0
  set delay_count 0
  set endpoints {}
  set delays {}
  set slacks {}
  set like 0
  set demand 0
  foreach row $rows {
    if {[lindex $row 1] ne $class} {
      continue
    }
    incr chains
    incr cells [lindex $row 2]
    incr delay_count [lindex $row 3]
    lappend endpoints {*}[lindex $row 12]
    lappend delays [lindex $row 5]
    lappend slacks [lindex $row 6]
    incr like [lindex $row 8]
    incr demand [lindex $row 9]
  }
  if {$chains == 0} {
    continue
  }
  set endpoint_count [llength [lsort -unique $endpoints]]
  set slack_figures [list [format %.3f [tcl::mathfunc::min {*}$slacks]] [format %.3f [median $slacks]]]
  if {$class eq "unconstrained"} {
    set slack_figures {- -}
  }
  lappend class_lines [format "%-27s %6d %6d %6d %9d %7.3f %7.3f %7s %7s %9d %9d" $class $chains $cells $delay_count \
    $endpoint_count [median $delays] [tcl::mathfunc::max {*}$delays] {*}$slack_figures $like $demand]
  foreach key {chains cells delay endpoints like demand} value [list $chains $cells $delay_count $endpoint_count $like $demand] {
    dict incr totals $key $value
  }
}

# Count the frozen cells and the limit of the update's ECO
set counts [cell_counts]
set frozen [dict get $counts cells]
set limit [expr {int(floor($change_limit * $frozen))}]
set delay_total [dict get $totals delay]
set other_banned [expr {[dict get $counts banned] - [dict get $counts delay]}]
set like [dict get $totals like]
set demand [dict get $totals demand]
set forecasts [list \
  [list "remove each delay cell, add buffers" $like $delay_total 0] \
  [list "resize each delay cell to a buffer, add the rest" [expr {$like - $delay_total}] 0 $delay_total] \
  [list "demand of this corner and mode, remove and add" $demand $delay_total 0]]

# Write the report
set lines {}
lappend lines "database        $database"
lappend lines "parasitics      $spef"
lappend lines "liberty         $cell_lib($corner)"
lappend lines "constraints     $sdc($mode) ($mode mode)"
lappend lines "hold margin     $hold_margin ns"
lappend lines "hold cells      [dict get $totals cells] ($delay_total delay cells) in [dict get $totals chains] chains"
lappend lines [format "typical point   input slew %.4f ns, load %.4f pF (medians over the delay cells)" $typical_slew \
  $typical_load]
dict for {cell delay} $liberty_delay {
  set count [expr {[dict exists $replacement_count $cell] ? " = [dict get $replacement_count $cell] x $replacement" : ""}]
  lappend lines [format "liberty delay   %-22s %.4f ns%s" $cell $delay $count]
}
lappend lines [format "liberty delay   %-22s %.4f ns driving one input of its own (%.4f pF), %d x for %s" $replacement \
  $chained_delay $input_load [expr {int(ceil([dict get $liberty_delay [lindex $delay_cells end]] / $chained_delay))}] \
  [lindex $delay_cells end]]
lappend lines ""
lappend lines [format "%-27s %6s %6s %6s %9s %7s %7s %7s %7s %9s %9s" class chains cells delay endpoints "d med" \
  "d max" "s min" "s med" "buf like" "buf need"]
lappend lines {*}$class_lines
lappend lines [format "%-27s %6d %6d %6d %9d %7s %7s %7s %7s %9d %9d" total [dict get $totals chains] \
  [dict get $totals cells] $delay_total [dict get $totals endpoints] "" "" "" "" $like $demand]
lappend lines ""
lappend lines "frozen cells    $frozen without fill and macros, limit [expr {int($change_limit * 100)}]% = $limit changed"
lappend lines "other banned    $other_banned cells"
lappend lines [format "%-50s %7s %7s %7s %7s %8s" forecast added removed resized total "of limit"]
foreach forecast $forecasts {
  lassign $forecast name added removed resized
  set total [expr {$added + $removed + $resized + $other_banned}]
  lappend lines [format "%-50s %7d %7d %7d %7d %7.0f%%" $name $added $removed [expr {$resized + $other_banned}] $total \
    [expr {100.0 * $total / $limit}]]
}
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "# Generated by flow/hold_cells.tcl"
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# Write one line per chain
set handle [open $chain_table w]
puts $handle "# Generated by flow/hold_cells.tcl"
puts $handle [join {head class cells delay_cells endpoints delay_ns slack_ns demand_ns buffers_like buffers_demand \
  startpoint endpoint} \t]
foreach row $rows {
  set fields [lrange $row 0 11]
  foreach index {5 6 7} {
    if {[string is double -strict [lindex $fields $index]]} {
      lset fields $index [format %.4f [lindex $fields $index]]
    }
  }
  puts $handle [join $fields \t]
}
close $handle
puts "hold_cells: report $report, chains $chain_table, [expr {[clock seconds] - $start}] s"
