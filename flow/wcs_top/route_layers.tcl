# Global routing layers

# The global router closes the top signal layer over any block whose next layer
# down is obstructed, since it finds that layer shut in above and below. With M7
# on top, that closed M7 over the partitions, where it is the only free layer,
# and every bus that crosses a partition overflowed. M8 therefore joins the range
# for global routing at zero capacity, which keeps M7 open and no guide on M8.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M8 1.0

# M7 over the partitions
# M7 is the only signal layer over a partition, and the buses that cross one
# are meant to run straight over it on M7 between repeaters in the channels.
# At the 0.25 share of the other layers (and at 0.10), the global route of the
# top's tree stage on partition treefinal12's views led 42 of the nets that
# cross a partition round its east or west edge on M2 to M5, drain data from
# u_vrf0 and u_vrf3 among them (194 um of M2 and M3 and about 180 ps where
# 120 um of M7 would do); with no share taken from M7 it led 7. M7 then
# carries at most 35 wires in any 10 um over a partition, of about 137 free
# tracks there (runs/wcs_top-route-10.rst).
# TOP_M7_ADJUSTMENT (config.mk) sets M7's share.
if {[info exists ::env(TOP_M7_ADJUSTMENT)] && $::env(TOP_M7_ADJUSTMENT) ne ""} {
  set_global_routing_layer_adjustment M7 $::env(TOP_M7_ADJUSTMENT)
}
