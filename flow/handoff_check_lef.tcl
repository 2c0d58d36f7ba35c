source flow/dfe/setup.tcl
source flow/handoff_lef_describe.tcl

set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build/handoff"}]
set abstract $handoff/dfe.lef
set reference [expr {[info exists ::env(HANDOFF_REFERENCE)] ? $::env(HANDOFF_REFERENCE) : ""}]
set failures 0

proc judge {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "handoff_check_lef: $::failures failed"
    exit 1
  }
  puts "handoff_check_lef: all passed"
}

# entries of one list that the other lacks, first few of each side
proc differences {was now} {
  set gone [lmap entry $was {expr {$entry in $now ? [continue] : $entry}}]
  set new [lmap entry $now {expr {$entry in $was ? [continue] : $entry}}]
  return [list [llength $gone] [lrange $gone 0 1] [llength $new] [lrange $new 0 1]]
}

# reference digest and abstract read
if {$reference eq "" || ![file isfile $reference]} {
  judge lef_same_read 0 "no reference digest '$reference'"
  finish
}
if {[catch {read_digest $reference} was]} {
  judge lef_same_read 0 "reference digest: $was"
  finish
}
if {![file isfile $abstract]} {
  judge lef_same_read 0 "no abstract '$abstract'"
  finish
}
if {[catch {describe $abstract} now]} {
  judge lef_same_read 0 "$abstract: $now"
  finish
}
judge lef_same_read 1 "$abstract against $reference"

# outline: class, size and the L of overlap rectangles
lassign [differences [dict get $was outline] [dict get $now outline]] gone_count gone new_count new
judge lef_same_outline [expr {$gone_count == 0 && $new_count == 0}] \
  "[lindex [dict get $now outline] 0] with [expr {[llength [dict get $now outline]] - 1}] overlap rectangles, only in the reference: $gone_count $gone, only here: $new_count $new"

# pins: names, direction, use, layers and shapes
set was_pins [dict get $was pins]
set now_pins [dict get $now pins]
set missing [lmap name [dict keys $was_pins] {expr {[dict exists $now_pins $name] ? [continue] : $name}}]
set added [lmap name [dict keys $now_pins] {expr {[dict exists $was_pins $name] ? [continue] : $name}}]
set changed {}
dict for {name pin} $now_pins {
  if {![dict exists $was_pins $name] || [dict get $was_pins $name] eq $pin} continue
  lassign [dict get $was_pins $name] was_direction was_use was_shapes
  lassign $pin direction use shapes
  if {$was_direction ne $direction || $was_use ne $use} {
    lappend changed "$name $was_direction $was_use, now $direction $use"
  } else {
    lassign [differences $was_shapes $shapes] gone_count gone new_count new
    lappend changed "$name [join $gone {, }] now [join $new {, }]"
  }
}
judge lef_same_pins [expr {[llength $missing] == 0 && [llength $added] == 0 && [llength $changed] == 0}] \
  "[dict size $now_pins] pins against [dict size $was_pins], missing: [llength $missing] [lrange $missing 0 3], added: [llength $added] [lrange $added 0 3], changed: [llength $changed] [lrange $changed 0 2]"

# obstructions on every other layer
lassign [differences [dict get $was obstructions] [dict get $now obstructions]] gone_count gone new_count new
judge lef_same_obstructions [expr {$gone_count == 0 && $new_count == 0}] \
  "[llength [dict get $now obstructions]] rectangles against [llength [dict get $was obstructions]], only in the reference: $gone_count $gone, only here: $new_count $new"

finish
