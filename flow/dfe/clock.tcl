set block [ord::get_db_block]

# setup slack that a clock gate's enable keeps
set clock_gate_enable_margin 0.5
# a region under 150 registers joins its neighbour, and one over 1,200 is halved
set region_min_sinks 150
set region_max_sinks 1200
set region_names {arm0 west arm1 hub band0 band_west band1 band}

# cells of the planned tree
set top_cells {node sg13g2_buf_16 repeater sg13g2_buf_16}
set top_wire 900
set top_fanout 3
set tap_cell sg13g2_buf_8
set fan_cell sg13g2_buf_4
set balance_cell sg13g2_dlygate4sd1_1
# largest side of the box around one group of ungated registers
set free_span 200
set subtree_buffers {sg13g2_buf_2 sg13g2_buf_4}

# regions
clock_region_geometry $sram_master $notch_x $notch_y
set regions [find_clock_regions clk $region_min_sinks $region_max_sinks $region_names]
set lookup [region_lookup $regions]
dict for {region iterms} $regions {
  lassign [centroid [lmap iterm $iterms {inst_middle [$iterm getInst]}]] x y
  puts [format "clock regions: %s, %d registers, middle at %.0f %.0f um" $region [llength $iterms] [dbu_um $x] [dbu_um $y]]
}

# gates and clones at the middle of their registers, one balancing cell below each
lassign [core_clock_sinks clk] clock_net gates free_registers sram_pins
set gate_regions [clone_gates_by_region $gates $lookup]
set branches {}
set subtree_nets {}
set tap_loads [dict create]
foreach item $gate_regions {
  lassign $item gate region
  set index [llength $branches]
  set registers [gated_registers $gate]
  lassign [centroid [lmap iterm $registers {inst_middle [$iterm getInst]}]] x y
  place_cell $gate $x $y
  set cell [new_cell $balance_cell clock_bal_${index}_0]
  set net [new_clock_net clock_sub_$index]
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $net
  }
  [$cell findITerm A] connect [[$gate findITerm GCLK] getNet]
  [$cell findITerm X] connect $net
  place_cell $cell $x $y
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  dict lappend tap_loads $region $clock_pin
  lappend subtree_nets [$net getName]
  lappend branches [dict create key $index gate [$gate getName] region $region chain [list [$cell getName]] above {} \
    pins [lmap iterm $registers {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]]
}

# ungated registers of each region behind balancing cells of their own, one for each
# group whose registers lie within free_span of each other: a region's ungated
# registers can lie far apart (the register file and the step sizes in the west), and one
# subtree over them spread 0.40 ns at the tree stage of run 29
set free_by_region [dict create]
foreach iterm $free_registers {
  dict lappend free_by_region [dict get $lookup [[$iterm getInst] getName]] $iterm
}
dict for {region registers} $free_by_region {
  set group_index 0
  foreach group [split_by_span $registers $free_span] {
    lassign [centroid [lmap iterm $group {inst_middle [$iterm getInst]}]] x y
    set key free_${region}_$group_index
    set cell [new_cell $balance_cell clock_$key]
    set net [new_clock_net clock_sub_$key]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    [$cell findITerm X] connect $net
    place_cell $cell $x $y
    dict lappend tap_loads $region [$cell findITerm A]
    lappend subtree_nets [$net getName]
    lappend branches [dict create key $key gate "" region $region chain [list [$cell getName]] above {} \
      pins [lmap iterm $group {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]]
    puts [format "clock free: %s, %d registers at %.0f %.0f um" $key [llength $group] [dbu_um $x] [dbu_um $y]]
    incr group_index
  }
}

# each lane's SRAM pair behind two trim cells and a buffer
set sram_by_lane [dict create]
foreach iterm $sram_pins {
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [[$iterm getInst] getName] -> lane]} {
    error "clock stage: SRAM [[$iterm getInst] getName] has no lane"
  }
  dict lappend sram_by_lane $lane $iterm
}
set lanes [lsort -integer [dict keys $sram_by_lane]]
dict for {lane iterms} $sram_by_lane {
  if {![dict exists $regions lane$lane]} {
    error "clock stage: no region lane$lane for the SRAMs of lane $lane"
  }
  set buffer [new_cell sg13g2_buf_8 sram_clock_lane${lane}_buffer]
  set delay [new_cell sg13g2_dlygate4sd1_1 sram_clock_lane${lane}_delay]
  set trim [new_cell sg13g2_dlygate4sd1_1 sram_clock_lane${lane}_trim]
  set net [new_clock_net sram_clock_lane$lane]
  set middle [new_clock_net sram_clock_lane${lane}_to_buffer]
  set first [new_clock_net sram_clock_lane${lane}_to_delay]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect $middle
  [$delay findITerm X] connect $middle
  [$delay findITerm A] connect $first
  [$trim findITerm X] connect $first
  lassign [free_point {*}[centroid [lmap iterm $iterms {iterm_middle $iterm}]] $sram_halo] x y
  foreach cell [list $buffer $delay $trim] {
    place_cell $cell $x $y
  }
  dict lappend tap_loads lane$lane [$trim findITerm A]
}

