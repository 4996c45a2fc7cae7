# Extraction check of the kit-update rules

source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] .. flow config.tcl]}]
set source_rules [expr {[info exists ::env(SOURCE_RULES)] ? $::env(SOURCE_RULES) \
  : [file join $kit_dir libs.tech librelane openrcx IHP_rcx_patterns.rules]}]
set updated_rules $::env(UPDATED_RULES)
set database $::env(FROZEN_ODB)
set work_dir $::env(CHECK_DIR)
set expected_scale [expr {[info exists ::env(EXPECT_SCALE)] ? $::env(EXPECT_SCALE) : 1.12}]
set tolerance 0.005
set probe_length 200.0
set failures 0

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

# Check the inputs
foreach path [list $source_rules $updated_rules $database] {
  if {![file readable $path]} {
    fail "input: $path is missing"
  }
}
file mkdir $work_dir
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Measure each routed signal net's wire length by layer
proc layer_lengths {net} {
  set lengths [dict create]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  return $lengths
}

# Pick the longest net on Metal2 and Metal3 only, and the longest that also uses Metal4 or Metal5
set lower_net ""
set upper_net ""
set lower_length 0
set upper_length 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set lengths [layer_lengths $net]
  set layers [dict keys $lengths]
  set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
  if {[llength [lsearch -all -inline -not -regexp $layers {^Metal[23]$}]] == 0} {
    if {$total > $lower_length} {
      set lower_net $net
      set lower_length $total
    }
  } elseif {[llength [lsearch -all -inline -not -regexp $layers {^Metal[1-5]$}]] == 0 \
      && ("Metal4" in $layers || "Metal5" in $layers)} {
    if {$total > $upper_length} {
      set upper_net $net
      set upper_length $total
    }
  }
}
if {$lower_net eq "" || $upper_net eq ""} {
  fail "nets: no routed net on Metal2 and Metal3 only, or none on Metal4 and Metal5, in $database"
}
set lower_name [$lower_net getName]
set upper_name [$upper_net getName]
puts [format "INFO  lower net %s, %.1f um, %s" $lower_name [expr {double($lower_length) / $dbu}] \
  [layer_lengths $lower_net]]
puts [format "INFO  upper net %s, %.1f um, %s" $upper_name [expr {double($upper_length) / $dbu}] \
  [layer_lengths $upper_net]]

# Drop every other signal wire, so that the extractions take seconds
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && $net ne $lower_net && $net ne $upper_net && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Draw a TopMetal1 probe between two supply stripes, over the rows
# The probe runs along the stripes in the middle of the gap nearest the core's centre, so it touches none
# of them and lies over the Metal1 rails and the cells.
set top_layer [$tech findLayer TopMetal1]
set stripes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $top_layer} {
        lappend stripes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
if {[llength $stripes] < 2} {
  fail "probe: fewer than two TopMetal1 stripes to place the probe between"
}
lassign [lindex $stripes 0] x0 y0 x1 y1
set vertical [expr {($y1 - $y0) > ($x1 - $x0)}]
set core [$block getCoreArea]
set across_centre [expr {$vertical ? ([$core xMin] + [$core xMax]) / 2 : ([$core yMin] + [$core yMax]) / 2}]
set along_centre [expr {$vertical ? ([$core yMin] + [$core yMax]) / 2 : ([$core xMin] + [$core xMax]) / 2}]
set edges {}
foreach stripe $stripes {
  lassign $stripe x0 y0 x1 y1
  lappend edges [expr {$vertical ? [list $x0 $x1] : [list $y0 $y1]}]
}
set edges [lsort -integer -index 0 $edges]
set width [$top_layer getWidth]
set middle ""
for {set index 1} {$index < [llength $edges]} {incr index} {
  set low [lindex $edges [expr {$index - 1}] 1]
  set high [lindex $edges $index 0]
  set candidate [expr {($low + $high) / 2}]
  if {$high - $low >= 4 * $width && ($middle eq "" || abs($candidate - $across_centre) < abs($middle - $across_centre))} {
    set middle $candidate
  }
}
if {$middle eq ""} {
  fail "probe: no gap of four TopMetal1 widths between the stripes"
}
set half [expr {round($probe_length * $dbu / 2)}]
set middle [expr {$middle - $middle % 10}]
set probe_net [odb::dbNet_create $block eco_rules_probe]
set probe_term [odb::dbBTerm_create $probe_net eco_rules_probe]
$probe_term setIoType INPUT
set probe_pin [odb::dbBPin_create $probe_term]
if {$vertical} {
  set start [list $middle [expr {$along_centre - $half}]]
  set end [list $middle [expr {$along_centre + $half}]]
} else {
  set start [list [expr {$along_centre - $half}] $middle]
  set end [list [expr {$along_centre + $half}] $middle]
}
set half_width [expr {$width / 2}]
odb::dbBox_create $probe_pin $top_layer [expr {[lindex $start 0] - $half_width}] \
  [expr {[lindex $start 1] - $half_width}] [expr {[lindex $start 0] + $half_width}] \
  [expr {[lindex $start 1] + $half_width}]
$probe_pin setPlacementStatus FIRM
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $probe_net]
$encoder newPath $top_layer ROUTED
$encoder addPoint {*}$start
$encoder addPoint {*}$end
$encoder end
puts [format "INFO  probe eco_rules_probe, TopMetal1, %.1f um from (%.2f, %.2f) um" $probe_length \
  [expr {double([lindex $start 0]) / $dbu}] [expr {double([lindex $start 1]) / $dbu}]]
