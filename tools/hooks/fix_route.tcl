# Options of the router's detailed route for a metal-only fix held to a range of layers. The changed nets
# go first and, without timing, keep to the layers of their guides; timing-driven routing lifts them to
# the upper layers, and a lower top layer routes every net that has wire above it anew.
set fix_route_options [list -first_nets $fix_nets -no_timing]
