# ROUTED-DATABASE TOUCH-UP
# The last setup misses of the routed-database stage are mended on its own
# routes, which every other net keeps. The stage reads that stage's database
# (5_4_route_fix.odb) and its closing extraction, lifts the wires that cost
# a failing path the most and resizes cells on the failing paths, routes
# only those nets again, and writes 5_route.odb, which finish reads.
#
# Each full reroute of the routed-database stage moved setup by tenths of a
# nanosecond on long nets (runs/19_trial_rt6.rst): run r13's worst path
# lost 1.1 ns in the wire from the buf_12 gain2614 to one of its ten loads,
# a net that its last full reroute had drawn anew. An incremental route
# keeps what the extraction read, so the repair is judged on routes that
# stay.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/5_4_route_fix.odb
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
remove_fillers

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set ::touch_dir [file dirname [file normalize [info script]]]
source [file join $::touch_dir reroute.tcl]
source [file join $::touch_dir clock_layers.tcl]
source [file join $::touch_dir antenna_buffers.tcl]

# EXTRACTION
# The routed-database stage's closing extraction of the same database, each
# corner with its own rules, is read as it stands. OpenRCX runs in sessions
# of its own (flow/extract.tcl), since it rewrites the wires of the session
# that it runs in into a form that detailed_route rejects (DRT-1010).
foreach corner $::env(CORNERS) {
  set spef $::env(RESULTS_DIR)/5_4_route_fix_output_$corner.spef
  if {![file exists $spef]} {
    error "The routed-database stage's extraction $spef is missing."
  }
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# NON-DEFAULT RULES
# The tree builder gives the clock nets that it builds (those of axi_clk,
# fe_clk and the gates on them) a CTS_NDR rule with twice the LEF spacing on
# met1 and met2. Read in a session of its own, run r13's routes gave the
# detailed router 148 metal spacing violations before any edit, all between
# such nets or leaves beside them and their neighbours or the rails; with the
# 102 rules taken off, the same routes gave none (one pass each on r13's
# database at four threads). The session that routed them had reported none,
# and sign-off's DRC, which holds every net to the LEF's rules, passed r13.
# This is also a likely cause of the incremental routes that stayed at 157
# to 1,645 violations (trial rt7, runs r6 and r10). The rules are therefore
# taken off for each detailed route of this stage and put back before the
# database is written: new wires keep the LEF spacing to these nets, as the
# kept ones already do in those places.
proc touch_route {report} {
  set rules {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && $rule ne ""} {
      lappend rules [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 960 "Routing with the non-default rules of [llength $rules] clock nets taken off."
  set failed [catch {reroute_detailed $report $::env(TOUCH_END_ITERATION)} message]
  foreach entry $rules {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
  if {$failed} {
    error $message
  }
}

# CHANGE TRACKING
proc touch_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}
proc touch_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
  }
  return $pins
}

# SLOW WIRES ON FAILING PATHS
# Every path that ends within TOUCH_SETUP_MARGIN of failing setup, up to one
# path for each endpoint, is read point by point. A signal net whose wire
# from its driver to the path's load takes more than TOUCH_WIRE_DELAY at the
# extraction is lifted: its wire is removed and its global route moved to
# met3 and met4 (flow/clock_layers.tcl).
proc touch_slow_wires {margin wire_delay} {
  set nets {}
  set paths [find_timing_paths -path_delay max -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set previous {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[llength $previous] && [get_property $pin direction] eq "input"} {
        lassign $previous driver driver_arrival
        if {[get_property $driver direction] eq "output" && $arrival - $driver_arrival > $wire_delay} {
          set net [get_nets -of_objects $pin]
          set db_net [sta::sta_to_db_net $net]
          if {[$db_net getSigType] eq "SIGNAL" && ![$db_net isSpecial]} {
            dict set nets [$db_net getName] [format %.3f [expr {$arrival - $driver_arrival}]]
          }
        }
      }
      set previous [list $pin $arrival]
    }
  }
  utl::info FLW 961 "[llength $paths] paths within $margin ns of failing setup, [dict size $nets] nets with more than $wire_delay ns of wire to a path load."
  dict for {name delay} $nets {
    puts "touch: slow wire $name $delay ns"
  }
  return [dict keys $nets]
}

# CLOCK NETS KEPT HIGH
# The detailed router rips up neighbours of the nets that it routes, lifted
# clock nets among them, and may draw them again on met1 and met2. In run
# r15 it put 1,834 um of clock_enable_gate_85_3_2_out back on met2
# (3.7 kOhm), one detector tap arrived 2.0 ns late at ss, and hold missed by
# 0.47 ns. A clock net whose wire on met1 and met2 grew by more than
# clock_low_growth_um is lifted and routed again.
proc touch_low_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  set total 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && $layer in {met1 met2}} {
        incr total [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set top [[$via getTopLayer] getName]
      set layer [expr {$layer eq $top ? [[$via getBottomLayer] getName] : $top}]
    }
  }
  return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc touch_clock_lengths {} {
  set lengths {}
  foreach net [clock_layers_select $::env(ROUTE_FIX_CLOCK_LIFT_UM)] {
    dict set lengths [$net getName] [touch_low_length $net]
  }
  return $lengths
}

