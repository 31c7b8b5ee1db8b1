include = "signoff/remap_engine.limits.toml"
design = "designs/remap_engine.json"

[files]
synth = "build/remap_engine/1_synth.v"
odb = "build/remap_engine/9_final.odb"
gds = "build/remap_engine/9_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/remap_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/remap_engine.shift.sdc"]

# PORT BUDGETS
# The north pins meet the top's transport pins directly and keep the top's
# budget plus a wire allowance. Every other pin meets top logic, which takes
# 70% of the cycle.
[[timing.port]]
name = ["lookup_*", "insert_*", "response_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.sv"]

# The bench runs the whole unit, so the monitors' register files need a model
# here. The kit's own model has other ports.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# TIED AND UNREAD PORTS
[[allow]]
what = "constant_output"
names = [
  "response_data[6]", "response_data[7]", "response_data[8]", "response_data[9]",
  "response_data[10]", "response_data[11]", "response_data[12]", "response_data[13]",
  "response_data[14]", "response_data[15]", "response_data[44]", "response_data[45]",
  "response_data[46]", "response_data[47]", "response_data[48]", "response_data[49]",
  "response_data[50]", "response_data[51]", "response_data[52]", "response_data[53]",
  "response_data[54]", "response_data[55]", "response_data[56]", "response_data[57]",
  "response_data[58]", "response_data[59]", "response_data[60]", "response_data[61]",
  "response_data[62]", "response_data[63]", "status_data[9]", "status_data[10]", "status_data[11]",
  "status_data[12]", "status_data[13]", "status_data[14]", "status_data[15]", "status_data[20]",
  "status_data[21]", "status_data[22]", "status_data[23]", "status_data[24]", "status_data[25]",
  "status_data[26]", "status_data[27]", "status_data[28]", "status_data[29]", "status_data[30]",
  "status_data[31]", "config_rdata[25]", "config_rdata[26]", "config_rdata[27]",
  "config_rdata[28]", "config_rdata[29]", "config_rdata[30]", "config_rdata[31]",
]
reason = "reserved response and status fields are zero, the sweep cycle count is 9 bits in a 16-bit field, and no register of the engine reads back above bit 24"

[[allow]]
what = "unread_input"
names = [
  "lookup_data[44]", "lookup_data[45]", "lookup_data[46]", "lookup_data[47]", "config_wdata[11]",
  "config_wdata[12]", "config_wdata[13]", "config_wdata[14]", "config_wdata[15]",
  "config_wdata[16]", "config_wdata[17]", "config_wdata[18]", "config_wdata[19]",
  "config_wdata[20]", "config_wdata[21]", "config_wdata[22]", "config_wdata[23]",
  "config_wdata[24]", "config_wdata[25]", "config_wdata[26]", "config_wdata[27]",
  "config_wdata[28]", "config_wdata[29]", "config_wdata[30]", "config_wdata[31]",
]
reason = "the lookup word's bits 47:44 are reserved, and PROBE (10:0) is the engine's only writable register"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement during layout, so the synthesized netlist has no chains"

