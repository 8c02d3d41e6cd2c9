# ============================================================================
# mend_global_route.tcl  Release 1.4: met1 adjustment ahead of global routing
# ============================================================================

# Release 1.4 routes with the released hook (flow/global_route.tcl) and one
# change. In release 1.1's outline, release 1.4's placement left global
# routing with 154 overflow (run R30), all in one field of about 150 x 200 um
# at the ADC pins (x 1,635 to 1,723 um on the south edge, under u_table).
# The cells there fill only 28% of the rows; the overflow is horizontal
# (met3 106, met1 27), from the buses that cross the field under the macro
# row: the ADC inputs and their port registers, the front end's data and the
# writer's words to the sample-buffer SRAMs. met3 already keeps 90% of its
# tracks for global routing; met1 kept 55%, and 70% gives each 6.9 um cell
# of that field about three more horizontal tracks, against an overflow of
# one or two.
source $::env(CSU_FLOW_DIR)/global_route.tcl
set_global_routing_layer_adjustment met1 0.30
