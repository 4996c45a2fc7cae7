# Timing repair on the routed crg

source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] config.tcl]}]
source [file join $project_dir flow stage_report.tcl]
set reports $build_dir/reports
file mkdir $reports
set_thread_count $threads
set start [clock seconds]

# Read the routed design at the slow and fast corners
define_corners $slow_corner $fast_corner
foreach corner [list $slow_corner $fast_corner] {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc(flow)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Extract the routed wires as sign-off does, and read them at both corners
source [file join $project_dir flow extract.tcl]
set spef $build_dir/5_route.spef
extract_routed $build_dir/5_route.odb $spef
foreach corner [list $slow_corner $fast_corner] {
  write_corner_spef $spef $build_dir/5_route_$corner.spef $capacitance_scale($corner)
  read_spef -corner $corner $build_dir/5_route_$corner.spef
}

# Read the constraints again, so that the port budgets follow the extracted tree
# Read before the SPEF, they counted from a tree without wires, and the fabric inputs missed setup by 1.2 ns at
# sign-off where this stage had seen +0.7 ns.
read_sdc $sdc(flow)
write_stage_report repair_before $reports/repair_before.rpt {}
puts "repair: extracted after [expr {[clock seconds] - $start}] s"

# Record every net's pins and their places
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
        [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}
set pins_before [net_pins $block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Restore the SRAM clock lead on the extracted tree
# The clock stage sets the lead on estimated wires, which put the register tree about 1.1 ns later than
# extraction does while the SRAM branch, mostly cells, moved little; the lead fell from 1.2 to about 0.3 ns
# and every SRAM input missed hold. Buffers at the root of the register tree bring it back.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name == A_CLK"]
proc sram_lead {} {
  global slow_corner sram_clock_pins
  sta::worst_slack_cmd max
  set registers [mean_clock_arrival clk_pix $slow_corner]
  set arrivals {}
  foreach pin $sram_clock_pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend arrivals [sta::time_sta_ui [dict get $times clk_pix $slow_corner]]
  }
  return [list $registers [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set_dont_use $dont_use
set lead_target 1.2
set lead_tolerance 0.1
set root_box [[lindex [[$block findBTerm clk_pix] getBPins] 0] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set root_y [expr {[$root_box yMin] / double([$block getDbUnitsPerMicron]) - 20.0}]
set root_delay_count 0
set last_lead {}
for {set pass 0} {$pass < 16} {incr pass} {
  lassign [sram_lead] registers earliest latest
  set lead [expr {$registers - $latest}]
  puts [format "repair: pass %d, registers at %.3f ns, SRAMs at %.3f to %.3f ns" $pass $registers $earliest $latest]
  if {$lead >= $lead_target - $lead_tolerance} {
    break
  }

  # Stop if the last buffer delayed the SRAMs with the registers
  # A root buffer that leaves the lead unchanged sits ahead of both branches, and a chain of them only delays
  # the whole tree against the ports and the other clocks.
  if {$last_lead ne {} && $lead - $last_lead < 0.02} {
    error [format "repair: a buffer at the register root moved the SRAM lead by %.3f ns" [expr {$lead - $last_lead}]]
  }
  set last_lead $lead
  set register_loads {}
  foreach iterm [[$block findNet clk_pix] getITerms] {
    if {![string match clk_pix_sram_buf_* [[$iterm getInst] getName]]} {
      lappend register_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  puts "repair: delaying [llength $register_loads] loads of clk_pix: [lrange [get_full_name $register_loads] 0 5]"
  insert_buffer -buffer_cell sg13g2_buf_4 -net clk_pix -load_pins $register_loads \
    -location [list $root_x $root_y] -buffer_name clk_pix_repair_delay -net_name clk_pix_repair_delayed
  incr root_delay_count
}
puts "repair: $root_delay_count buffers at the register root"

# Hold back SRAM clock pins that lead by more than the window
set leaf_delay_count 0
for {set pass 0} {$pass < 8} {incr pass} {
  set registers [lindex [sram_lead] 0]
  set early {}
  foreach pin $sram_clock_pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {$registers - [sta::time_sta_ui [dict get $times clk_pix $slow_corner]] > $lead_target + $lead_tolerance} {
      lappend early $pin
    }
  }
  if {![llength $early]} {
    break
  }
  foreach pin $early {
    set box [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm A_CLK] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name clk_pix_sram_repair_delay -net_name clk_pix_sram_repair_delayed
    incr leaf_delay_count
  }
}
lassign [sram_lead] registers earliest latest
puts [format "repair: %d buffers at early SRAM pins, SRAMs lead by %.3f to %.3f ns" $leaf_delay_count \
  [expr {$registers - $latest}] [expr {$registers - $earliest}]]

# Split the clock nets over the fanout limit
# Without a buffer distance, the tree builder left 35 roots behind clock gates driving 16 leaves, against
# Liberty's limit of 8. Each gets two buffers, one for each half of its loads, so the halves keep equal delay.
set dbu [$block getDbUnitsPerMicron]
set fanout_splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 1 $loads]
  set middle [expr {[llength $loads] / 2}]
  foreach half [list [lrange $loads 0 [expr {$middle - 1}]] [lrange $loads $middle end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 1}]] / double([llength $half]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 2}]] / double([llength $half]) / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
      -load_pins [lmap load $half {get_pins "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]"}] \
      -location [list $x $y] -buffer_name clk_fanout_buf -net_name clk_fanout_net
    [[lindex $half 0 0] getNet] setSigType CLOCK
    incr fanout_splits
  }
}
puts "repair: $fanout_splits clock fanout buffers"

