# DESIGN
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
# Each repair round runs in a session of its own. A second repair in the
# session that had routed the first stopped with EST-0104 (trial rt5).
set round $::env(ROUTE_FIX_ROUND)
set last_round [expr {$round == $::env(ROUTE_FIX_REPAIR_ROUNDS)}]
# The first round's clock lift (below) writes its routed database. A first
# round that stopped after it resumes from that database; the stage's make
# target removes it before a run, so a whole run always lifts.
set resumed 0
if {$round == 1} {
  set routed_odb $::env(RESULTS_DIR)/5_3_fillcell.odb
  if {$::env(ROUTE_FIX_CLOCK_LIFT_UM) > 0 && [file exists $::env(RESULTS_DIR)/5_4_route_fix_clock.odb]} {
    set routed_odb $::env(RESULTS_DIR)/5_4_route_fix_clock.odb
    set resumed 1
    utl::warn FLW 951 "Round 1 resumes from the lifted database $routed_odb."
  }
} else {
  set routed_odb $::env(RESULTS_DIR)/5_4_route_fix_round[expr {$round - 1}].odb
}
read_db $routed_odb
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
remove_fillers

# PORT BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] reroute.tcl]

# EXTRACTION
# Each corner is extracted with its own rule set, as sign-off extracts them
# (slow with maximum RC, fast with minimum). With the platform's one nominal
# set, trial t4 read -0.128 ns where sign-off then read -0.525 ns. OpenRCX
# runs in sessions of its own, since it rewrites the wires of the session it
# runs in into a form that detailed_route rejects (DRT-1010).
set ::route_fix_dir [file dirname [file normalize [info script]]]
proc route_fix_extract {odb tag} {
  foreach corner $::env(CORNERS) {
    set spef $::env(RESULTS_DIR)/5_4_route_fix_${tag}_$corner.spef
    exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef \
      EXTRACT_RULES=$::env(ROUTE_FIX_RCX_[string toupper $corner]) \
      openroad -no_splash -exit [file join $::route_fix_dir extract.tcl] \
      > $::env(LOG_DIR)/5_4_route_fix_extract_${tag}_$corner.log 2>@ stderr
    read_spef -corner $corner $spef
  }
}

# CHANGE TRACKING
proc route_fix_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}
proc route_fix_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
  }
  return $pins
}

# CLOCK LAYERS
# The first round routes the longer clock nets again on met3 and met4
# (flow/clock_layers.tcl), with every signal net, before anything is
# extracted, so that every repair reads the lifted clock tree.
source [file join $::route_fix_dir clock_layers.tcl]
if {$round == 1 && $::env(ROUTE_FIX_CLOCK_LIFT_UM) > 0 && !$resumed} {
  set lifted [clock_layers_select $::env(ROUTE_FIX_CLOCK_LIFT_UM)]
  foreach net $lifted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  reroute_all $::env(REPORTS_DIR)/5_4_route_fix_clock_congestion.rpt
  lift_guides $lifted
  reroute_supplies
  reroute_detailed $::env(REPORTS_DIR)/5_4_route_fix_clock_drc.rpt $::env(ROUTE_FIX_END_ITERATION)
  set routed_odb $::env(RESULTS_DIR)/5_4_route_fix_clock.odb
  write_db $routed_odb
}

