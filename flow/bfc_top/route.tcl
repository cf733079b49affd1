# DETAILED ROUTE AND TIMING ECO OF THE TOP
# The shared route stage writes 8_0_route. The ECO then runs in the same session, where the global and
# detailed routers still hold every net, so that only the nets it touches are routed again: a full
# re-route of an unchanged top moved setup from +35.7 to +2.4 ps (top13), and a detailed route over old
# wires in a new session left about 488,000 markers (top10, top14). The ECO writes 8_route.
set ::env(ROUTE_OUTPUT) 8_0_route
set ::env(ECO_INPUT) 8_0_route
source $::env(PROJECT_ROOT)/flow/scripts/route.tcl
set eco_in_session 1
source $::env(PROJECT_ROOT)/flow/scripts/eco.tcl
