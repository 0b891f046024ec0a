include = ["signoff/rop_deep.limits.toml", "signoff/power_$power_load.toml"]
name = "rop_1_6_1"
design = "core_reset/design_1_6_1.json"

# Release 1.6.1: the deep-queue derivative of release 1.6 with the core reset mend, laid out anew in the tall slot
# by release 1.6's flow, flow/config_deep.mk. The design files are the patched copy that make r161-sources
# writes, and files.synth is its synthesis.
# Power load and corner as in signoff/rop.toml
[vars]
power_load = "workload"
power_corner = "TT"

[files]
synth = "build/r161/synth/rop.v"
def = "build/flow/orfs/results/asap7/rop/r161/6_final.def"
gds = "build/flow/orfs/results/asap7/rop/r161/6_final.gds"

# Goals of release 1.6.1: those of release 1.6, whose flow, slot and grid it repeats, each with its basis and the
# estimate of the plan in doc/spec.rst (deep-queue derivative)
# Setup at SS: the chip's flat timing may read a few ps worse than the block alone. Estimate about +15 ps,
# from +15 ps at placement and release 1.2's 20 ps floors.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

# Hold at FF: flat timing at a chip has read hold inside a block 4 to 6 ps worse than the block alone.
# Estimate about +5 ps, from the 12 ps hold margin less the largest loss measured, 6.7 ps.
[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Cell area: release 1.2's 13,375.5 um2 plus 3%, and the spare cells' own area, about 147 um2 for
# the 160 groups that the plan expects (release 1.4: 125.8 um2 for 137). Estimate about 13,500 um2.
[[goal]]
figure = "cell_area_um2"
max = 13924

# Power at TT under the workload: the plan's estimate of 66.95 mW plus 3%. The estimate is release
# 1.2's 69.88 mW less the header buffer's second clock pin, 3.03 mW, plus 0.10 mW for the read-ahead register and
# the spare cells' leakage.
[[goal]]
figure = "power_mw"
max = 68.96

# Wire length: the plan's estimate of 580,000 um plus 5%
[[goal]]
figure = "wire_length_um"
max = 609000

# Static IR drop: the block's share of the 3% (doc/integration.rst). Estimate about 2.0%, since the
# header buffer no longer sets the worst drop.
[[goal]]
figure = "ir_drop_pct"
max = 2.55

# Read-to-write latency as in releases 1.0 to 1.5, since the issue-to-write table stays
[[goal]]
figure = "bench_read_to_write_worst_clocks"
max = 13

# Quads held from an empty queue: exactly the 256 queue entries and the two skid-buffer entries that
# doc/interface.rst gives, so that a queue one entry short fails here although it passes the locked floor of 256
[[goal]]
figure = "bench_queue_held_quads"
min = 258
max = 258

[[mode]]
name = "func"
sdc = ["constraints/rop_deep_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_deep_shift_1_6_1.sdc"]

# Port budgets that the specification leaves to the block: resets and scan ends in the functional mode,
# 40% of the period in the shift mode
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Our own models, since the kit's fakeram writes OR into the old word and the others ship none that fits
[[macro]]
name = "fakeram_256x128"
model = ["memory/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["memory/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["memory/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.arm_request*"]
to = ["u_target_state.u_request_sync.first_stage*"]
reason = "the ring node's arm request, a level held until acknowledged, into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_target_state.arm_acknowledge*"]
to = ["u_ring_node.u_acknowledge_sync.first_stage*"]
reason = "the core's acknowledge of a copied arm, a level held until the request falls, into the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.shadow_token*", "u_ring_node.g_target*"]
reason = "the shadow token and state hold still from the arm until the acknowledge returns, and the core copies them only on the synchronized request"

[[allow]]
what = "unread_input"
names = ["fill_addr[9]", "fill_addr[10]", "fill_addr[11]"]
reason = "the target field of a fill address is not stored, because a cache line's contents do not depend on it"

# Views of the release that the repository keeps beside those of the earlier releases
[[rebuilt]]
committed = "views/r161/rop.lef"
built = "build/r161/views/rop.lef"

