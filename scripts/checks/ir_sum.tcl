#!/usr/bin/env tclsh
package require json

set usage "usage: ir_sum.tcl \[--stepping A0|B0\] \[--top REPORT\] \[--pipe REPORT\] \[--rebuild REPORT\]"
set limit 2.0
array set stepping_limit {A0 1.85 B0 2.0}

proc give_up {message} {
  puts "CHECK ir_sum FAIL: $message"
  exit 2
}

# ARGUMENTS
set stepping A0
set root [file normalize [file join [file dirname [info script]] .. ..]]
foreach level {bfc_top bfc_pipe bfc_rebuild} {
  set report_path($level) [file join $root build/signoff/$level/report.json]
}
if {[llength $argv] % 2} {
  give_up $usage
}
foreach {option value} $argv {
  switch -- $option {
    --stepping {set stepping $value}
    --top {set report_path(bfc_top) $value}
    --pipe {set report_path(bfc_pipe) $value}
    --rebuild {set report_path(bfc_rebuild) $value}
    default {give_up $usage}
  }
}
if {![info exists stepping_limit($stepping)]} {
  give_up $usage
}
set judged_limit [expr {min($limit, $stepping_limit($stepping))}]

# READ ONE LEVEL
# Each supply net has an item drop/NET whose text starts with the drop in percent and carries it in mV.
# A report without those items gives only the worst net, which then stands for every rail.
proc read_drops {level path} {
  if {![file isfile $path] || ![file readable $path]} {
    give_up "$level: $path is missing or cannot be read"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[catch {json::json2dict $text} report]} {
    give_up "$level: $path is not JSON ($report)"
  }
  if {![dict exists $report top] || [dict get $report top] ne $level} {
    give_up "$level: $path is not a report of $level"
  }
  if {![dict exists $report checks ir]} {
    give_up "$level: the report in $path has no ir check"
  }
  set ir [dict get $report checks ir]
  if {[dict get $ir status] eq "error"} {
    set first [lindex [dict get $ir items] 0]
    give_up "$level: the ir check in $path could not run ([expr {[dict exists $first text] ? [dict get $first text] : {no reason given}}])"
  }
  set drops {}
  foreach item [dict get $ir items] {
    if {![regexp {^drop/(.+)$} [dict get $item name] -> rail]} continue
    if {![regexp {^([-+0-9.eE]+) % \(at most [^)]*\), ([-+0-9.eE]+) mV at } [dict get $item text] -> percent millivolts]} {
      give_up "$level: no drop for $rail ([dict get $item text])"
    }
    dict set drops $rail [list $percent $millivolts]
  }
  if {[dict size $drops]} {
    return $drops
  }
  foreach name {ir_drop_pct ir_drop_mv} {
    if {![dict exists $ir figures $name value]} {
      give_up "$level: the ir check in $path gives neither drops per net nor $name"
    }
  }
  return [dict create worst [list [dict get $ir figures ir_drop_pct value] [dict get $ir figures ir_drop_mv value]]]
}

foreach level {bfc_top bfc_pipe bfc_rebuild} {
  if {[catch {read_drops $level $report_path($level)} result]} {
    give_up "$level: $report_path($level) does not have the layout of a sign-off report ($result)"
  }
  set drops($level) $result
}

# RAILS
set rails {}
foreach level {bfc_top bfc_pipe bfc_rebuild} {
  foreach rail [dict keys $drops($level)] {
    if {$rail ni $rails && $rail ne "worst"} {
      lappend rails $rail
    }
  }
}
if {![llength $rails]} {
  set rails worst
}

proc drop_of {level rail} {
  global drops
  if {[dict exists $drops($level) $rail]} {
    return [dict get $drops($level) $rail]
  }
  if {[dict exists $drops($level) worst]} {
    return [dict get $drops($level) worst]
  }
  give_up "$level has no drop figure for $rail"
}

# JUDGE
puts [format "Static IR drop, top plus partition per rail, at most %.2f%% (%s; %.2f%% at every stepping)" \
  $judged_limit $stepping $limit]
puts [format "%-6s %-12s %7s %7s %7s %7s %7s %7s  %s" rail partition top% top_mV part% part_mV sum% sum_mV result]
set misses 0
foreach rail $rails {
  foreach partition {bfc_pipe bfc_rebuild} {
    lassign [drop_of bfc_top $rail] top_percent top_millivolts
    lassign [drop_of $partition $rail] part_percent part_millivolts
    set sum_percent [expr {$top_percent + $part_percent}]
    set sum_millivolts [expr {$top_millivolts + $part_millivolts}]
    if {$sum_percent <= $judged_limit} {
      set result pass
    } else {
      set result MISS
      incr misses
    }
    puts [format "%-6s %-12s %7.3f %7.2f %7.3f %7.2f %7.3f %7.2f  %s" $rail $partition \
      $top_percent $top_millivolts $part_percent $part_millivolts $sum_percent $sum_millivolts $result]
  }
}
foreach level {bfc_top bfc_pipe bfc_rebuild} {
  if {[dict exists $drops($level) worst]} {
    puts "note: $level gives only its worst net, which is taken for every rail"
  }
}
puts "note: the top's figure is its worst instance, so each sum bounds the drop at every placement of that partition"

if {$misses} {
  puts "CHECK ir_sum FAIL: $misses of [expr {2 * [llength $rails]}] sums over $judged_limit%"
  exit 1
}
puts "CHECK ir_sum PASS"
