set lef $::env(VIEWS_LEF)
read_lef $::env(VIEWS_TECH_LEF)
read_lef $lef

set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster wexford_dmd]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "check_lef: $lef has no macro wexford_dmd"
}
set problems {}

# PINS AGAINST THE DATABASE
set expected {}
set file [open $::env(VIEWS_PORTS)]
foreach line [split [string trim [read $file]] \n] {
  lassign $line name direction
  dict set expected $name $direction
}
close $file
set seen {}
foreach term [$master getMTerms] {
  set name [$term getName]
  dict set seen $name 1
  if {![dict exists $expected $name]} {
    lappend problems "pin $name is not a port of the design"
  } elseif {[string tolower [$term getIoType]] ne [dict get $expected $name]} {
    lappend problems "pin $name is [string tolower [$term getIoType]], the port [dict get $expected $name]"
  }
  if {![llength [$term getMPins]]} {
    lappend problems "pin $name has no shape"
  }
}
dict for {name direction} $expected {
  if {![dict exists $seen $name]} {
    lappend problems "port $name has no pin"
  }
}

# OBSTRUCTIONS
set blocked {}
foreach box [$master getObstructions] {
  dict set blocked [[$box getTechLayer] getName] 1
}
foreach layer {met1 met2 met3 met4 met5} {
  if {![dict exists $blocked $layer]} {
    lappend problems "no obstruction on $layer"
  }
}

if {[llength $problems]} {
  puts "check_lef: FAIL $lef"
  foreach problem $problems {
    puts "  $problem"
  }
  exit 1
}
puts "check_lef: $lef reads back with [dict size $seen] pins, obstructions on [lsort [dict keys $blocked]]"
