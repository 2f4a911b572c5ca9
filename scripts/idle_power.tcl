read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_liberty $::env(CELL_LIB)
read_liberty $::env(MACRO_LIB)
read_verilog $::env(NETLIST)
link_design wexford_dmd

foreach {name period} $::env(CLOCKS) {
  create_clock -name $name -period $period [get_ports $name]
}

if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
report_activity_annotation
report_power -format json > $::env(POWER_JSON)
