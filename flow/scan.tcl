set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# scan flops and their clocks
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

proc flop_clock {inst} {
  set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
  if {[llength $clocks] != 1} {
    error "scan: [$inst getName] is clocked by [llength $clocks] clocks"
  }
  return [get_name [lindex $clocks 0]]
}

# a flop whose data comes from a flop of the other clock, directly or through inverters and
# buffers (a source that resets to one is inverted), is a synchronizer's first stage
proc source_flop {net} {
  while {$net ne "NULL"} {
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[regexp {^sg13g2_(inv|buf)_} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      } else {
        return [$inst getName]
      }
    }
    set net $next
  }
  return ""
}

set domain [dict create]
foreach inst $scan_flops {
  dict set domain [$inst getName] [flop_clock $inst]
}
set first_stages [dict create]
foreach inst $scan_flops {
  set source [source_flop [[$inst findITerm D] getNet]]
  if {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain [$inst getName]]} {
    dict set first_stages [$inst getName] 1
  }
}

# snake order over 40 um bands, so neighbors in a chain are neighbors on the die
proc snake_order {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / (40 * $::dbu)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set core_flops [snake_order [lmap inst $scan_flops {expr {[dict get $domain [$inst getName]] eq "core_clk" ? $inst : [continue]}}]]
set cfg_flops [snake_order [lmap inst $scan_flops {expr {[dict get $domain [$inst getName]] eq "cfg_clk" ? $inst : [continue]}}]]
if {[llength $core_flops] + [llength $cfg_flops] != [llength $scan_flops]} {
  error "scan: flops outside core_clk and cfg_clk"
}

# chains 0 to 6 share the core_clk flops, chain 7 takes the cfg_clk flops
set chains {}
set core_chains 7
set length [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend chains $cfg_flops

set scan_enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]

  # no chain ends on a synchronizer's first stage
  set last [lindex $flops end]
  if {[dict exists $first_stages [$last getName]]} {
    set index [lindex [lsearch -all -exact [lmap inst $flops {dict exists $first_stages [$inst getName]}] 0] end]
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_enable
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $q connect $net
    }
  }

  # the RTL ties scan_out low; the last flop drives it now
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    $scan_out disconnect
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $net
  puts "scan chain $chain: [llength $flops] flops, clock [dict get $domain [[lindex $flops 0] getName]]"
}
