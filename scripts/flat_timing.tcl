proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# The text that the body reports. OpenSTA's with_output_to_variable would swallow an error.
proc output_of {body} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result options]
  set text [sta::redirect_string_end]
  if {$code} {
    puts -nonewline $text
    return -options $options $result
  }
  return $text
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SESSION
foreach name {SIGNOFF_MODE SIGNOFF_CORNER} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)
set design [setting FLAT_DESIGN bfc_top]
if {$design ni {bfc_pipe bfc_rebuild bfc_top}} {
  fail "design $design is none of bfc_pipe, bfc_rebuild, bfc_top"
}
if {$mode ni {func shift}} {
  fail "mode $mode is neither func nor shift"
}
if {$corner ni {slow fast}} {
  fail "corner $corner is neither slow nor fast"
}
set out_dir [setting FLAT_DIR build/flat/$mode/$corner]
set use_spef [expr {[setting FLAT_NO_SPEF 0] ne "1"}]
file mkdir $out_dir

# INPUTS
# A partition is timed alone, with its own constraints. The top brings in all three levels.
set levels [expr {$design eq "bfc_top" ? {bfc_pipe bfc_rebuild bfc_top} : [list $design]}]
foreach level $levels {
  set key [string toupper $level]
  set netlist($level) [setting ${key}_NETLIST build/$level/8_route.v]
  set spef($level) [setting ${key}_SPEF build/$level/9_final.spef]
}
set vars_file [setting FLOW_VARS build/bfc_pipe/synth/objects/vars.tcl]
set sdc_file [setting FLAT_SDC constraints/$design.sdc]
set views_report [setting FLAT_SIGNOFF_REPORT build/signoff/bfc_top/report.json]
set sram_cells {fakeram7_256x32 fakeram_256x128 fakeram_256x64}

set inputs [list $vars_file $sdc_file]
foreach level $levels {
  lappend inputs $netlist($level)
  if {$use_spef} {
    lappend inputs $spef($level)
  }
}
set missing [lmap file $inputs { if {[file readable $file]} continue; set file }]
if {[llength $missing]} {
  fail "missing inputs: [join $missing {, }]"
}
foreach file $inputs {
  puts "input $file"
}

# LIBERTY
source $vars_file
set liberty_list [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
set liberty_files $::env($liberty_list)
foreach cell $sram_cells {
  lappend liberty_files $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$cell.lib
}
set missing [lmap file $liberty_files { if {[file readable $file]} continue; set file }]
if {[llength $missing]} {
  fail "missing Liberty: [join $missing {, }]"
}

# The kit's timing groups on output pins (STA-1212) are ignored.
suppress_msg 1212
foreach file $liberty_files {
  read_liberty $file
}

# NETLISTS
# Taps, fillers and decaps have no Liberty view and are linked as black boxes (STA-198). They are
# counted below, and any other black box stops the run. Any other warning stops it too, because
# link_design only warns about a port that the instance and its module don't share.
suppress_msg 198
set messages [output_of {
  foreach level $levels {
    read_verilog $netlist($level)
  }
  set linked [link_design $design]
}]
puts -nonewline $messages
if {!$linked} {
  fail "link_design $design"
}
if {[regexp -line {^Warning.*$} $messages warning]} {
  fail "link: $warning"
}

# Partition instances
set partitions {}
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  if {![$instance is_leaf] && $master in {bfc_pipe bfc_rebuild}} {
    dict set partitions [get_full_name $instance] $master
  }
}
if {$design eq "bfc_top"} {
  foreach level {bfc_pipe bfc_rebuild} {
    if {$level ni [dict values $partitions]} {
      fail "no instance of $level is linked from its netlist"
    }
  }
}

# Black boxes
set physical 0
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf] || [$instance liberty_cell] ne "NULL"} continue
  set master [get_property $instance ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
  } else {
    dict lappend black_boxes $master [get_full_name $instance]
  }
}
if {[dict size $black_boxes]} {
  dict for {master names} $black_boxes {
    puts "black box $master: [llength $names] ([lrange $names 0 2])"
  }
  fail "cells without a Liberty view: [dict keys $black_boxes]"
}
puts "linked $design with [dict size $partitions] partitions: [dict keys $partitions]"
puts "physical-only cells without timing: $physical"

