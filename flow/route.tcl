set corners {slow fast}
source flow/setup.tcl

load_stage global_route
read_guides $build/route.guide
file mkdir $build/reports

# ASAP7's LEF has no antenna rules, so nets get no diodes and no antenna
# check follows the route.
detailed_route -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $top_layer -skip_antennas -verbose 1

check_placement
global_connect
save_stage route
