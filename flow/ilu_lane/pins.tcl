# PINS
# Every port leaves on the hub-facing edge. The top mirrors u_lane2 and u_lane3.
# Placed once at the floorplan, then again after a first global placement,
# so that each port stands in front of the logic that it feeds.
set_io_pin_constraint -pin_names [get_ports *] -region right:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0
