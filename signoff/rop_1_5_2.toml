include = ["signoff/rop_wide.limits.toml", "signoff/power_$power_load.toml"]
name = "rop_1_5_2"
design = "core_reset/design_1_5_2.json"

# Release 1.5.2: the release 1.5 function with the core reset mend, laid out anew in the wide slot by release
# 1.4's flow, flow/config_wide.mk. The design files are the patched copy that make r152-sources writes, and
# files.synth is its synthesis.
# Power load and corner as in signoff/rop.toml
[vars]
power_load = "workload"
power_corner = "TT"

[files]
synth = "build/r152/synth/rop.v"
def = "build/flow/orfs/results/asap7/rop/r152/6_final.def"
gds = "build/flow/orfs/results/asap7/rop/r152/6_final.gds"

# Goals of release 1.5.2: those of release 1.4, whose flow, slot and grid it repeats, each with its basis and the
# estimate of doc/spec.rst (core reset mend)
# Setup at SS: the chip's flat timing may read a few ps worse than the block alone. Estimate +11 to +15 ps, from
# the 14 ps floors of flow/config_wide.mk less release 1.2's routing loss of 3.3 ps.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

# Hold at FF: flat timing at a chip has read hold inside a block 4 to 6 ps worse than the block alone.
# Estimate about +6.7 ps, from the release's 15 ps hold margin less the largest loss measured, 8.3 ps in its
# first layout.
[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Cell area: release 1.2's 13,375.5 um2 plus 3%, and the spare cells' own 125.8 um2 with their tie cells (runs/spare_cells.rst).
# Estimate about 13,600 um2: release 1.2's area, the spares, and about 100 um2 of sizing for the lanes.
[[goal]]
figure = "cell_area_um2"
max = 13902

# Power at TT under the workload: release 1.2's 69.88 mW plus 3%. Estimate about 70.4 mW: release 1.2's power,
# 4% more wire, and the spares' leakage.
[[goal]]
figure = "power_mw"
max = 71.98

# Wire length: the plan's estimate of 580,000 um plus 5%
[[goal]]
figure = "wire_length_um"
max = 609000

# Static IR drop: the block's share of the 3% (doc/integration.rst). Estimate about 2.45%, at the 44 bumps
# that the chip can place when slots abut.
[[goal]]
figure = "ir_drop_pct"
max = 2.55

# Read-to-write latency as in releases 1.0 to 1.3, since the issue-to-write table stays
[[goal]]
figure = "bench_read_to_write_worst_clocks"
max = 13

[[mode]]
name = "func"
sdc = ["constraints/rop_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_shift_1_5_2.sdc"]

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
name = "fakeram7_64x256"
model = ["memory/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["memory/fakeregfile_64x64.sv"]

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
committed = "views/r152/rop.lef"
built = "build/r152/views/rop.lef"

[[rebuilt]]
committed = "views/r152/rop_ss.lib"
built = "build/r152/views/rop_ss.lib"

[[rebuilt]]
committed = "views/r152/rop_ff.lib"
built = "build/r152/views/rop_ff.lib"

# Bumps in a checkerboard on the M9 strap pairs, 21.6 um apart across and 40 um up, VDD and VSS alternating, at
# heights 20, 60, 100 and 140 um. Only strap pairs 0 to 10 carry bumps, since the last pair's VDD pad would stand
# 7.4 um from the next slot's first VSS pad. Each bump feeds its own rail's strap at its centre and 8 um above and
# below, under a 16 um pad.
# The Liberty views already charge each SRAM clock pin 1.345 pJ an edge, 3.03 mW at 1.126 GHz, which is above the
# specification's floor of 3 mW a bank and 2 mW a buffer, so no macro_mw is added to any macro.
[power]
mode = "func"
corner = "$power_corner"
workload = "test=$power_load"
sources.VDD = [
  ["M9", 6.76, 12.00], ["M9", 6.76, 20.00], ["M9", 6.76, 28.00],
  ["M9", 6.76, 92.00], ["M9", 6.76, 100.00], ["M9", 6.76, 108.00],
  ["M9", 28.36, 52.00], ["M9", 28.36, 60.00], ["M9", 28.36, 68.00],
  ["M9", 28.36, 132.00], ["M9", 28.36, 140.00], ["M9", 28.36, 148.00],
  ["M9", 49.96, 12.00], ["M9", 49.96, 20.00], ["M9", 49.96, 28.00],
  ["M9", 49.96, 92.00], ["M9", 49.96, 100.00], ["M9", 49.96, 108.00],
  ["M9", 71.56, 52.00], ["M9", 71.56, 60.00], ["M9", 71.56, 68.00],
  ["M9", 71.56, 132.00], ["M9", 71.56, 140.00], ["M9", 71.56, 148.00],
  ["M9", 93.16, 12.00], ["M9", 93.16, 20.00], ["M9", 93.16, 28.00],
  ["M9", 93.16, 92.00], ["M9", 93.16, 100.00], ["M9", 93.16, 108.00],
  ["M9", 114.76, 52.00], ["M9", 114.76, 60.00], ["M9", 114.76, 68.00],
  ["M9", 114.76, 132.00], ["M9", 114.76, 140.00], ["M9", 114.76, 148.00],
  ["M9", 136.36, 12.00], ["M9", 136.36, 20.00], ["M9", 136.36, 28.00],
  ["M9", 136.36, 92.00], ["M9", 136.36, 100.00], ["M9", 136.36, 108.00],
  ["M9", 157.96, 52.00], ["M9", 157.96, 60.00], ["M9", 157.96, 68.00],
  ["M9", 157.96, 132.00], ["M9", 157.96, 140.00], ["M9", 157.96, 148.00],
  ["M9", 179.56, 12.00], ["M9", 179.56, 20.00], ["M9", 179.56, 28.00],
  ["M9", 179.56, 92.00], ["M9", 179.56, 100.00], ["M9", 179.56, 108.00],
  ["M9", 201.16, 52.00], ["M9", 201.16, 60.00], ["M9", 201.16, 68.00],
  ["M9", 201.16, 132.00], ["M9", 201.16, 140.00], ["M9", 201.16, 148.00],
  ["M9", 222.76, 12.00], ["M9", 222.76, 20.00], ["M9", 222.76, 28.00],
  ["M9", 222.76, 92.00], ["M9", 222.76, 100.00], ["M9", 222.76, 108.00],
]
sources.VSS = [
  ["M9", 4.16, 52.00], ["M9", 4.16, 60.00], ["M9", 4.16, 68.00],
  ["M9", 4.16, 132.00], ["M9", 4.16, 140.00], ["M9", 4.16, 148.00],
  ["M9", 25.76, 12.00], ["M9", 25.76, 20.00], ["M9", 25.76, 28.00],
  ["M9", 25.76, 92.00], ["M9", 25.76, 100.00], ["M9", 25.76, 108.00],
  ["M9", 47.36, 52.00], ["M9", 47.36, 60.00], ["M9", 47.36, 68.00],
  ["M9", 47.36, 132.00], ["M9", 47.36, 140.00], ["M9", 47.36, 148.00],
  ["M9", 68.96, 12.00], ["M9", 68.96, 20.00], ["M9", 68.96, 28.00],
  ["M9", 68.96, 92.00], ["M9", 68.96, 100.00], ["M9", 68.96, 108.00],
  ["M9", 90.56, 52.00], ["M9", 90.56, 60.00], ["M9", 90.56, 68.00],
  ["M9", 90.56, 132.00], ["M9", 90.56, 140.00], ["M9", 90.56, 148.00],
  ["M9", 112.16, 12.00], ["M9", 112.16, 20.00], ["M9", 112.16, 28.00],
  ["M9", 112.16, 92.00], ["M9", 112.16, 100.00], ["M9", 112.16, 108.00],
  ["M9", 133.76, 52.00], ["M9", 133.76, 60.00], ["M9", 133.76, 68.00],
  ["M9", 133.76, 132.00], ["M9", 133.76, 140.00], ["M9", 133.76, 148.00],
  ["M9", 155.36, 12.00], ["M9", 155.36, 20.00], ["M9", 155.36, 28.00],
  ["M9", 155.36, 92.00], ["M9", 155.36, 100.00], ["M9", 155.36, 108.00],
  ["M9", 176.96, 52.00], ["M9", 176.96, 60.00], ["M9", 176.96, 68.00],
  ["M9", 176.96, 132.00], ["M9", 176.96, 140.00], ["M9", 176.96, 148.00],
  ["M9", 198.56, 12.00], ["M9", 198.56, 20.00], ["M9", 198.56, 28.00],
  ["M9", 198.56, 92.00], ["M9", 198.56, 100.00], ["M9", 198.56, 108.00],
  ["M9", 220.16, 52.00], ["M9", 220.16, 60.00], ["M9", 220.16, 68.00],
  ["M9", 220.16, 132.00], ["M9", 220.16, 140.00], ["M9", 220.16, 148.00],
]

# Deliberate bugs in the release 1.5 select of minimum and maximum, each of which the bench must catch. Each is
# applied to the patched copy under build/ by its build command.

# A NaN on either input gives 0x7E00, as releases 1.1 to 1.4 did
[[fault]]
name = "minmax_release_1_4"
build = "patch -s -p1 -d build/r152/src < tests/cases/minmax_release_1_4.patch"
fails = "bench"

# A NaN destination gives 0x7E00 instead of the source
[[fault]]
name = "minmax_destination_nan"
build = "patch -s -p1 -d build/r152/src < tests/cases/minmax_destination_nan.patch"
fails = "bench"

# A NaN source is returned instead of the destination
[[fault]]
name = "minmax_source_nan_kept"
build = "patch -s -p1 -d build/r152/src < tests/cases/minmax_source_nan_kept.patch"
fails = "bench"

# Two NaNs returning an input is not listed: the chosen NaN still goes through the adder, which gives 0x7E00
# for any NaN, so the ports cannot show it (all 8,372,232 NaN pairs compared equal at the channel's result).

# Only quiet NaNs (mantissa MSB set) are taken as NaN
[[fault]]
name = "minmax_quiet_only"
build = "patch -s -p1 -d build/r152/src < tests/cases/minmax_quiet_only.patch"
fails = "bench"

# One NaN goes through the compare with minimum and maximum swapped
[[fault]]
name = "minmax_swapped"
build = "patch -s -p1 -d build/r152/src < tests/cases/minmax_swapped.patch"
fails = "bench"

# The core reset mend left out, so that an arm of a draw that the reset dropped holds the ring
[[fault]]
name = "core_reset_no_stale_release"
build = "patch -s -p1 -d build/r152/src < tests/cases/core_reset_no_stale_release.patch"
fails = "bench"
