source flow/dfe/setup.tcl
source flow/decap.tcl

set database [expr {[info exists ::env(DECAP_DB)] ? $::env(DECAP_DB) : "$build/6_final.odb"}]
set reports [expr {[info exists ::env(DECAP_REPORTS)] ? $::env(DECAP_REPORTS) : "$build/reports"}]
set failed 0

proc fail {check message} {
  puts "FAIL $check: $message"
  incr ::failed
}

proc report_line {file pattern} {
  if {![file readable $file]} {
    return {}
  }
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set found [lsearch -all -inline -regexp $lines $pattern]
  if {[llength $found] != 1} {
    return {}
  }
  regexp $pattern [lindex $found 0] -> value
  return $value
}

if {![file isfile $database]} {
  puts "FAIL decap_read: no database at '$database'"
  exit 1
}
read_db $database

# count on the database
set count [count_decap]
set instances [tcl::mathop::+ {*}[dict values [dict get $count masters]]]
set free_sites 0
foreach gap [decap_free_gaps 1] {
  lassign $gap row first last
  incr free_sites [expr {$last - $first}]
}
set share [expr {$free_sites > 0 ? double([dict get $count sites]) / $free_sites : 1.0}]
puts "decap: $instances instances ([join [lmap {name number} [dict get $count masters] {string cat "$number $name"}] ", "])"
puts [format "decap capacitance: %.3f nF" [expr {[dict get $count cap] / 1e6}]]
puts [format "decap share: %.1f%% of %d free sites (limit %.0f%%)" [expr {100.0 * $share}] $free_sites [expr {100.0 * $decap_share}]]

# inserted at routing, and removed by the trim rounds and the ECO stage
set inserted [report_line $reports/5_route_decap.txt {^decap inserted: (\d+)$}]
set removed 0
set sources [lsort [lsearch -all -inline -regexp [glob -nocomplain -directory $reports 5_2_clock_trim_*.txt] {/5_2_clock_trim_\d+\.txt$}]]
if {[llength $sources] == 0} {
  fail decap_removed "no clock trim round report in $reports"
}
lappend sources $reports/5_3_eco_decap.txt
foreach file $sources {
  set number [report_line $file {^decap removed: (\d+)$}]
  if {$number eq ""} {
    fail decap_removed "no single line 'decap removed: N' in $file"
  } else {
    puts "decap removed: $number ([file tail $file])"
    incr removed $number
  }
}

# checks
if {[llength [dict get $count unlocked]] > 0} {
  fail decap_locked "[llength [dict get $count unlocked]] decap instances not LOCKED, such as [lrange [dict get $count unlocked] 0 4]"
}
if {$share > $decap_share} {
  fail decap_share [format "decap takes %.1f%% of the free sites, above %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $decap_share}]]
}
if {$inserted eq ""} {
  fail decap_count "no single line 'decap inserted: N' in $reports/5_route_decap.txt"
} else {
  puts "decap inserted at routing: $inserted, removed since: $removed"
  if {$instances < $inserted - $removed} {
    fail decap_count "[expr {$inserted - $instances}] decap instances gone since routing, but the later stages removed $removed"
  } elseif {$instances > $inserted - $removed} {
    fail decap_count "$instances decap instances where routing inserted $inserted and the later stages removed $removed"
  }
}
if {$instances == 0} {
  fail decap_count "no decap on $database"
}

if {$failed} {
  exit 1
}
puts "PASS decap"
