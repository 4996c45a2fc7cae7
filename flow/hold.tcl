# Hold repair of crg in sign-off's view

source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] config.tcl]}]
source [file join $project_dir flow stage_report.tcl]
source [file join $project_dir flow extract.tcl]
set reports $build_dir/reports
file mkdir $reports
set_thread_count $threads
set start [clock seconds]

set stage_name hold
source [file join $project_dir flow reroute.tcl]

# Read the closed design at the fast corner alone
# Sign-off times each corner in a session of its own, and the port budgets count from the register nearest that
# corner's mean arrival. With three corners loaded, the closure's budgets for clk_fab counted from another
# register, 0.15 ns later at fast than the one that sign-off takes, so the closure passed 56 fabric input paths
# that sign-off read at -0.080 ns. Hold at fast is therefore repaired once more with the fast corner alone.
define_corners $fast_corner
foreach lib $libs($fast_corner) {
  read_liberty -corner $fast_corner $lib
}
read_db $build_dir/5_closure.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set_dont_use [concat $dont_use $delay_cells]

# Extract the closed layout and read it at the fast corner
proc read_extracted {name} {
  global build_dir fast_corner capacitance_scale sdc
  write_db $build_dir/$name.odb
  extract_routed $build_dir/$name.odb $build_dir/$name.spef
  write_corner_spef $build_dir/$name.spef $build_dir/${name}_$fast_corner.spef $capacitance_scale($fast_corner)
  read_spef -corner $fast_corner $build_dir/${name}_$fast_corner.spef
  read_sdc $sdc(flow)
}
read_extracted 5_hold_0
write_stage_report hold_before $reports/hold_before.rpt {}
puts "hold: extracted after [elapsed]"

# Repair hold with buffers and route them in
# The margin and the buffer-only repair are the closure's. Setup at slow is not loaded here, so the stage is
# followed by the full sign-off, which times it.
set drc_report $reports/hold_drc.rpt
set pins_before [net_pins $block]
set masters_before [masters $block]
start_incremental_route
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1
set rerouted [route_changed $pins_before $masters_before "hold repair"]
set antenna_nets [route_antennas $drc_report]
write_db $build_dir/5_hold.odb
puts "hold: written after [elapsed]"

# Report the repaired design at the fast corner
read_extracted 5_hold_1
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all {violation type} [read [open $drc_report]]]
}
write_stage_report hold $reports/hold.rpt [list \
  "rerouted nets      $rerouted" \
  "router violations  $violations" \
  "antenna nets       $antenna_nets"]