# REPAIR
# Timing is repaired on the routes' own extraction. Setup is mended by
# sizing and pin swaps alone, which leave every net in place, and hold by
# buffers at the endpoints, whose new nets are short. A trial on run r4
# that repaired on the global-route estimates resized 11,941 cells for slew
# and had 44,426 nets to route again, and one that let repair_design buffer
# long nets with the SPEF loaded costed the new nets by wire-load models
# (EST-0027) and lost 1.4 ns of setup after the reroute.
# The reroute gives back part of a repair, so a later round repairs on the
# new routes' extraction while either slack is still negative.
set repair $::env(ROUTE_FIX_REPAIR)
if {$repair} {
  route_fix_extract $routed_odb input$round
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  puts "round $round: setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns"
  report_tns -digits 3
  if {$round > 1 && $setup_slack >= 0 && $hold_slack >= 0} {
    set repair 0
  }
}
# SLOW NETS
# From the second round on, the signal nets over the slew limit on the
# round's extraction, and the nets whose pins span more than
# ROUTE_FIX_LIFT_SPAN_UM with a driver on a path within
# ROUTE_FIX_LIFT_SLACK of failing setup, join a list that the stage keeps
# from round to round. Every net on it has its global route lifted to met3
# and met4 in each full reroute (flow/clock_layers.tcl), since each reroute
# draws every signal net's global route anew. On the extraction of trial
# rt6's first round the worst path (-1.553 ns) lost 1.15 ns in one such wire,
# from the buf_16 wire15402 to a nand2_1.
proc route_fix_slow_nets {report} {
  report_check_types -max_slew -violators > $report
  set nets {}
  set unresolved 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    # Output ports are listed by their own names (scan_out[0] in run r17).
    set pin [get_pins -quiet $name]
    set port [[ord::get_db_block] findBTerm $name]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] != 1} {
        continue
      }
      set db_net [sta::sta_to_db_net $net]
    } elseif {$port ne "NULL" && [$port getNet] ne "NULL"} {
      set db_net [$port getNet]
    } else {
      incr unresolved
      continue
    }
    if {[$db_net getSigType] eq "SIGNAL" && ![$db_net isSpecial]} {
      dict set nets [$db_net getName] 1
    }
  }
  close $file
  if {$unresolved > 0} {
    error "Slew report $report: $unresolved pins not found by name."
  }
  set slow [dict size $nets]
  set block [ord::get_db_block]
  set span [expr {$::env(ROUTE_FIX_LIFT_SPAN_UM) * [$block getDbUnitsPerMicron]}]
  foreach db_net [$block getNets] {
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial]} {
      continue
    }
    set box [$db_net getTermBBox]
    if {[$box dx] + [$box dy] <= $span} {
      continue
    }
    set net [get_nets -quiet [$db_net getName]]
    if {[llength $net] != 1} {
      error "Net [$db_net getName] not found by the timer."
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[get_property $driver slack_max] < $::env(ROUTE_FIX_LIFT_SLACK)} {
        dict set nets [$db_net getName] 1
      }
    }
  }
  utl::info FLW 950 "$slow signal nets over the slew limit, [expr {[dict size $nets] - $slow}] more long nets near failing setup."
  return [dict keys $nets]
}
set lift_file $::env(RESULTS_DIR)/5_4_route_fix_lifted_nets.txt
set lift_names {}
if {$repair && $round > 1 && $::env(ROUTE_FIX_LIFT_SLOW_NETS)} {
  if {[file exists $lift_file]} {
    set file [open $lift_file]
    foreach name [split [string trim [read $file]] "\n"] {
      dict set lift_names $name 1
    }
    close $file
  }
  set slow [route_fix_slow_nets $::env(REPORTS_DIR)/5_4_route_fix_slew_$round.rpt]
  foreach name $slow {
    dict set lift_names $name 1
  }
  set file [open $lift_file w]
  puts $file [join [dict keys $lift_names] "\n"]
  close $file
  utl::info FLW 949 "Round $round: [llength $slow] slow nets, [dict size $lift_names] nets to lift."
}

