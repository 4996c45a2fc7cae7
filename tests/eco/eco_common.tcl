# Shared parts of the ECO checks

set project_dir [file normalize [file join [file dirname [info script]] ../..]]
set failures 0

# Print one finding
proc finding {state item detail} {
  puts [format "%-5s %-20s %s" $state $item $detail]
  if {$state eq "FAIL"} {
    incr ::failures
  }
}

# Print the verdict and stop
proc finish {check} {
  if {$::failures} {
    puts "$check: FAIL ($::failures findings failed)"
    exit 1
  }
  puts "$check: PASS"
  exit 0
}

# Take a path from the environment
proc required_path {variable check} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    finding FAIL $variable "is not set"
    finish $check
  }
  return $::env($variable)
}

# Read a database of its own and return its block
proc read_block {path item check} {
  if {![file exists $path]} {
    finding FAIL $item "$path is missing"
    finish $check
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    finding FAIL $item "$path is unreadable ($message)"
    finish $check
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    finding FAIL $item "$path holds no block"
    finish $check
  }
  puts "$check: read $path"
  return [$chip getBlock]
}

# Tell whether a master is fill that the fill step re-creates
proc is_fill {master} {
  return [expr {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"}]
}

# Show the first few names of a list
proc first_names {names {count 5}} {
  set shown [lrange [lsort $names] 0 [expr {$count - 1}]]
  set rest [expr {[llength $names] - [llength $shown]}]
  return "[join $shown {, }][expr {$rest > 0 ? ", and $rest more" : ""}]"
}