set probe_db [file join $work_dir probe.odb]
write_db $probe_db

# Extract the probe database with each rules file in a session of its own
proc extract {database rules spef} {
  global threads
  set script [file rootname $spef]_extract.tcl
  set handle [open $script w]
  puts $handle "# Generated by eco/check_rules_extract.tcl"
  puts $handle "read_db $database"
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    puts $handle "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
  }
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $rules"
  puts $handle "write_spef $spef"
  close $handle
  if {[catch {exec openroad -exit -no_init -threads $threads $script > [file rootname $spef].log 2>@1} message]} {
    fail "extraction: openroad stopped on $script ($message), see [file rootname $spef].log"
  }
}

# Read the total capacitance of every net in a SPEF, in pF
proc net_caps {spef} {
  if {![file readable $spef]} {
    fail "extraction: $spef was not written"
  }
  set handle [open $spef]
  set names [dict create]
  set caps [dict create]
  set unit 1.0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value scale]} {
      set unit [expr {$value * [dict get {PF 1.0 FF 1e-3} [string toupper $scale]]}]
    } elseif {[regexp {^(\*[0-9]+)\s+(\S+)$} $line -> index name]} {
      dict set names $index $name
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> index total]} {
      set name [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
      dict set caps $name [expr {$total * $unit}]
    }
  }
  close $handle
  return $caps
}

extract $probe_db $source_rules [file join $work_dir source.spef]
extract $probe_db $updated_rules [file join $work_dir updated.spef]
set before [net_caps [file join $work_dir source.spef]]
set after [net_caps [file join $work_dir updated.spef]]

# Compare each net's total capacitance
# The SPEF escapes some characters of net names, so the names are compared without backslashes.
foreach {name due what} [list $lower_name $expected_scale "Metal2 and Metal3" \
    $upper_name $expected_scale "up to Metal5" eco_rules_probe 1.0 "TopMetal1 over the rows"] {
  set found ""
  foreach key [dict keys $before] {
    if {[string map {\\ {}} $key] eq $name} {
      set found $key
    }
  }
  if {$found eq "" || ![dict exists $after $found]} {
    puts "FAIL  $name: not in both SPEFs"
    incr failures
    continue
  }
  set old [dict get $before $found]
  set new [dict get $after $found]
  if {$old <= 0} {
    puts "FAIL  $name: no capacitance extracted with the installed rules"
    incr failures
    continue
  }
  set ratio [expr {$new / $old}]
  set verdict [expr {abs($ratio - $due) <= $tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s  %s (%s): %.3f fF with the installed rules, %.3f fF with the update, ratio %.4f, due %.2f" \
    $verdict $name $what [expr {$old * 1000}] [expr {$new * 1000}] $ratio $due]
}
if {$failures} {
  puts "FAIL  rules extraction: $failures of 3 nets off the due ratio by more than $tolerance"
  exit 1
}
puts "PASS  rules extraction: Metal2 to Metal5 wires $expected_scale times, TopMetal1 unchanged"
