# Hold delay at the former delay cells

# Chain buffers after each former delay cell until its paths meet hold
# A site is the output pin of a buffer that replaced a delay cell. Every failing path behind it gets its delay
# from the chain, so one buffer serves every endpoint behind the site, and no load lands on a net that the
# delay cell did not drive. A site's chain grows by the buffers that its hold deficit needs, as long as its
# setup slack keeps the guard after them. The delay of one buffer starts as a guess and is then measured on
# the chains of the round before. Returns the number of buffers inserted.
proc chain_hold_sites {sites buffer hold_margin setup_guard limit} {
  set hold_step 0.1
  set setup_ratio 2.5
  set per_round 1
  set tails [dict create]
  foreach site $sites {
    dict set tails $site $site
  }
  set inserted 0
  for {set round 1} {$round <= 16 && [dict size $tails] && $inserted < $limit} {incr round} {

    # Read each site's worst hold and setup slack at the tail of its chain
    set plans {}
    dict for {site tail} $tails {
      set pin [sta::find_pin $tail]
      if {$pin eq "" || $pin eq "NULL"} {
        dict unset tails $site
        continue
      }
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold >= $hold_margin} {
        dict unset tails $site
        continue
      }
      set count [expr {int(ceil(($hold_margin - $hold) / $hold_step))}]
      set affordable [expr {int(floor(($setup - $setup_guard) / ($hold_step * $setup_ratio)))}]
      set count [expr {min($count, $affordable, $per_round)}]
      if {$count <= 0} {
        dict unset tails $site
        continue
      }
      lappend plans [list $site $pin $count $hold]
    }

    # Insert the chains, each buffer in front of every load of the tail's net
    set round_count 0
    foreach plan $plans {
      lassign $plan site pin count hold
      set location [lmap value [lrange [sta::pin_location $pin] 0 1] {expr {$value * 1e6}}]
      for {set index 0} {$index < $count && $inserted < $limit} {incr index} {
        set net [get_nets -of_objects $pin]
        set loads [sta::net_load_pins $net]
        if {![llength $loads]} {
          break
        }
        set net_option [expr {[llength $loads] > 1 ? [list -net [get_full_name $net]] : {}}]
        insert_buffer -buffer_cell $buffer {*}$net_option -load_pins $loads -location $location -buffer_name eco_hold
        set pin [lindex [sta::net_driver_pins [get_nets -of_objects [lindex $loads 0]]] 0]
        incr inserted
        incr round_count
      }
      dict set tails $site [get_full_name $pin]
    }

    # Measure the hold delay that each buffer gave
    set gained 0.0
    set counted 0
    foreach plan $plans {
      lassign $plan site pin count hold
      set tail [sta::find_pin [dict get $tails $site]]
      if {$tail ne "" && $tail ne "NULL"} {
        set gained [expr {$gained + [get_property $tail slack_min] - $hold}]
        incr counted $count
      }
    }
    if {$counted && $gained > 0} {
      set hold_step [expr {max(0.01, $gained / $counted)}]
    }
    puts [format "eco: hold round %d, %d sites, %d buffers, %.3f ns each" $round [llength $plans] $round_count \
      $hold_step]
    if {!$round_count} {
      break
    }
  }
  return $inserted
}
