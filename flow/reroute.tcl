# DETAILED REROUTE
# A detailed route of an edited block can stop with DRT-1231 on a pin that
# no edit touched (run r3, a reset pin in u_sequencer), where a new or moved
# neighbour took the pin's access. The net on that pin loses its wires and
# the route runs again. The error carries only its ID, so the router's output
# is copied to a file, and the pin is read from there. A route that ends with
# violations left is no layout, so it fails, and so does output with no
# violation count in it.
proc reroute_detailed {report end_iteration} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    set route [list detailed_route -output_drc $report -droute_end_iter $end_iteration -verbose 1]
    set failed [catch {tee -file $report.log $route} message]
    set log [open $report.log]
    set output [read $log]
    close $log
    if {!$failed} {
      set counts [regexp -all -inline {Number of violations = (\d+)} $output]
      if {[llength $counts] == 0} {
        error "No violation count in the router's output $report.log."
      }
      set left [lindex $counts end]
      if {$left > 0} {
        error "Detailed routing ended with $left violations ($report)."
      }
      return
    }
    if {![regexp {Pin (\S+)/(\S+) does not have access point} $output -> inst_name pin_name]} {
      error $message
    }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 941 "No access point at $inst_name/$pin_name, routing net [$net getName] again."
  }
  error "Detailed routing failed five times on pins without access points."
}

# SUPPLIES
# global_connect skips dont_touch cells (ODB-0383), which left the supply
# pins of the clock trunk, its taps and delay cells on no net. The hold is
# lifted for the connection only.
proc reroute_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  utl::info FLW 940 "Joined the supplies of [llength $held] dont_touch cells."
}

# FULL REROUTE
# An incremental route after an edit stayed at 1,645 violations on run r10's
# routes, also with every net that the router's report named routed again
# (trials rt1 and rt2), and the ECO's at 817. A full global and detailed
# route of the edited design converged with no violations (trial rt3), so
# every signal net loses its wires and is routed again from new guides.
# Clock nets keep their wires. Routed again in ECO trial e5, one trunk net
# of the detector's gate fell from 0.49 to 0.19 pF while its sibling kept
# 0.48 pF, and hold at ff went from -0.027 to -0.359 ns on the skew.
proc reroute_all {congestion_report} {
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      incr kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 943 "Kept the wires of $kept clock nets."

  # The kept clock wires narrow the tracks, and run r17's clock lift stopped
  # on one GCell over by a single track (GRT-0116). Such local overflow is
  # left to the detailed route, whose violations fail the stage.
  # That GCell stays at capacity 12 and usage 13 with any layer adjustment
  # from 0.1 to 0.2, so the kept wires fill it alone. At the platform's 0.2
  # the router's rip-up then sent signal nets round it by up to 1.6 mm
  # (r17's net1095 went from 0.18 to 0.80 pF, and setup to -1.42 ns). At
  # 0.1 no guide reached more than 361 um beyond its pins, as in the
  # stage's first global route, so the reroute runs at 0.1 and the
  # platform's setting is restored after it.
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.1
  global_route -allow_congestion -congestion_report_file $congestion_report
  source $::env(FASTROUTE_TCL)
  set congested 0
  if {[file exists $congestion_report]} {
    set report [open $congestion_report]
    set congested [regexp -all {violation type} [read $report]]
    close $report
  }
  utl::info FLW 968 "Global route left $congested congested GCells for the detailed route."
}
