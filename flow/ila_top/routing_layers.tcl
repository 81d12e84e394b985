# routing layers and global-route derating of the top, read by the global route after placement and by the
# routing stage. Signals route on M2 to M7 and clocks on M4 to M7; M8 and M9 carry only the supplies.
# The spine is a band 41.85 um tall that carries the pass-through bus, the response bus and the request path
# across the die, so its horizontal layers bind. M2 and M3 keep the most room for pin access. M6 and M7 have
# no cell pins and are not derated, so the buses take M6 and leave M2 to the local nets: at placement the
# worst tenth of the spine then used 83% of the free M2 tracks, against 87% with M6 and M7 derated by 0.1.
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} {M2 0.3 M3 0.25 M4 0.2 M5 0.15 M6 0 M7 0} {
  set_global_routing_layer_adjustment $layer $adjustment
}