# tap points at the middle of each region's registers, with one fan-out level where a
# region has more than eight loads
set top_items {}
dict for {region loads} $tap_loads {
  lassign [free_point {*}[centroid [lmap iterm [dict get $regions $region] {inst_middle [$iterm getInst]}]] $sram_halo] x y
  set tap [new_cell $tap_cell clock_tap_$region]
  place_cell $tap $x $y
  set net [new_clock_net clock_tap_net_$region]
  [$tap findITerm X] connect $net
  if {[llength $loads] <= $clock_fanout} {
    foreach iterm $loads {
      $iterm connect $net
    }
  } else {
    set groups [group_loads $loads $clock_fanout]
    if {[llength $groups] > $clock_fanout} {
      error "clock stage: region $region has [llength $loads] loads, more than two levels of eight"
    }
    set group_index 0
    foreach group $groups {
      set fan [new_cell $fan_cell clock_fan_${region}_$group_index]
      set fan_net [new_clock_net clock_fan_net_${region}_$group_index]
      [$fan findITerm A] connect $net
      [$fan findITerm X] connect $fan_net
      foreach iterm $group {
        $iterm connect $fan_net
      }
      place_cell $fan {*}[free_point {*}[centroid [lmap iterm $group {iterm_middle $iterm}]] $sram_halo]
      incr group_index
    }
  }
  puts [format "clock taps: %s at %.0f %.0f um, %d loads" $region [dbu_um $x] [dbu_um $y] [llength $loads]]
  lappend top_items [list [$tap findITerm A] $x $y]
}

# top level from the clock port, on Metal4 and Metal5 at double width and spacing
set top_count 0
set root [top_level_node $top_items $top_fanout $sram_halo]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {[$port_box xMax] + [um 15]}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set port_cell [new_cell [dict get $top_cells node] clock_top_0]
place_cell $port_cell $port_x $port_y
[$port_cell findITerm A] connect $clock_net
set net [new_clock_net clock_top_net_0]
[$port_cell findITerm X] connect $net
top_level_wire $net $port_x $port_y {*}$root $sram_halo
# Metal3 too, since the router took the top level's east-west runs there as often as on
# Metal5 (run 31: 2.8 of 5.5 mm), at the default width
create_ndr -name clock_top -spacing {Metal3 *2 Metal4 *2 Metal5 *2} -width {Metal3 *2 Metal4 *2 Metal5 *2}
set top_nets 0
foreach net [$block getNets] {
  if {[string match clock_top_net_* [$net getName]]} {
    assign_ndr -ndr clock_top -net [$net getName]
    incr top_nets
  }
}
puts "clock top level: $top_count buffers, $top_nets nets"
global_connect
detailed_placement

# subtrees below the balancing cells and for cfg_clk, with leaves of eight at most
set cfg_net [[$block findBTerm cfg_clk] getNet]
clock_tree_synthesis -clk_nets [concat $subtree_nets [list [$cfg_net getName]]] \
  -buf_list $subtree_buffers -root_buf sg13g2_buf_4 \
  -sink_clustering_size $clock_fanout -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 -repair_clock_nets -dont_use_dummy_load
place_clock_buffers_off_macros $subtree_buffers $sram_halo 4 $clock_fanout 150
smooth_clock_tree $subtree_buffers $sram_halo 30
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $subtree_buffers || [planned_clock_cell $inst]} continue
  split_clock_net [[$inst findITerm X] getNet] $clock_fanout [[$inst getMaster] getName]
}
global_connect
detailed_placement

# balancing to the latest branch, enables, then the SRAM clocks
set_propagated_clock [all_clocks]
set balance_parasitics -placement
balance_branches 5 0.03
detailed_placement
raise_balance_for_enables $clock_gate_enable_margin
balance_branches 4 0.03
detailed_placement
choose_sram_clocks $lanes $sram_trims $sram_buffers
detailed_placement
global_connect
