include = "signoff/bfc_top.limits.toml"
design = "design.json"

[files]
synth = "build/bfc_top/synth/1_2_yosys.v"
odb = "build/bfc_top/5_place.odb"

[[mode]]
name = "func"
sdc = ["constraints/bfc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfc_top.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; scan_out is tied low in the RTL"
