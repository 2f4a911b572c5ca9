# DESIGN
# The base's 6_final.odb is read, because it is the database that sign-off
# judged and that the ECO's [frozen] table starts from.
source $::env(SCRIPTS_DIR)/util.tcl
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $::env(FASTROUTE_TCL)

# EXTRACTION
# Each corner is extracted with the rule set that sign-off uses for it, in a
# session of its own, since OpenRCX rewrites the wires of the session it runs
# in into a form that detailed_route rejects (DRT-1010).
proc extract_corners {odb stem} {
  foreach corner $::env(CORNERS) {
    set rules $::env(ECO_RCX_[string toupper $corner])
    exec env EXTRACT_ODB=$odb EXTRACT_SPEF=${stem}_$corner.spef EXTRACT_RULES=$rules \
      openroad -threads [ord::thread_count] -no_splash -exit $::env(ECO_FLOW_DIR)/extract.tcl \
      > $::env(LOG_DIR)/6_eco_extract_[file tail $stem]_$corner.log 2>@ stderr
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# CONSTRAINTS ON THE BUILT TREE
# at_mean_arrival picks its reference register on the timing graph as it is
# when the SDC is read. Read on the bare database, it picked a register 0.26
# ns early at ff, which put dec_extrinsic_ready at -0.122 ns of hold in trial
# e2 where sign-off reads +0.216 ns. The base's own extraction is therefore
# loaded first, as sign-off loads its SPEF. The clock tree is frozen, so the
# choice holds for the ECO's layout too.
extract_corners $::env(ECO_BASE_ODB) $::env(RESULTS_DIR)/6_eco_base
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# BASE STATE
set fill_masters $::env(FILL_CELLS)
proc is_fill {inst} {
  expr {[[$inst getMaster] getName] in $::fill_masters}
}

set base_cells {}
set base_status {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}
set base_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set base_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
}
remove_fillers
global_route -start_incremental

# PIN MOVES
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set pin_file [open $::env(ECO_PINS)]
set moved_ports {}
foreach line [split [read $pin_file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
    continue
  }
  lassign [split $line ","] name edge order layer offset
  if {$edge ne "north"} {
    error "pin $name: only north pins are moved"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin $name is not a port of the design"
  }
  place_pin -pin_name $name -layer $layer -location [list $offset $die_top] -pin_size {0.14 1.0} -force_to_die_boundary
  lappend moved_ports $name
}
close $pin_file
utl::info FLW 950 "Moved [llength $moved_ports] pins to the north edge."

# PORT PATHS
# The repair may touch only the cells and nets between a moved pin and its
# register. Everything else is held by dont_touch for the repair and
# released after it. The registers and antenna diodes on these nets are
# left free, because a held load pin stops the insertion of a buffer ahead
# of it.
proc is_sequential {inst} {
  regexp {__(s?e?df|dlx|dlrt|dlrb|s?dlclkp)} [[$inst getMaster] getName]
}

proc port_path {net direction} {
  set cells {}
  set pending [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set cells [$inst getName] $inst
      set onward [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$onward || [is_sequential $inst] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        set forward [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$forward && $next ne "NULL" && ![$next isSpecial] && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend pending $next
        }
      }
    }
  }
  return [list [dict values $cells] [dict keys $seen]]
}

set free_cells {}
set free_nets {}
foreach name $moved_ports {
  set bterm [$block findBTerm $name]
  lassign [port_path [$bterm getNet] [$bterm getIoType]] cells nets
  foreach inst $cells {
    dict set free_cells [$inst getName] 1
  }
  foreach net $nets {
    dict set free_nets $net 1
  }
}
utl::info FLW 951 "Port paths hold [dict size $free_cells] cells and [dict size $free_nets] nets."

set held_insts {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![dict exists $free_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $free_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# PORT SLACK
proc report_ports {title} {
  set worst {}
  foreach port [get_ports {dec_*}] {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
      set path [find_timing_paths $side $port -path_delay $delay]
      if {[llength $path] == 0} {
        utl::warn FLW 955 "No $delay path at port [get_full_name $port]."
        lappend slacks 1e30
        continue
      }
      lappend slacks [get_property [lindex $path 0] slack]
    }
    lappend worst [list [get_full_name $port] {*}$slacks]
  }
  set by_setup [lsort -real -index 1 $worst]
  set by_hold [lsort -real -index 2 $worst]
  puts [format "%s: worst port setup %.3f ns (%s), worst port hold %.3f ns (%s)" $title \
    [lindex $by_setup 0 1] [lindex $by_setup 0 0] [lindex $by_hold 0 2] [lindex $by_hold 0 0]]
}

# REPAIR
# Parasitics are estimated from placement, because the moved nets have no
# routes yet and a SPEF would cost the new nets by wire-load models. The
# estimate reads the decoder ports 1.3 to 1.7 ns better than the extracted
# layout at ss, most of it in the mean clock arrival that the budgets count
# from (3.52 against 4.73 ns), so setup is repaired to a margin of 2.2 ns.
# Hold keeps 0.1 ns, since this session times both corners against one
# reference register, which sits up to 0.05 ns from the one that a
# single-corner session picks.
estimate_parasitics -placement
report_ports "before repair"
repair_design

# The base's hold repair left delay cells on some port paths. In trial e2 the
# setup repair, whose margin the port did not need, swapped hold12440 on
# dec_extrinsic_ready for a clkbuf_2 and took 0.27 ns off its hold at ff, so
# the delay cells are held until the hold repair.
set delay_cells {}
foreach name [dict keys $free_cells] {
  set inst [$block findInst $name]
  if {![$inst isDoNotTouch] && [regexp {__(dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    lappend delay_cells $inst
  }
}
utl::info FLW 956 "Holding [llength $delay_cells] delay cells through the setup repair."
repair_timing -setup -setup_margin 2.2 -skip_last_gasp
foreach inst $delay_cells {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin 0.1
report_ports "after repair"

foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# CHANGES AGAINST THE BASE
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $base_cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $inst
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $inst
  }
}

# LEGALIZATION
# Unchanged cells are locked, so only new and resized cells can move.
set changed_names [lmap inst [concat $added $moved $resized] {$inst getName}]
foreach inst [$block getInsts] {
  if {[dict exists $base_status [$inst getName]] && [$inst getName] ni $changed_names} {
    $inst setPlacementStatus LOCKED
  }
}
source $::env(ECO_FLOW_DIR)/padding.tcl
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_status $name]} {
    $inst setPlacementStatus [dict get $base_status $name]
  }
}