[[rebuilt]]
committed = "views/r161/rop_ss.lib"
built = "build/r161/views/rop_ss.lib"

[[rebuilt]]
committed = "views/r161/rop_ff.lib"
built = "build/r161/views/rop_ff.lib"

# Bumps of the deep-queue derivative in a checkerboard on the M9 strap pairs, 21.6 um apart across and 40 um up,
# VDD and VSS alternating, as for release 1.2. The die is 177.552 x 264.06 um, and the grid's eight M9 pairs stand
# at x 4.16 (VSS) and 6.76 (VDD) plus 21.6 um steps up to 155.36 and 157.96 um. Bump rows stand at 20, 60, 100,
# 140, 180 and 220 um, since a row at 260 um would feed 268 um, above the die. Each bump feeds its own rail's strap
# at its center and 8 um above and below, under a 16 um pad: 48 bumps, 24 for each supply.
# The Liberty views charge each SRAM clock pin 1.345 pJ an edge, 3.03 mW at 1.126 GHz, the new source and header
# buffers too, which is above the specification's floor of 3 mW a bank and 2 mW a buffer, so no macro_mw is added.
[power]
mode = "func"
corner = "$power_corner"
workload = "test=$power_load"
sources.VDD = [
  ["M9", 6.76, 12.00], ["M9", 6.76, 20.00], ["M9", 6.76, 28.00],
  ["M9", 6.76, 92.00], ["M9", 6.76, 100.00], ["M9", 6.76, 108.00],
  ["M9", 6.76, 172.00], ["M9", 6.76, 180.00], ["M9", 6.76, 188.00],
  ["M9", 28.36, 52.00], ["M9", 28.36, 60.00], ["M9", 28.36, 68.00],
  ["M9", 28.36, 132.00], ["M9", 28.36, 140.00], ["M9", 28.36, 148.00],
  ["M9", 28.36, 212.00], ["M9", 28.36, 220.00], ["M9", 28.36, 228.00],
  ["M9", 49.96, 12.00], ["M9", 49.96, 20.00], ["M9", 49.96, 28.00],
  ["M9", 49.96, 92.00], ["M9", 49.96, 100.00], ["M9", 49.96, 108.00],
  ["M9", 49.96, 172.00], ["M9", 49.96, 180.00], ["M9", 49.96, 188.00],
  ["M9", 71.56, 52.00], ["M9", 71.56, 60.00], ["M9", 71.56, 68.00],
  ["M9", 71.56, 132.00], ["M9", 71.56, 140.00], ["M9", 71.56, 148.00],
  ["M9", 71.56, 212.00], ["M9", 71.56, 220.00], ["M9", 71.56, 228.00],
  ["M9", 93.16, 12.00], ["M9", 93.16, 20.00], ["M9", 93.16, 28.00],
  ["M9", 93.16, 92.00], ["M9", 93.16, 100.00], ["M9", 93.16, 108.00],
  ["M9", 93.16, 172.00], ["M9", 93.16, 180.00], ["M9", 93.16, 188.00],
  ["M9", 114.76, 52.00], ["M9", 114.76, 60.00], ["M9", 114.76, 68.00],
  ["M9", 114.76, 132.00], ["M9", 114.76, 140.00], ["M9", 114.76, 148.00],
  ["M9", 114.76, 212.00], ["M9", 114.76, 220.00], ["M9", 114.76, 228.00],
  ["M9", 136.36, 12.00], ["M9", 136.36, 20.00], ["M9", 136.36, 28.00],
  ["M9", 136.36, 92.00], ["M9", 136.36, 100.00], ["M9", 136.36, 108.00],
  ["M9", 136.36, 172.00], ["M9", 136.36, 180.00], ["M9", 136.36, 188.00],
  ["M9", 157.96, 52.00], ["M9", 157.96, 60.00], ["M9", 157.96, 68.00],
  ["M9", 157.96, 132.00], ["M9", 157.96, 140.00], ["M9", 157.96, 148.00],
  ["M9", 157.96, 212.00], ["M9", 157.96, 220.00], ["M9", 157.96, 228.00],
]
sources.VSS = [
  ["M9", 4.16, 52.00], ["M9", 4.16, 60.00], ["M9", 4.16, 68.00],
  ["M9", 4.16, 132.00], ["M9", 4.16, 140.00], ["M9", 4.16, 148.00],
  ["M9", 4.16, 212.00], ["M9", 4.16, 220.00], ["M9", 4.16, 228.00],
  ["M9", 25.76, 12.00], ["M9", 25.76, 20.00], ["M9", 25.76, 28.00],
  ["M9", 25.76, 92.00], ["M9", 25.76, 100.00], ["M9", 25.76, 108.00],
  ["M9", 25.76, 172.00], ["M9", 25.76, 180.00], ["M9", 25.76, 188.00],
  ["M9", 47.36, 52.00], ["M9", 47.36, 60.00], ["M9", 47.36, 68.00],
  ["M9", 47.36, 132.00], ["M9", 47.36, 140.00], ["M9", 47.36, 148.00],
  ["M9", 47.36, 212.00], ["M9", 47.36, 220.00], ["M9", 47.36, 228.00],
  ["M9", 68.96, 12.00], ["M9", 68.96, 20.00], ["M9", 68.96, 28.00],
  ["M9", 68.96, 92.00], ["M9", 68.96, 100.00], ["M9", 68.96, 108.00],
  ["M9", 68.96, 172.00], ["M9", 68.96, 180.00], ["M9", 68.96, 188.00],
  ["M9", 90.56, 52.00], ["M9", 90.56, 60.00], ["M9", 90.56, 68.00],
  ["M9", 90.56, 132.00], ["M9", 90.56, 140.00], ["M9", 90.56, 148.00],
  ["M9", 90.56, 212.00], ["M9", 90.56, 220.00], ["M9", 90.56, 228.00],
  ["M9", 112.16, 12.00], ["M9", 112.16, 20.00], ["M9", 112.16, 28.00],
  ["M9", 112.16, 92.00], ["M9", 112.16, 100.00], ["M9", 112.16, 108.00],
  ["M9", 112.16, 172.00], ["M9", 112.16, 180.00], ["M9", 112.16, 188.00],
  ["M9", 133.76, 52.00], ["M9", 133.76, 60.00], ["M9", 133.76, 68.00],
  ["M9", 133.76, 132.00], ["M9", 133.76, 140.00], ["M9", 133.76, 148.00],
  ["M9", 133.76, 212.00], ["M9", 133.76, 220.00], ["M9", 133.76, 228.00],
  ["M9", 155.36, 12.00], ["M9", 155.36, 20.00], ["M9", 155.36, 28.00],
  ["M9", 155.36, 92.00], ["M9", 155.36, 100.00], ["M9", 155.36, 108.00],
  ["M9", 155.36, 172.00], ["M9", 155.36, 180.00], ["M9", 155.36, 188.00],
]