# PARASITICS
# A warning from read_spef is a name that it can't place, so the SPEF belongs to another netlist.
proc read_parasitics {file args} {
  set messages [output_of {
    set done [read_spef {*}$args $file]
  }]
  puts -nonewline $messages
  if {!$done} {
    fail "read_spef $args $file"
  }
  if {[regexp -line {^Warning.*$} $messages warning]} {
    fail "read_spef $args $file: $warning"
  }
}

# The top's SPEF goes first. Read after a partition's, it drops the partition's share of every net
# that crosses the boundary, and the same happens when it is read again later.
if {$use_spef} {
  read_parasitics $spef($design)
  dict for {instance level} $partitions {
    read_parasitics $spef($level) -path $instance
  }

  # Annotation
  # A driver whose net has no load (an unused SRAM output, for one) has no wire to extract, so it is
  # left out of the count. A name that can't be found back counts as unannotated.
  set annotation [output_of {
    report_parasitic_annotation -report_unannotated
  }]
  set unannotated {}
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [lindex [get_pins -quiet [list $name]] 0]
    }
    set loads 0
    if {$pin eq "" || $pin eq "NULL"} {
      set loads unknown
    } else {
      set pins [$pin connected_pin_iterator]
      while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_load] && ![$other is_hierarchical]} {
          incr loads
        }
      }
      $pins finish
    }
    if {$loads eq "0"} continue
    set owner [lindex [split $name /] 0]
    if {![dict exists $partitions $owner]} {
      set owner $design
    }
    dict lappend unannotated $owner $name
  }
  foreach owner [concat $design [dict keys $partitions]] {
    set names [expr {[dict exists $unannotated $owner] ? [dict get $unannotated $owner] : {}}]
    puts "unannotated loaded nets in $owner: [llength $names]"
    foreach name [lrange $names 0 9] {
      puts "  $name"
    }
  }
  if {[dict size $unannotated]} {
    fail "loaded nets without parasitics in [dict keys $unannotated]"
  }
} else {
  puts "UNANNOTATED: no SPEF read, wires count as zero"
}

# CONSTRAINTS
# A warning while the SDC is read means a name that matches nothing, so it stops the run. Nothing
# has been timed yet, so the SDC's port loads are seen without reading a SPEF again.
set ::clock_tree_built 1
# Shift mode: with scan_en held at 1, OpenSTA passes no clock edge through an ICG whose SE is then
# constant, and every register behind a clock gate goes untimed (1,134 of the top's 1,674 clk
# registers). The SDC's case analysis on scan_en is therefore taken off again in shift, so that the
# session times the shift paths and the functional paths together at the shift clock, a superset.
# scan_en itself is static within a mode, as sign-off's case analysis holds it, so no path starts there.
proc free_scan_enable {} {
  if {$::mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
  }
}
# Port reference: at the top, the register that the views-based sign-off counts port budgets from is
# one of the top's own, the nearest to the mean arrival of the top's own registers (at_mean_arrival's
# rule, with the partitions' registers left out). A first reading of the SDC stops before the port
# delays; the reference is picked from the clock arrivals it gives, and the SDC is read again.
if {$design eq "bfc_top"} {
  set ::port_reference_probe 1
  sta::redirect_string_begin
  set probe_failed [catch {read_sdc $sdc_file} probe_message]
  set messages [sta::redirect_string_end]
  unset ::port_reference_probe
  free_scan_enable
  if {!$probe_failed || ![string match "*port reference probe: clocks defined*" $probe_message]} {
    puts -nonewline $messages
    fail "constraints (port reference probe): the SDC did not stop at its probe point ($probe_message)"
  }
  if {[regexp -line {^Warning.*$} $messages warning]} {
    fail "constraints (port reference probe): $warning"
  }
  set_propagated_clock [all_clocks]
  set latencies [::clock_arrival::latencies]
  set ::port_reference_pins {}
  foreach clock {clk ring_clk} {
    if {![dict exists $latencies $clock]} {
      fail "port reference: no register of $clock has a clock arrival"
    }
    set own {}
    dict for {pin corners} [dict get $latencies $clock] {
      set owner [lindex [split [get_full_name $pin] /] 0]
      if {[dict exists $partitions $owner]} continue
      dict set own $pin $corners
    }
    if {![dict size $own]} {
      fail "port reference: no top register of $clock"
    }
    set sums {}
    dict for {pin corners} $own {
      dict for {name time} $corners {
        set previous [expr {[dict exists $sums $name] ? [dict get $sums $name] : 0.0}]
        dict set sums $name [expr {$previous + $time}]
      }
    }
    set means [dict map {name sum} $sums {expr {$sum / [dict size $own]}}]
    set ranked {}
    dict for {pin corners} $own {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $clock]} continue
      set off 0
      dict for {name time} [dict get $rising $clock] {
        set off [expr {max($off, abs($time - [dict get $means $name]))}]
      }
      lappend ranked [list $off [get_full_name $pin]]
    }
    if {![llength $ranked]} {
      fail "port reference: every top register of $clock is clocked inverted"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name
    dict set ::port_reference_pins $clock $name
    puts [format "port reference of %s: %s, %.1f ps from the mean of %d top registers (%s)" $clock $name \
      [expr {$off * 1e12}] [dict size $own] [join [dict values [dict map {name mean} $means {format "%s %.1f ps" $name [expr {$mean * 1e12}]}]] ", "]]
  }
}
set messages [output_of {
  read_sdc $sdc_file
  free_scan_enable
}]
puts -nonewline $messages
if {[regexp -line {^Warning.*$} $messages warning]} {
  fail "constraints: $warning"
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
}
if {[info exists ::port_reference_pins]} {
  dict for {clock pin} $::port_reference_pins {
    puts "port delays of $clock count from $pin (the top's own register nearest their mean)"
  }
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "port delays of $clock count from $pin"
}
foreach clock [all_clocks] {
  puts "clock [get_name $clock] period [get_property $clock period] ps"
}

