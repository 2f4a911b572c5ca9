# GLOBAL ROUTE HOOK
# conb_1 keeps its padding through the legalizations of the routing stage.
source [file join [file dirname [info script]] padding.tcl]

# Run r1 routed globally with no overflow at the platform's 0.2 on every
# layer, but detailed routing then left 62,112 violations after three passes,
# nearly all met1 shorts and spacing, with met1 carrying 2.30 of the 5.53 m
# of signal wire (runs/09_first_route.rst). Less met1 and met2 capacity at
# global route moves wire up to met3, where 0.1 gives more room than 0.2.
# The placer does not read these, since they are set only here.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