# Deliberate bugs in the deep queue, each of which the bench must catch. Each is applied to the patched copy
# under build/ by its build command.

# Pointers that wrap at 64 entries, so that a full queue overwrites its oldest quads
[[fault]]
name = "deep_queue_wrap_64"
build = "patch -s -p1 -d build/r161/src < tests/cases/deep_queue_wrap_64.patch"
fails = "bench"

# The header read-ahead in odd cycles, where it meets the queue's writes on the single port
[[fault]]
name = "deep_read_ahead_odd"
build = "patch -s -p1 -d build/r161/src < tests/cases/deep_read_ahead_odd.patch"
fails = "bench"

# The read-ahead of an entry returns the word written before it
[[fault]]
name = "deep_read_ahead_word_before"
build = "patch -s -p1 -d build/r161/src < tests/cases/deep_read_ahead_word_before.patch"
fails = "bench"

# The queue reports full one entry early, so the port holds 257 quads
[[fault]]
name = "deep_full_early"
build = "patch -s -p1 -d build/r161/src < tests/cases/deep_full_early.patch"
fails = "bench"

# The core reset mend left out, so that an arm of a draw that the reset dropped holds the ring
[[fault]]
name = "core_reset_no_stale_release"
build = "patch -s -p1 -d build/r161/src < tests/cases/core_reset_no_stale_release.patch"
fails = "bench"
