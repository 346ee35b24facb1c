include = ["signoff/uop_cache.limits.toml", "signoff/uop_cache_eco_frozen.toml"]
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/uop_cache.v"
def = "build/eco/final/uop_cache.def"
gds = "build/eco/final/uop_cache.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's fakeram7_64x256 ships an empty stub, and its fakeram_256x128 ORs writes
[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

[power]
workload = "test=workload"

# the ECO's views in views/eco, written by make eco-handoff and copied by make eco-views
[[rebuilt]]
committed = "views/eco/uop_cache.lef"
built = "build/eco/handoff/uop_cache.lef"

[[rebuilt]]
committed = "views/eco/uop_cache_*.lib"
built = "build/eco/handoff/uop_cache_*.lib"

[[rebuilt]]
committed = "views/eco/notes/*.rst"
built = "build/eco/handoff/notes/*.rst"

# the slave answers OKAY or SLVERR only, whose low bit is 0
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "AXI4-Lite responses of this slave are OKAY (00) or SLVERR (10), so bit 0 is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[2]", "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "registers are word-aligned and their writable fields sit in byte 0 (CTRL and COMMAND hold two bits each), so the byte offset, the upper data bits and the upper strobes carry nothing that the slave stores"

# an invalidation clears whole sets, so only the set index of its window is read
[[allow]]
what = "unread_input"
names = ["inv_addr[11]", "inv_addr[12]", "inv_addr[13]", "inv_addr[14]", "inv_addr[15]", "inv_addr[16]", "inv_addr[17]", "inv_addr[18]", "inv_addr[19]", "inv_addr[20]", "inv_addr[21]", "inv_addr[22]", "inv_addr[23]", "inv_addr[24]", "inv_addr[25]", "inv_addr[26]", "inv_addr[27]", "inv_addr[28]", "inv_addr[29]", "inv_addr[30]", "inv_addr[31]", "inv_addr[32]", "inv_addr[33]", "inv_addr[34]", "inv_addr[35]", "inv_addr[36]", "inv_addr[37]", "inv_addr[38]", "inv_addr[39]", "inv_addr[40]", "inv_addr[41]", "inv_addr[42]", "inv_addr[43]", "inv_addr[44]", "inv_addr[45]", "inv_addr[46]", "inv_addr[47]"]
reason = "an invalidation clears its set and the set before it whatever the tags, so only inv_addr[10:5] is read; the port keeps the window address so that a snoop or code-modification address needs no narrowing at the core"

# mutants in the two units that the ECO changes
[[mutants.keep]]
module = "control_regs"
reason = "unchanged by the ECO; its mutants are drawn in the release's configuration"

[[mutants.keep]]
module = "uop_queue"
reason = "unchanged by the ECO; its mutants are drawn in the release's configuration"

[[mutants.keep]]
module = "read_unit"
reason = "unchanged by the ECO; its mutants are drawn in the release's configuration"

[[mutants.keep]]
module = "clock_divider"
reason = "unchanged by the ECO; its mutants are drawn in the release's configuration"

[[mutants.keep]]
module = "clock_gate"
reason = "unchanged by the ECO; its mutants are drawn in the release's configuration"

# the released routed layout, which the ECO changes by placing new cells in free sites
# the [frozen] table is signoff/uop_cache_eco_frozen.toml, written from the ECO's patch by make eco-frozen

# the outline frozen with the RTL: 50% utilization of the frozen netlist at 1.5 to 1
[[goal]]
figure = "core_width_um"
min = 279.50
max = 279.51

[[goal]]
figure = "core_height_um"
min = 185.75
max = 185.77

# The ECO may lose no more hits than its own rule costs: beats of a cleared set are discarded up to the
# flush, because they may hold old bytes. On the schedule of test=inv_cost that is at most 150 of its
# 1,334 lookups beyond the allowed rate (specification, section Known limits). A negative gap would mean
# that a line cleared by an invalidation had stayed valid.
[[goal]]
figure = "inv_cost_gap"
value = "bench_inv_cost_allowed_hit_rate - bench_inv_cost_hit_rate"
min = 0.0
max = 0.112

# The fill unit alone synthesized to 697 cells more with the ECO than without it (64 flip-flops, the set
# decode, the register's next state and two 64-to-1 selects; Yosys and ABC on the kit's LVT cells, a
# one-off estimate), and the release's layout added 0.72 repair cells for every synthesized one
# (52,520 to 90,120), so the ECO's layout should add no more than 1,200 cells.
[[goal]]
figure = "cells_added"
max = 1200
