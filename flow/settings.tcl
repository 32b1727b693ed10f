# common
set design hohoe_ptw
set results build/layout
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# The router's timer settings, named by the make include of the tools, are sourced once the database is
# read, so that every stage times each input of a gate on its own arc, as sign-off does.
proc source_timing_hook {} {
  if {![info exists ::env(TIMING_HOOK)] || $::env(TIMING_HOOK) eq ""} {
    error "TIMING_HOOK is not set: the make include of the tools names the router's timing hook"
  }
  uplevel #0 [list source $::env(TIMING_HOOK)]
}

# floorplan
# The outline was fixed at RTL freeze. The core is a whole number of 2.16 um macro steps high and of
# site pairs wide, 1.08 um inside the die.
set floorplan(die) {198.396 133.920}
set floorplan(core) {1.08 1.08 197.316 132.840}
set floorplan(utilization) 0.50
set floorplan(utilization_tolerance) 0.05
set floorplan(aspect) 1.5
set floorplan(row_height) 0.27
set floorplan(site_width) 0.054
# macro origins step by 2.16 um, where the 0.27 um rows and the 0.048 um M4 tracks of the macro pins meet
set floorplan(macro_step) 2.16
# The height beside the macro band is shared between the south and north bands in the ratio of their
# units' synthesized area, cells and macros, measured at RTL freeze, so that both are filled alike.
set floorplan(unit_areas) flow/unit_areas.csv
set floorplan(band_gap) 2.0
set floorplan(band_fill_tolerance) 10
# rows in a pair's channel keep 14 um between the halos, enough for taps
set floorplan(pair_channel) 16.2
set floorplan(macro_halo) 1.08
set floorplan(tap_distance) 25
set floorplan(fence_width) 8.0
set floorplan(tlb_classes) {4k 64k 2m}
set floorplan(tlb_way_pattern) {*way_%s_%s*}
set floorplan(walk_cache_pattern) {*walk_cache_%s*}
set floorplan(bus_stage_patterns) {
  west {*stage_west*}
  east {*stage_east*}
}
set floorplan(bus_width) 576

# pins
set pins(north_south_layers) {M5 M7}
set pins(west_east_layers) {M4 M6}
set pins(corner_keepout) 8.0
set pins(group_gap) 2.0
set pins(track_share) 0.25

# power grid
set pdn(rail_width) 0.018
# M7 carries signals too, so its straps come as one adjacent pair every 21.6 um
set pdn(strap) {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
  M7 {width 0.544 spacing 0.096 pitch 21.6 offset 2.504}
  M8 {width 1.6 spacing 9.2 pitch 21.6 offset 2.0}
  M9 {width 1.6 spacing 9.2 pitch 21.6 offset 2.0}
}
# layer pairs joined by vias, from the rails to the pins
set pdn(connect) {{M1 M2} {M2 M5} {M5 M6} {M6 M7} {M7 M8} {M8 M9}}
# The default V6 arrays leave 34 nm between cuts, and the rules ask for 45. The wider V8 pitch keeps
# every via of the database in the GDS.
set pdn(cut_pitch) {
  {M6 M7} 0.078
  {M8 M9} 0.114
}
# values of the kit's extraction rules, used only where the technology set-up gives M8 and M9 none
set pdn(layer_resistance) {M8 8.4e-3 M9 8.9e-3}

# scan
set scan(chains) 16
set scan(cfg_chain) 15
set scan(core_clock) core_clk
set scan(cfg_clock) cfg_clk
set scan(twins) {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3 DFFLQx4 SDFLx4
}
set scan(balance) 0.10
set scan(enable_fanout) 24
# a trunk buffer with 24 loads spread over the die drove them at 329 ps, over the 320 ps limit
set scan(enable_trunk_fanout) 8
set scan(enable_leaf_buffer) BUFx4_ASAP7_75t_R
set scan(enable_trunk_buffer) BUFx8_ASAP7_75t_R

# placement
set place(density_headroom) 0.10
set place(wns_limit) -59
# Each input port gets its hold delay at placement, on its own net beside its port buffer, timed at ff and
# aimed at the ECO stage's margin for ports plus the port's own allowance (flow/hold_allowance.tcl). A port
# keeps this much setup slack at ss on its own paths.
set place(hold_target) 15
set place(hold_setup_room) 20
set place(corner) ss

# routing
set route(signal_layers) M2-M7
set route(clock_layers) M4-M7

# clock tree
set cts(wire_layer) M5
# port registers must be within 5% of the period of the mean arrival
set cts(max_skew) 40
# the clock pin slew limit at the typical corner, aimed at the slow one
set cts(max_slew) 60
set cts(cluster_size) 30
set cts(ndr) half
set cts(small_gate) 10
set cts(setup_margin) 0
set cts(hold_margin) 10
# Once the tree is built, the delay cells on each input port's net are fitted to the port's own hold slack at
# ff, aimed at the ECO stage's margin for ports as at placement, with the same setup slack kept at ss.
# Ends behind input ports are padded on their branches only below 0 ps at this stage and at global route.
set cts(port_hold_target) 15
set cts(port_hold_room) 20
# A top-up of hold goes on the branch of the short path, or onto the end itself where that keeps this
# much setup slack.
set cts(hold_room) 100

# global and detailed route
# M2 and M3 give tracks to the cells' pin access, the layers above only to vias
set route(adjustment) {M2-M3 0.25 M4-M7 0.10}
set route(congestion_iterations) 50
set route(setup_margin) 0
set route(hold_margin) 10
# The full global route after repair moves hold by up to some 10 ps, so ends that miss the margin are
# aimed a little past it. Ends that meet it are left alone.
set route(hold_beyond) 5
set route(hold_room) 100
set route(antenna_margin) 10
set route(wns_limit) -25
set route(corners) {ss ff}

# eco
# A round runs while any end is short of these margins. The router's extraction reads hold up to 4 ps
# better than sign-off's on short nets. Ends behind input ports get a wider margin, because a session with
# both corners picks another reference register than sign-off does, 4 ps later at the fast corner.
set eco(rounds) 3
set eco(setup_margin) 0
set eco(hold_margin) 10
set eco(port_hold_margin) 15
set eco(setup_room) 100

# spare cells
# Groups stand on a grid over the cells after global placement, one more in each half-pitch square that
# holds many registers of the units that changes have reached before, with the extra cells that the
# release 1.3 change ran short of. Every cell must lie within spare(reach) of a group, measured from cell
# centre to group centre along x and y.
set spare(prefix) spare_
set spare(group) {
  TIELOx1 1 TIEHIx1 1 INVx1 2 BUFx2 1 NAND2x1 1 NOR2x1 1 AOI21x1 1 OAI21x1 1
  AO21x1 1 AO32x1 1 OA332x1 1 XOR2x2 1 SDFHx1 1
}
set spare(flavor) ASAP7_75t_R
set spare(pitch) 28
set spare(min_cells) 10
set spare(dense_units) {u_reg_core.* u_walk_step.* u_miss_queue.* g_walker* u_lookup_*}
set spare(dense_cells) 110
set spare(dense_extra) {AO21x1 1 AO32x1 1 SDFHx1 1}
set spare(reach) 32
