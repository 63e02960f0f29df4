# The router's SDF writer gives zero delay to the arcs that timing leaves unused, such as the scan leg of
# the clock mux and the divider bypass under the functional constraints, unless it is asked to work them out.
set sdf_options {-compute_unused_arcs}
