source flow/settings.tcl
source $::env(TECH)

read_verilog $::env(NETLIST)
link_design $design
source [file join [file dirname $::env(TECH)] after_link.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# outline
# The die is fixed at RTL freeze. This netlist must still fill the core to the aimed utilization, so
# that a change of synthesis or cell list fails here instead of moving the outline.
lassign $floorplan(die) die_width die_height
lassign $floorplan(core) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, fixed at RTL freeze" \
  $core_width $core_height $die_width $die_height]
source scripts/outline_derivation.tcl
check_outline_derivation $core_width $core_height

initialize_floorplan -site $::tech_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# routing tracks
# M2 has seven tracks to a row, 36 nm apart, 45 nm from the row edges
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# macros
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc place_macro {inst x y orient} {
  $inst setOrient $orient
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macro %-32s %-4s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

proc place_pair {pattern x y channel} {
  set west [find_macro [format $pattern 0]]
  set east [find_macro [format $pattern 1]]
  set width [microns [[$west getMaster] getWidth]]
  place_macro $west $x $y MY
  place_macro $east [expr {$x + $width + $channel}] $y R0
}

set way_master [[find_macro [format $floorplan(tlb_way_pattern) 4k 0]] getMaster]
set way_width [microns [$way_master getWidth]]
set way_height [microns [$way_master getHeight]]
set pair_width [expr {2 * $way_width + $floorplan(pair_channel)}]
set band_x0 [expr {$core_x0 + $floorplan(fence_width)}]
set band_x1 [expr {$core_x1 - $floorplan(fence_width)}]
set class_count [llength $floorplan(tlb_classes)]
set pair_gap [expr {($band_x1 - $band_x0 - $class_count * $pair_width) / ($class_count + 1)}]
if {$pair_gap < 0} {
  error "three TLB pairs do not fit between the through-bus fences"
}
set band_height [expr {$core_height - $way_height - 2 * $floorplan(band_gap)}]
set channel [open $floorplan(unit_areas)]
foreach line [split [read $channel] \n] {
  if {[regexp {^band (north|south),,\w+,[0-9.]+,[0-9.]+,([0-9.]+)$} $line -> band area]} {
    set ${band}_area $area
  }
}
close $channel
if {![info exists north_area] || ![info exists south_area]} {
  error "$floorplan(unit_areas) lacks the north or south band's area"
}
set south_height [expr {$band_height * $south_area / ($north_area + $south_area)}]
set macro_y [expr {ceil(($core_y0 + $south_height + $floorplan(band_gap)) / $floorplan(macro_step)) * $floorplan(macro_step)}]
set index 0
foreach class $floorplan(tlb_classes) {
  set x [expr {$band_x0 + ($index + 1) * $pair_gap + $index * $pair_width}]
  set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $floorplan(site_width)]}]
  place_pair [format $floorplan(tlb_way_pattern) $class %s] $x $macro_y $floorplan(pair_channel)
  incr index
}
puts [format "macro band y %.3f to %.3f, gap between pairs %.3f um" $macro_y [expr {$macro_y + $way_height}] $pair_gap]
puts [format "bands: south y %.3f to %.3f, north y %.3f to %.3f" $core_y0 [expr {$macro_y - $floorplan(band_gap)}] \
  [expr {$macro_y + $way_height + $floorplan(band_gap)}] $core_y1]

set cache_master [[find_macro [format $floorplan(walk_cache_pattern) 0]] getMaster]
set cache_width [microns [$cache_master getWidth]]
set cache_height [microns [$cache_master getHeight]]
set cache_pair_width [expr {2 * $cache_width + $floorplan(pair_channel)}]
set x [expr {($core_x0 + $core_x1 - $cache_pair_width) / 2}]
set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $floorplan(site_width)]}]
set y [expr {floor(($core_y0 + ($south_height - $cache_height) / 2) / $floorplan(macro_step)) * $floorplan(macro_step)}]
place_pair $floorplan(walk_cache_pattern) $x $y $floorplan(pair_channel)

