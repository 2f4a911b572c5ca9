foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The mode's SDC places its port budgets at the mean clock arrival of this
# layout. The resolved copy names the reference registers and reads without
# the sign-off helper.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp $::env(VIEWS_OUT)
