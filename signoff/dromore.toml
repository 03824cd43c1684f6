include = "signoff/dromore.limits.toml"
design = "design.json"

[files]
synth = "build/flow/dromore_synth.v"
odb = "build/flow/results/asap7/dromore/base/6_final.odb"
gds = "build/flow/results/asap7/dromore/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# macros, with the project's own behavioural models
[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macro_models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "shift_clk*"]
stage = "layout"
reason = "scan flops, chains and the stagger-group clock muxes that read the shift clocks are inserted by the flow after synthesis"

# reset input
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and enters through the two-stage reset synchronizer"

# In test mode the tester drives the reset through the synchronizer bypass, and
# changes it only while the clocks are stopped.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode selects the synchronizer bypass, so the tester drives rst_n as a static input with the clocks stopped"
