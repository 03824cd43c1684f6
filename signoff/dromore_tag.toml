# Dromore-LBS flow-table tag ECO

include = ["signoff/dromore.limits.toml", "signoff/power_sources.toml"]
name = "dromore-tag"

# release 1.0 with the patches in eco/, made by make eco-rtl
design = "build/eco/tag/design.json"

# The flat block has about 125,000 cells, so every tool gets four times its time-out.
patience = 4

# synthesis of the patched RTL
[files]
synth = "build/eco/tag_flow/dromore_synth.v"

# The ECO starts from the routed release and keeps its ports, pins and outline.
[frozen]
start = "build/flow/results/asap7/dromore/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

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
