# Sign-off configuration of the late kit update, an ECO on the closed block
include = ["signoff/register_cache.limits.toml", "signoff/crossings.toml"]
design = "design.json"
patience = 4

# The closed build and the ECO's own; signoff run ... -D eco_build=build/other reads another
[vars]
flow_build = "build/register_cache"
eco_build = "build/register_cache_eco"

# The ECO changes no function, so the closed synthesized netlist stands
[files]
synth = "$flow_build/synth.v"
odb = "$eco_build/final.odb"
gds = "$eco_build/final.gds"

[frozen]
start = "$flow_build/final.odb"
keep = ["outline", "ports", "pins", "pin_order", "logic", "clock_tree"]
reason = "The kit update is an ECO on the closed database: the outline, ports and pins are fixed for the core's integration, and only sizing, buffering and the stand-ins of the banned cells may change the logic."

# Extraction with the raised wire capacitance of the kit update (M1 to M3 +10%, M4 to M7 +6%)
[[corner]]
name = "SS"
rcx = "$eco_build/kit/kit_rcx.rules"
[[corner]]
name = "TT"
rcx = "$eco_build/kit/kit_rcx.rules"
[[corner]]
name = "FF"
rcx = "$eco_build/kit/kit_rcx.rules"

# Change budget: 5% of the closed database's cells
[[goal]]
figure = "eco_changed_cells_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 5.0
[[goal]]
figure = "die_area_um2"
min = 40497.0                  # the closed outline, die 170.640 x 237.330 um

# As in the closed block's configuration
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/model/fakeregfile_64x64.v"]

[[coverage.exclude]]
module = "dead_write_filter"
text = ["else if (total > 6'd7)"]
reason = "the sum of dead writes in a cycle is at most 4, one for each free lane; the saturation at 7 only bounds the 3-bit increment"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]",
         "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]",
         "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]",
         "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]",
         "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]",
         "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every register is one word, so haddr[1:0] are not decoded; htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, which the register file treats alike; no field holds hwdata[31:10] or [7:2]; and STALL_LEVEL stores 0 as 1 and 3 as 2, which leaves only hwdata[9] deciding it, so synthesis drops hwdata[8]"
