# Function check of the banned-cell replacement

source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] .. .. flow config.tcl]}]
source [file join $project_dir eco banned_cells.tcl]
source $::env(EXPECTED)
set failures 0

# Read the test netlist
read_lef $tech_lef
read_lef $cell_lef
read_liberty $cell_lib($slow_corner)
read_verilog $::env(NETLIST)
link_design banned_cells
set block [ord::get_db_block]

# Replace every banned cell
set liberty [liberty_cells $cell_lib($slow_corner)]
set banned [banned_masters $liberty]
set excluded [lsort -unique [concat $dont_use [dict keys $banned]]]
puts "INFO  banned masters [dict keys $banned]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $banned $master]} {
    puts "INFO  replacing [$inst getName] ($master)"
    replace_banned $inst [dict get $banned $master] $liberty $excluded sg13g2_buf_1
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  puts "INFO  [$inst getName] $master"
  if {[dict exists $banned $master]} {
    puts "FAIL  [$inst getName] is still $master"
    incr failures
  }
}

# Compare every observed pin with its function for each input vector
set count [llength $inputs]
dict for {pin function} $expected {
  set misses 0
  for {set row 0} {$row < (1 << $count)} {incr row} {
    foreach port $inputs index [lsearch -all $inputs *] {
      set $port [expr {($row >> $index) & 1}]
      set_case_analysis [set $port] [get_ports $port]
    }
    set due [expr $function]
    set seen [sta::pin_sim_logic_value [get_pins $pin]]
    if {$seen ne $due} {
      incr misses
      if {$misses <= 3} {
        puts "  $pin with [lmap port $inputs {set $port}] on [join $inputs {}]: $seen where $due is due"
      }
    }
  }
  foreach port $inputs {
    unset_case_analysis [get_ports $port]
  }
  if {$misses} {
    puts "FAIL  $pin: $misses of [expr {1 << $count}] vectors differ from $function"
    incr failures
  } else {
    puts "PASS  $pin: all [expr {1 << $count}] vectors give $function"
  }
}
if {$failures} {
  exit 1
}
