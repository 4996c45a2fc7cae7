# Databases for the ECO check cases

# Read the source database
set kind $::env(CASE_KIND)
if {$kind ni {clean banned buffers moved}} {
  error "make_eco_case: unknown CASE_KIND $kind"
}
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set rows {}

# Swap every delay cell for a plain buffer of the same pins
if {$kind eq "clean"} {
  set buffer [[ord::get_db] findMaster sg13g2_buf_1]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_dlygate* $master]} {
      $inst swapMaster $buffer
      lappend rows [list [$inst getName] $master sg13g2_buf_1 resized]
    }
  }
  puts "make_eco_case: swapped [llength $rows] delay cells for sg13g2_buf_1"
}

# Add one unplaced delay cell and one unplaced five-input AOI
if {$kind eq "banned"} {
  foreach master_name {sg13g2_dlygate4sd3_1 sg13g2_a221oi_1} {
    odb::dbInst_create $block [[ord::get_db] findMaster $master_name] eco_case_$master_name
    lappend rows [list eco_case_$master_name "" $master_name added]
  }
  puts "make_eco_case: added one sg13g2_dlygate4sd3_1 and one sg13g2_a221oi_1"
}

# Add unplaced buffers, 11 % of the standard cells without fill
if {$kind eq "buffers"} {
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
      incr cells
    }
  }
  set buffer [[ord::get_db] findMaster sg13g2_buf_1]
  set count [expr {int(ceil(0.11 * $cells))}]
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $buffer eco_case_buffer_$index
    lappend rows [list eco_case_buffer_$index "" sg13g2_buf_1 added]
  }
  puts "make_eco_case: added $count sg13g2_buf_1 to $cells cells"
}

# Move an instance by a number of sites, whatever its placement status
proc move_by_sites {inst sites} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $sites * [$site getWidth]}] $y
  $inst setPlacementStatus $status
}

# Move the first SRAM, the first fabric latch and the first pin
if {$kind eq "moved"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      move_by_sites $inst 20
      lappend rows [list [$inst getName] [[$inst getMaster] getName] [[$inst getMaster] getName] moved]
      puts "make_eco_case: moved SRAM [$inst getName] by 20 sites"
      break
    }
  }
  foreach inst [$block getInsts] {
    if {[string match u_fab.* [$inst getName]] && [string match sg13g2_dl* [[$inst getMaster] getName]]} {
      move_by_sites $inst 1
      lappend rows [list [$inst getName] [[$inst getMaster] getName] [[$inst getMaster] getName] moved]
      puts "make_eco_case: moved latch [$inst getName] by one site"
      break
    }
  }
  set bterm [lindex [$block getBTerms] 0]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set shift [expr {2 * [$layer getPitch]}]
  set moved_pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $moved_pin $layer [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]
  $moved_pin setPlacementStatus [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  puts "make_eco_case: moved pin [$bterm getName] by two tracks"
}

# Write the database and its changes.csv
write_db $::env(CASE_DB)
set handle [open $::env(CASE_CHANGES) w]
puts $handle "instance,master before,master after,change"
foreach row $rows {
  puts $handle [join $row ,]
}
close $handle
puts "make_eco_case: wrote $::env(CASE_DB) and $::env(CASE_CHANGES)"
