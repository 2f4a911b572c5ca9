# INPUTS
set corner $::env(CLOCK_CORNER)
set figures [open $::env(CLOCK_FIGURES) w]
set insertion_limit 3.5
set skew_limit 0.7
set skipped $::env(CLOCK_SKIP)

foreach library $::env(CLOCK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CLOCK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
source $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# Arrivals at the clock pins are only filled in by a timing update, which
# this report triggers.
report_worst_slack -max -digits 3

proc is_skipped {instance} {
  foreach pattern $::skipped {
    if {[string match $pattern $instance]} {
      return 1
    }
  }
  return 0
}

# Late latency of a sink at its active edge, the falling one for a pin named
# CLK_N or GATE_N and the rising one otherwise. The arrival is measured from
# the source edge that launches it, and clock gates on the way are part of
# the path. The inactive edge is left out, because the non-inverting axi_clk
# root delay runs long on its falling edge only, which no register uses.
proc sink_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set transition [expr {[get_property $pin lib_pin_name] in {CLK_N GATE_N} ? "fall" : "rise"}]
  set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
  if {$path eq "NULL"} {
    return ""
  }
  set source [$path start_path]
  return [expr {([$path arrival] - [$source arrival]) * 1e9}]
}

proc check {label value limit} {
  set verdict [expr {$value <= $limit ? "met" : "MISSED"}]
  set line [format "%-3s %-36s %7.3f ns  limit %.2f  %s" $::corner $label $value $limit $verdict]
  puts $line
  puts $::figures $line
}

proc unmeasured {label} {
  set line [format "%-3s %-36s UNMEASURED" $::corner $label]
  puts $line
  puts $::figures $line
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# SINK LATENCIES
set sinks [open $::env(CLOCK_SINKS) w]
array set register_latency {}
foreach clock_name {clk axi_clk fe_clk} {
  set registers {}
  set macros {}
  foreach pin [get_pins [all_registers -clock $clock_name -clock_pins]] {
    set instance [get_cells -of_objects $pin]
    set name [get_full_name $instance]
    if {[is_skipped $name]} {
      continue
    }
    set latency [sink_latency $pin]
    if {$latency eq ""} {
      continue
    }
    set master [get_property $instance ref_name]
    puts $sinks [format "%s\t%s\t%s\t%.3f" $clock_name [get_full_name $pin] $master $latency]
    if {[[[ord::get_db] findMaster $master] isBlock]} {
      lappend macros $latency
    } else {
      lappend registers $latency
      set register_latency($clock_name,$name) $latency
    }
  }

  if {[llength $registers]} {
    check "$clock_name insertion, registers" [tcl::mathfunc::max {*}$registers] $insertion_limit
    check "$clock_name skew, registers" [spread $registers] $skew_limit
  } else {
    unmeasured "$clock_name registers"
  }
  if {[llength $macros]} {
    set every [concat $registers $macros]
    check "$clock_name insertion, macros" [tcl::mathfunc::max {*}$macros] $insertion_limit
    check "$clock_name skew, with macros" [spread $every] $skew_limit
  }
}
close $sinks

# CROSSING REGISTERS
# Both directions are searched with many paths per endpoint, so that every
# launching register is found and not only the worst one at each capture.
set crossing {}
foreach {from to} {clk axi_clk axi_clk clk} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
  foreach end $ends {
    set launch [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
    set capture [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
    foreach key [list $from,$launch $to,$capture] {
      if {[info exists register_latency($key)]} {
        dict set crossing $key $register_latency($key)
      }
    }
  }
}

set clocks_seen [lsort -unique [lmap key [dict keys $crossing] {lindex [split $key ,] 0}]]
if {[llength $clocks_seen] == 2} {
  check "clk to axi_clk skew, crossing" [spread [dict values $crossing]] $skew_limit
} else {
  unmeasured "clk to axi_clk skew, crossing"
}
close $figures
