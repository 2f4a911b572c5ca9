# DETAILED ROUTE WITH KEPT WIRES
# The tree builder gives the clock nets that it builds (those of axi_clk,
# fe_clk and the gates on them) a CTS_NDR rule with twice the LEF spacing on
# met1 and met2. Read in a session of its own, run r13's routes gave the
# detailed router 148 metal spacing violations before any edit, all between
# such nets or leaves beside them and their neighbours or the rails; with the
# 102 rules taken off, the same routes gave none (one pass each on r13's
# database at four threads). The session that routed them had reported
# none, and sign-off's DRC, which holds every net to the LEF's rules, passed
# r13. An incremental route of an edited database therefore runs with the
# rules taken off, and they are put back before the database is written:
# new wires keep the LEF spacing to these nets, as the kept ones already do
# in those places. Needs flow/reroute.tcl.
proc route_kept_rules {report end_iteration} {
  set rules {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && $rule ne ""} {
      lappend rules [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 965 "Routing with the non-default rules of [llength $rules] clock nets taken off."
  set failed [catch {reroute_detailed $report $end_iteration} message]
  foreach entry $rules {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
  if {$failed} {
    error $message
  }
}