# Hold the clock pins to their limit
# The clock stage builds every tree to its slew target away from the banks, and the routed repair's slew buffers
# found no clock pin over 0.140 ns on the extracted tree, so they were retired.
set_max_transition -clock_path 0.150 [all_clocks]

# Repair slew and capacitance, then setup by sizing alone, then hold, on the extracted parasitics
# Hold takes buffers only, as in the clock stage, because the announced kit update bans the delay cells. Setup
# is repaired here only by resizing, which keeps every net and its extracted wire. Nets that buffering adds
# have no parasitics until they are routed, so a full repair_timing saw run 4's -1.28 ns as met after 61
# resizes; buffering for setup is done on the global route. The misses left after routing (-0.76 ns) were
# drive-1 cells on long extracted wires, such as a flop output at 1.09 ns of slew.
set_dont_use [concat $dont_use $delay_cells]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10 -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal

# Repair slew, capacitance and hold on placement estimates
# Buffers added on the extraction drive nets that have no parasitics until they are routed: in run 5 a hold
# buffer (sg13g2_buf_1) was left driving 0.4 pF of fabric wire at 2.5 ns of slew, and a fanout buffer 0.5 pF,
# for -1.6 and -3.3 ns at sign-off. Estimated from placement, every net, new or not, has its wire.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5

# Legalize only the new and resized cells
# The others are locked for the placer, so their wires stay as routed.
set locked {}
foreach inst [$block getInsts] {
  set before [expr {[dict exists $masters_before [$inst getName]] ? [dict get $masters_before [$inst getName]] : ""}]
  if {$before eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Legalize once more with every cell free if a new cell still overlaps
# Cells that move here have their nets rerouted below like the others.
if {[catch {check_placement -verbose} message]} {
  puts "repair: legalizing again with every cell free ($message)"
  detailed_placement
  check_placement -verbose
}
global_connect
puts "repair: repaired after [expr {[clock seconds] - $start}] s"

# Stop before the reroute if the repair left a large miss
# Rerouting the block takes about half an hour, and closure rounds only size cells. The estimate is taken
# again, so that cells that legalization moved far from their loads count with their new wires.
estimate_parasitics -placement
set estimated_setup [get_property [lindex [find_timing_paths -path_delay max -corner $slow_corner -sort_by_slack] 0] slack]
set estimated_hold [get_property [lindex [find_timing_paths -path_delay min -corner $fast_corner -sort_by_slack] 0] slack]
puts [format "repair: on the estimate, setup %.3f ns at slow, hold %.3f ns at fast" $estimated_setup $estimated_hold]
if {$estimated_setup < -2.0 || $estimated_hold < -0.5} {
  report_checks -path_delay max -corner $slow_corner -group_path_count 3 -format full_clock_expanded
  report_checks -path_delay min -corner $fast_corner -group_path_count 3 -format full_clock_expanded
  error "repair: the repair left setup or hold far off on the estimate"
}

# Count the nets whose pins changed or moved
set pins_after [net_pins $block]
set changed 0
dict for {name items} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $items} {
    incr changed
  }
}
puts "repair: $changed nets changed"

# Route every net again with the routing stage's layers and reductions
# An incremental route of the changed nets against the detailed wires of run 4 stopped with GRT-0232 after ten
# minutes, because hold repair had filled the control port's corner. A fresh route of the whole block takes
# about 30 minutes and leaves the unchanged nets on much the same paths.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal [lindex $signal_layers 0]-$top_supply_layer -clock [lindex $signal_layers 0]-$top_supply_layer
foreach {layer reduction} [list Metal2 0.5 Metal3 0.4 Metal4 0.05 Metal5 0.1 $top_supply_layer 1.0] {
  set_global_routing_layer_adjustment $layer $reduction
}
# The router keeps a pointer to the report name and reads it again when repair_antennas reroutes, so the name
# is held in a variable for the whole session.
set congestion_report $reports/repair_congestion.rpt
global_route -congestion_report_file $congestion_report -verbose
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement
global_connect
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set drc_report $reports/repair_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Repair antennas on the routed wires, and route the diodes in
# Long rerouted nets can break the ratio again, so this repeats up to three times.
set antenna_nets [check_antennas -report_file $reports/repair_antenna.rpt]
for {set round 0} {$antenna_nets > 0 && $round < 3} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
  set antenna_nets [check_antennas -report_file $reports/repair_antenna.rpt]
  puts "repair: antenna round [expr {$round + 1}], $antenna_nets nets left"
}
write_db $build_dir/5_repair.odb
puts "repair: written after [expr {[clock seconds] - $start}] s"

# Report the repaired design with extracted parasitics
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all {violation type} [read [open $drc_report]]]
}
write_stage_report repair $reports/repair.rpt [list \
  "rerouted nets      $changed" \
  "router violations  $violations" \
  "antenna nets       $antenna_nets"]
