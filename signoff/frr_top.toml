include = "signoff/frr_top.limits.toml"
design = "designs/frr_top.json"

[files]
synth = "build/frr_top/1_synth.v"
odb = "build/frr_top/9_final.odb"
gds = "build/frr_top/9_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/frr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frr_top.shift.sdc"]

# HARDENED PARTITIONS
[[macro]]
name = "plane_monitor"
lef = "build/plane_monitor/views/plane_monitor.lef"
gds = "build/plane_monitor/views/plane_monitor.gds"
lib = { slow = "build/plane_monitor/views/plane_monitor_slow.lib", typical = "build/plane_monitor/views/plane_monitor_typical.lib", fast = "build/plane_monitor/views/plane_monitor_fast.lib" }

[[macro]]
name = "remap_engine"
lef = "build/remap_engine/views/remap_engine.lef"
gds = "build/remap_engine/views/remap_engine.gds"
lib = { slow = "build/remap_engine/views/remap_engine_slow.lib", typical = "build/remap_engine/views/remap_engine_typical.lib", fast = "build/remap_engine/views/remap_engine_fast.lib" }

# MACROS INSIDE THE PARTITIONS
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.sv"]

# The kit's register file model has other ports, so our own stands in.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# RESET
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the board drives reset with no relation to clk, so it enters through the two-stage reset synchronizer"

[[crossing]]
scheme = "static"
from = ["rst_n"]
modes = ["shift"]
reason = "the tester keeps reset released while the chains shift, and the shift constraints hold it high"

# TIED OUTPUTS
[[allow]]
what = "constant_output"
names = [
  "notify_data[44]", "notify_data[45]", "notify_data[46]", "notify_data[47]", "notify_data[48]",
  "notify_data[49]", "notify_data[50]", "notify_data[51]", "notify_data[52]", "notify_data[53]",
  "notify_data[54]", "notify_data[55]", "notify_data[56]", "notify_data[57]", "notify_data[58]",
  "notify_data[59]", "notify_data[63]",
]
reason = "every notification type uses bits 43:0 for its fields and 62:60 for its type (1 to 7), so bits 59:44 and 63 are zero"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the partitions' chains joined during layout, so the synthesized netlist has no chains"

