source [file dirname [info script]]/load.tcl
read_db $::env(LOHR_BUILD)/4_place.odb
read_sdc $::env(LOHR_SDC)
source [file dirname [info script]]/parasitics.tcl
lohr_set_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Liberty's fanout limit of 8 holds on the tree as well, so leaf clusters take
# at most eight sinks. Dummy loads would leave buffers with open outputs in
# the netlist.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 -repair_clock_nets -dont_use_dummy_load

# The tree is timed in a session of its own. In this one, the first parasitic
# estimate and timing update after the tree took many minutes.
write_db $::env(LOHR_BUILD)/5_1_clock_tree.odb
