include = "signoff/bfc_pipe.limits.toml"
design = "designs/bfc_pipe.json"

[files]
synth = "build/bfc_pipe/synth/1_2_yosys.v"
odb = "build/bfc_pipe/5_place.odb"

[[mode]]
name = "func"
sdc = ["constraints/bfc_pipe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfc_pipe.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; scan_out is tied low in the RTL"
