# Floorplan and scan check of crg

source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] config.tcl]}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/2_place.odb"}]
set failures 0

proc finding {ok item detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

# Read the placed design
if {![file exists $database]} {
  puts "FAIL  database              $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
puts "check: $database"

# Check utilization and aspect ratio
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
finding [expr {$utilization >= 51.5 && $utilization <= 60.0}] utilization \
  [format "%.1f %% of the core (52 %% at the floorplan, at most 60 %% once placed)" $utilization]
set aspect [expr {$core_width / $core_height}]
finding [expr {abs($aspect - 1.6) <= 0.01}] "aspect ratio" [format "%.3f (%.2f x %.2f um)" $aspect $core_width $core_height]

# Check the SRAMs' places and orientations
proc sram {pattern} {
  set found {}
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
set expected {
  *u_bank_r0* MX *u_bank_r1* MX *u_bank_r2* MX
  *u_bank_g0* R0 *u_bank_g1* R0 *u_bank_g2* R0
  *u_bank_b0* MX *u_bank_b1* MX *u_bank_b2* MX
  *u_field*u_grid* R0
}
foreach {pattern orient} $expected {
  set found [sram $pattern]
  if {[llength $found] != 1} {
    finding 0 "macro $pattern" "[llength $found] SRAMs match"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  finding [expr {[$inst getOrient] eq $orient && $on_grid && $inside}] "macro $pattern" \
    [format "%s at (%.3f, %.3f), expected %s on the manufacturing grid inside the core" \
      [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] $orient]
}
set west [microns [$core xMax]]
set east [microns [$core xMin]]
foreach inst [sram *u_bank_*] {
  set west [expr {min($west, [microns [[$inst getBBox] xMin]])}]
  set east [expr {max($east, [microns [[$inst getBBox] xMax]])}]
}
# The outer banks stand 30.24 um (63 sites) inside the core's edges, a channel for the router.
set channel_west [expr {$west - [microns [$core xMin]]}]
set channel_east [expr {[microns [$core xMax]] - $east}]
finding [expr {abs($channel_west - 30.24) < 0.001 && abs($channel_east - 30.24) < 0.001}] "bank edge channels" \
  [format "banks span %.3f to %.3f um, core %.3f to %.3f um" $west $east [microns [$core xMin]] [microns [$core xMax]]]

# Check the keep-outs around the SRAMs
# Halos are 20 um toward the streets and 4.8 um on the gap sides, and the grid SRAM's east side
# faces logic.
set intruders 0
set example ""
foreach macro $macros {
  set box [$macro getBBox]
  set halo_x [expr {round(([string match *u_grid* [$macro getName]] ? 20.0 : 4.8) * $dbu)}]
  set halo_y [expr {round(20.0 * $dbu)}]
  set x1 [expr {[$box xMin] - $halo_x}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMin] - $halo_y}]
  set y2 [expr {[$box yMax] + $halo_y}]
  foreach inst $cells {
    set cell_box [$inst getBBox]
    if {[$cell_box xMax] > $x1 && [$cell_box xMin] < $x2 && [$cell_box yMax] > $y1 && [$cell_box yMin] < $y2} {
      incr intruders
      if {$example eq ""} {
        set example "[$inst getName] near [$macro getName]"
      }
    }
  }
}
finding [expr {$intruders == 0}] keep-outs "$intruders cells inside SRAM halos $example"

# Check the pin sides
set sides {
  north {pix_in_* ctl_* clk_pix clk_ctl rst_* scan_en test_mode scan_in*}
  south {pix_out_* scan_out*}
  west {clk_fab fab_in_* fab_credit_out*}
  east {fab_out_* fab_credit_in*}
}
proc pin_side {bterm} {
  set box [$bterm getBBox]
  if {[$box yMax] >= [$::die yMax]} {
    return north
  } elseif {[$box yMin] <= [$::die yMin]} {
    return south
  } elseif {[$box xMin] <= [$::die xMin]} {
    return west
  } elseif {[$box xMax] >= [$::die xMax]} {
    return east
  }
  return inside
}
set misplaced {}
set signal_bterms 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_bterms
  set name [$bterm getName]
  set wanted ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set actual [expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? "unplaced" : [pin_side $bterm]}]
  if {$actual ne $wanted} {
    lappend misplaced "$name on $actual, wanted [expr {$wanted eq {} ? {no rule} : $wanted}]"
  }
}
finding [expr {[llength $misplaced] == 0}] "pin sides" \
  "[expr {$signal_bterms - [llength $misplaced]}] of $signal_bterms pins on their edges [lrange $misplaced 0 3]"

# Check that the south pins stand in the gaps of the blue row
set blue_boxes [lsort -integer -index 0 [lmap inst [sram *u_bank_b*] {
  set box [$inst getBBox]
  list [$box xMin] [$box xMax]
}]]
set outside_gaps {}
foreach bterm [$block getBTerms] {
  if {[pin_side $bterm] ne "south"} {
    continue
  }
  set box [$bterm getBBox]
  set in_gap 0
  foreach left [lrange $blue_boxes 0 end-1] right [lrange $blue_boxes 1 end] {
    if {[$box xMin] >= [lindex $left 1] && [$box xMax] <= [lindex $right 0]} {
      set in_gap 1
    }
  }
  if {!$in_gap} {
    lappend outside_gaps [$bterm getName]
  }
}
finding [expr {[llength $blue_boxes] == 3 && [llength $outside_gaps] == 0}] "south pins in gaps" \
  "[llength $outside_gaps] south pins outside the gaps of the blue row [lrange $outside_gaps 0 3]"

