include = "signoff/plane_monitor.limits.toml"
design = "designs/plane_monitor.json"

[files]
synth = "build/plane_monitor/1_synth.v"
odb = "build/plane_monitor/9_final.odb"
gds = "build/plane_monitor/9_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/plane_monitor.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plane_monitor.shift.sdc"]

# PORT BUDGETS
# The event pins face the top's skid buffer and keep the top's plane budget
# plus a wire allowance. Every other pin meets top logic, which takes 70% of
# the cycle.
[[timing.port]]
name = ["event_*"]
modes = ["func", "shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# MACROS
# The kit's register file model has other ports, so our own stands in.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# The bench runs the whole unit, so the remap engine's banks need a model here.
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# TIED AND UNREAD PORTS
[[allow]]
what = "constant_output"
names = [
  "report_data[9]", "report_data[10]", "report_data[11]", "report_data[12]", "report_data[13]",
  "report_data[14]", "report_data[15]", "report_data[16]", "report_data[17]", "report_data[18]",
  "report_data[19]", "report_data[20]", "report_data[21]", "report_data[22]", "report_data[23]",
  "report_data[24]", "report_data[25]", "report_data[26]", "report_data[27]", "report_data[28]",
  "report_data[29]", "report_data[30]", "report_data[31]",
]
reason = "a report carries only the path in bits 7:0 and the cause in bit 8, and the other bits are zero"

[[allow]]
what = "unread_input"
names = [
  "event_data[16]", "event_data[17]", "event_data[18]", "event_data[19]", "event_data[20]",
  "event_data[21]", "event_data[22]", "event_data[23]", "event_data[24]", "event_data[25]",
  "event_data[26]", "event_data[27]", "event_data[28]", "event_data[29]", "event_data[30]",
  "event_data[31]", "event_data[32]", "event_data[33]", "event_data[34]", "event_data[35]",
  "event_data[36]", "event_data[37]", "event_data[38]", "event_data[39]", "event_data[40]",
  "event_data[41]", "event_data[42]", "event_data[43]", "event_data[44]", "event_data[45]",
  "event_data[46]", "event_data[47]", "event_data[56]", "event_data[57]", "event_data[58]",
  "event_data[59]", "event_data[60]", "event_data[61]",
]
reason = "the event word's bits 61:56 and 47:16 are reserved and ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement during layout, so the synthesized netlist has no chains"

# The partition is fed only where the top's M8 straps drop their via stacks
# onto its M5 straps. flow/scripts/power_sources.py writes this table from
# the top's grid (3_pdn_stacks.txt of run top-27, instance u_monitor_0).
[power]
sources.VDD = [
  ["M5", 2.5, 14.89], ["M5", 12.5, 14.89], ["M5", 22.5, 14.89], ["M5", 32.5, 14.89], ["M5", 42.5, 14.89], ["M5", 52.5, 14.89],
  ["M5", 62.5, 14.89], ["M5", 72.5, 14.89], ["M5", 82.5, 14.89], ["M5", 92.5, 14.89], ["M5", 102.5, 14.89], ["M5", 112.5, 14.89],
  ["M5", 122.5, 14.89], ["M5", 2.5, 34.538], ["M5", 12.5, 34.538], ["M5", 22.5, 34.538], ["M5", 32.5, 34.538], ["M5", 38.94, 34.538],
  ["M5", 42.5, 34.538], ["M5", 52.5, 34.538], ["M5", 62.5, 34.538], ["M5", 72.5, 34.538], ["M5", 82.5, 34.538], ["M5", 86.508, 34.538],
  ["M5", 92.5, 34.538], ["M5", 102.5, 34.538], ["M5", 112.5, 34.538], ["M5", 122.5, 34.538], ["M5", 2.5, 54.186], ["M5", 12.5, 54.186],
  ["M5", 22.5, 54.186], ["M5", 32.5, 54.186], ["M5", 42.5, 54.186], ["M5", 52.5, 54.186], ["M5", 62.5, 54.186], ["M5", 72.5, 54.186],
  ["M5", 82.5, 54.186], ["M5", 92.5, 54.186], ["M5", 102.5, 54.186], ["M5", 112.5, 54.186], ["M5", 122.5, 54.186],
]
sources.VSS = [
  ["M5", 7.5, 17.89], ["M5", 17.5, 17.89], ["M5", 27.5, 17.89], ["M5", 37.5, 17.89], ["M5", 47.5, 17.89], ["M5", 57.5, 17.89],
  ["M5", 67.5, 17.89], ["M5", 77.5, 17.89], ["M5", 87.5, 17.89], ["M5", 97.5, 17.89], ["M5", 107.5, 17.89], ["M5", 117.5, 17.89],
  ["M5", 7.5, 37.538], ["M5", 17.5, 37.538], ["M5", 27.5, 37.538], ["M5", 37.5, 37.538], ["M5", 47.5, 37.538], ["M5", 57.5, 37.538],
  ["M5", 67.5, 37.538], ["M5", 77.5, 37.538], ["M5", 87.5, 37.538], ["M5", 97.5, 37.538], ["M5", 107.5, 37.538], ["M5", 117.5, 37.538],
  ["M5", 7.5, 57.186], ["M5", 17.5, 57.186], ["M5", 27.5, 57.186], ["M5", 37.5, 57.186], ["M5", 47.5, 57.186], ["M5", 57.5, 57.186],
  ["M5", 67.5, 57.186], ["M5", 77.5, 57.186], ["M5", 87.5, 57.186], ["M5", 97.5, 57.186], ["M5", 107.5, 57.186], ["M5", 117.5, 57.186],
]
