include = "signoff/frr_top.limits.toml"
design = "designs/frr_top.json"

[files]
synth = "build/frr_top/1_synth.v"
odb = "build/frr_top/10_patch.odb"
gds = "build/frr_top/10_patch.gds"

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
# Bumps stand on a 25 um pitch along the die and 50 um across it, VDD and VSS
# in alternate columns, with the array centred on the die: 23 columns from
# x = 16.06 um (VDD for even columns) and rows at y = 22.765, 72.765 and
# 122.765 um, so no point of the die lies farther than 25 um from a row. Four
# M9 straps of the column's net stand under each 16 um pad, and the bump
# feeds each of them at its centre and 6 um either side.
# flow/scripts/power_sources.py writes this table from the top's grid
# (3_pdn_bumps.txt of the grid run top-30).
[power]
sources.VDD = [
  ["M9", 9.06, 16.765], ["M9", 13.727, 16.765], ["M9", 18.393, 16.765], ["M9", 23.06, 16.765], ["M9", 59.06, 16.765], ["M9", 63.727, 16.765],
  ["M9", 68.393, 16.765], ["M9", 73.06, 16.765], ["M9", 109.06, 16.765], ["M9", 113.727, 16.765], ["M9", 118.393, 16.765], ["M9", 123.06, 16.765],
  ["M9", 159.06, 16.765], ["M9", 163.727, 16.765], ["M9", 168.393, 16.765], ["M9", 173.06, 16.765], ["M9", 209.06, 16.765], ["M9", 213.727, 16.765],
  ["M9", 218.393, 16.765], ["M9", 223.06, 16.765], ["M9", 259.06, 16.765], ["M9", 263.727, 16.765], ["M9", 268.393, 16.765], ["M9", 273.06, 16.765],
  ["M9", 309.06, 16.765], ["M9", 313.727, 16.765], ["M9", 318.393, 16.765], ["M9", 323.06, 16.765], ["M9", 359.06, 16.765], ["M9", 363.727, 16.765],
  ["M9", 368.393, 16.765], ["M9", 373.06, 16.765], ["M9", 409.06, 16.765], ["M9", 413.727, 16.765], ["M9", 418.393, 16.765], ["M9", 423.06, 16.765],
  ["M9", 459.06, 16.765], ["M9", 463.727, 16.765], ["M9", 468.393, 16.765], ["M9", 473.06, 16.765], ["M9", 509.06, 16.765], ["M9", 513.727, 16.765],
  ["M9", 518.393, 16.765], ["M9", 523.06, 16.765], ["M9", 559.06, 16.765], ["M9", 563.727, 16.765], ["M9", 568.393, 16.765], ["M9", 573.06, 16.765],
  ["M9", 9.06, 22.765], ["M9", 13.727, 22.765], ["M9", 18.393, 22.765], ["M9", 23.06, 22.765], ["M9", 59.06, 22.765], ["M9", 63.727, 22.765],
  ["M9", 68.393, 22.765], ["M9", 73.06, 22.765], ["M9", 109.06, 22.765], ["M9", 113.727, 22.765], ["M9", 118.393, 22.765], ["M9", 123.06, 22.765],
  ["M9", 159.06, 22.765], ["M9", 163.727, 22.765], ["M9", 168.393, 22.765], ["M9", 173.06, 22.765], ["M9", 209.06, 22.765], ["M9", 213.727, 22.765],
  ["M9", 218.393, 22.765], ["M9", 223.06, 22.765], ["M9", 259.06, 22.765], ["M9", 263.727, 22.765], ["M9", 268.393, 22.765], ["M9", 273.06, 22.765],
  ["M9", 309.06, 22.765], ["M9", 313.727, 22.765], ["M9", 318.393, 22.765], ["M9", 323.06, 22.765], ["M9", 359.06, 22.765], ["M9", 363.727, 22.765],
  ["M9", 368.393, 22.765], ["M9", 373.06, 22.765], ["M9", 409.06, 22.765], ["M9", 413.727, 22.765], ["M9", 418.393, 22.765], ["M9", 423.06, 22.765],
  ["M9", 459.06, 22.765], ["M9", 463.727, 22.765], ["M9", 468.393, 22.765], ["M9", 473.06, 22.765], ["M9", 509.06, 22.765], ["M9", 513.727, 22.765],
  ["M9", 518.393, 22.765], ["M9", 523.06, 22.765], ["M9", 559.06, 22.765], ["M9", 563.727, 22.765], ["M9", 568.393, 22.765], ["M9", 573.06, 22.765],
  ["M9", 9.06, 28.765], ["M9", 13.727, 28.765], ["M9", 18.393, 28.765], ["M9", 23.06, 28.765], ["M9", 59.06, 28.765], ["M9", 63.727, 28.765],
  ["M9", 68.393, 28.765], ["M9", 73.06, 28.765], ["M9", 109.06, 28.765], ["M9", 113.727, 28.765], ["M9", 118.393, 28.765], ["M9", 123.06, 28.765],
  ["M9", 159.06, 28.765], ["M9", 163.727, 28.765], ["M9", 168.393, 28.765], ["M9", 173.06, 28.765], ["M9", 209.06, 28.765], ["M9", 213.727, 28.765],
  ["M9", 218.393, 28.765], ["M9", 223.06, 28.765], ["M9", 259.06, 28.765], ["M9", 263.727, 28.765], ["M9", 268.393, 28.765], ["M9", 273.06, 28.765],
  ["M9", 309.06, 28.765], ["M9", 313.727, 28.765], ["M9", 318.393, 28.765], ["M9", 323.06, 28.765], ["M9", 359.06, 28.765], ["M9", 363.727, 28.765],
  ["M9", 368.393, 28.765], ["M9", 373.06, 28.765], ["M9", 409.06, 28.765], ["M9", 413.727, 28.765], ["M9", 418.393, 28.765], ["M9", 423.06, 28.765],
  ["M9", 459.06, 28.765], ["M9", 463.727, 28.765], ["M9", 468.393, 28.765], ["M9", 473.06, 28.765], ["M9", 509.06, 28.765], ["M9", 513.727, 28.765],
  ["M9", 518.393, 28.765], ["M9", 523.06, 28.765], ["M9", 559.06, 28.765], ["M9", 563.727, 28.765], ["M9", 568.393, 28.765], ["M9", 573.06, 28.765],
  ["M9", 9.06, 66.765], ["M9", 13.727, 66.765], ["M9", 18.393, 66.765], ["M9", 23.06, 66.765], ["M9", 59.06, 66.765], ["M9", 63.727, 66.765],
  ["M9", 68.393, 66.765], ["M9", 73.06, 66.765], ["M9", 109.06, 66.765], ["M9", 113.727, 66.765], ["M9", 118.393, 66.765], ["M9", 123.06, 66.765],
  ["M9", 159.06, 66.765], ["M9", 163.727, 66.765], ["M9", 168.393, 66.765], ["M9", 173.06, 66.765], ["M9", 209.06, 66.765], ["M9", 213.727, 66.765],
  ["M9", 218.393, 66.765], ["M9", 223.06, 66.765], ["M9", 259.06, 66.765], ["M9", 263.727, 66.765], ["M9", 268.393, 66.765], ["M9", 273.06, 66.765],
  ["M9", 309.06, 66.765], ["M9", 313.727, 66.765], ["M9", 318.393, 66.765], ["M9", 323.06, 66.765], ["M9", 359.06, 66.765], ["M9", 363.727, 66.765],
  ["M9", 368.393, 66.765], ["M9", 373.06, 66.765], ["M9", 409.06, 66.765], ["M9", 413.727, 66.765], ["M9", 418.393, 66.765], ["M9", 423.06, 66.765],
  ["M9", 459.06, 66.765], ["M9", 463.727, 66.765], ["M9", 468.393, 66.765], ["M9", 473.06, 66.765], ["M9", 509.06, 66.765], ["M9", 513.727, 66.765],
  ["M9", 518.393, 66.765], ["M9", 523.06, 66.765], ["M9", 559.06, 66.765], ["M9", 563.727, 66.765], ["M9", 568.393, 66.765], ["M9", 573.06, 66.765],
  ["M9", 9.06, 72.765], ["M9", 13.727, 72.765], ["M9", 18.393, 72.765], ["M9", 23.06, 72.765], ["M9", 59.06, 72.765], ["M9", 63.727, 72.765],
  ["M9", 68.393, 72.765], ["M9", 73.06, 72.765], ["M9", 109.06, 72.765], ["M9", 113.727, 72.765], ["M9", 118.393, 72.765], ["M9", 123.06, 72.765],
  ["M9", 159.06, 72.765], ["M9", 163.727, 72.765], ["M9", 168.393, 72.765], ["M9", 173.06, 72.765], ["M9", 209.06, 72.765], ["M9", 213.727, 72.765],
  ["M9", 218.393, 72.765], ["M9", 223.06, 72.765], ["M9", 259.06, 72.765], ["M9", 263.727, 72.765], ["M9", 268.393, 72.765], ["M9", 273.06, 72.765],
  ["M9", 309.06, 72.765], ["M9", 313.727, 72.765], ["M9", 318.393, 72.765], ["M9", 323.06, 72.765], ["M9", 359.06, 72.765], ["M9", 363.727, 72.765],
  ["M9", 368.393, 72.765], ["M9", 373.06, 72.765], ["M9", 409.06, 72.765], ["M9", 413.727, 72.765], ["M9", 418.393, 72.765], ["M9", 423.06, 72.765],
  ["M9", 459.06, 72.765], ["M9", 463.727, 72.765], ["M9", 468.393, 72.765], ["M9", 473.06, 72.765], ["M9", 509.06, 72.765], ["M9", 513.727, 72.765],
  ["M9", 518.393, 72.765], ["M9", 523.06, 72.765], ["M9", 559.06, 72.765], ["M9", 563.727, 72.765], ["M9", 568.393, 72.765], ["M9", 573.06, 72.765],
  ["M9", 9.06, 78.765], ["M9", 13.727, 78.765], ["M9", 18.393, 78.765], ["M9", 23.06, 78.765], ["M9", 59.06, 78.765], ["M9", 63.727, 78.765],
  ["M9", 68.393, 78.765], ["M9", 73.06, 78.765], ["M9", 109.06, 78.765], ["M9", 113.727, 78.765], ["M9", 118.393, 78.765], ["M9", 123.06, 78.765],
  ["M9", 159.06, 78.765], ["M9", 163.727, 78.765], ["M9", 168.393, 78.765], ["M9", 173.06, 78.765], ["M9", 209.06, 78.765], ["M9", 213.727, 78.765],
  ["M9", 218.393, 78.765], ["M9", 223.06, 78.765], ["M9", 259.06, 78.765], ["M9", 263.727, 78.765], ["M9", 268.393, 78.765], ["M9", 273.06, 78.765],
  ["M9", 309.06, 78.765], ["M9", 313.727, 78.765], ["M9", 318.393, 78.765], ["M9", 323.06, 78.765], ["M9", 359.06, 78.765], ["M9", 363.727, 78.765],
  ["M9", 368.393, 78.765], ["M9", 373.06, 78.765], ["M9", 409.06, 78.765], ["M9", 413.727, 78.765], ["M9", 418.393, 78.765], ["M9", 423.06, 78.765],
  ["M9", 459.06, 78.765], ["M9", 463.727, 78.765], ["M9", 468.393, 78.765], ["M9", 473.06, 78.765], ["M9", 509.06, 78.765], ["M9", 513.727, 78.765],
  ["M9", 518.393, 78.765], ["M9", 523.06, 78.765], ["M9", 559.06, 78.765], ["M9", 563.727, 78.765], ["M9", 568.393, 78.765], ["M9", 573.06, 78.765],
  ["M9", 9.06, 116.765], ["M9", 13.727, 116.765], ["M9", 18.393, 116.765], ["M9", 23.06, 116.765], ["M9", 59.06, 116.765], ["M9", 63.727, 116.765],
  ["M9", 68.393, 116.765], ["M9", 73.06, 116.765], ["M9", 109.06, 116.765], ["M9", 113.727, 116.765], ["M9", 118.393, 116.765], ["M9", 123.06, 116.765],
  ["M9", 159.06, 116.765], ["M9", 163.727, 116.765], ["M9", 168.393, 116.765], ["M9", 173.06, 116.765], ["M9", 209.06, 116.765], ["M9", 213.727, 116.765],
  ["M9", 218.393, 116.765], ["M9", 223.06, 116.765], ["M9", 259.06, 116.765], ["M9", 263.727, 116.765], ["M9", 268.393, 116.765], ["M9", 273.06, 116.765],
  ["M9", 309.06, 116.765], ["M9", 313.727, 116.765], ["M9", 318.393, 116.765], ["M9", 323.06, 116.765], ["M9", 359.06, 116.765], ["M9", 363.727, 116.765],
  ["M9", 368.393, 116.765], ["M9", 373.06, 116.765], ["M9", 409.06, 116.765], ["M9", 413.727, 116.765], ["M9", 418.393, 116.765], ["M9", 423.06, 116.765],
  ["M9", 459.06, 116.765], ["M9", 463.727, 116.765], ["M9", 468.393, 116.765], ["M9", 473.06, 116.765], ["M9", 509.06, 116.765], ["M9", 513.727, 116.765],
  ["M9", 518.393, 116.765], ["M9", 523.06, 116.765], ["M9", 559.06, 116.765], ["M9", 563.727, 116.765], ["M9", 568.393, 116.765], ["M9", 573.06, 116.765],
  ["M9", 9.06, 122.765], ["M9", 13.727, 122.765], ["M9", 18.393, 122.765], ["M9", 23.06, 122.765], ["M9", 59.06, 122.765], ["M9", 63.727, 122.765],
  ["M9", 68.393, 122.765], ["M9", 73.06, 122.765], ["M9", 109.06, 122.765], ["M9", 113.727, 122.765], ["M9", 118.393, 122.765], ["M9", 123.06, 122.765],
  ["M9", 159.06, 122.765], ["M9", 163.727, 122.765], ["M9", 168.393, 122.765], ["M9", 173.06, 122.765], ["M9", 209.06, 122.765], ["M9", 213.727, 122.765],
  ["M9", 218.393, 122.765], ["M9", 223.06, 122.765], ["M9", 259.06, 122.765], ["M9", 263.727, 122.765], ["M9", 268.393, 122.765], ["M9", 273.06, 122.765],
  ["M9", 309.06, 122.765], ["M9", 313.727, 122.765], ["M9", 318.393, 122.765], ["M9", 323.06, 122.765], ["M9", 359.06, 122.765], ["M9", 363.727, 122.765],
  ["M9", 368.393, 122.765], ["M9", 373.06, 122.765], ["M9", 409.06, 122.765], ["M9", 413.727, 122.765], ["M9", 418.393, 122.765], ["M9", 423.06, 122.765],
  ["M9", 459.06, 122.765], ["M9", 463.727, 122.765], ["M9", 468.393, 122.765], ["M9", 473.06, 122.765], ["M9", 509.06, 122.765], ["M9", 513.727, 122.765],
  ["M9", 518.393, 122.765], ["M9", 523.06, 122.765], ["M9", 559.06, 122.765], ["M9", 563.727, 122.765], ["M9", 568.393, 122.765], ["M9", 573.06, 122.765],
  ["M9", 9.06, 128.765], ["M9", 13.727, 128.765], ["M9", 18.393, 128.765], ["M9", 23.06, 128.765], ["M9", 59.06, 128.765], ["M9", 63.727, 128.765],
  ["M9", 68.393, 128.765], ["M9", 73.06, 128.765], ["M9", 109.06, 128.765], ["M9", 113.727, 128.765], ["M9", 118.393, 128.765], ["M9", 123.06, 128.765],
  ["M9", 159.06, 128.765], ["M9", 163.727, 128.765], ["M9", 168.393, 128.765], ["M9", 173.06, 128.765], ["M9", 209.06, 128.765], ["M9", 213.727, 128.765],
  ["M9", 218.393, 128.765], ["M9", 223.06, 128.765], ["M9", 259.06, 128.765], ["M9", 263.727, 128.765], ["M9", 268.393, 128.765], ["M9", 273.06, 128.765],
  ["M9", 309.06, 128.765], ["M9", 313.727, 128.765], ["M9", 318.393, 128.765], ["M9", 323.06, 128.765], ["M9", 359.06, 128.765], ["M9", 363.727, 128.765],
  ["M9", 368.393, 128.765], ["M9", 373.06, 128.765], ["M9", 409.06, 128.765], ["M9", 413.727, 128.765], ["M9", 418.393, 128.765], ["M9", 423.06, 128.765],
  ["M9", 459.06, 128.765], ["M9", 463.727, 128.765], ["M9", 468.393, 128.765], ["M9", 473.06, 128.765], ["M9", 509.06, 128.765], ["M9", 513.727, 128.765],
  ["M9", 518.393, 128.765], ["M9", 523.06, 128.765], ["M9", 559.06, 128.765], ["M9", 563.727, 128.765], ["M9", 568.393, 128.765], ["M9", 573.06, 128.765],
]
sources.VSS = [
  ["M9", 34.06, 16.765], ["M9", 38.727, 16.765], ["M9", 43.393, 16.765], ["M9", 48.06, 16.765], ["M9", 84.06, 16.765], ["M9", 88.727, 16.765],
  ["M9", 93.393, 16.765], ["M9", 98.06, 16.765], ["M9", 134.06, 16.765], ["M9", 138.727, 16.765], ["M9", 143.393, 16.765], ["M9", 148.06, 16.765],
  ["M9", 184.06, 16.765], ["M9", 188.727, 16.765], ["M9", 193.393, 16.765], ["M9", 198.06, 16.765], ["M9", 234.06, 16.765], ["M9", 238.727, 16.765],
  ["M9", 243.393, 16.765], ["M9", 248.06, 16.765], ["M9", 284.06, 16.765], ["M9", 288.727, 16.765], ["M9", 293.393, 16.765], ["M9", 298.06, 16.765],
  ["M9", 334.06, 16.765], ["M9", 338.727, 16.765], ["M9", 343.393, 16.765], ["M9", 348.06, 16.765], ["M9", 384.06, 16.765], ["M9", 388.727, 16.765],
  ["M9", 393.393, 16.765], ["M9", 398.06, 16.765], ["M9", 434.06, 16.765], ["M9", 438.727, 16.765], ["M9", 443.393, 16.765], ["M9", 448.06, 16.765],
  ["M9", 484.06, 16.765], ["M9", 488.727, 16.765], ["M9", 493.393, 16.765], ["M9", 498.06, 16.765], ["M9", 534.06, 16.765], ["M9", 538.727, 16.765],
  ["M9", 543.393, 16.765], ["M9", 548.06, 16.765], ["M9", 34.06, 22.765], ["M9", 38.727, 22.765], ["M9", 43.393, 22.765], ["M9", 48.06, 22.765],
  ["M9", 84.06, 22.765], ["M9", 88.727, 22.765], ["M9", 93.393, 22.765], ["M9", 98.06, 22.765], ["M9", 134.06, 22.765], ["M9", 138.727, 22.765],
  ["M9", 143.393, 22.765], ["M9", 148.06, 22.765], ["M9", 184.06, 22.765], ["M9", 188.727, 22.765], ["M9", 193.393, 22.765], ["M9", 198.06, 22.765],
  ["M9", 234.06, 22.765], ["M9", 238.727, 22.765], ["M9", 243.393, 22.765], ["M9", 248.06, 22.765], ["M9", 284.06, 22.765], ["M9", 288.727, 22.765],
  ["M9", 293.393, 22.765], ["M9", 298.06, 22.765], ["M9", 334.06, 22.765], ["M9", 338.727, 22.765], ["M9", 343.393, 22.765], ["M9", 348.06, 22.765],
  ["M9", 384.06, 22.765], ["M9", 388.727, 22.765], ["M9", 393.393, 22.765], ["M9", 398.06, 22.765], ["M9", 434.06, 22.765], ["M9", 438.727, 22.765],
  ["M9", 443.393, 22.765], ["M9", 448.06, 22.765], ["M9", 484.06, 22.765], ["M9", 488.727, 22.765], ["M9", 493.393, 22.765], ["M9", 498.06, 22.765],
  ["M9", 534.06, 22.765], ["M9", 538.727, 22.765], ["M9", 543.393, 22.765], ["M9", 548.06, 22.765], ["M9", 34.06, 28.765], ["M9", 38.727, 28.765],
  ["M9", 43.393, 28.765], ["M9", 48.06, 28.765], ["M9", 84.06, 28.765], ["M9", 88.727, 28.765], ["M9", 93.393, 28.765], ["M9", 98.06, 28.765],
  ["M9", 134.06, 28.765], ["M9", 138.727, 28.765], ["M9", 143.393, 28.765], ["M9", 148.06, 28.765], ["M9", 184.06, 28.765], ["M9", 188.727, 28.765],
  ["M9", 193.393, 28.765], ["M9", 198.06, 28.765], ["M9", 234.06, 28.765], ["M9", 238.727, 28.765], ["M9", 243.393, 28.765], ["M9", 248.06, 28.765],
  ["M9", 284.06, 28.765], ["M9", 288.727, 28.765], ["M9", 293.393, 28.765], ["M9", 298.06, 28.765], ["M9", 334.06, 28.765], ["M9", 338.727, 28.765],
  ["M9", 343.393, 28.765], ["M9", 348.06, 28.765], ["M9", 384.06, 28.765], ["M9", 388.727, 28.765], ["M9", 393.393, 28.765], ["M9", 398.06, 28.765],
  ["M9", 434.06, 28.765], ["M9", 438.727, 28.765], ["M9", 443.393, 28.765], ["M9", 448.06, 28.765], ["M9", 484.06, 28.765], ["M9", 488.727, 28.765],
  ["M9", 493.393, 28.765], ["M9", 498.06, 28.765], ["M9", 534.06, 28.765], ["M9", 538.727, 28.765], ["M9", 543.393, 28.765], ["M9", 548.06, 28.765],
  ["M9", 34.06, 66.765], ["M9", 38.727, 66.765], ["M9", 43.393, 66.765], ["M9", 48.06, 66.765], ["M9", 84.06, 66.765], ["M9", 88.727, 66.765],
  ["M9", 93.393, 66.765], ["M9", 98.06, 66.765], ["M9", 134.06, 66.765], ["M9", 138.727, 66.765], ["M9", 143.393, 66.765], ["M9", 148.06, 66.765],
  ["M9", 184.06, 66.765], ["M9", 188.727, 66.765], ["M9", 193.393, 66.765], ["M9", 198.06, 66.765], ["M9", 234.06, 66.765], ["M9", 238.727, 66.765],
  ["M9", 243.393, 66.765], ["M9", 248.06, 66.765], ["M9", 284.06, 66.765], ["M9", 288.727, 66.765], ["M9", 293.393, 66.765], ["M9", 298.06, 66.765],
  ["M9", 334.06, 66.765], ["M9", 338.727, 66.765], ["M9", 343.393, 66.765], ["M9", 348.06, 66.765], ["M9", 384.06, 66.765], ["M9", 388.727, 66.765],
  ["M9", 393.393, 66.765], ["M9", 398.06, 66.765], ["M9", 434.06, 66.765], ["M9", 438.727, 66.765], ["M9", 443.393, 66.765], ["M9", 448.06, 66.765],
  ["M9", 484.06, 66.765], ["M9", 488.727, 66.765], ["M9", 493.393, 66.765], ["M9", 498.06, 66.765], ["M9", 534.06, 66.765], ["M9", 538.727, 66.765],
  ["M9", 543.393, 66.765], ["M9", 548.06, 66.765], ["M9", 34.06, 72.765], ["M9", 38.727, 72.765], ["M9", 43.393, 72.765], ["M9", 48.06, 72.765],
  ["M9", 84.06, 72.765], ["M9", 88.727, 72.765], ["M9", 93.393, 72.765], ["M9", 98.06, 72.765], ["M9", 134.06, 72.765], ["M9", 138.727, 72.765],
  ["M9", 143.393, 72.765], ["M9", 148.06, 72.765], ["M9", 184.06, 72.765], ["M9", 188.727, 72.765], ["M9", 193.393, 72.765], ["M9", 198.06, 72.765],
  ["M9", 234.06, 72.765], ["M9", 238.727, 72.765], ["M9", 243.393, 72.765], ["M9", 248.06, 72.765], ["M9", 284.06, 72.765], ["M9", 288.727, 72.765],
  ["M9", 293.393, 72.765], ["M9", 298.06, 72.765], ["M9", 334.06, 72.765], ["M9", 338.727, 72.765], ["M9", 343.393, 72.765], ["M9", 348.06, 72.765],
  ["M9", 384.06, 72.765], ["M9", 388.727, 72.765], ["M9", 393.393, 72.765], ["M9", 398.06, 72.765], ["M9", 434.06, 72.765], ["M9", 438.727, 72.765],
  ["M9", 443.393, 72.765], ["M9", 448.06, 72.765], ["M9", 484.06, 72.765], ["M9", 488.727, 72.765], ["M9", 493.393, 72.765], ["M9", 498.06, 72.765],
  ["M9", 534.06, 72.765], ["M9", 538.727, 72.765], ["M9", 543.393, 72.765], ["M9", 548.06, 72.765], ["M9", 34.06, 78.765], ["M9", 38.727, 78.765],
  ["M9", 43.393, 78.765], ["M9", 48.06, 78.765], ["M9", 84.06, 78.765], ["M9", 88.727, 78.765], ["M9", 93.393, 78.765], ["M9", 98.06, 78.765],
  ["M9", 134.06, 78.765], ["M9", 138.727, 78.765], ["M9", 143.393, 78.765], ["M9", 148.06, 78.765], ["M9", 184.06, 78.765], ["M9", 188.727, 78.765],
  ["M9", 193.393, 78.765], ["M9", 198.06, 78.765], ["M9", 234.06, 78.765], ["M9", 238.727, 78.765], ["M9", 243.393, 78.765], ["M9", 248.06, 78.765],
  ["M9", 284.06, 78.765], ["M9", 288.727, 78.765], ["M9", 293.393, 78.765], ["M9", 298.06, 78.765], ["M9", 334.06, 78.765], ["M9", 338.727, 78.765],
  ["M9", 343.393, 78.765], ["M9", 348.06, 78.765], ["M9", 384.06, 78.765], ["M9", 388.727, 78.765], ["M9", 393.393, 78.765], ["M9", 398.06, 78.765],
  ["M9", 434.06, 78.765], ["M9", 438.727, 78.765], ["M9", 443.393, 78.765], ["M9", 448.06, 78.765], ["M9", 484.06, 78.765], ["M9", 488.727, 78.765],
  ["M9", 493.393, 78.765], ["M9", 498.06, 78.765], ["M9", 534.06, 78.765], ["M9", 538.727, 78.765], ["M9", 543.393, 78.765], ["M9", 548.06, 78.765],
  ["M9", 34.06, 116.765], ["M9", 38.727, 116.765], ["M9", 43.393, 116.765], ["M9", 48.06, 116.765], ["M9", 84.06, 116.765], ["M9", 88.727, 116.765],
  ["M9", 93.393, 116.765], ["M9", 98.06, 116.765], ["M9", 134.06, 116.765], ["M9", 138.727, 116.765], ["M9", 143.393, 116.765], ["M9", 148.06, 116.765],
  ["M9", 184.06, 116.765], ["M9", 188.727, 116.765], ["M9", 193.393, 116.765], ["M9", 198.06, 116.765], ["M9", 234.06, 116.765], ["M9", 238.727, 116.765],
  ["M9", 243.393, 116.765], ["M9", 248.06, 116.765], ["M9", 284.06, 116.765], ["M9", 288.727, 116.765], ["M9", 293.393, 116.765], ["M9", 298.06, 116.765],
  ["M9", 334.06, 116.765], ["M9", 338.727, 116.765], ["M9", 343.393, 116.765], ["M9", 348.06, 116.765], ["M9", 384.06, 116.765], ["M9", 388.727, 116.765],
  ["M9", 393.393, 116.765], ["M9", 398.06, 116.765], ["M9", 434.06, 116.765], ["M9", 438.727, 116.765], ["M9", 443.393, 116.765], ["M9", 448.06, 116.765],
  ["M9", 484.06, 116.765], ["M9", 488.727, 116.765], ["M9", 493.393, 116.765], ["M9", 498.06, 116.765], ["M9", 534.06, 116.765], ["M9", 538.727, 116.765],
  ["M9", 543.393, 116.765], ["M9", 548.06, 116.765], ["M9", 34.06, 122.765], ["M9", 38.727, 122.765], ["M9", 43.393, 122.765], ["M9", 48.06, 122.765],
  ["M9", 84.06, 122.765], ["M9", 88.727, 122.765], ["M9", 93.393, 122.765], ["M9", 98.06, 122.765], ["M9", 134.06, 122.765], ["M9", 138.727, 122.765],
  ["M9", 143.393, 122.765], ["M9", 148.06, 122.765], ["M9", 184.06, 122.765], ["M9", 188.727, 122.765], ["M9", 193.393, 122.765], ["M9", 198.06, 122.765],
  ["M9", 234.06, 122.765], ["M9", 238.727, 122.765], ["M9", 243.393, 122.765], ["M9", 248.06, 122.765], ["M9", 284.06, 122.765], ["M9", 288.727, 122.765],
  ["M9", 293.393, 122.765], ["M9", 298.06, 122.765], ["M9", 334.06, 122.765], ["M9", 338.727, 122.765], ["M9", 343.393, 122.765], ["M9", 348.06, 122.765],
  ["M9", 384.06, 122.765], ["M9", 388.727, 122.765], ["M9", 393.393, 122.765], ["M9", 398.06, 122.765], ["M9", 434.06, 122.765], ["M9", 438.727, 122.765],
  ["M9", 443.393, 122.765], ["M9", 448.06, 122.765], ["M9", 484.06, 122.765], ["M9", 488.727, 122.765], ["M9", 493.393, 122.765], ["M9", 498.06, 122.765],
  ["M9", 534.06, 122.765], ["M9", 538.727, 122.765], ["M9", 543.393, 122.765], ["M9", 548.06, 122.765], ["M9", 34.06, 128.765], ["M9", 38.727, 128.765],
  ["M9", 43.393, 128.765], ["M9", 48.06, 128.765], ["M9", 84.06, 128.765], ["M9", 88.727, 128.765], ["M9", 93.393, 128.765], ["M9", 98.06, 128.765],
  ["M9", 134.06, 128.765], ["M9", 138.727, 128.765], ["M9", 143.393, 128.765], ["M9", 148.06, 128.765], ["M9", 184.06, 128.765], ["M9", 188.727, 128.765],
  ["M9", 193.393, 128.765], ["M9", 198.06, 128.765], ["M9", 234.06, 128.765], ["M9", 238.727, 128.765], ["M9", 243.393, 128.765], ["M9", 248.06, 128.765],
  ["M9", 284.06, 128.765], ["M9", 288.727, 128.765], ["M9", 293.393, 128.765], ["M9", 298.06, 128.765], ["M9", 334.06, 128.765], ["M9", 338.727, 128.765],
  ["M9", 343.393, 128.765], ["M9", 348.06, 128.765], ["M9", 384.06, 128.765], ["M9", 388.727, 128.765], ["M9", 393.393, 128.765], ["M9", 398.06, 128.765],
  ["M9", 434.06, 128.765], ["M9", 438.727, 128.765], ["M9", 443.393, 128.765], ["M9", 448.06, 128.765], ["M9", 484.06, 128.765], ["M9", 488.727, 128.765],
  ["M9", 493.393, 128.765], ["M9", 498.06, 128.765], ["M9", 534.06, 128.765], ["M9", 538.727, 128.765], ["M9", 543.393, 128.765], ["M9", 548.06, 128.765],
]
