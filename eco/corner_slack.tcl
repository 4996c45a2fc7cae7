# Worst slack of a corner

# Find the worst setup and hold slack of a corner over the clock groups
proc corner_slack {corner} {
  set worst [dict create max "" min ""]
  foreach side {max min} {
    foreach clock {clk_pix clk_fab clk_ctl asynchronous} {
      if {[catch {clock_slack $clock $corner $side} result]} {
        continue
      }
      set slack [lindex $result 0]
      if {$slack ne "none" && ([dict get $worst $side] eq "" || $slack < [dict get $worst $side])} {
        dict set worst $side $slack
      }
    }
  }
  return [list [dict get $worst max] [dict get $worst min]]
}
