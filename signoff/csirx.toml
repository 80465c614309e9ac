include = "signoff/csirx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/csirx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/csirx/base/6_final.odb"
gds = "build/flow/results/asap7/csirx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/csirx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/csirx_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[[mutants.keep]]
module = "fakeregfile_64x64"
reason = "simulation model of the kit's register-file macro, which stands for the SRAM and is not our logic"

[[mutants.keep]]
module = "fakeregfile_128x64"
reason = "simulation model of the kit's register-file macro, which stands for the SRAM and is not our logic"
