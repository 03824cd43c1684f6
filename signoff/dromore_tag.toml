# Dromore-LBS flow-table tag ECO

include = ["signoff/dromore.limits.toml", "signoff/power_sources.toml", "signoff/dromore_tag_frozen.toml"]
name = "dromore-tag"

# release 1.0 with the patches in eco/, made by make eco-rtl
design = "build/eco/tag/design.json"

# The flat block has about 125,000 cells, so every tool gets four times its time-out.
patience = 4

# The ECO's synthesised netlist is the patched RTL's synthesis for the changed
# modules and release 1.0's for the rest (scripts/eco_netlist.py).
[files]
synth = "build/eco/tag_layout/dromore_eco_synth.v"
odb = "build/eco/tag_layout/results/asap7/dromore/base/6_final.odb"
gds = "build/eco/tag_layout/results/asap7/dromore/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Shift mode reads the release's constraints with the ECO's port groups
# (make eco-constraints).
[[mode]]
name = "shift"
sdc = ["build/eco/tag_layout/constraints/shift.sdc"]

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

# reserved dispatch bits
[[allow]]
what = "constant_output"
names = ["dsp0_data[0]", "dsp0_data[1]", "dsp0_data[2]", "dsp0_data[3]",
  "dsp0_data[4]", "dsp0_data[5]", "dsp0_data[6]", "dsp0_data[7]", "dsp0_data[8]",
  "dsp0_data[9]", "dsp0_data[10]", "dsp0_data[11]", "dsp0_data[12]", "dsp0_data[13]",
  "dsp0_data[14]", "dsp0_data[15]", "dsp0_data[16]", "dsp0_data[17]", "dsp0_data[18]",
  "dsp0_data[19]", "dsp0_data[20]", "dsp0_data[21]", "dsp0_data[22]", "dsp0_data[23]",
  "dsp0_data[24]", "dsp0_data[25]", "dsp0_data[26]", "dsp0_data[27]", "dsp0_data[28]",
  "dsp0_data[29]", "dsp0_data[30]", "dsp0_data[31]", "dsp0_data[32]", "dsp0_data[33]",
  "dsp0_data[34]", "dsp0_data[35]", "dsp0_data[36]", "dsp0_data[37]", "dsp0_data[38]",
  "dsp0_data[39]", "dsp0_data[40]", "dsp0_data[41]", "dsp0_data[42]", "dsp1_data[0]",
  "dsp1_data[1]", "dsp1_data[2]", "dsp1_data[3]", "dsp1_data[4]", "dsp1_data[5]",
  "dsp1_data[6]", "dsp1_data[7]", "dsp1_data[8]", "dsp1_data[9]", "dsp1_data[10]",
  "dsp1_data[11]", "dsp1_data[12]", "dsp1_data[13]", "dsp1_data[14]", "dsp1_data[15]",
  "dsp1_data[16]", "dsp1_data[17]", "dsp1_data[18]", "dsp1_data[19]", "dsp1_data[20]",
  "dsp1_data[21]", "dsp1_data[22]", "dsp1_data[23]", "dsp1_data[24]", "dsp1_data[25]",
  "dsp1_data[26]", "dsp1_data[27]", "dsp1_data[28]", "dsp1_data[29]", "dsp1_data[30]",
  "dsp1_data[31]", "dsp1_data[32]", "dsp1_data[33]", "dsp1_data[34]", "dsp1_data[35]",
  "dsp1_data[36]", "dsp1_data[37]", "dsp1_data[38]", "dsp1_data[39]", "dsp1_data[40]",
  "dsp1_data[41]", "dsp1_data[42]"]
reason = "bits 42:0 of every dispatch word are reserved and always zero, as the interface specification defines the word"

# reserved input bits
[[allow]]
what = "unread_input"
names = ["cpl0_data[0]", "cpl0_data[1]", "cpl0_data[2]", "cpl0_data[3]", "cpl0_data[4]",
  "cpl0_data[5]", "cpl0_data[6]", "cpl1_data[0]", "cpl1_data[1]", "cpl1_data[2]", "cpl1_data[3]",
  "cpl1_data[4]", "cpl1_data[5]", "cpl1_data[6]", "ing0_data[64]", "ing0_data[65]",
  "ing1_data[64]", "ing1_data[65]"]
reason = "bits 6:0 of the completion word and bits 65:64 of the ingress word are reserved and ignored, as the interface specification defines the words"

# ECO size, bounded from what the change needs
# The patch brings 15,099 cells (19,672 made, of which 4,597 are left unread and
# swept, and 24 tie cells) and its clocking 160 buffers and gates; the bound
# allows 40% more for the repairs' buffers.
[[goal]]
figure = "cells_added"
max = 22000

# the release's gates that the patch leaves unread, with their repair buffers
# (2,302), and room for the repairs
[[goal]]
figure = "cells_removed"
max = 2500

# release cells that the repairs resize on the paths through the patch
[[goal]]
figure = "cells_resized"
max = 3000

# resized release cells that legalisation shifts; every other release cell is locked
[[goal]]
figure = "cells_moved"
max = 1000

# the 26,499 nets that the patch and the repair before routing touch, with room
# for the repairs after routing
[[goal]]
figure = "nets_rerouted"
max = 40000