# clk and ring_clk have no common period (STA-1010). Every path between them has a max delay and no
# hold check, so the clock edges don't matter.
suppress_msg 1010

# SRAM DERATE
# The SRAM models have a typical view only. The partitions' constraints derate them by 10% at every
# corner and the top's have no SRAM, so the derate is repeated here for the flat design.
if {$design eq "bfc_top"} {
  set sram_lib_cells [get_lib_cells [lmap cell $sram_cells {string cat */ $cell}]]
  set_timing_derate -early 0.90 -cell_delay $sram_lib_cells
  set_timing_derate -late 1.10 -cell_delay $sram_lib_cells
}

# PATH CLASSES
# Each class gets its own search, with one path per endpoint. A path that leaves the partition or
# the top on its way belongs to the crossing class only. A partition timed alone has its own paths
# and its port paths, which count against the port budgets.
set top_cells {}
foreach instance [get_cells *] {
  if {[$instance is_leaf]} {
    lappend top_cells $instance
  }
}
set searches {}
if {$design eq "bfc_top"} {
  set classes {partition crossing top}
  dict for {instance level} $partitions {
    set cells [get_cells $instance/*]
    dict lappend searches partition [list $instance -from $cells -to $cells]
  }
  set boundary_pins [get_pins [lmap instance [dict keys $partitions] {string cat $instance /*}]]
  dict lappend searches crossing [list "" -through $boundary_pins]
  dict lappend searches top [list top -from [concat $top_cells [all_inputs]] -to [concat $top_cells [all_outputs]]]
} else {
  set classes {partition port}
  dict lappend searches partition [list "" -from $top_cells -to $top_cells]
  dict lappend searches port [list "" -from [all_inputs -no_clocks]] [list "" -to [all_outputs]]
}

proc within {end scope} {
  global partitions
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    set owner top
    if {[string match */* $name] && [dict exists $partitions [lindex [split $name /] 0]]} {
      set owner [lindex [split $name /] 0]
    }
    if {$owner ne $scope} {
      return 0
    }
  }
  return 1
}

# {slack startpoint endpoint report}, worst first. The search frees its path ends on the next call,
# so each is reported at once.
proc worst_paths {delay scope args} {
  set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack]
  set found {}
  foreach end $ends {
    if {$scope ne "" && ![within $end $scope]} continue
    set report [output_of {
      sta::report_path_end $end
    }]
    lappend found [list [sta::time_sta_ui [$end slack]] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] $report]
  }
  return $found
}

# {endpoint slack} of each endpoint below zero, at its worst path of the search
proc failing_ends {delay scope args} {
  set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0]
  set found {}
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack >= 0} continue
    if {$scope ne "" && ![within $end $scope]} continue
    set name [get_full_name [get_property $end endpoint]]
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
  return $found
}