# The partition is fed only where the top's M8 straps drop their via stacks
# onto its M5 straps. flow/scripts/power_sources.py writes this table from
# the top's grid (3_pdn_stacks.txt of run top-27, instance u_remap).
[power]
sources.VDD = [
  ["M5", 2.5, 12.986], ["M5", 12.5, 12.986], ["M5", 22.5, 12.986], ["M5", 32.5, 12.986], ["M5", 42.5, 12.986], ["M5", 52.5, 12.986],
  ["M5", 62.5, 12.986], ["M5", 72.5, 12.986], ["M5", 82.5, 12.986], ["M5", 92.5, 12.986], ["M5", 102.5, 12.986], ["M5", 112.5, 12.986],
  ["M5", 122.5, 12.986], ["M5", 132.5, 12.986], ["M5", 142.5, 12.986], ["M5", 152.5, 12.986], ["M5", 162.5, 12.986], ["M5", 172.5, 12.986],
  ["M5", 182.5, 12.986], ["M5", 192.5, 12.986], ["M5", 202.5, 12.986], ["M5", 212.5, 12.986], ["M5", 222.5, 12.986], ["M5", 232.5, 12.986],
  ["M5", 242.5, 12.986], ["M5", 252.5, 12.986], ["M5", 262.5, 12.986], ["M5", 272.5, 12.986], ["M5", 282.5, 12.986], ["M5", 292.5, 12.986],
  ["M5", 302.5, 12.986], ["M5", 312.5, 12.986], ["M5", 2.5, 32.634], ["M5", 12.5, 32.634], ["M5", 22.5, 32.634], ["M5", 32.5, 32.634],
  ["M5", 42.5, 32.634], ["M5", 52.5, 32.634], ["M5", 62.5, 32.634], ["M5", 72.5, 32.634], ["M5", 82.5, 32.634], ["M5", 92.5, 32.634],
  ["M5", 102.5, 32.634], ["M5", 112.5, 32.634], ["M5", 122.5, 32.634], ["M5", 132.5, 32.634], ["M5", 142.5, 32.634], ["M5", 152.5, 32.634],
  ["M5", 162.5, 32.634], ["M5", 172.5, 32.634], ["M5", 182.5, 32.634], ["M5", 192.5, 32.634], ["M5", 202.5, 32.634], ["M5", 212.5, 32.634],
  ["M5", 222.5, 32.634], ["M5", 232.5, 32.634], ["M5", 242.5, 32.634], ["M5", 252.5, 32.634], ["M5", 262.5, 32.634], ["M5", 272.5, 32.634],
  ["M5", 282.5, 32.634], ["M5", 292.5, 32.634], ["M5", 302.5, 32.634], ["M5", 312.5, 32.634], ["M5", 2.5, 52.282], ["M5", 12.5, 52.282],
  ["M5", 22.5, 52.282], ["M5", 32.5, 52.282], ["M5", 42.5, 52.282], ["M5", 52.5, 52.282], ["M5", 62.5, 52.282], ["M5", 72.5, 52.282],
  ["M5", 82.5, 52.282], ["M5", 92.5, 52.282], ["M5", 102.5, 52.282], ["M5", 112.5, 52.282], ["M5", 122.5, 52.282], ["M5", 132.5, 52.282],
  ["M5", 142.5, 52.282], ["M5", 152.5, 52.282], ["M5", 162.5, 52.282], ["M5", 172.5, 52.282], ["M5", 182.5, 52.282], ["M5", 192.5, 52.282],
  ["M5", 202.5, 52.282], ["M5", 212.5, 52.282], ["M5", 222.5, 52.282], ["M5", 232.5, 52.282], ["M5", 242.5, 52.282], ["M5", 252.5, 52.282],
  ["M5", 262.5, 52.282], ["M5", 272.5, 52.282], ["M5", 282.5, 52.282], ["M5", 292.5, 52.282], ["M5", 302.5, 52.282], ["M5", 312.5, 52.282],
]
sources.VSS = [
  ["M5", 7.5, 15.986], ["M5", 17.5, 15.986], ["M5", 27.5, 15.986], ["M5", 37.5, 15.986], ["M5", 47.5, 15.986], ["M5", 57.5, 15.986],
  ["M5", 67.5, 15.986], ["M5", 77.5, 15.986], ["M5", 87.5, 15.986], ["M5", 97.5, 15.986], ["M5", 107.5, 15.986], ["M5", 117.5, 15.986],
  ["M5", 127.5, 15.986], ["M5", 137.5, 15.986], ["M5", 147.5, 15.986], ["M5", 157.5, 15.986], ["M5", 167.5, 15.986], ["M5", 177.5, 15.986],
  ["M5", 187.5, 15.986], ["M5", 197.5, 15.986], ["M5", 207.5, 15.986], ["M5", 217.5, 15.986], ["M5", 227.5, 15.986], ["M5", 237.5, 15.986],
  ["M5", 247.5, 15.986], ["M5", 257.5, 15.986], ["M5", 267.5, 15.986], ["M5", 277.5, 15.986], ["M5", 287.5, 15.986], ["M5", 297.5, 15.986],
  ["M5", 307.5, 15.986], ["M5", 7.5, 35.634], ["M5", 17.5, 35.634], ["M5", 27.5, 35.634], ["M5", 37.5, 35.634], ["M5", 47.5, 35.634],
  ["M5", 57.5, 35.634], ["M5", 67.5, 35.634], ["M5", 77.5, 35.634], ["M5", 87.5, 35.634], ["M5", 97.5, 35.634], ["M5", 107.5, 35.634],
  ["M5", 117.5, 35.634], ["M5", 127.5, 35.634], ["M5", 137.5, 35.634], ["M5", 147.5, 35.634], ["M5", 157.5, 35.634], ["M5", 167.5, 35.634],
  ["M5", 177.5, 35.634], ["M5", 187.5, 35.634], ["M5", 197.5, 35.634], ["M5", 207.5, 35.634], ["M5", 217.5, 35.634], ["M5", 227.5, 35.634],
  ["M5", 237.5, 35.634], ["M5", 247.5, 35.634], ["M5", 257.5, 35.634], ["M5", 267.5, 35.634], ["M5", 277.5, 35.634], ["M5", 287.5, 35.634],
  ["M5", 297.5, 35.634], ["M5", 307.5, 35.634], ["M5", 7.5, 55.282], ["M5", 17.5, 55.282], ["M5", 27.5, 55.282], ["M5", 37.5, 55.282],
  ["M5", 47.5, 55.282], ["M5", 57.5, 55.282], ["M5", 67.5, 55.282], ["M5", 77.5, 55.282], ["M5", 87.5, 55.282], ["M5", 97.5, 55.282],
  ["M5", 107.5, 55.282], ["M5", 117.5, 55.282], ["M5", 127.5, 55.282], ["M5", 137.5, 55.282], ["M5", 147.5, 55.282], ["M5", 157.5, 55.282],
  ["M5", 167.5, 55.282], ["M5", 177.5, 55.282], ["M5", 187.5, 55.282], ["M5", 197.5, 55.282], ["M5", 207.5, 55.282], ["M5", 217.5, 55.282],
  ["M5", 227.5, 55.282], ["M5", 237.5, 55.282], ["M5", 247.5, 55.282], ["M5", 257.5, 55.282], ["M5", 267.5, 55.282], ["M5", 277.5, 55.282],
  ["M5", 287.5, 55.282], ["M5", 297.5, 55.282], ["M5", 307.5, 55.282],
]