# halos
set halo [expr {round($floorplan(macro_halo) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# pins
proc port_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list 0 $name]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> stem bit] && $stem eq $base} {
      lappend bits [list $bit $name]
    }
  }
  if {$bits eq {}} {
    error "no port named $base"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc interface_ports {bases} {
  set names {}
  foreach base $bases {
    lappend names {*}[port_bits $base]
  }
  return $names
}

# straps of the power grid on a pin layer, as intervals across the edge
proc strap_blocks {layer low high} {
  global pdn
  if {![dict exists $pdn(strap) $layer]} {
    return {}
  }
  set strap [dict get $pdn(strap) $layer]
  set clearance 0.1
  set span [expr {2 * [dict get $strap width] + [dict get $strap spacing]}]
  set blocks {}
  # the grid centres the first strap of a pair on the offset
  set first [expr {$low + [dict get $strap offset] - [dict get $strap width] / 2.0}]
  for {set start $first} {$start < $high} {set start [expr {$start + [dict get $strap pitch]}]} {
    lappend blocks [list [expr {$start - $clearance}] [expr {$start + $span + $clearance}]]
  }
  return $blocks
}

# spreads ports evenly over a stretch of one edge, taking the layers in turn and skipping tracks under straps
proc spread_pins {ports edge from to layers} {
  global pin_count core_x0 core_y0 core_x1 core_y1 die_width die_height
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge in {north south}} {
      set tracks [$grid getGridX]
      set blocks [strap_blocks $layer_name $core_x0 $core_x1]
    } else {
      set tracks [$grid getGridY]
      set blocks [strap_blocks $layer_name $core_y0 $core_y1]
    }
    set target [expr {$from + ($index + 0.5) * $step}]
    set pitch [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
    set first [microns [lindex $tracks 0]]
    set track [expr {round(($target - $first) / $pitch)}]
    for {set tries 0} {$tries < 200} {incr tries} {
      set candidate [expr {$first + ($track + (($tries + 1) / 2) * ($tries % 2 ? 1 : -1)) * $pitch}]
      set free 1
      foreach block_span $blocks {
        if {$candidate > [lindex $block_span 0] && $candidate < [lindex $block_span 1]} {
          set free 0
          break
        }
      }
      if {$free && ![info exists ::used_track($layer_name,$edge,$candidate)]} {
        break
      }
    }
    set ::used_track($layer_name,$edge,$candidate) 1
    switch $edge {
      north { set location [list $candidate $die_height] }
      south { set location [list $candidate 0] }
      west { set location [list 0 $candidate] }
      east { set location [list $die_width $candidate] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
    dict incr pin_count "$edge $layer_name"
    incr index
  }
}

set pin_count {}
set l1_fields {req_valid req_ready req_vpn req_ctx req_tag rsp_valid rsp_tag rsp_ppn rsp_perm rsp_frag rsp_status}
set north_groups {}
foreach port {0 1} {
  lappend north_groups [interface_ports [lmap field $l1_fields {string cat l1_${port}_ $field}]]
}
lappend north_groups [interface_ports {
  core_clk cfg_clk core_rst_n cfg_rst_n
  reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata reg_error
  scan_en scan_in scan_out
}]
foreach port {2 3} {
  lappend north_groups [interface_ports [lmap field $l1_fields {string cat l1_${port}_ $field}]]
}

# north: L1 ports 0 and 1, then clocks, resets, register port and scan, then L1 ports 2 and 3
set edge_from [expr {$core_x0 + $pins(corner_keepout)}]
set edge_to [expr {$core_x1 - $pins(corner_keepout)}]
set total 0
foreach group $north_groups {
  incr total [llength $group]
}
set usable [expr {$edge_to - $edge_from - ([llength $north_groups] - 1) * $pins(group_gap)}]
set start $edge_from
foreach group $north_groups {
  set length [expr {$usable * [llength $group] / double($total)}]
  spread_pins $group north $start [expr {$start + $length}] $pins(north_south_layers)
  set start [expr {$start + $length + $pins(group_gap)}]
}

# south: AXI read port
set axi_ports [interface_ports {
  axi_arvalid axi_arready axi_arid axi_araddr axi_arlen axi_arsize axi_arburst axi_arcache axi_arprot
  axi_rvalid axi_rready axi_rid axi_rdata axi_rresp axi_rlast
}]
spread_pins $axi_ports south $edge_from $edge_to $pins(north_south_layers)

# west and east: through-bus, bit k of both ends at one height
set edge_from [expr {$core_y0 + $pins(corner_keepout)}]
set edge_to [expr {$core_y1 - $pins(corner_keepout)}]
spread_pins [port_bits bus_in] west $edge_from $edge_to $pins(west_east_layers)
spread_pins [port_bits bus_out] east $edge_from $edge_to $pins(west_east_layers)

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the floorplan"
  }
}

# pin density per edge and layer
dict for {key count} $pin_count {
  lassign $key edge layer_name
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [llength [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]]
  set share [expr {$count / double($tracks)}]
  puts [format "pins %-5s %s: %4d on %5d tracks (%.1f%%)" $edge $layer_name $count $tracks [expr {100 * $share}]]
  if {$share >= $pins(track_share)} {
    error "pins on the $edge edge take over a quarter of the $layer_name tracks"
  }
}

# through-bus fences
set fence_dbu [expr {round($floorplan(fence_width) * $dbu)}]
set fence_boxes [dict create \
  west [list [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] [expr {round($core_x0 * $dbu) + $fence_dbu}] [expr {round($core_y1 * $dbu)}]] \
  east [list [expr {round($core_x1 * $dbu) - $fence_dbu}] [expr {round($core_y0 * $dbu)}] [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]]]
dict for {side pattern} $floorplan(bus_stage_patterns) {
  set region [odb::dbRegion_create $block bus_stage_$side]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[dict get $fence_boxes $side]
  set group [odb::dbGroup_create $region bus_stage_$side]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      $group addInst $inst
      incr members
    }
  }
  puts "fence bus_stage_$side: $members registers"
  if {$members != $floorplan(bus_width)} {
    error "fence bus_stage_$side holds $members registers, not $floorplan(bus_width)"
  }
}

# taps
tapcell -distance $floorplan(tap_distance) -tapcell_master $::tech_tap_cell -endcap_master $::tech_tap_cell \
  -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)

source flow/scan_swap.tcl

# utilization
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
}
puts [format "utilization: %.1f%% of the core (cells, taps and macros %.1f um2)" \
  [expr {100 * $placed_area / ($core_width * $core_height)}] $placed_area]

write_db $results/floorplan.odb
write_def $results/floorplan.def