# POWER
# Bumps are assumed on a 25 um pitch along the die and 50 um across it, VDD
# and VSS in alternate columns, so each rail's bumps stand 50 um apart both
# ways. Column c is centred at x = 10.5 + 25c (VDD for even c) and the rows at
# y = 12, 62 and 112 um. One M9 strap of the column's net runs under each
# column, and a bump feeds it at three points across its 16 um pad (y - 6,
# y and y + 6). The columns are those whose strap lies on the die of run
# top-25 (526.494 um wide): c = 0 to 20.
[power]
sources.VDD = [
  ["M9", 10.5, 6], ["M9", 10.5, 12], ["M9", 10.5, 18], ["M9", 10.5, 56], ["M9", 10.5, 62], ["M9", 10.5, 68],
  ["M9", 10.5, 106], ["M9", 10.5, 112], ["M9", 10.5, 118], ["M9", 60.5, 6], ["M9", 60.5, 12], ["M9", 60.5, 18],
  ["M9", 60.5, 56], ["M9", 60.5, 62], ["M9", 60.5, 68], ["M9", 60.5, 106], ["M9", 60.5, 112], ["M9", 60.5, 118],
  ["M9", 110.5, 6], ["M9", 110.5, 12], ["M9", 110.5, 18], ["M9", 110.5, 56], ["M9", 110.5, 62], ["M9", 110.5, 68],
  ["M9", 110.5, 106], ["M9", 110.5, 112], ["M9", 110.5, 118], ["M9", 160.5, 6], ["M9", 160.5, 12], ["M9", 160.5, 18],
  ["M9", 160.5, 56], ["M9", 160.5, 62], ["M9", 160.5, 68], ["M9", 160.5, 106], ["M9", 160.5, 112], ["M9", 160.5, 118],
  ["M9", 210.5, 6], ["M9", 210.5, 12], ["M9", 210.5, 18], ["M9", 210.5, 56], ["M9", 210.5, 62], ["M9", 210.5, 68],
  ["M9", 210.5, 106], ["M9", 210.5, 112], ["M9", 210.5, 118], ["M9", 260.5, 6], ["M9", 260.5, 12], ["M9", 260.5, 18],
  ["M9", 260.5, 56], ["M9", 260.5, 62], ["M9", 260.5, 68], ["M9", 260.5, 106], ["M9", 260.5, 112], ["M9", 260.5, 118],
  ["M9", 310.5, 6], ["M9", 310.5, 12], ["M9", 310.5, 18], ["M9", 310.5, 56], ["M9", 310.5, 62], ["M9", 310.5, 68],
  ["M9", 310.5, 106], ["M9", 310.5, 112], ["M9", 310.5, 118], ["M9", 360.5, 6], ["M9", 360.5, 12], ["M9", 360.5, 18],
  ["M9", 360.5, 56], ["M9", 360.5, 62], ["M9", 360.5, 68], ["M9", 360.5, 106], ["M9", 360.5, 112], ["M9", 360.5, 118],
  ["M9", 410.5, 6], ["M9", 410.5, 12], ["M9", 410.5, 18], ["M9", 410.5, 56], ["M9", 410.5, 62], ["M9", 410.5, 68],
  ["M9", 410.5, 106], ["M9", 410.5, 112], ["M9", 410.5, 118], ["M9", 460.5, 6], ["M9", 460.5, 12], ["M9", 460.5, 18],
  ["M9", 460.5, 56], ["M9", 460.5, 62], ["M9", 460.5, 68], ["M9", 460.5, 106], ["M9", 460.5, 112], ["M9", 460.5, 118],
  ["M9", 510.5, 6], ["M9", 510.5, 12], ["M9", 510.5, 18], ["M9", 510.5, 56], ["M9", 510.5, 62], ["M9", 510.5, 68],
  ["M9", 510.5, 106], ["M9", 510.5, 112], ["M9", 510.5, 118],
]
sources.VSS = [
  ["M9", 35.5, 6], ["M9", 35.5, 12], ["M9", 35.5, 18], ["M9", 35.5, 56], ["M9", 35.5, 62], ["M9", 35.5, 68],
  ["M9", 35.5, 106], ["M9", 35.5, 112], ["M9", 35.5, 118], ["M9", 85.5, 6], ["M9", 85.5, 12], ["M9", 85.5, 18],
  ["M9", 85.5, 56], ["M9", 85.5, 62], ["M9", 85.5, 68], ["M9", 85.5, 106], ["M9", 85.5, 112], ["M9", 85.5, 118],
  ["M9", 135.5, 6], ["M9", 135.5, 12], ["M9", 135.5, 18], ["M9", 135.5, 56], ["M9", 135.5, 62], ["M9", 135.5, 68],
  ["M9", 135.5, 106], ["M9", 135.5, 112], ["M9", 135.5, 118], ["M9", 185.5, 6], ["M9", 185.5, 12], ["M9", 185.5, 18],
  ["M9", 185.5, 56], ["M9", 185.5, 62], ["M9", 185.5, 68], ["M9", 185.5, 106], ["M9", 185.5, 112], ["M9", 185.5, 118],
  ["M9", 235.5, 6], ["M9", 235.5, 12], ["M9", 235.5, 18], ["M9", 235.5, 56], ["M9", 235.5, 62], ["M9", 235.5, 68],
  ["M9", 235.5, 106], ["M9", 235.5, 112], ["M9", 235.5, 118], ["M9", 285.5, 6], ["M9", 285.5, 12], ["M9", 285.5, 18],
  ["M9", 285.5, 56], ["M9", 285.5, 62], ["M9", 285.5, 68], ["M9", 285.5, 106], ["M9", 285.5, 112], ["M9", 285.5, 118],
  ["M9", 335.5, 6], ["M9", 335.5, 12], ["M9", 335.5, 18], ["M9", 335.5, 56], ["M9", 335.5, 62], ["M9", 335.5, 68],
  ["M9", 335.5, 106], ["M9", 335.5, 112], ["M9", 335.5, 118], ["M9", 385.5, 6], ["M9", 385.5, 12], ["M9", 385.5, 18],
  ["M9", 385.5, 56], ["M9", 385.5, 62], ["M9", 385.5, 68], ["M9", 385.5, 106], ["M9", 385.5, 112], ["M9", 385.5, 118],
  ["M9", 435.5, 6], ["M9", 435.5, 12], ["M9", 435.5, 18], ["M9", 435.5, 56], ["M9", 435.5, 62], ["M9", 435.5, 68],
  ["M9", 435.5, 106], ["M9", 435.5, 112], ["M9", 435.5, 118], ["M9", 485.5, 6], ["M9", 485.5, 12], ["M9", 485.5, 18],
  ["M9", 485.5, 56], ["M9", 485.5, 62], ["M9", 485.5, 68], ["M9", 485.5, 106], ["M9", 485.5, 112], ["M9", 485.5, 118],
]
