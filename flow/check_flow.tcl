set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# DESIGN
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# CONSTRAINTS
# The committed functional SDC, which sign-off reads, is read again, and any
# name in it that matches nothing shows up as a warning that the Makefile
# turns into a failure. The flow's own SDC leaves the scan enable free, so
# its scan enable pins would count as unconstrained here.
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

sta::with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
puts $text
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count]} {
  fail "$count unconstrained endpoints"
}
if {[regexp {There (?:is|are) (\d+) unclocked register} $text -> count]} {
  fail "$count unclocked registers"
}
if {[regexp {combinational loop} $text]} {
  fail "combinational loops"
}

# MACROS
# Each macro is fixed inside the core, on the manufacturing grid, unrotated
# or mirrored about the x axis, and apart from every other macro.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name is placed [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, not 10"
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# SUPPLIES
# Every supply pin of every instance is on VDD or VSS, and both nets reach
# the grid with no floating instance.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins not on a supply net of their kind"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(CHECK_DIR)/$net.grid.rpt} message]} {
    fail "check_power_grid $net: $message"
  }
}

# DEF FOR THE FLOORPLAN CHECK
write_def $::env(CHECK_DIR)/placed.def

if {$failures} {
  puts "flow checks: $failures failed"
  exit 1
}
puts "flow checks: passed"
