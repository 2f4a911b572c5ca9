# Extraction of a routed database in a session of its own, with the rule set
# that EXTRACT_RULES names. OpenRCX rewrites
# the wires of the session it runs in into a form that detailed_route
# rejects (DRT-1010), so a session that goes on routing must not run it.
read_db $::env(EXTRACT_ODB)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
