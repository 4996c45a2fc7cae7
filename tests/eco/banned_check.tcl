# No banned cell in the ECO database

source [file join [file dirname [info script]] eco_common.tcl]
source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join $project_dir flow config.tcl]}]
source [file join $project_dir flow banned_cells.tcl]
set check eco_banned
set database_path [required_path ECO_ODB $check]

# Derive the banned classes from the slow Liberty
puts "$check: reading $libs($slow_corner)"
foreach lib $libs($slow_corner) {
  if {![file exists $lib] || [catch {read_liberty $lib} message]} {
    finding FAIL liberty "$lib can't be read"
    finish $check
  }
}
set banned [banned_lib_cells $libs($slow_corner)]
if {[dict size $banned] == 0} {
  finding FAIL liberty "no banned class found, so the database can't be judged"
  finish $check
}
foreach class {delay aoi oai} {
  set names [lsort [dict keys [dict filter $banned value $class]]]
  finding INFO "banned $class" [expr {[llength $names] ? [join $names {, }] : "none in the Liberty"}]
}

# Count the banned and unknown masters
set block [read_block $database_path database $check]
set cells 0
set banned_counts [dict create]
set unknown_counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  incr cells
  if {[dict exists $banned $master]} {
    dict incr banned_counts $master
  } elseif {[llength [get_lib_cells -quiet */$master]] == 0} {
    dict incr unknown_counts $master
  }
}
finding INFO instances "$cells in $database_path"

# Judge
# A master without Liberty can't be classified, so it fails as well.
if {[dict size $unknown_counts]} {
  set listed [lmap {name count} $unknown_counts {format "%s %d" $name $count}]
  finding FAIL "unknown masters" "no Liberty cell for [join $listed {, }]"
}
set total [tcl::mathop::+ 0 {*}[dict values $banned_counts]]
if {$total} {
  set listed [lmap {name count} $banned_counts {format "%s %d" $name $count}]
  finding FAIL "banned cells" "$total remain ([join $listed {, }])"
} else {
  finding PASS "banned cells" "none of [dict size $banned] banned masters in $cells instances"
}
finish $check
