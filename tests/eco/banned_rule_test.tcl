# Banned-class rule on a test Liberty

set project_dir [file normalize [file join [file dirname [info script]] ../..]]
source [file join $project_dir flow banned_cells.tcl]
set liberty [expr {[info exists ::env(RULE_LIBERTY)] ? $::env(RULE_LIBERTY) : [file join $project_dir tests cases eco banned_rule.lib]}]
set expected [dict create t_a211oi_1 aoi t_a22oi_1 aoi t_o22ai_1 oai t_o211ai_1 oai t_dly_1 delay]

# Read the test Liberty
puts "banned_rule_test: reading $liberty"
if {![file exists $liberty] || [catch {read_liberty $liberty} message]} {
  puts "FAIL  banned rule: $liberty can't be read"
  exit 1
}

# Compare the derived classes with the expected ones
set banned [banned_lib_cells [list $liberty]]
set failures 0
foreach name [lsort [lmap lib_cell [get_lib_cells */*] {get_name $lib_cell}]] {
  set want [expr {[dict exists $expected $name] ? [dict get $expected $name] : "allowed"}]
  set got [expr {[dict exists $banned $name] ? [dict get $banned $name] : "allowed"}]
  set state [expr {$want eq $got ? "ok" : "WRONG"}]
  if {$want ne $got} {
    incr failures
  }
  puts [format "  %-16s %-8s expected %-8s %s" $name $got $want $state]
}
if {$failures} {
  puts "FAIL  banned rule: $failures cells classified wrongly"
  exit 1
}
puts "PASS  banned rule: [dict size $banned] banned cells found as expected"