# The base already has one conb_1 within its padding of a neighbour
# (u_macro_154 beside the north row's third macro), so legality is checked
# without the padding.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
source $::env(ECO_FLOW_DIR)/padding.tcl

# REROUTING
set changed {}
foreach name $moved_ports {
  set net [[$block findBTerm $name] getNet]
  dict set changed [$net getName] $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name] && [dict get $base_cells $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $base_pins $name]
      || [dict get $base_pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]])} {
    dict set changed $name $net
  }
}
# Only the changed nets lose their wires and are routed again; every other
# net keeps the base's routes, and with them the base's extraction. ECO run
# e9 routed every signal net again, because the incremental route of an
# edited database had stayed at 817 violations (trial e5); the cause was the
# clock nets' non-default rules (flow/route_rules.tcl).
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 952 "[dict size $changed] nets changed and routed again."
global_route -end_incremental -allow_congestion
source $::env(ECO_FLOW_DIR)/reroute.tcl
source $::env(ECO_FLOW_DIR)/route_rules.tcl
reroute_supplies
route_kept_rules $::env(REPORTS_DIR)/6_eco_drc.rpt $::env(ECO_END_ITERATION)

# ANTENNAS
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas -iterations 1
  reroute_supplies
  route_kept_rules $::env(REPORTS_DIR)/6_eco_antenna_drc.rpt $::env(ECO_END_ITERATION)
}
# Nets still over the rule get a buffer beside each violating pin, as in the
# base's routed-database stage (flow/antenna_buffers.tcl).
source $::env(ECO_FLOW_DIR)/antenna_buffers.tcl
for {set pass 1} {$pass <= $::env(ROUTE_FIX_ANTENNA_BUFFER_ROUNDS) && [check_antennas] > 0} {incr pass} {
  set report $::env(REPORTS_DIR)/6_eco_antennas_buffer$pass.log
  check_antennas -report_file $report
  antenna_buffer_pins $report $::env(ROUTE_FIX_ANTENNA_BUFFER)
  reroute_supplies
  route_kept_rules $::env(REPORTS_DIR)/6_eco_antenna_drc.rpt $::env(ECO_END_ITERATION)
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)

# SUPPLIES
reroute_supplies

if {![design_is_routed -verbose]} {
  error "Design has unrouted nets."
}

# SHARE OF INSTANCES
# Counted again after legalization, antenna repair and fill, against the
# base's instances without fill.
set added 0
set moved 0
set resized 0
set present {}
set changes {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $base_cells $name]} {
    incr added
    lappend changes "added $name"
    continue
  }
  lassign [dict get $base_cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    lappend changes "resized $name"
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    lappend changes "moved $name"
  }
}
set removed [expr {[dict size $base_cells] - ([dict size $present] - $added)}]
foreach name [dict keys $base_cells] {
  if {![dict exists $present $name]} {
    lappend changes "removed $name"
  }
}
set share [expr {100.0 * ($added + $moved + $resized + $removed) / [dict size $base_cells]}]
set summary [format "base %d instances: %d added, %d moved, %d resized, %d removed, %.3f%% changed (limit %.1f%%)" \
  [dict size $base_cells] $added $moved $resized $removed $share $::env(ECO_CHANGE_LIMIT)]
set report [open $::env(REPORTS_DIR)/6_eco_changes.txt w]
puts $report $summary
puts $report [join [lsort $changes] "\n"]
close $report
utl::info FLW 954 $summary
if {$share > $::env(ECO_CHANGE_LIMIT)} {
  error [format "The ECO changes %.3f%% of the base's instances." $share]
}

# RESULTS
write_db $::env(RESULTS_DIR)/6_final.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def

# TIMING ON THE ROUTES
# 6_final.spef keeps the platform's nominal rules, as the base's does, for
# the hand-off and the clock report. The ports are timed on the per-corner
# extraction, against the reference registers picked on the base's.
exec env EXTRACT_ODB=$::env(RESULTS_DIR)/6_final.odb EXTRACT_SPEF=$::env(RESULTS_DIR)/6_final.spef \
  EXTRACT_RULES=$::env(RCX_RULES) \
  openroad -threads [ord::thread_count] -no_splash -exit $::env(ECO_FLOW_DIR)/extract.tcl \
  > $::env(LOG_DIR)/6_eco_extract_6_final.log 2>@ stderr
extract_corners $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_final
report_ports "extracted"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators
