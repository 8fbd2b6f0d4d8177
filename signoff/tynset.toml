include = "signoff/tynset.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/tynset/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tynset/base/6_final.odb"
gds = "build/flow/results/asap7/tynset/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tynset_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tynset_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout; the RTL ties scan_out low"

[power]
mode = "func"
workload = "test=workload"

# scan inputs carry the shift budget in every mode
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 4.0]