# Check the fabric pin order
set strip_y1 [tcl::mathfunc::min {*}[lmap inst [sram *u_bank_g*] {[$inst getBBox] yMin}]]
set strip_y2 [tcl::mathfunc::max {*}[lmap inst [sram *u_bank_r*] {[$inst getBBox] yMax}]]
set pairs {}
for {set i 0} {$i < 128} {incr i} {
  lappend pairs fab_in_data\[$i\] fab_out_data\[$i\]
}
for {set i 0} {$i < 32} {incr i} {
  lappend pairs fab_in_ctl\[$i\] fab_out_ctl\[$i\]
}
for {set j 0} {$j < 4} {incr j} {
  lappend pairs fab_credit_out\[$j\] fab_credit_in\[$j\]
}
set order_errors {}
foreach {west_name east_name} $pairs {
  set west_pin [$block findBTerm $west_name]
  set east_pin [$block findBTerm $east_name]
  if {$west_pin eq "NULL" || $east_pin eq "NULL"} {
    lappend order_errors "$west_name or $east_name missing"
    continue
  }
  set west_box [$west_pin getBBox]
  set east_box [$east_pin getBBox]
  set west_y [expr {([$west_box yMin] + [$west_box yMax]) / 2}]
  set east_y [expr {([$east_box yMin] + [$east_box yMax]) / 2}]
  if {$west_y != $east_y || $west_y < $strip_y1 || $west_y > $strip_y2} {
    lappend order_errors [format "%s at %.3f, %s at %.3f" $west_name [microns $west_y] $east_name [microns $east_y]]
  }
}
finding [expr {[llength $order_errors] == 0}] "fabric pin order" \
  "[expr {[llength $pairs] / 2 - [llength $order_errors]}] of [expr {[llength $pairs] / 2}] pairs level and inside the strip [lrange $order_errors 0 2]"

# Check that the fabric stages stand in their gaps
# A stage's registers are those on its edge's fabric pins.
set red_boxes [lsort -integer -index 0 [lmap inst [sram *u_bank_r*] {
  set box [$inst getBBox]
  list [$box xMin] [$box xMax]
}]]
foreach {stage patterns gap} {west {fab_in_* fab_credit_out*} 0 east {fab_out_* fab_credit_in*} 1} {
  set x1 [lindex $red_boxes $gap 1]
  set x2 [lindex $red_boxes [expr {$gap + 1}] 0]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
      continue
    }
    # Look through the port buffer, which stands between the pin and its register
    set nets [list [$bterm getNet]]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm [expr {[$iterm isInputSignal] ? "X" : "A"}]] getNet]
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
          dict set registers [$iterm getInst] 1
        }
      }
    }
  }
  set outside 0
  foreach inst [dict keys $registers] {
    set box [$inst getBBox]
    if {[$box xMin] < $x1 || [$box xMax] > $x2 || [$box yMin] < $strip_y1 || [$box yMax] > $strip_y2} {
      incr outside
    }
  }
  finding [expr {[dict size $registers] > 0 && $outside == 0}] "fabric $stage stage" \
    "[dict size $registers] registers on its pins, $outside outside gap [expr {$gap ? {E} : {W}}]"
}

# Check the routing layers
set max_layer [$block getMaxRoutingLayer]
set max_layer_name [expr {$max_layer > 0 ? [[[ord::get_db_tech] findRoutingLayer $max_layer] getName] : "unset"}]
finding [expr {[lindex $signal_layers end] eq "Metal5" && $max_layer_name eq "Metal5"}] "signal layers" \
  "flow settings [join $signal_layers -], database top layer $max_layer_name"
set high_pins 0
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $layer
      } elseif {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        incr high_pins
      }
    }
  }
}
set supply_layers [lsort -unique $supply_pins]
finding [expr {$high_pins == 0 && $supply_layers eq $top_supply_layer && $top_supply_layer eq "TopMetal1"}] \
  "pin layers" "$high_pins signal pin shapes above Metal5, supply pins on [join $supply_layers {, }]"
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia]} {
        set layer [[$wire getBlockVia] getTopLayer]
        if {$layer eq "NULL"} {
          set layer [[$wire getTechVia] getTopLayer]
        }
      }
      if {[$layer getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
finding [expr {$top_metal2 == 0}] "no TopMetal2" "$top_metal2 supply shapes on TopMetal2"

# Check scan replacement
# Chain 9's lockup flops are part of the chains, not functional registers, so they stay plain.
set plain 0
set scan 0
set lockups 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] && [string match scan_lockup_* [$inst getName]]} {
    incr lockups
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  } elseif {[string match sg13g2_sdf* $master]} {
    incr scan
  }
}
finding [expr {$plain == 0 && $scan > 0}] "scan flops" \
  "$scan scan flops, $plain flops without scan, $lockups lockup flops in the chains"

# Check that every supply pin is on its net and each net is in one piece
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
finding [expr {[llength $loose] == 0}] "supply pins" "[llength $loose] supply pins unconnected [lrange $loose 0 3]"
foreach net {VDD VSS} {
  set broken [catch {check_power_grid -net $net} message]
  finding [expr {!$broken}] "grid $net" [expr {$broken ? $message : "in one piece"}]
}

puts "check: [expr {$failures ? "$failures findings failed" : "all findings passed"}]"
exit [expr {$failures ? 1 : 0}]
