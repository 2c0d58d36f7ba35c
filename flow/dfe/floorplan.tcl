set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc snap {value step} {
  return [format %.3f [expr {round($value / $step) * $step}]]
}

# outline: the frozen figures of the specification (setup.tcl)
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_length [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_width [expr {[$sram_master_db getHeight] / double($dbu)}]
set srams [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  $inst getName
}]]
set margin_x $core_margin_x
set margin_y $core_margin_y
foreach value [list $die_width $notch_x $margin_x] {
  if {abs($value / $site_width - round($value / $site_width)) > 1e-6} { error "outline: $value is off the site grid" }
}
foreach value [list [expr {$die_height - 2 * $margin_y}] [expr {$notch_y - $margin_y}]] {
  if {abs($value / $row_height - round($value / $row_height)) > 1e-6} { error "outline: $value is off the row grid" }
}
puts [format "outline: die %.2f x %.2f um, notch corner (%.2f, %.2f)" $die_width $die_height $notch_x $notch_y]

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_width - $margin_x}]
set core_y1 [expr {$die_height - $margin_y}]
set core_notch_x [expr {$notch_x - $margin_x}]
set core_notch_y [expr {$notch_y - $margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $core_notch_y $core_notch_x $core_notch_y \
    $core_notch_x $core_y1 $core_x0 $core_y1]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# notch keep-out for tools that read only the bounding box
create_blockage -region [list $notch_x $notch_y $die_width $die_height]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
      [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
  }
}

# lane row: SRAMs upright in pairs, pins facing the channel between them,
# lane 0 at the east end under the notch, the last lane at the west edge
set pairs [dict create]
foreach inst_name $srams {
  regexp {\[(\d+)\\?\]} $inst_name -> lane
  dict lappend pairs $lane $inst_name
}
set lanes [dict size $pairs]

# the channels share the core's width, because run 6's lanes held 136,000 to 166,000 um2
# each and filled channels sized from the synthesized lane area to 68 to 83%
set back_gap [snap 4.8 $site_width]
set channel_width [expr {$site_width * floor(($core_x1 - $core_x0 - $output_corridor - $lanes * 2 * $sram_width \
  - ($lanes - 1) * $back_gap) / $lanes / $site_width)}]
set lane_pitch [expr {2 * $sram_width + $channel_width + $back_gap}]
dict for {lane pair} $pairs {
  if {[llength $pair] != 2 || $lane >= $lanes} {
    error "floorplan: lane $lane has SRAMs {$pair}"
  }
  set x [expr {$core_x0 + ($lanes - 1 - $lane) * $lane_pitch}]
  place_inst -name [lindex $pair 0] -location [list [snap $x $site_width] $core_y0] -orientation R90 -status FIRM
  set x [expr {$x + $sram_width + $channel_width}]
  place_inst -name [lindex $pair 1] -location [list [snap $x $site_width] $core_y0] -orientation MXR90 -status FIRM
}
set lanes_east [expr {$core_x0 + $lanes * $lane_pitch - $back_gap}]
puts "lanes: $lanes, channel $channel_width um, lane row ends at x $lanes_east"

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width 20

# pins
set pin_depth 0.8

proc place_pin_row {ports layer x y dx dy} {
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $::pin_size($layer) -placed_status
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

set pin_size(Metal2) [list 0.20 $pin_depth]
set pin_size(Metal3) [list $pin_depth 0.20]
set pin_size(Metal4) [list 0.20 $pin_depth]

# samples from the recovery block arrive on the notch's west edge
place_pin_row [ports_matching {smp_valid smp_i* smp_q*}] Metal3 \
  [expr {$notch_x - $pin_depth / 2}] [expr {$notch_y + 20.16}] 0 2.52

# slicer error leaves on the notch's south edge
place_pin_row [ports_matching {err_valid err_i* err_q*}] Metal2 \
  [expr {$notch_x + 20.16}] [expr {$notch_y - $pin_depth / 2}] 2.88 0

# soft symbols leave on the south edge beside the output corridor
set sym_ports [ports_matching {sym_valid sym_soft_i* sym_soft_q* sym_dec_i* sym_dec_q*}]
set sym_start [snap [expr {($lanes_east + $core_x1 - 2.88 * [llength $sym_ports]) / 2}] $site_width]
place_pin_row $sym_ports Metal2 $sym_start [expr {$pin_depth / 2}] 2.88 0

# west edge of the northwest arm, from the top: register port, clocks and resets, test
set west_x [expr {$pin_depth / 2}]
set west_top [snap [expr {$die_height - 60.0}] 0.42]
place_pin_row [ports_matching {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}] Metal3 $west_x $west_top 0 -2.52
place_pin_row [ports_matching {cfg_clk cfg_rst_n clk rst_n}] Metal3 $west_x [expr {$west_top - 150.12}] 0 -10.08
place_pin_row [ports_matching {test_mode scan_en scan_in* scan_out*}] Metal3 $west_x [expr {$west_top - 210.0}] 0 -2.52
