include = "signoff/bfc_rebuild.limits.toml"
design = "designs/bfc_rebuild.json"

[files]
synth = "build/bfc_rebuild/synth/1_2_yosys.v"
odb = "build/bfc_rebuild/5_place.odb"

[[mode]]
name = "func"
sdc = ["constraints/bfc_rebuild.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfc_rebuild.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; scan_out is tied low in the RTL"