# Worst paths and class totals
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1
foreach delay {max min} {
  foreach class $classes {
    set found {}
    set failing {}
    foreach search [dict get $searches $class] {
      set options [lassign $search scope]
      lappend found {*}[worst_paths $delay $scope {*}$options]
      dict for {name slack} [failing_ends $delay $scope {*}$options] {
        if {![dict exists $failing $name] || $slack < [dict get $failing $name]} {
          dict set failing $name $slack
        }
      }
    }
    set paths($class,$delay) [lrange [lsort -real -index 0 $found] 0 4]
    set failing_count($class,$delay) [dict size $failing]
    set class_tns($class,$delay) [tcl::mathop::+ 0.0 {*}[dict values $failing]]
  }
}

# VIEWS SIGN-OFF
# The views leave out paths inside a partition, so the sign-off slack is set against the worse of
# the crossing and top classes.
set views {}
if {[file readable $views_report]} {
  package require json
  set channel [open $views_report]
  set report [json::json2dict [read $channel]]
  close $channel
  if {[dict exists $report figures]} {
    set views [dict get $report figures]
  }
}

# REPORT
proc picoseconds {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return -
  }
  format %.1f $value
}

set wires [expr {$use_spef ? "spef" : "none"}]
set columns [concat {mode corner check wires worst tns} $classes]
if {$design eq "bfc_top"} {
  lappend columns views delta
}
set format "%-6s %-6s %-6s %-5s %9s %11s[string repeat { %10s} [expr {[llength $columns] - 6}]]"
set rows [list [format $format {*}$columns]]
set class_format "%-6s %-6s %-6s %-9s %9s %11s %8s"
set class_rows [list [format $class_format mode corner check class worst tns failing]]
set worst_rows {}
set channel [open $out_dir/paths.rpt w]
foreach delay {max min} check {setup hold} {
  set worst [sta::worst_slack -$delay]
  set tns [sta::total_negative_slack -$delay]
  puts "$check: worst slack [picoseconds $worst] ps, TNS [picoseconds $tns] ps"
  foreach class $classes {
    set class_worst($class) [lindex $paths($class,$delay) 0 0]
    set total [picoseconds $class_tns($class,$delay)]
    puts "  worst $check paths, $class: TNS $total ps over $failing_count($class,$delay) failing endpoints"
    puts $channel "WORST $check PATHS, [string toupper $class] ($mode, $corner)\n"
    foreach path $paths($class,$delay) {
      lassign $path slack start end report
      puts [format "    %9s  %s -> %s" [picoseconds $slack] $start $end]
      puts $channel $report
      lappend worst_rows [format "%-6s %-6s %-6s %-9s %9s  %s -> %s" $mode $corner $check $class \
        [picoseconds $slack] $start $end]
    }
    if {![llength $paths($class,$delay)]} {
      puts "    none"
      puts $channel "none\n"
    }
    lappend class_rows [format $class_format $mode $corner $check $class [picoseconds $class_worst($class)] \
      $total $failing_count($class,$delay)]
  }
  set row [list $mode $corner $check $wires [picoseconds $worst] [picoseconds $tns]]
  foreach class $classes {
    lappend row [picoseconds $class_worst($class)]
  }
  if {$design ne "bfc_top"} {
    lappend rows [format $format {*}$row]
    continue
  }

  # Against the views
  set boundary {}
  foreach class {crossing top} {
    if {$class_worst($class) ne ""} {
      lappend boundary $class_worst($class)
    }
  }
  set boundary [expr {[llength $boundary] ? [tcl::mathfunc::min {*}$boundary] : ""}]
  # Sign-off names its corners SS, TT and FF.
  set figure ${check}_slack_${mode}_[dict get {slow SS fast FF} $corner]_ns
  set view ""
  set delta ""
  if {[dict exists $views $figure]} {
    set view [expr {1000.0 * [dict get $views $figure]}]
    if {$boundary ne ""} {
      set delta [expr {$boundary - $view}]
    }
    puts "  against the views: flat [picoseconds $boundary] ps, sign-off $figure [picoseconds $view] ps, difference [picoseconds $delta] ps"
  } else {
    puts "  against the views: flat [picoseconds $boundary] ps, sign-off $figure not available in $views_report"
  }
  lappend rows [format $format {*}$row [picoseconds $view] [picoseconds $delta]]
}
close $channel

# Summary rows
set channel [open $out_dir/summary.txt w]
puts $channel [join $rows \n]
close $channel
puts [join $rows \n]

set channel [open $out_dir/classes.txt w]
puts $channel [join $class_rows \n]
close $channel
set channel [open $out_dir/worst.txt w]
puts $channel [join $worst_rows \n]
close $channel

if {!$use_spef} {
  puts "UNANNOTATED: the figures above have no wire parasitics"
}
