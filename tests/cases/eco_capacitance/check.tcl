# Capacitance misses under 1 fF

# Read the configuration and the ECO's corner and report procedures
set case_dir [file dirname [file normalize [info script]]]
source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join $case_dir .. .. .. flow config.tcl]}]
set eco_script [expr {[info exists ::env(ECO_SCRIPT)] ? $::env(ECO_SCRIPT) : [file join $project_dir eco eco.tcl]}]
puts "eco_capacitance: procedures from $eco_script"
set handle [open $eco_script]
set text [read $handle]
close $handle
if {![regexp -line {^set corner_scale .*$} $text scale_line]} {
  error "eco_capacitance: no corner_scale in $eco_script"
}
eval $scale_line
foreach name {corner_spefs electrical_violators} {
  set start [string first "\nproc $name " $text]
  if {$start < 0} {
    error "eco_capacitance: no proc $name in $eco_script"
  }
  set body ""
  foreach line [split [string range $text [expr {$start + 1}] end] \n] {
    append body $line \n
    if {[info complete $body]} {
      break
    }
  }
  eval $body
}

# Load the case at every corner as the ECO loads the block
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_lef $tech_lef
read_lef $cell_lef
read_verilog [file join $case_dir near_limit.v]
link_design near_limit
read_sdc [file join $case_dir near_limit.sdc]
set scratch [expr {[info exists ::env(ECO_CASE_DIR)] ? $::env(ECO_CASE_DIR) : [file join $project_dir build eco_capacitance]}]
file mkdir $scratch
file copy -force [file join $case_dir near_limit.spef] [file join $scratch near_limit.spef]
dict for {corner path} [corner_spefs [file join $scratch near_limit.spef]] {
  read_spef -corner $corner $path
}
read_sdc [file join $case_dir near_limit.sdc]

# Print each net's load and limit at every corner
foreach name {near_over far_over near_under} {
  set net [sta::find_net $name]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "INFO  %-10s %-16s %8.3f fF" $name $corner [expr {[sta::Net_capacitance $net $scene max] * 1e15}]]
  }
}
puts [format "INFO  worst pin %.3f fF over a limit of %.3f fF" \
  [expr {-[sta::capacitance_ui_sta [sta::max_capacitance_check_slack]] * 1e15}] \
  [expr {[sta::capacitance_ui_sta [sta::max_capacitance_check_limit]] * 1e15}]]

# Compare the listed pins with the expected ones
set listed [lmap violator [electrical_violators] {
  lassign $violator inst_name pin_name check
  if {$check ne "-max_capacitance"} {
    continue
  }
  string trimleft $inst_name/$pin_name /
}]
puts "INFO  capacitance misses listed: [lsort $listed]"
set failures 0
foreach {pin expected} {drv_near_over/Q listed drv_far_over/Q listed drv_near_under/Q "not listed"} {
  set found [expr {$pin in $listed ? "listed" : "not listed"}]
  if {$found eq $expected} {
    puts "PASS  $pin $found"
  } else {
    puts "FAIL  $pin $found, expected $expected"
    incr failures
  }
}
if {$failures} {
  puts "eco_capacitance: FAIL, $failures pins wrong"
  exit 1
}
puts "eco_capacitance: PASS"
