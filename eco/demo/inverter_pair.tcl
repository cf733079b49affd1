# NET AND ITS LOADS
set target $::env(METAL_ECO_DEMO_NET)
set net [[ord::get_db_block] findNet $target]
if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
  utl::error FLW 132 "no driven net $target"
}
set driver [[[$net getFirstOutput] getInst] getName]
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
}

# INVERTER PAIR
# Two spare inverters go in series between the driver and its loads, which leaves the function as it was.
set first [eco_spare INVx1_ASAP7_75t_* $driver]
set second [eco_spare INVx1_ASAP7_75t_* $driver]
set inverted [eco_net eco_demo_inverted]
set restored [eco_net eco_demo_restored]
eco_connect $first A [eco_pin_net $driver [[[$net getFirstOutput] getMTerm] getName]]
eco_connect $first Y $inverted
eco_connect $second A $inverted
eco_connect $second Y $restored
foreach {inst pin} $loads {
  eco_connect $inst $pin $restored
}
