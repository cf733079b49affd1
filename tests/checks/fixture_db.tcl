set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeram7_256x32.lef
read_lef [file join [file dirname [info script]] partitions.lef]

read_def $::env(FIXTURE_DEF)
write_db $::env(FIXTURE_DB)