proc touch_keep_clocks {before report} {
  set clock_low_growth_um 100
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set grown {}
    dict for {name length} $before {
      set net [$block findNet $name]
      if {[touch_low_length $net] > $length + $clock_low_growth_um} {
        lappend grown $net
      }
    }
    utl::info FLW 966 "Clock pass $pass: [llength $grown] clock nets with more than $clock_low_growth_um um more on met1 and met2."
    if {![llength $grown]} {
      return
    }
    foreach net $grown {
      odb::dbWire_destroy [$net getWire]
    }
    lift_guides $grown
    reroute_supplies
    touch_route $report
  }
  utl::warn FLW 967 "Clock nets still on met1 and met2 after three passes."
}

set cells_before [touch_cells]
set clock_low [touch_clock_lengths]
set pins_before [touch_pins]
set slow [touch_slow_wires $::env(TOUCH_SETUP_MARGIN) $::env(TOUCH_WIRE_DELAY)]

# REPAIR
# Sizing and pin swaps on the failing paths, and hold buffers at the
# endpoints, as in the routed-database stage. The slow wires still carry
# their old parasitics here, so the sizing may take more than their lift
# leaves to do.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(TOUCH_SETUP_MARGIN) -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(TOUCH_HOLD_MARGIN)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# LEGALIZATION
# Unchanged cells are locked while the resized and new ones are legalized,
# as in the routed-database stage.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
source [file join $::touch_dir padding.tcl]
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
source [file join $::touch_dir padding.tcl]

# REROUTING
# The nets of every changed cell and every net whose pins changed lose their
# wires and get new global routes; the slow wires lose theirs and keep
# their global routes, lifted.
set changed {}
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  } else {
    incr resized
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
  if {![$net isSpecial] && (![dict exists $pins_before $name]
      || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]])} {
    dict set changed $name $net
  }
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 962 "$resized cells changed, $added added, [dict size $changed] nets routed again, [llength $slow] slow wires lifted."
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_5_route_touch_incremental.rpt
set lift_nets {}
foreach name $slow {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "Slow net $name is gone after the repair."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend lift_nets $net
}
if {[llength $lift_nets] > 0} {
  lift_guides $lift_nets
}
reroute_supplies
touch_route $::env(REPORTS_DIR)/5_5_route_touch_drc.rpt
touch_keep_clocks $clock_low $::env(REPORTS_DIR)/5_5_route_touch_clock_drc.rpt

# The ECO lifts the base's slow nets again after its full reroute, so the
# stage's lifted nets join the routed-database stage's list.
set names {}
set file [open $::env(RESULTS_DIR)/5_4_route_fix_lifted_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set names $name 1
}
close $file
foreach name $slow {
  dict set names $name 1
}
set file [open $::env(RESULTS_DIR)/5_5_route_touch_lifted_nets.txt w]
puts $file [join [dict keys $names] "\n"]
close $file

# ANTENNAS
# Diodes first, then a buffer beside each pin still over the rule, as in the
# routed-database stage, each round routed incrementally.
set violations [check_antennas]
for {set pass 1} {$pass <= 3 && $violations > 0} {incr pass} {
  repair_antennas -iterations 1
  reroute_supplies
  touch_route $::env(REPORTS_DIR)/5_5_route_touch_antenna_drc.rpt
  set remaining [check_antennas]
  if {$remaining >= $violations} {
    utl::warn FLW 963 "Antenna round $pass left $remaining nets over the rule, as many as before."
    set violations $remaining
    break
  }
  set violations $remaining
}
for {set pass 1} {$pass <= 2 && $violations > 0} {incr pass} {
  set report $::env(REPORTS_DIR)/5_5_route_touch_antennas_buffer$pass.log
  check_antennas -report_file $report
  set buffers [antenna_buffer_pins $report $::env(TOUCH_ANTENNA_BUFFER)]
  reroute_supplies
  touch_route $::env(REPORTS_DIR)/5_5_route_touch_antenna_drc.rpt
  set violations [check_antennas]
  utl::info FLW 964 "Antenna buffer round $pass: $buffers buffers, $violations nets over the rule left."
}
touch_keep_clocks $clock_low $::env(REPORTS_DIR)/5_5_route_touch_clock_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/5_5_route_touch_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
reroute_supplies
if {![design_is_routed -verbose]} {
  error "Design has unrouted nets."
}
write_db $::env(RESULTS_DIR)/5_route.odb

# CLOSING REPORT
# The written database is extracted again, each corner with its own rules,
# in sessions of their own.
foreach corner $::env(CORNERS) {
  set spef $::env(RESULTS_DIR)/5_5_route_touch_$corner.spef
  exec env EXTRACT_ODB=$::env(RESULTS_DIR)/5_route.odb EXTRACT_SPEF=$spef \
    EXTRACT_RULES=$::env(ROUTE_FIX_RCX_[string toupper $corner]) \
    openroad -threads [ord::thread_count] -no_splash -exit [file join $::touch_dir extract.tcl] \
    > $::env(LOG_DIR)/5_5_route_touch_extract_$corner.log 2>@ stderr
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
