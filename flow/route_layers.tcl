# sbuf global-route layer adjustments

# Hold back more of M2 to M4 than placement does. The detailed router of run 08 found two thirds of its
# violations on M2, and these figures moved 29% of the M2 demand up without overflow.
foreach {layer adjustment} {M2 0.55 M3 0.45 M4 0.3 M5 0.15 M6 0.15 M7 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
