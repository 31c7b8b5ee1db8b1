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
# the top's grid (3_pdn_stacks.txt of top-39 on the views of monitor-20 and
# remap-18, instance u_remap) and checks that every point lies on a strap of
# its net in the partition's abstract. remap-18's core is 0.86 um narrower
# than remap-17's, which moved the straps beside its banks.
[power]
sources.VDD = [
  ["M5", 2.5, 2.195], ["M5", 12.5, 2.195], ["M5", 19.167, 2.195], ["M5", 22.5, 2.195], ["M5", 32.5, 2.195], ["M5", 42.5, 2.195],
  ["M5", 52.5, 2.195], ["M5", 55.833, 2.195], ["M5", 62.5, 2.195], ["M5", 72.5, 2.195], ["M5", 75.833, 2.195], ["M5", 79.167, 2.195],
  ["M5", 82.5, 2.195], ["M5", 92.5, 2.195], ["M5", 95.833, 2.195], ["M5", 102.5, 2.195], ["M5", 112.5, 2.195], ["M5", 122.5, 2.195],
  ["M5", 132.5, 2.195], ["M5", 135.833, 2.195], ["M5", 139.167, 2.195], ["M5", 142.5, 2.195], ["M5", 145.833, 2.195], ["M5", 149.167, 2.195],
  ["M5", 152.5, 2.195], ["M5", 155.833, 2.195], ["M5", 162.5, 2.195], ["M5", 172.5, 2.195], ["M5", 182.5, 2.195], ["M5", 185.833, 2.195],
  ["M5", 192.5, 2.195], ["M5", 202.5, 2.195], ["M5", 209.167, 2.195], ["M5", 212.5, 2.195], ["M5", 222.5, 2.195], ["M5", 232.5, 2.195],
  ["M5", 242.5, 2.195], ["M5", 245.833, 2.195], ["M5", 249.167, 2.195], ["M5", 252.5, 2.195], ["M5", 255.833, 2.195], ["M5", 259.167, 2.195],
  ["M5", 262.5, 2.195], ["M5", 265.833, 2.195], ["M5", 269.167, 2.195], ["M5", 272.5, 2.195], ["M5", 275.833, 2.195], ["M5", 279.167, 2.195],
  ["M5", 282.5, 2.195], ["M5", 292.5, 2.195], ["M5", 302.5, 2.195], ["M5", 312.5, 2.195], ["M5", 319.167, 2.195], ["M5", 322.5, 2.195],
  ["M5", 325.833, 2.195], ["M5", 329.167, 2.195], ["M5", 332.5, 2.195], ["M5", 335.833, 2.195], ["M5", 339.167, 2.195], ["M5", 2.5, 11.783],
  ["M5", 12.5, 11.783], ["M5", 19.167, 11.783], ["M5", 22.5, 11.783], ["M5", 32.5, 11.783], ["M5", 42.5, 11.783], ["M5", 52.5, 11.783],
  ["M5", 55.833, 11.783], ["M5", 62.5, 11.783], ["M5", 72.5, 11.783], ["M5", 75.833, 11.783], ["M5", 79.167, 11.783], ["M5", 82.5, 11.783],
  ["M5", 92.5, 11.783], ["M5", 95.833, 11.783], ["M5", 102.5, 11.783], ["M5", 112.5, 11.783], ["M5", 122.5, 11.783], ["M5", 132.5, 11.783],
  ["M5", 135.833, 11.783], ["M5", 139.167, 11.783], ["M5", 142.5, 11.783], ["M5", 145.833, 11.783], ["M5", 149.167, 11.783], ["M5", 152.5, 11.783],
  ["M5", 155.833, 11.783], ["M5", 162.5, 11.783], ["M5", 172.5, 11.783], ["M5", 182.5, 11.783], ["M5", 185.833, 11.783], ["M5", 192.5, 11.783],
  ["M5", 202.5, 11.783], ["M5", 209.167, 11.783], ["M5", 212.5, 11.783], ["M5", 222.5, 11.783], ["M5", 232.5, 11.783], ["M5", 242.5, 11.783],
  ["M5", 245.833, 11.783], ["M5", 249.167, 11.783], ["M5", 252.5, 11.783], ["M5", 255.833, 11.783], ["M5", 259.167, 11.783], ["M5", 262.5, 11.783],
  ["M5", 265.833, 11.783], ["M5", 269.167, 11.783], ["M5", 272.5, 11.783], ["M5", 275.833, 11.783], ["M5", 279.167, 11.783], ["M5", 282.5, 11.783],
  ["M5", 292.5, 11.783], ["M5", 302.5, 11.783], ["M5", 312.5, 11.783], ["M5", 319.167, 11.783], ["M5", 322.5, 11.783], ["M5", 325.833, 11.783],
  ["M5", 329.167, 11.783], ["M5", 332.5, 11.783], ["M5", 335.833, 11.783], ["M5", 339.167, 11.783], ["M5", 2.5, 21.371], ["M5", 12.5, 21.371],
  ["M5", 19.167, 21.371], ["M5", 22.5, 21.371], ["M5", 32.5, 21.371], ["M5", 42.5, 21.371], ["M5", 52.5, 21.371], ["M5", 55.833, 21.371],
  ["M5", 62.5, 21.371], ["M5", 72.5, 21.371], ["M5", 75.833, 21.371], ["M5", 79.167, 21.371], ["M5", 82.5, 21.371], ["M5", 92.5, 21.371],
  ["M5", 95.833, 21.371], ["M5", 102.5, 21.371], ["M5", 112.5, 21.371], ["M5", 122.5, 21.371], ["M5", 132.5, 21.371], ["M5", 135.833, 21.371],
  ["M5", 139.167, 21.371], ["M5", 142.5, 21.371], ["M5", 145.833, 21.371], ["M5", 149.167, 21.371], ["M5", 152.5, 21.371], ["M5", 155.833, 21.371],
  ["M5", 162.5, 21.371], ["M5", 172.5, 21.371], ["M5", 182.5, 21.371], ["M5", 185.833, 21.371], ["M5", 192.5, 21.371], ["M5", 202.5, 21.371],
  ["M5", 209.167, 21.371], ["M5", 212.5, 21.371], ["M5", 222.5, 21.371], ["M5", 232.5, 21.371], ["M5", 242.5, 21.371], ["M5", 245.833, 21.371],
  ["M5", 249.167, 21.371], ["M5", 252.5, 21.371], ["M5", 255.833, 21.371], ["M5", 259.167, 21.371], ["M5", 262.5, 21.371], ["M5", 265.833, 21.371],
  ["M5", 269.167, 21.371], ["M5", 272.5, 21.371], ["M5", 275.833, 21.371], ["M5", 279.167, 21.371], ["M5", 282.5, 21.371], ["M5", 292.5, 21.371],
  ["M5", 302.5, 21.371], ["M5", 312.5, 21.371], ["M5", 319.167, 21.371], ["M5", 322.5, 21.371], ["M5", 325.833, 21.371], ["M5", 329.167, 21.371],
  ["M5", 332.5, 21.371], ["M5", 335.833, 21.371], ["M5", 339.167, 21.371], ["M5", 2.5, 30.959], ["M5", 12.5, 30.959], ["M5", 19.167, 30.959],
  ["M5", 22.5, 30.959], ["M5", 32.5, 30.959], ["M5", 42.5, 30.959], ["M5", 52.5, 30.959], ["M5", 55.833, 30.959], ["M5", 62.5, 30.959],
  ["M5", 72.5, 30.959], ["M5", 75.833, 30.959], ["M5", 79.167, 30.959], ["M5", 82.5, 30.959], ["M5", 92.5, 30.959], ["M5", 95.833, 30.959],
  ["M5", 102.5, 30.959], ["M5", 112.5, 30.959], ["M5", 122.5, 30.959], ["M5", 132.5, 30.959], ["M5", 135.833, 30.959], ["M5", 139.167, 30.959],
  ["M5", 142.5, 30.959], ["M5", 145.833, 30.959], ["M5", 149.167, 30.959], ["M5", 152.5, 30.959], ["M5", 155.833, 30.959], ["M5", 162.5, 30.959],
  ["M5", 172.5, 30.959], ["M5", 182.5, 30.959], ["M5", 185.833, 30.959], ["M5", 192.5, 30.959], ["M5", 202.5, 30.959], ["M5", 209.167, 30.959],
  ["M5", 212.5, 30.959], ["M5", 222.5, 30.959], ["M5", 232.5, 30.959], ["M5", 242.5, 30.959], ["M5", 245.833, 30.959], ["M5", 249.167, 30.959],
  ["M5", 252.5, 30.959], ["M5", 255.833, 30.959], ["M5", 259.167, 30.959], ["M5", 262.5, 30.959], ["M5", 265.833, 30.959], ["M5", 269.167, 30.959],
  ["M5", 272.5, 30.959], ["M5", 275.833, 30.959], ["M5", 279.167, 30.959], ["M5", 282.5, 30.959], ["M5", 292.5, 30.959], ["M5", 302.5, 30.959],
  ["M5", 312.5, 30.959], ["M5", 319.167, 30.959], ["M5", 322.5, 30.959], ["M5", 325.833, 30.959], ["M5", 329.167, 30.959], ["M5", 332.5, 30.959],
  ["M5", 335.833, 30.959], ["M5", 339.167, 30.959], ["M5", 2.5, 40.547], ["M5", 12.5, 40.547], ["M5", 19.167, 40.547], ["M5", 22.5, 40.547],
  ["M5", 32.5, 40.547], ["M5", 42.5, 40.547], ["M5", 52.5, 40.547], ["M5", 55.833, 40.547], ["M5", 62.5, 40.547], ["M5", 72.5, 40.547],
  ["M5", 75.833, 40.547], ["M5", 79.167, 40.547], ["M5", 82.5, 40.547], ["M5", 92.5, 40.547], ["M5", 95.833, 40.547], ["M5", 102.5, 40.547],
  ["M5", 112.5, 40.547], ["M5", 122.5, 40.547], ["M5", 132.5, 40.547], ["M5", 135.833, 40.547], ["M5", 139.167, 40.547], ["M5", 142.5, 40.547],
  ["M5", 145.833, 40.547], ["M5", 149.167, 40.547], ["M5", 152.5, 40.547], ["M5", 155.833, 40.547], ["M5", 162.5, 40.547], ["M5", 172.5, 40.547],
  ["M5", 182.5, 40.547], ["M5", 185.833, 40.547], ["M5", 192.5, 40.547], ["M5", 202.5, 40.547], ["M5", 209.167, 40.547], ["M5", 212.5, 40.547],
  ["M5", 222.5, 40.547], ["M5", 232.5, 40.547], ["M5", 242.5, 40.547], ["M5", 245.833, 40.547], ["M5", 249.167, 40.547], ["M5", 252.5, 40.547],
  ["M5", 255.833, 40.547], ["M5", 259.167, 40.547], ["M5", 262.5, 40.547], ["M5", 265.833, 40.547], ["M5", 269.167, 40.547], ["M5", 272.5, 40.547],
  ["M5", 275.833, 40.547], ["M5", 279.167, 40.547], ["M5", 282.5, 40.547], ["M5", 292.5, 40.547], ["M5", 302.5, 40.547], ["M5", 312.5, 40.547],
  ["M5", 319.167, 40.547], ["M5", 322.5, 40.547], ["M5", 325.833, 40.547], ["M5", 329.167, 40.547], ["M5", 332.5, 40.547], ["M5", 335.833, 40.547],
  ["M5", 339.167, 40.547], ["M5", 2.5, 50.135], ["M5", 12.5, 50.135], ["M5", 19.167, 50.135], ["M5", 22.5, 50.135], ["M5", 32.5, 50.135],
  ["M5", 42.5, 50.135], ["M5", 52.5, 50.135], ["M5", 55.833, 50.135], ["M5", 62.5, 50.135], ["M5", 72.5, 50.135], ["M5", 75.833, 50.135],
  ["M5", 79.167, 50.135], ["M5", 82.5, 50.135], ["M5", 92.5, 50.135], ["M5", 95.833, 50.135], ["M5", 102.5, 50.135], ["M5", 112.5, 50.135],
  ["M5", 122.5, 50.135], ["M5", 132.5, 50.135], ["M5", 135.833, 50.135], ["M5", 139.167, 50.135], ["M5", 142.5, 50.135], ["M5", 145.833, 50.135],
  ["M5", 149.167, 50.135], ["M5", 152.5, 50.135], ["M5", 155.833, 50.135], ["M5", 162.5, 50.135], ["M5", 172.5, 50.135], ["M5", 182.5, 50.135],
  ["M5", 185.833, 50.135], ["M5", 192.5, 50.135], ["M5", 202.5, 50.135], ["M5", 209.167, 50.135], ["M5", 212.5, 50.135], ["M5", 222.5, 50.135],
  ["M5", 232.5, 50.135], ["M5", 242.5, 50.135], ["M5", 245.833, 50.135], ["M5", 249.167, 50.135], ["M5", 252.5, 50.135], ["M5", 255.833, 50.135],
  ["M5", 259.167, 50.135], ["M5", 262.5, 50.135], ["M5", 265.833, 50.135], ["M5", 269.167, 50.135], ["M5", 272.5, 50.135], ["M5", 275.833, 50.135],
  ["M5", 279.167, 50.135], ["M5", 282.5, 50.135], ["M5", 292.5, 50.135], ["M5", 302.5, 50.135], ["M5", 312.5, 50.135], ["M5", 319.167, 50.135],
  ["M5", 322.5, 50.135], ["M5", 325.833, 50.135], ["M5", 329.167, 50.135], ["M5", 332.5, 50.135], ["M5", 335.833, 50.135], ["M5", 339.167, 50.135],
  ["M5", 2.5, 59.723], ["M5", 12.5, 59.723], ["M5", 19.167, 59.723], ["M5", 22.5, 59.723], ["M5", 32.5, 59.723], ["M5", 42.5, 59.723],
  ["M5", 52.5, 59.723], ["M5", 55.833, 59.723], ["M5", 62.5, 59.723], ["M5", 72.5, 59.723], ["M5", 75.833, 59.723], ["M5", 79.167, 59.723],
  ["M5", 82.5, 59.723], ["M5", 92.5, 59.723], ["M5", 95.833, 59.723], ["M5", 102.5, 59.723], ["M5", 112.5, 59.723], ["M5", 122.5, 59.723],
  ["M5", 132.5, 59.723], ["M5", 135.833, 59.723], ["M5", 139.167, 59.723], ["M5", 142.5, 59.723], ["M5", 145.833, 59.723], ["M5", 149.167, 59.723],
  ["M5", 152.5, 59.723], ["M5", 155.833, 59.723], ["M5", 162.5, 59.723], ["M5", 172.5, 59.723], ["M5", 182.5, 59.723], ["M5", 185.833, 59.723],
  ["M5", 192.5, 59.723], ["M5", 202.5, 59.723], ["M5", 209.167, 59.723], ["M5", 212.5, 59.723], ["M5", 222.5, 59.723], ["M5", 232.5, 59.723],
  ["M5", 242.5, 59.723], ["M5", 245.833, 59.723], ["M5", 249.167, 59.723], ["M5", 252.5, 59.723], ["M5", 255.833, 59.723], ["M5", 259.167, 59.723],
  ["M5", 262.5, 59.723], ["M5", 265.833, 59.723], ["M5", 269.167, 59.723], ["M5", 272.5, 59.723], ["M5", 275.833, 59.723], ["M5", 279.167, 59.723],
  ["M5", 282.5, 59.723], ["M5", 292.5, 59.723], ["M5", 302.5, 59.723], ["M5", 312.5, 59.723], ["M5", 319.167, 59.723], ["M5", 322.5, 59.723],
  ["M5", 325.833, 59.723], ["M5", 329.167, 59.723], ["M5", 332.5, 59.723], ["M5", 335.833, 59.723], ["M5", 339.167, 59.723],
]
sources.VSS = [
  ["M5", 0.833, 4.795], ["M5", 4.167, 4.795], ["M5", 7.5, 4.795], ["M5", 10.833, 4.795], ["M5", 14.167, 4.795], ["M5", 17.5, 4.795],
  ["M5", 20.833, 4.795], ["M5", 27.5, 4.795], ["M5", 37.5, 4.795], ["M5", 47.5, 4.795], ["M5", 57.5, 4.795], ["M5", 60.833, 4.795],
  ["M5", 64.167, 4.795], ["M5", 67.5, 4.795], ["M5", 70.833, 4.795], ["M5", 74.167, 4.795], ["M5", 77.5, 4.795], ["M5", 80.833, 4.795],
  ["M5", 84.167, 4.795], ["M5", 87.5, 4.795], ["M5", 90.833, 4.795], ["M5", 94.167, 4.795], ["M5", 97.5, 4.795], ["M5", 107.5, 4.795],
  ["M5", 117.5, 4.795], ["M5", 127.5, 4.795], ["M5", 134.167, 4.795], ["M5", 137.5, 4.795], ["M5", 147.5, 4.795], ["M5", 154.167, 4.795],
  ["M5", 157.5, 4.795], ["M5", 167.5, 4.795], ["M5", 177.5, 4.795], ["M5", 184.167, 4.795], ["M5", 187.5, 4.795], ["M5", 190.833, 4.795],
  ["M5", 194.167, 4.795], ["M5", 197.5, 4.795], ["M5", 200.833, 4.795], ["M5", 204.167, 4.795], ["M5", 207.5, 4.795], ["M5", 217.5, 4.795],
  ["M5", 227.5, 4.795], ["M5", 237.5, 4.795], ["M5", 244.167, 4.795], ["M5", 247.5, 4.795], ["M5", 257.5, 4.795], ["M5", 260.833, 4.795],
  ["M5", 264.167, 4.795], ["M5", 267.5, 4.795], ["M5", 277.5, 4.795], ["M5", 284.167, 4.795], ["M5", 287.5, 4.795], ["M5", 297.5, 4.795],
  ["M5", 307.5, 4.795], ["M5", 317.5, 4.795], ["M5", 320.833, 4.795], ["M5", 327.5, 4.795], ["M5", 337.5, 4.795], ["M5", 0.833, 14.383],
  ["M5", 4.167, 14.383], ["M5", 7.5, 14.383], ["M5", 10.833, 14.383], ["M5", 14.167, 14.383], ["M5", 17.5, 14.383], ["M5", 20.833, 14.383],
  ["M5", 27.5, 14.383], ["M5", 37.5, 14.383], ["M5", 47.5, 14.383], ["M5", 57.5, 14.383], ["M5", 60.833, 14.383], ["M5", 64.167, 14.383],
  ["M5", 67.5, 14.383], ["M5", 70.833, 14.383], ["M5", 74.167, 14.383], ["M5", 77.5, 14.383], ["M5", 80.833, 14.383], ["M5", 84.167, 14.383],
  ["M5", 87.5, 14.383], ["M5", 90.833, 14.383], ["M5", 94.167, 14.383], ["M5", 97.5, 14.383], ["M5", 107.5, 14.383], ["M5", 117.5, 14.383],
  ["M5", 127.5, 14.383], ["M5", 134.167, 14.383], ["M5", 137.5, 14.383], ["M5", 147.5, 14.383], ["M5", 154.167, 14.383], ["M5", 157.5, 14.383],
  ["M5", 167.5, 14.383], ["M5", 177.5, 14.383], ["M5", 184.167, 14.383], ["M5", 187.5, 14.383], ["M5", 190.833, 14.383], ["M5", 194.167, 14.383],
  ["M5", 197.5, 14.383], ["M5", 200.833, 14.383], ["M5", 204.167, 14.383], ["M5", 207.5, 14.383], ["M5", 217.5, 14.383], ["M5", 227.5, 14.383],
  ["M5", 237.5, 14.383], ["M5", 244.167, 14.383], ["M5", 247.5, 14.383], ["M5", 257.5, 14.383], ["M5", 260.833, 14.383], ["M5", 264.167, 14.383],
  ["M5", 267.5, 14.383], ["M5", 277.5, 14.383], ["M5", 284.167, 14.383], ["M5", 287.5, 14.383], ["M5", 297.5, 14.383], ["M5", 307.5, 14.383],
  ["M5", 317.5, 14.383], ["M5", 320.833, 14.383], ["M5", 327.5, 14.383], ["M5", 337.5, 14.383], ["M5", 0.833, 23.971], ["M5", 4.167, 23.971],
  ["M5", 7.5, 23.971], ["M5", 10.833, 23.971], ["M5", 14.167, 23.971], ["M5", 17.5, 23.971], ["M5", 20.833, 23.971], ["M5", 27.5, 23.971],
  ["M5", 37.5, 23.971], ["M5", 47.5, 23.971], ["M5", 57.5, 23.971], ["M5", 60.833, 23.971], ["M5", 64.167, 23.971], ["M5", 67.5, 23.971],
  ["M5", 70.833, 23.971], ["M5", 74.167, 23.971], ["M5", 77.5, 23.971], ["M5", 80.833, 23.971], ["M5", 84.167, 23.971], ["M5", 87.5, 23.971],
  ["M5", 90.833, 23.971], ["M5", 94.167, 23.971], ["M5", 97.5, 23.971], ["M5", 107.5, 23.971], ["M5", 117.5, 23.971], ["M5", 127.5, 23.971],
  ["M5", 134.167, 23.971], ["M5", 137.5, 23.971], ["M5", 147.5, 23.971], ["M5", 154.167, 23.971], ["M5", 157.5, 23.971], ["M5", 167.5, 23.971],
  ["M5", 177.5, 23.971], ["M5", 184.167, 23.971], ["M5", 187.5, 23.971], ["M5", 190.833, 23.971], ["M5", 194.167, 23.971], ["M5", 197.5, 23.971],
  ["M5", 200.833, 23.971], ["M5", 204.167, 23.971], ["M5", 207.5, 23.971], ["M5", 217.5, 23.971], ["M5", 227.5, 23.971], ["M5", 237.5, 23.971],
  ["M5", 244.167, 23.971], ["M5", 247.5, 23.971], ["M5", 257.5, 23.971], ["M5", 260.833, 23.971], ["M5", 264.167, 23.971], ["M5", 267.5, 23.971],
  ["M5", 277.5, 23.971], ["M5", 284.167, 23.971], ["M5", 287.5, 23.971], ["M5", 297.5, 23.971], ["M5", 307.5, 23.971], ["M5", 317.5, 23.971],
  ["M5", 320.833, 23.971], ["M5", 327.5, 23.971], ["M5", 337.5, 23.971], ["M5", 0.833, 33.559], ["M5", 4.167, 33.559], ["M5", 7.5, 33.559],
  ["M5", 10.833, 33.559], ["M5", 14.167, 33.559], ["M5", 17.5, 33.559], ["M5", 20.833, 33.559], ["M5", 27.5, 33.559], ["M5", 37.5, 33.559],
  ["M5", 47.5, 33.559], ["M5", 57.5, 33.559], ["M5", 60.833, 33.559], ["M5", 64.167, 33.559], ["M5", 67.5, 33.559], ["M5", 70.833, 33.559],
  ["M5", 74.167, 33.559], ["M5", 77.5, 33.559], ["M5", 80.833, 33.559], ["M5", 84.167, 33.559], ["M5", 87.5, 33.559], ["M5", 90.833, 33.559],
  ["M5", 94.167, 33.559], ["M5", 97.5, 33.559], ["M5", 107.5, 33.559], ["M5", 117.5, 33.559], ["M5", 127.5, 33.559], ["M5", 134.167, 33.559],
  ["M5", 137.5, 33.559], ["M5", 147.5, 33.559], ["M5", 154.167, 33.559], ["M5", 157.5, 33.559], ["M5", 167.5, 33.559], ["M5", 177.5, 33.559],
  ["M5", 184.167, 33.559], ["M5", 187.5, 33.559], ["M5", 190.833, 33.559], ["M5", 194.167, 33.559], ["M5", 197.5, 33.559], ["M5", 200.833, 33.559],
  ["M5", 204.167, 33.559], ["M5", 207.5, 33.559], ["M5", 217.5, 33.559], ["M5", 227.5, 33.559], ["M5", 237.5, 33.559], ["M5", 244.167, 33.559],
  ["M5", 247.5, 33.559], ["M5", 257.5, 33.559], ["M5", 260.833, 33.559], ["M5", 264.167, 33.559], ["M5", 267.5, 33.559], ["M5", 277.5, 33.559],
  ["M5", 284.167, 33.559], ["M5", 287.5, 33.559], ["M5", 297.5, 33.559], ["M5", 307.5, 33.559], ["M5", 317.5, 33.559], ["M5", 320.833, 33.559],
  ["M5", 327.5, 33.559], ["M5", 337.5, 33.559], ["M5", 0.833, 43.147], ["M5", 4.167, 43.147], ["M5", 7.5, 43.147], ["M5", 10.833, 43.147],
  ["M5", 14.167, 43.147], ["M5", 17.5, 43.147], ["M5", 20.833, 43.147], ["M5", 27.5, 43.147], ["M5", 37.5, 43.147], ["M5", 47.5, 43.147],
  ["M5", 57.5, 43.147], ["M5", 60.833, 43.147], ["M5", 64.167, 43.147], ["M5", 67.5, 43.147], ["M5", 70.833, 43.147], ["M5", 74.167, 43.147],
  ["M5", 77.5, 43.147], ["M5", 80.833, 43.147], ["M5", 84.167, 43.147], ["M5", 87.5, 43.147], ["M5", 90.833, 43.147], ["M5", 94.167, 43.147],
  ["M5", 97.5, 43.147], ["M5", 107.5, 43.147], ["M5", 117.5, 43.147], ["M5", 127.5, 43.147], ["M5", 134.167, 43.147], ["M5", 137.5, 43.147],
  ["M5", 147.5, 43.147], ["M5", 154.167, 43.147], ["M5", 157.5, 43.147], ["M5", 167.5, 43.147], ["M5", 177.5, 43.147], ["M5", 184.167, 43.147],
  ["M5", 187.5, 43.147], ["M5", 190.833, 43.147], ["M5", 194.167, 43.147], ["M5", 197.5, 43.147], ["M5", 200.833, 43.147], ["M5", 204.167, 43.147],
  ["M5", 207.5, 43.147], ["M5", 217.5, 43.147], ["M5", 227.5, 43.147], ["M5", 237.5, 43.147], ["M5", 244.167, 43.147], ["M5", 247.5, 43.147],
  ["M5", 257.5, 43.147], ["M5", 260.833, 43.147], ["M5", 264.167, 43.147], ["M5", 267.5, 43.147], ["M5", 277.5, 43.147], ["M5", 284.167, 43.147],
  ["M5", 287.5, 43.147], ["M5", 297.5, 43.147], ["M5", 307.5, 43.147], ["M5", 317.5, 43.147], ["M5", 320.833, 43.147], ["M5", 327.5, 43.147],
  ["M5", 337.5, 43.147], ["M5", 0.833, 52.735], ["M5", 4.167, 52.735], ["M5", 7.5, 52.735], ["M5", 10.833, 52.735], ["M5", 14.167, 52.735],
  ["M5", 17.5, 52.735], ["M5", 20.833, 52.735], ["M5", 27.5, 52.735], ["M5", 37.5, 52.735], ["M5", 47.5, 52.735], ["M5", 57.5, 52.735],
  ["M5", 60.833, 52.735], ["M5", 64.167, 52.735], ["M5", 67.5, 52.735], ["M5", 70.833, 52.735], ["M5", 74.167, 52.735], ["M5", 77.5, 52.735],
  ["M5", 80.833, 52.735], ["M5", 84.167, 52.735], ["M5", 87.5, 52.735], ["M5", 90.833, 52.735], ["M5", 94.167, 52.735], ["M5", 97.5, 52.735],
  ["M5", 107.5, 52.735], ["M5", 117.5, 52.735], ["M5", 127.5, 52.735], ["M5", 134.167, 52.735], ["M5", 137.5, 52.735], ["M5", 147.5, 52.735],
  ["M5", 154.167, 52.735], ["M5", 157.5, 52.735], ["M5", 167.5, 52.735], ["M5", 177.5, 52.735], ["M5", 184.167, 52.735], ["M5", 187.5, 52.735],
  ["M5", 190.833, 52.735], ["M5", 194.167, 52.735], ["M5", 197.5, 52.735], ["M5", 200.833, 52.735], ["M5", 204.167, 52.735], ["M5", 207.5, 52.735],
  ["M5", 217.5, 52.735], ["M5", 227.5, 52.735], ["M5", 237.5, 52.735], ["M5", 244.167, 52.735], ["M5", 247.5, 52.735], ["M5", 257.5, 52.735],
  ["M5", 260.833, 52.735], ["M5", 264.167, 52.735], ["M5", 267.5, 52.735], ["M5", 277.5, 52.735], ["M5", 284.167, 52.735], ["M5", 287.5, 52.735],
  ["M5", 297.5, 52.735], ["M5", 307.5, 52.735], ["M5", 317.5, 52.735], ["M5", 320.833, 52.735], ["M5", 327.5, 52.735], ["M5", 337.5, 52.735],
  ["M5", 0.833, 62.323], ["M5", 4.167, 62.323], ["M5", 7.5, 62.323], ["M5", 10.833, 62.323], ["M5", 14.167, 62.323], ["M5", 17.5, 62.323],
  ["M5", 20.833, 62.323], ["M5", 27.5, 62.323], ["M5", 37.5, 62.323], ["M5", 47.5, 62.323], ["M5", 57.5, 62.323], ["M5", 60.833, 62.323],
  ["M5", 64.167, 62.323], ["M5", 67.5, 62.323], ["M5", 70.833, 62.323], ["M5", 74.167, 62.323], ["M5", 77.5, 62.323], ["M5", 80.833, 62.323],
  ["M5", 84.167, 62.323], ["M5", 87.5, 62.323], ["M5", 90.833, 62.323], ["M5", 94.167, 62.323], ["M5", 97.5, 62.323], ["M5", 107.5, 62.323],
  ["M5", 117.5, 62.323], ["M5", 127.5, 62.323], ["M5", 134.167, 62.323], ["M5", 137.5, 62.323], ["M5", 147.5, 62.323], ["M5", 154.167, 62.323],
  ["M5", 157.5, 62.323], ["M5", 167.5, 62.323], ["M5", 177.5, 62.323], ["M5", 184.167, 62.323], ["M5", 187.5, 62.323], ["M5", 190.833, 62.323],
  ["M5", 194.167, 62.323], ["M5", 197.5, 62.323], ["M5", 200.833, 62.323], ["M5", 204.167, 62.323], ["M5", 207.5, 62.323], ["M5", 217.5, 62.323],
  ["M5", 227.5, 62.323], ["M5", 237.5, 62.323], ["M5", 244.167, 62.323], ["M5", 247.5, 62.323], ["M5", 257.5, 62.323], ["M5", 260.833, 62.323],
  ["M5", 264.167, 62.323], ["M5", 267.5, 62.323], ["M5", 277.5, 62.323], ["M5", 284.167, 62.323], ["M5", 287.5, 62.323], ["M5", 297.5, 62.323],
  ["M5", 307.5, 62.323], ["M5", 317.5, 62.323], ["M5", 320.833, 62.323], ["M5", 327.5, 62.323], ["M5", 337.5, 62.323],
]
