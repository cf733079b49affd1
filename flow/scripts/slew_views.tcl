# TIMING VIEWS INDEXED BY TRANSITION, WITH THE LEVEL'S OWN DERATES
# write_timing_model has two gaps that the top's sign-off on the views inherited (top22: the views read
# setup +55.1 ps on scan_in[6] to pipe 3's first scan flop, where flat timing read -4.4 ps):
# - It gives each input's setup and hold as one number, found at the input transition that the session
#   sets. A partition's input pin is driven in the top at anything from a sharp edge to the top's limit
#   of 320 ps (top22: 414 of 1,440 pins above 100 ps at the slow corner), and that pin's setup was 40 ps
#   larger at 160 ps than at a sharp edge.
# - It leaves out the SDC's timing derates: the constraints are those of nominal delays (the same to the
#   last digit with and without set_timing_derate), while flat timing derates the partition's own data
#   path late and its clock path early. The top's derate does not reach a check's value, so about 5% of
#   the partition's data and clock insertion (20 ps on that pin) was lost, for setup and for hold alike.
# So the model is written once for each transition of the list below, in this session of one corner,
# and each input check is then measured by STA here at the same transition: with every input's delay at 0
# against the clock of its check and no clock uncertainty, setup is the period less the input's worst max
# slack and hold is less its worst min slack. The measure is made twice, without the derates, where it must
# equal write_timing_model's own number, and with them, which goes into the view.
# flow/scripts/merge_slew_views.py then makes each check a table over the constrained pin's transition.
# The clock inputs keep their ideal edge, since the views carry the clock tree's insertion from the pin.
set ::slew_view_transitions {0 20 40 80 160 320}
set ::slew_view_merge [file join [file dirname [file normalize [info script]]] merge_slew_views.py]

proc slew_view_value {side period slack} {
  # Slack is INF where no check starts at the input; that input then has no value.
  if {abs($slack) > 1e20} {
    return -
  }
  if {$side eq "max"} {
    return [format %.5f [expr {$period - $slack}]]
  }
  return [format %.5f [expr {-$slack}]]
}

# One line per input and clock: input, clock source, setup rise and fall, hold rise and fall.
proc slew_view_measure {inputs path} {
  set out [open $path w]
  set clocks [all_clocks]
  foreach clock $clocks {
    if {[llength [get_property $clock sources]] != 1} {
      close $out
      error "clock [get_name $clock] has no single source port"
    }
    foreach other $clocks {
      unset_input_delay -clock $other $inputs
    }
    set_input_delay 0 -clock $clock $inputs
    set source [get_name [lindex [get_property $clock sources] 0]]
    set period [get_property $clock period]
    foreach port $inputs {
      set values {}
      foreach side {max min} {
        foreach edge {rise fall} {
          lappend values [slew_view_value $side $period [get_property $port slack_${side}_$edge]]
        }
      }
      puts $out [join [concat [list [get_name $port] $source] $values] "\t"]
    }
  }
  close $out
}

# keep_unequal is for the top's hand-off view only: an input whose checks end in a max delay or cross
# clocks (the resets and scan_en there) is timed by the measure against another bound than the model's,
# so such checks keep write_timing_model's nominal values, and the merge lists each of them.
proc write_slew_indexed_model {library cell path work {keep_unequal 0}} {
  file mkdir $work
  set inputs [all_inputs -no_clocks]
  set stem $work/[file rootname [file tail $path]]
  set views {}
  foreach slew $::slew_view_transitions {
    set_input_transition $slew $inputs
    write_timing_model -library_name ${library}_t$slew -cell_name $cell ${stem}_t$slew.lib
    lappend views ${stem}_t$slew.lib
  }
  set_clock_uncertainty 0 [all_clocks]
  foreach kind {derated nominal} {
    if {$kind eq "nominal"} {
      unset_timing_derate
    }
    foreach slew $::slew_view_transitions {
      set_input_transition $slew $inputs
      slew_view_measure $inputs ${stem}_t${slew}_$kind.tsv
    }
  }
  set derated {}
  set nominal {}
  foreach slew $::slew_view_transitions {
    lappend derated ${stem}_t${slew}_derated.tsv
    lappend nominal ${stem}_t${slew}_nominal.tsv
  }
  set options [expr {$keep_unequal ? {--keep-unequal} : {}}]
  puts [exec python3 $::slew_view_merge --library $library --slews [join $::slew_view_transitions ,] \
    --measured [join $derated ,] --nominal [join $nominal ,] {*}$options --out $path {*}$views]
}