if {$repair} {
  set cells_before [route_fix_cells]
  set pins_before [route_fix_pins]
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin 0.05
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  # LEGALIZATION
  # The incremental mode placed a repair buffer against a tie cell's padding
  # in a trial on run r4's routes, which check_placement then failed. The
  # full mode moved cells that no repair touched on r6's routes, and the
  # reroute of their nets then stayed at 911 shorts and spacing violations
  # against the rails. Unchanged cells are therefore locked while the new
  # and resized ones are legalized.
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
  source [file join [file dirname [info script]] padding.tcl]
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  # r10's routes already hold a tie cell within its padding of a neighbour
  # (u_prior_mem.u_macro_175), so legality is checked without that padding,
  # as the ECO does (trial rt1).
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  source [file join [file dirname [info script]] padding.tcl]

  # REROUTING
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
    if {![$net isSpecial] && (![dict exists $pins_before $name]
        || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]])} {
      dict set changed $name $net
    }
  }
  puts "round $round: [dict size $changed] nets changed, routing every signal net again"
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/5_4_route_fix_incremental_$round.rpt
  if {[dict size $changed] > 0 || [dict size $lift_names] > 0} {
    reroute_all $::env(REPORTS_DIR)/5_4_route_fix_congestion_$round.rpt
    set lift_nets {}
    foreach name [dict keys $lift_names] {
      set net [$block findNet $name]
      if {$net ne "NULL" && $net ne ""} {
        lappend lift_nets $net
      }
    }
    if {[llength $lift_nets] > 0} {
      lift_guides $lift_nets
    }
    reroute_supplies
    reroute_detailed $::env(REPORTS_DIR)/5_4_route_fix_drc_$round.rpt $::env(ROUTE_FIX_END_ITERATION)
  }
}
if {!$last_round} {
  write_db $::env(RESULTS_DIR)/5_4_route_fix_round$round.odb
  exit
}

# ANTENNAS
# Diodes go in before the fill, and the router then joins them. The check
# now reads detailed routes, so the repair takes no margin. With the global
# route's 30% margin here, the one net over the rule in run r4's first
# attempt became 194 nets and 375 diodes, and their reroute was still at 801
# violations after three passes.
# A round that leaves as many nets over the rule as before ends the loop,
# since run r4 repeated three rounds of about 12 minutes on one net that
# already had its diodes.
set violations [check_antennas]
for {set pass 1} {$pass <= $::env(ROUTE_FIX_ANTENNA_ROUNDS) && $violations > 0} {incr pass} {
  repair_antennas -iterations 1
  # The new diodes' supply pins join the rails before the router runs.
  reroute_supplies
  reroute_detailed $::env(REPORTS_DIR)/5_4_route_fix_antenna_drc.rpt $::env(ROUTE_FIX_END_ITERATION)
  set remaining [check_antennas]
  if {$remaining >= $violations} {
    utl::warn FLW 942 "Antenna round $pass left $remaining nets over the rule, as many as before."
    break
  }
  set violations $remaining
}
# Nets still over the rule get a buffer beside each violating pin
# (flow/antenna_buffers.tcl), and the changed nets are routed again.
source [file join $::route_fix_dir antenna_buffers.tcl]
for {set pass 1} {$pass <= $::env(ROUTE_FIX_ANTENNA_BUFFER_ROUNDS) && $violations > 0} {incr pass} {
  set report $::env(REPORTS_DIR)/5_4_route_fix_antennas_buffer$pass.log
  check_antennas -report_file $report
  set buffers [antenna_buffer_pins $report $::env(ROUTE_FIX_ANTENNA_BUFFER)]
  reroute_supplies
  reroute_detailed $::env(REPORTS_DIR)/5_4_route_fix_antenna_drc.rpt $::env(ROUTE_FIX_END_ITERATION)
  set remaining [check_antennas]
  utl::info FLW 946 "Antenna buffer round $pass: $buffers buffers, $remaining nets over the rule left."
  set violations $remaining
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_route_fix_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)

reroute_supplies

if {![design_is_routed -verbose]} {
  error "Design has unrouted nets."
}
write_db $::env(RESULTS_DIR)/5_route.odb

# CLOSING REPORT
# The written database is extracted again, each corner with its own rules,
# for the stage's closing timing report.
route_fix_extract $::env(RESULTS_DIR)/5_route.odb output
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
