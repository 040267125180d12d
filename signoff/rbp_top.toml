include = "signoff/rbp_top.limits.toml"
design = "design.json"
# The block is large, and its constraint audits alone ran past 30 minutes a mode
patience = 3

# The partition's views; an early run of the top before the partition's layout names a folder without them
[vars]
port_views = "build/rbp_port"

[files]
synth = "build/rbp_top/synth.v"
def = "build/rbp_top/final.def"
gds = "build/rbp_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/rbp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rbp_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/rbp_top_bist.sdc"]

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# Hardened partition
[[macro]]
name = "rbp_port"
lef = "$port_views/rbp_port.lef"
gds = "$port_views/final.gds"
lib = { slow = "$port_views/rbp_port_ss.lib", typical = "$port_views/rbp_port_tt.lib", fast = "$port_views/rbp_port_ff.lib" }

# Power at the virus, fed at the bumps; each partition counts its own run's power
[power]
mode = "func"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# begin bump sources
# Written by scripts/bump_sources.py from the bump map and the M9 straps: each
# bump is a 16 um pad that feeds its rail's straps under it at 4 points each.
[power.sources]
VDD = [
  ["M9", 22.000, 3.784], ["M9", 22.000, 7.784], ["M9", 22.000, 11.784], ["M9", 22.000, 15.784],
  ["M9", 14.000, 3.784], ["M9", 14.000, 7.784], ["M9", 14.000, 11.784], ["M9", 14.000, 15.784],
  ["M9", 22.000, 53.784], ["M9", 22.000, 57.784], ["M9", 22.000, 61.784], ["M9", 22.000, 65.784],
  ["M9", 14.000, 53.784], ["M9", 14.000, 57.784], ["M9", 14.000, 61.784], ["M9", 14.000, 65.784],
  ["M9", 22.000, 103.784], ["M9", 22.000, 107.784], ["M9", 22.000, 111.784], ["M9", 22.000, 115.784],
  ["M9", 14.000, 103.784], ["M9", 14.000, 107.784], ["M9", 14.000, 111.784], ["M9", 14.000, 115.784],
  ["M9", 22.000, 153.784], ["M9", 22.000, 157.784], ["M9", 22.000, 161.784], ["M9", 22.000, 165.784],
  ["M9", 14.000, 153.784], ["M9", 14.000, 157.784], ["M9", 14.000, 161.784], ["M9", 14.000, 165.784],
  ["M9", 22.000, 203.784], ["M9", 22.000, 207.784], ["M9", 22.000, 211.784], ["M9", 22.000, 215.784],
  ["M9", 14.000, 203.784], ["M9", 14.000, 207.784], ["M9", 14.000, 211.784], ["M9", 14.000, 215.784],
  ["M9", 22.000, 253.784], ["M9", 22.000, 257.784], ["M9", 22.000, 261.784], ["M9", 22.000, 265.784],
  ["M9", 14.000, 253.784], ["M9", 14.000, 257.784], ["M9", 14.000, 261.784], ["M9", 14.000, 265.784],
  ["M9", 77.284, 3.784], ["M9", 77.284, 7.784], ["M9", 77.284, 11.784], ["M9", 77.284, 15.784],
  ["M9", 70.000, 3.784], ["M9", 70.000, 7.784], ["M9", 70.000, 11.784], ["M9", 70.000, 15.784],
  ["M9", 62.284, 3.784], ["M9", 62.284, 7.784], ["M9", 62.284, 11.784], ["M9", 62.284, 15.784],
  ["M9", 77.284, 53.784], ["M9", 77.284, 57.784], ["M9", 77.284, 61.784], ["M9", 77.284, 65.784],
  ["M9", 70.000, 53.784], ["M9", 70.000, 57.784], ["M9", 70.000, 61.784], ["M9", 70.000, 65.784],
  ["M9", 62.284, 53.784], ["M9", 62.284, 57.784], ["M9", 62.284, 61.784], ["M9", 62.284, 65.784],
  ["M9", 77.284, 103.784], ["M9", 77.284, 107.784], ["M9", 77.284, 111.784], ["M9", 77.284, 115.784],
  ["M9", 70.000, 103.784], ["M9", 70.000, 107.784], ["M9", 70.000, 111.784], ["M9", 70.000, 115.784],
  ["M9", 62.284, 103.784], ["M9", 62.284, 107.784], ["M9", 62.284, 111.784], ["M9", 62.284, 115.784],
  ["M9", 77.284, 153.784], ["M9", 77.284, 157.784], ["M9", 77.284, 161.784], ["M9", 77.284, 165.784],
  ["M9", 70.000, 153.784], ["M9", 70.000, 157.784], ["M9", 70.000, 161.784], ["M9", 70.000, 165.784],
  ["M9", 62.284, 153.784], ["M9", 62.284, 157.784], ["M9", 62.284, 161.784], ["M9", 62.284, 165.784],
  ["M9", 77.284, 203.784], ["M9", 77.284, 207.784], ["M9", 77.284, 211.784], ["M9", 77.284, 215.784],
  ["M9", 70.000, 203.784], ["M9", 70.000, 207.784], ["M9", 70.000, 211.784], ["M9", 70.000, 215.784],
  ["M9", 62.284, 203.784], ["M9", 62.284, 207.784], ["M9", 62.284, 211.784], ["M9", 62.284, 215.784],
  ["M9", 77.284, 253.784], ["M9", 77.284, 257.784], ["M9", 77.284, 261.784], ["M9", 77.284, 265.784],
  ["M9", 70.000, 253.784], ["M9", 70.000, 257.784], ["M9", 70.000, 261.784], ["M9", 70.000, 265.784],
  ["M9", 62.284, 253.784], ["M9", 62.284, 257.784], ["M9", 62.284, 261.784], ["M9", 62.284, 265.784],
  ["M9", 126.000, 3.784], ["M9", 126.000, 7.784], ["M9", 126.000, 11.784], ["M9", 126.000, 15.784],
  ["M9", 118.000, 3.784], ["M9", 118.000, 7.784], ["M9", 118.000, 11.784], ["M9", 118.000, 15.784],
  ["M9", 126.000, 53.784], ["M9", 126.000, 57.784], ["M9", 126.000, 61.784], ["M9", 126.000, 65.784],
  ["M9", 118.000, 53.784], ["M9", 118.000, 57.784], ["M9", 118.000, 61.784], ["M9", 118.000, 65.784],
  ["M9", 126.000, 103.784], ["M9", 126.000, 107.784], ["M9", 126.000, 111.784], ["M9", 126.000, 115.784],
  ["M9", 118.000, 103.784], ["M9", 118.000, 107.784], ["M9", 118.000, 111.784], ["M9", 118.000, 115.784],
  ["M9", 126.000, 153.784], ["M9", 126.000, 157.784], ["M9", 126.000, 161.784], ["M9", 126.000, 165.784],
  ["M9", 118.000, 153.784], ["M9", 118.000, 157.784], ["M9", 118.000, 161.784], ["M9", 118.000, 165.784],
  ["M9", 126.000, 203.784], ["M9", 126.000, 207.784], ["M9", 126.000, 211.784], ["M9", 126.000, 215.784],
  ["M9", 118.000, 203.784], ["M9", 118.000, 207.784], ["M9", 118.000, 211.784], ["M9", 118.000, 215.784],
  ["M9", 126.000, 253.784], ["M9", 126.000, 257.784], ["M9", 126.000, 261.784], ["M9", 126.000, 265.784],
  ["M9", 118.000, 253.784], ["M9", 118.000, 257.784], ["M9", 118.000, 261.784], ["M9", 118.000, 265.784],
  ["M9", 174.000, 3.784], ["M9", 174.000, 7.784], ["M9", 174.000, 11.784], ["M9", 174.000, 15.784],
  ["M9", 166.000, 3.784], ["M9", 166.000, 7.784], ["M9", 166.000, 11.784], ["M9", 166.000, 15.784],
  ["M9", 174.000, 53.784], ["M9", 174.000, 57.784], ["M9", 174.000, 61.784], ["M9", 174.000, 65.784],
  ["M9", 166.000, 53.784], ["M9", 166.000, 57.784], ["M9", 166.000, 61.784], ["M9", 166.000, 65.784],
  ["M9", 174.000, 103.784], ["M9", 174.000, 107.784], ["M9", 174.000, 111.784], ["M9", 174.000, 115.784],
  ["M9", 166.000, 103.784], ["M9", 166.000, 107.784], ["M9", 166.000, 111.784], ["M9", 166.000, 115.784],
  ["M9", 174.000, 153.784], ["M9", 174.000, 157.784], ["M9", 174.000, 161.784], ["M9", 174.000, 165.784],
  ["M9", 166.000, 153.784], ["M9", 166.000, 157.784], ["M9", 166.000, 161.784], ["M9", 166.000, 165.784],
  ["M9", 174.000, 203.784], ["M9", 174.000, 207.784], ["M9", 174.000, 211.784], ["M9", 174.000, 215.784],
  ["M9", 166.000, 203.784], ["M9", 166.000, 207.784], ["M9", 166.000, 211.784], ["M9", 166.000, 215.784],
  ["M9", 174.000, 253.784], ["M9", 174.000, 257.784], ["M9", 174.000, 261.784], ["M9", 174.000, 265.784],
  ["M9", 166.000, 253.784], ["M9", 166.000, 257.784], ["M9", 166.000, 261.784], ["M9", 166.000, 265.784],
  ["M9", 222.000, 3.784], ["M9", 222.000, 7.784], ["M9", 222.000, 11.784], ["M9", 222.000, 15.784],
  ["M9", 214.000, 3.784], ["M9", 214.000, 7.784], ["M9", 214.000, 11.784], ["M9", 214.000, 15.784],
  ["M9", 222.000, 53.784], ["M9", 222.000, 57.784], ["M9", 222.000, 61.784], ["M9", 222.000, 65.784],
  ["M9", 214.000, 53.784], ["M9", 214.000, 57.784], ["M9", 214.000, 61.784], ["M9", 214.000, 65.784],
  ["M9", 222.000, 103.784], ["M9", 222.000, 107.784], ["M9", 222.000, 111.784], ["M9", 222.000, 115.784],
  ["M9", 214.000, 103.784], ["M9", 214.000, 107.784], ["M9", 214.000, 111.784], ["M9", 214.000, 115.784],
  ["M9", 222.000, 153.784], ["M9", 222.000, 157.784], ["M9", 222.000, 161.784], ["M9", 222.000, 165.784],
  ["M9", 214.000, 153.784], ["M9", 214.000, 157.784], ["M9", 214.000, 161.784], ["M9", 214.000, 165.784],
  ["M9", 222.000, 203.784], ["M9", 222.000, 207.784], ["M9", 222.000, 211.784], ["M9", 222.000, 215.784],
  ["M9", 214.000, 203.784], ["M9", 214.000, 207.784], ["M9", 214.000, 211.784], ["M9", 214.000, 215.784],
  ["M9", 222.000, 253.784], ["M9", 222.000, 257.784], ["M9", 222.000, 261.784], ["M9", 222.000, 265.784],
  ["M9", 214.000, 253.784], ["M9", 214.000, 257.784], ["M9", 214.000, 261.784], ["M9", 214.000, 265.784],
  ["M9", 277.284, 3.784], ["M9", 277.284, 7.784], ["M9", 277.284, 11.784], ["M9", 277.284, 15.784],
  ["M9", 270.000, 3.784], ["M9", 270.000, 7.784], ["M9", 270.000, 11.784], ["M9", 270.000, 15.784],
  ["M9", 262.284, 3.784], ["M9", 262.284, 7.784], ["M9", 262.284, 11.784], ["M9", 262.284, 15.784],
  ["M9", 277.284, 53.784], ["M9", 277.284, 57.784], ["M9", 277.284, 61.784], ["M9", 277.284, 65.784],
  ["M9", 270.000, 53.784], ["M9", 270.000, 57.784], ["M9", 270.000, 61.784], ["M9", 270.000, 65.784],
  ["M9", 262.284, 53.784], ["M9", 262.284, 57.784], ["M9", 262.284, 61.784], ["M9", 262.284, 65.784],
  ["M9", 277.284, 103.784], ["M9", 277.284, 107.784], ["M9", 277.284, 111.784], ["M9", 277.284, 115.784],
  ["M9", 270.000, 103.784], ["M9", 270.000, 107.784], ["M9", 270.000, 111.784], ["M9", 270.000, 115.784],
  ["M9", 262.284, 103.784], ["M9", 262.284, 107.784], ["M9", 262.284, 111.784], ["M9", 262.284, 115.784],
  ["M9", 277.284, 153.784], ["M9", 277.284, 157.784], ["M9", 277.284, 161.784], ["M9", 277.284, 165.784],
  ["M9", 270.000, 153.784], ["M9", 270.000, 157.784], ["M9", 270.000, 161.784], ["M9", 270.000, 165.784],
  ["M9", 262.284, 153.784], ["M9", 262.284, 157.784], ["M9", 262.284, 161.784], ["M9", 262.284, 165.784],
  ["M9", 277.284, 203.784], ["M9", 277.284, 207.784], ["M9", 277.284, 211.784], ["M9", 277.284, 215.784],
  ["M9", 270.000, 203.784], ["M9", 270.000, 207.784], ["M9", 270.000, 211.784], ["M9", 270.000, 215.784],
  ["M9", 262.284, 203.784], ["M9", 262.284, 207.784], ["M9", 262.284, 211.784], ["M9", 262.284, 215.784],
  ["M9", 277.284, 253.784], ["M9", 277.284, 257.784], ["M9", 277.284, 261.784], ["M9", 277.284, 265.784],
  ["M9", 270.000, 253.784], ["M9", 270.000, 257.784], ["M9", 270.000, 261.784], ["M9", 270.000, 265.784],
  ["M9", 262.284, 253.784], ["M9", 262.284, 257.784], ["M9", 262.284, 261.784], ["M9", 262.284, 265.784],
  ["M9", 326.000, 3.784], ["M9", 326.000, 7.784], ["M9", 326.000, 11.784], ["M9", 326.000, 15.784],
  ["M9", 318.000, 3.784], ["M9", 318.000, 7.784], ["M9", 318.000, 11.784], ["M9", 318.000, 15.784],
  ["M9", 326.000, 53.784], ["M9", 326.000, 57.784], ["M9", 326.000, 61.784], ["M9", 326.000, 65.784],
  ["M9", 318.000, 53.784], ["M9", 318.000, 57.784], ["M9", 318.000, 61.784], ["M9", 318.000, 65.784],
  ["M9", 326.000, 103.784], ["M9", 326.000, 107.784], ["M9", 326.000, 111.784], ["M9", 326.000, 115.784],
  ["M9", 318.000, 103.784], ["M9", 318.000, 107.784], ["M9", 318.000, 111.784], ["M9", 318.000, 115.784],
  ["M9", 326.000, 153.784], ["M9", 326.000, 157.784], ["M9", 326.000, 161.784], ["M9", 326.000, 165.784],
  ["M9", 318.000, 153.784], ["M9", 318.000, 157.784], ["M9", 318.000, 161.784], ["M9", 318.000, 165.784],
  ["M9", 326.000, 203.784], ["M9", 326.000, 207.784], ["M9", 326.000, 211.784], ["M9", 326.000, 215.784],
  ["M9", 318.000, 203.784], ["M9", 318.000, 207.784], ["M9", 318.000, 211.784], ["M9", 318.000, 215.784],
  ["M9", 326.000, 253.784], ["M9", 326.000, 257.784], ["M9", 326.000, 261.784], ["M9", 326.000, 265.784],
  ["M9", 318.000, 253.784], ["M9", 318.000, 257.784], ["M9", 318.000, 261.784], ["M9", 318.000, 265.784],
  ["M9", 374.000, 3.784], ["M9", 374.000, 7.784], ["M9", 374.000, 11.784], ["M9", 374.000, 15.784],
  ["M9", 366.000, 3.784], ["M9", 366.000, 7.784], ["M9", 366.000, 11.784], ["M9", 366.000, 15.784],
  ["M9", 374.000, 53.784], ["M9", 374.000, 57.784], ["M9", 374.000, 61.784], ["M9", 374.000, 65.784],
  ["M9", 366.000, 53.784], ["M9", 366.000, 57.784], ["M9", 366.000, 61.784], ["M9", 366.000, 65.784],
  ["M9", 374.000, 103.784], ["M9", 374.000, 107.784], ["M9", 374.000, 111.784], ["M9", 374.000, 115.784],
  ["M9", 366.000, 103.784], ["M9", 366.000, 107.784], ["M9", 366.000, 111.784], ["M9", 366.000, 115.784],
  ["M9", 374.000, 153.784], ["M9", 374.000, 157.784], ["M9", 374.000, 161.784], ["M9", 374.000, 165.784],
  ["M9", 366.000, 153.784], ["M9", 366.000, 157.784], ["M9", 366.000, 161.784], ["M9", 366.000, 165.784],
  ["M9", 374.000, 203.784], ["M9", 374.000, 207.784], ["M9", 374.000, 211.784], ["M9", 374.000, 215.784],
  ["M9", 366.000, 203.784], ["M9", 366.000, 207.784], ["M9", 366.000, 211.784], ["M9", 366.000, 215.784],
  ["M9", 374.000, 253.784], ["M9", 374.000, 257.784], ["M9", 374.000, 261.784], ["M9", 374.000, 265.784],
  ["M9", 366.000, 253.784], ["M9", 366.000, 257.784], ["M9", 366.000, 261.784], ["M9", 366.000, 265.784],
  ["M9", 422.000, 3.784], ["M9", 422.000, 7.784], ["M9", 422.000, 11.784], ["M9", 422.000, 15.784],
  ["M9", 414.000, 3.784], ["M9", 414.000, 7.784], ["M9", 414.000, 11.784], ["M9", 414.000, 15.784],
  ["M9", 422.000, 53.784], ["M9", 422.000, 57.784], ["M9", 422.000, 61.784], ["M9", 422.000, 65.784],
  ["M9", 414.000, 53.784], ["M9", 414.000, 57.784], ["M9", 414.000, 61.784], ["M9", 414.000, 65.784],
  ["M9", 422.000, 103.784], ["M9", 422.000, 107.784], ["M9", 422.000, 111.784], ["M9", 422.000, 115.784],
  ["M9", 414.000, 103.784], ["M9", 414.000, 107.784], ["M9", 414.000, 111.784], ["M9", 414.000, 115.784],
  ["M9", 422.000, 153.784], ["M9", 422.000, 157.784], ["M9", 422.000, 161.784], ["M9", 422.000, 165.784],
  ["M9", 414.000, 153.784], ["M9", 414.000, 157.784], ["M9", 414.000, 161.784], ["M9", 414.000, 165.784],
  ["M9", 422.000, 203.784], ["M9", 422.000, 207.784], ["M9", 422.000, 211.784], ["M9", 422.000, 215.784],
  ["M9", 414.000, 203.784], ["M9", 414.000, 207.784], ["M9", 414.000, 211.784], ["M9", 414.000, 215.784],
  ["M9", 422.000, 253.784], ["M9", 422.000, 257.784], ["M9", 422.000, 261.784], ["M9", 422.000, 265.784],
  ["M9", 414.000, 253.784], ["M9", 414.000, 257.784], ["M9", 414.000, 261.784], ["M9", 414.000, 265.784],
  ["M9", 477.284, 3.784], ["M9", 477.284, 7.784], ["M9", 477.284, 11.784], ["M9", 477.284, 15.784],
  ["M9", 470.000, 3.784], ["M9", 470.000, 7.784], ["M9", 470.000, 11.784], ["M9", 470.000, 15.784],
  ["M9", 462.284, 3.784], ["M9", 462.284, 7.784], ["M9", 462.284, 11.784], ["M9", 462.284, 15.784],
  ["M9", 477.284, 53.784], ["M9", 477.284, 57.784], ["M9", 477.284, 61.784], ["M9", 477.284, 65.784],
  ["M9", 470.000, 53.784], ["M9", 470.000, 57.784], ["M9", 470.000, 61.784], ["M9", 470.000, 65.784],
  ["M9", 462.284, 53.784], ["M9", 462.284, 57.784], ["M9", 462.284, 61.784], ["M9", 462.284, 65.784],
  ["M9", 477.284, 103.784], ["M9", 477.284, 107.784], ["M9", 477.284, 111.784], ["M9", 477.284, 115.784],
  ["M9", 470.000, 103.784], ["M9", 470.000, 107.784], ["M9", 470.000, 111.784], ["M9", 470.000, 115.784],
  ["M9", 462.284, 103.784], ["M9", 462.284, 107.784], ["M9", 462.284, 111.784], ["M9", 462.284, 115.784],
  ["M9", 477.284, 153.784], ["M9", 477.284, 157.784], ["M9", 477.284, 161.784], ["M9", 477.284, 165.784],
  ["M9", 470.000, 153.784], ["M9", 470.000, 157.784], ["M9", 470.000, 161.784], ["M9", 470.000, 165.784],
  ["M9", 462.284, 153.784], ["M9", 462.284, 157.784], ["M9", 462.284, 161.784], ["M9", 462.284, 165.784],
  ["M9", 477.284, 203.784], ["M9", 477.284, 207.784], ["M9", 477.284, 211.784], ["M9", 477.284, 215.784],
  ["M9", 470.000, 203.784], ["M9", 470.000, 207.784], ["M9", 470.000, 211.784], ["M9", 470.000, 215.784],
  ["M9", 462.284, 203.784], ["M9", 462.284, 207.784], ["M9", 462.284, 211.784], ["M9", 462.284, 215.784],
  ["M9", 477.284, 253.784], ["M9", 477.284, 257.784], ["M9", 477.284, 261.784], ["M9", 477.284, 265.784],
  ["M9", 470.000, 253.784], ["M9", 470.000, 257.784], ["M9", 470.000, 261.784], ["M9", 470.000, 265.784],
  ["M9", 462.284, 253.784], ["M9", 462.284, 257.784], ["M9", 462.284, 261.784], ["M9", 462.284, 265.784],
  ["M9", 526.000, 3.784], ["M9", 526.000, 7.784], ["M9", 526.000, 11.784], ["M9", 526.000, 15.784],
  ["M9", 518.000, 3.784], ["M9", 518.000, 7.784], ["M9", 518.000, 11.784], ["M9", 518.000, 15.784],
  ["M9", 526.000, 53.784], ["M9", 526.000, 57.784], ["M9", 526.000, 61.784], ["M9", 526.000, 65.784],
  ["M9", 518.000, 53.784], ["M9", 518.000, 57.784], ["M9", 518.000, 61.784], ["M9", 518.000, 65.784],
  ["M9", 526.000, 103.784], ["M9", 526.000, 107.784], ["M9", 526.000, 111.784], ["M9", 526.000, 115.784],
  ["M9", 518.000, 103.784], ["M9", 518.000, 107.784], ["M9", 518.000, 111.784], ["M9", 518.000, 115.784],
  ["M9", 526.000, 153.784], ["M9", 526.000, 157.784], ["M9", 526.000, 161.784], ["M9", 526.000, 165.784],
  ["M9", 518.000, 153.784], ["M9", 518.000, 157.784], ["M9", 518.000, 161.784], ["M9", 518.000, 165.784],
  ["M9", 526.000, 203.784], ["M9", 526.000, 207.784], ["M9", 526.000, 211.784], ["M9", 526.000, 215.784],
  ["M9", 518.000, 203.784], ["M9", 518.000, 207.784], ["M9", 518.000, 211.784], ["M9", 518.000, 215.784],
  ["M9", 526.000, 253.784], ["M9", 526.000, 257.784], ["M9", 526.000, 261.784], ["M9", 526.000, 265.784],
  ["M9", 518.000, 253.784], ["M9", 518.000, 257.784], ["M9", 518.000, 261.784], ["M9", 518.000, 265.784],
]
VSS = [
  ["M9", 51.000, 28.784], ["M9", 51.000, 32.784], ["M9", 51.000, 36.784], ["M9", 51.000, 40.784],
  ["M9", 43.000, 28.784], ["M9", 43.000, 32.784], ["M9", 43.000, 36.784], ["M9", 43.000, 40.784],
  ["M9", 51.000, 78.784], ["M9", 51.000, 82.784], ["M9", 51.000, 86.784], ["M9", 51.000, 90.784],
  ["M9", 43.000, 78.784], ["M9", 43.000, 82.784], ["M9", 43.000, 86.784], ["M9", 43.000, 90.784],
  ["M9", 51.000, 128.784], ["M9", 51.000, 132.784], ["M9", 51.000, 136.784], ["M9", 51.000, 140.784],
  ["M9", 43.000, 128.784], ["M9", 43.000, 132.784], ["M9", 43.000, 136.784], ["M9", 43.000, 140.784],
  ["M9", 51.000, 178.784], ["M9", 51.000, 182.784], ["M9", 51.000, 186.784], ["M9", 51.000, 190.784],
  ["M9", 43.000, 178.784], ["M9", 43.000, 182.784], ["M9", 43.000, 186.784], ["M9", 43.000, 190.784],
  ["M9", 51.000, 228.784], ["M9", 51.000, 232.784], ["M9", 51.000, 236.784], ["M9", 51.000, 240.784],
  ["M9", 43.000, 228.784], ["M9", 43.000, 232.784], ["M9", 43.000, 236.784], ["M9", 43.000, 240.784],
  ["M9", 99.000, 28.784], ["M9", 99.000, 32.784], ["M9", 99.000, 36.784], ["M9", 99.000, 40.784],
  ["M9", 91.000, 28.784], ["M9", 91.000, 32.784], ["M9", 91.000, 36.784], ["M9", 91.000, 40.784],
  ["M9", 99.000, 78.784], ["M9", 99.000, 82.784], ["M9", 99.000, 86.784], ["M9", 99.000, 90.784],
  ["M9", 91.000, 78.784], ["M9", 91.000, 82.784], ["M9", 91.000, 86.784], ["M9", 91.000, 90.784],
  ["M9", 99.000, 128.784], ["M9", 99.000, 132.784], ["M9", 99.000, 136.784], ["M9", 99.000, 140.784],
  ["M9", 91.000, 128.784], ["M9", 91.000, 132.784], ["M9", 91.000, 136.784], ["M9", 91.000, 140.784],
  ["M9", 99.000, 178.784], ["M9", 99.000, 182.784], ["M9", 99.000, 186.784], ["M9", 99.000, 190.784],
  ["M9", 91.000, 178.784], ["M9", 91.000, 182.784], ["M9", 91.000, 186.784], ["M9", 91.000, 190.784],
  ["M9", 99.000, 228.784], ["M9", 99.000, 232.784], ["M9", 99.000, 236.784], ["M9", 99.000, 240.784],
  ["M9", 91.000, 228.784], ["M9", 91.000, 232.784], ["M9", 91.000, 236.784], ["M9", 91.000, 240.784],
  ["M9", 147.000, 28.784], ["M9", 147.000, 32.784], ["M9", 147.000, 36.784], ["M9", 147.000, 40.784],
  ["M9", 139.000, 28.784], ["M9", 139.000, 32.784], ["M9", 139.000, 36.784], ["M9", 139.000, 40.784],
  ["M9", 147.000, 78.784], ["M9", 147.000, 82.784], ["M9", 147.000, 86.784], ["M9", 147.000, 90.784],
  ["M9", 139.000, 78.784], ["M9", 139.000, 82.784], ["M9", 139.000, 86.784], ["M9", 139.000, 90.784],
  ["M9", 147.000, 128.784], ["M9", 147.000, 132.784], ["M9", 147.000, 136.784], ["M9", 147.000, 140.784],
  ["M9", 139.000, 128.784], ["M9", 139.000, 132.784], ["M9", 139.000, 136.784], ["M9", 139.000, 140.784],
  ["M9", 147.000, 178.784], ["M9", 147.000, 182.784], ["M9", 147.000, 186.784], ["M9", 147.000, 190.784],
  ["M9", 139.000, 178.784], ["M9", 139.000, 182.784], ["M9", 139.000, 186.784], ["M9", 139.000, 190.784],
  ["M9", 147.000, 228.784], ["M9", 147.000, 232.784], ["M9", 147.000, 236.784], ["M9", 147.000, 240.784],
  ["M9", 139.000, 228.784], ["M9", 139.000, 232.784], ["M9", 139.000, 236.784], ["M9", 139.000, 240.784],
  ["M9", 202.284, 28.784], ["M9", 202.284, 32.784], ["M9", 202.284, 36.784], ["M9", 202.284, 40.784],
  ["M9", 195.000, 28.784], ["M9", 195.000, 32.784], ["M9", 195.000, 36.784], ["M9", 195.000, 40.784],
  ["M9", 187.284, 28.784], ["M9", 187.284, 32.784], ["M9", 187.284, 36.784], ["M9", 187.284, 40.784],
  ["M9", 202.284, 78.784], ["M9", 202.284, 82.784], ["M9", 202.284, 86.784], ["M9", 202.284, 90.784],
  ["M9", 195.000, 78.784], ["M9", 195.000, 82.784], ["M9", 195.000, 86.784], ["M9", 195.000, 90.784],
  ["M9", 187.284, 78.784], ["M9", 187.284, 82.784], ["M9", 187.284, 86.784], ["M9", 187.284, 90.784],
  ["M9", 202.284, 128.784], ["M9", 202.284, 132.784], ["M9", 202.284, 136.784], ["M9", 202.284, 140.784],
  ["M9", 195.000, 128.784], ["M9", 195.000, 132.784], ["M9", 195.000, 136.784], ["M9", 195.000, 140.784],
  ["M9", 187.284, 128.784], ["M9", 187.284, 132.784], ["M9", 187.284, 136.784], ["M9", 187.284, 140.784],
  ["M9", 202.284, 178.784], ["M9", 202.284, 182.784], ["M9", 202.284, 186.784], ["M9", 202.284, 190.784],
  ["M9", 195.000, 178.784], ["M9", 195.000, 182.784], ["M9", 195.000, 186.784], ["M9", 195.000, 190.784],
  ["M9", 187.284, 178.784], ["M9", 187.284, 182.784], ["M9", 187.284, 186.784], ["M9", 187.284, 190.784],
  ["M9", 202.284, 228.784], ["M9", 202.284, 232.784], ["M9", 202.284, 236.784], ["M9", 202.284, 240.784],
  ["M9", 195.000, 228.784], ["M9", 195.000, 232.784], ["M9", 195.000, 236.784], ["M9", 195.000, 240.784],
  ["M9", 187.284, 228.784], ["M9", 187.284, 232.784], ["M9", 187.284, 236.784], ["M9", 187.284, 240.784],
  ["M9", 251.000, 28.784], ["M9", 251.000, 32.784], ["M9", 251.000, 36.784], ["M9", 251.000, 40.784],
  ["M9", 243.000, 28.784], ["M9", 243.000, 32.784], ["M9", 243.000, 36.784], ["M9", 243.000, 40.784],
  ["M9", 251.000, 78.784], ["M9", 251.000, 82.784], ["M9", 251.000, 86.784], ["M9", 251.000, 90.784],
  ["M9", 243.000, 78.784], ["M9", 243.000, 82.784], ["M9", 243.000, 86.784], ["M9", 243.000, 90.784],
  ["M9", 251.000, 128.784], ["M9", 251.000, 132.784], ["M9", 251.000, 136.784], ["M9", 251.000, 140.784],
  ["M9", 243.000, 128.784], ["M9", 243.000, 132.784], ["M9", 243.000, 136.784], ["M9", 243.000, 140.784],
  ["M9", 251.000, 178.784], ["M9", 251.000, 182.784], ["M9", 251.000, 186.784], ["M9", 251.000, 190.784],
  ["M9", 243.000, 178.784], ["M9", 243.000, 182.784], ["M9", 243.000, 186.784], ["M9", 243.000, 190.784],
  ["M9", 251.000, 228.784], ["M9", 251.000, 232.784], ["M9", 251.000, 236.784], ["M9", 251.000, 240.784],
  ["M9", 243.000, 228.784], ["M9", 243.000, 232.784], ["M9", 243.000, 236.784], ["M9", 243.000, 240.784],
  ["M9", 299.000, 28.784], ["M9", 299.000, 32.784], ["M9", 299.000, 36.784], ["M9", 299.000, 40.784],
  ["M9", 291.000, 28.784], ["M9", 291.000, 32.784], ["M9", 291.000, 36.784], ["M9", 291.000, 40.784],
  ["M9", 299.000, 78.784], ["M9", 299.000, 82.784], ["M9", 299.000, 86.784], ["M9", 299.000, 90.784],
  ["M9", 291.000, 78.784], ["M9", 291.000, 82.784], ["M9", 291.000, 86.784], ["M9", 291.000, 90.784],
  ["M9", 299.000, 128.784], ["M9", 299.000, 132.784], ["M9", 299.000, 136.784], ["M9", 299.000, 140.784],
  ["M9", 291.000, 128.784], ["M9", 291.000, 132.784], ["M9", 291.000, 136.784], ["M9", 291.000, 140.784],
  ["M9", 299.000, 178.784], ["M9", 299.000, 182.784], ["M9", 299.000, 186.784], ["M9", 299.000, 190.784],
  ["M9", 291.000, 178.784], ["M9", 291.000, 182.784], ["M9", 291.000, 186.784], ["M9", 291.000, 190.784],
  ["M9", 299.000, 228.784], ["M9", 299.000, 232.784], ["M9", 299.000, 236.784], ["M9", 299.000, 240.784],
  ["M9", 291.000, 228.784], ["M9", 291.000, 232.784], ["M9", 291.000, 236.784], ["M9", 291.000, 240.784],
  ["M9", 347.000, 28.784], ["M9", 347.000, 32.784], ["M9", 347.000, 36.784], ["M9", 347.000, 40.784],
  ["M9", 339.000, 28.784], ["M9", 339.000, 32.784], ["M9", 339.000, 36.784], ["M9", 339.000, 40.784],
  ["M9", 347.000, 78.784], ["M9", 347.000, 82.784], ["M9", 347.000, 86.784], ["M9", 347.000, 90.784],
  ["M9", 339.000, 78.784], ["M9", 339.000, 82.784], ["M9", 339.000, 86.784], ["M9", 339.000, 90.784],
  ["M9", 347.000, 128.784], ["M9", 347.000, 132.784], ["M9", 347.000, 136.784], ["M9", 347.000, 140.784],
  ["M9", 339.000, 128.784], ["M9", 339.000, 132.784], ["M9", 339.000, 136.784], ["M9", 339.000, 140.784],
  ["M9", 347.000, 178.784], ["M9", 347.000, 182.784], ["M9", 347.000, 186.784], ["M9", 347.000, 190.784],
  ["M9", 339.000, 178.784], ["M9", 339.000, 182.784], ["M9", 339.000, 186.784], ["M9", 339.000, 190.784],
  ["M9", 347.000, 228.784], ["M9", 347.000, 232.784], ["M9", 347.000, 236.784], ["M9", 347.000, 240.784],
  ["M9", 339.000, 228.784], ["M9", 339.000, 232.784], ["M9", 339.000, 236.784], ["M9", 339.000, 240.784],
  ["M9", 402.284, 28.784], ["M9", 402.284, 32.784], ["M9", 402.284, 36.784], ["M9", 402.284, 40.784],
  ["M9", 395.000, 28.784], ["M9", 395.000, 32.784], ["M9", 395.000, 36.784], ["M9", 395.000, 40.784],
  ["M9", 387.284, 28.784], ["M9", 387.284, 32.784], ["M9", 387.284, 36.784], ["M9", 387.284, 40.784],
  ["M9", 402.284, 78.784], ["M9", 402.284, 82.784], ["M9", 402.284, 86.784], ["M9", 402.284, 90.784],
  ["M9", 395.000, 78.784], ["M9", 395.000, 82.784], ["M9", 395.000, 86.784], ["M9", 395.000, 90.784],
  ["M9", 387.284, 78.784], ["M9", 387.284, 82.784], ["M9", 387.284, 86.784], ["M9", 387.284, 90.784],
  ["M9", 402.284, 128.784], ["M9", 402.284, 132.784], ["M9", 402.284, 136.784], ["M9", 402.284, 140.784],
  ["M9", 395.000, 128.784], ["M9", 395.000, 132.784], ["M9", 395.000, 136.784], ["M9", 395.000, 140.784],
  ["M9", 387.284, 128.784], ["M9", 387.284, 132.784], ["M9", 387.284, 136.784], ["M9", 387.284, 140.784],
  ["M9", 402.284, 178.784], ["M9", 402.284, 182.784], ["M9", 402.284, 186.784], ["M9", 402.284, 190.784],
  ["M9", 395.000, 178.784], ["M9", 395.000, 182.784], ["M9", 395.000, 186.784], ["M9", 395.000, 190.784],
  ["M9", 387.284, 178.784], ["M9", 387.284, 182.784], ["M9", 387.284, 186.784], ["M9", 387.284, 190.784],
  ["M9", 402.284, 228.784], ["M9", 402.284, 232.784], ["M9", 402.284, 236.784], ["M9", 402.284, 240.784],
  ["M9", 395.000, 228.784], ["M9", 395.000, 232.784], ["M9", 395.000, 236.784], ["M9", 395.000, 240.784],
  ["M9", 387.284, 228.784], ["M9", 387.284, 232.784], ["M9", 387.284, 236.784], ["M9", 387.284, 240.784],
  ["M9", 451.000, 28.784], ["M9", 451.000, 32.784], ["M9", 451.000, 36.784], ["M9", 451.000, 40.784],
  ["M9", 443.000, 28.784], ["M9", 443.000, 32.784], ["M9", 443.000, 36.784], ["M9", 443.000, 40.784],
  ["M9", 451.000, 78.784], ["M9", 451.000, 82.784], ["M9", 451.000, 86.784], ["M9", 451.000, 90.784],
  ["M9", 443.000, 78.784], ["M9", 443.000, 82.784], ["M9", 443.000, 86.784], ["M9", 443.000, 90.784],
  ["M9", 451.000, 128.784], ["M9", 451.000, 132.784], ["M9", 451.000, 136.784], ["M9", 451.000, 140.784],
  ["M9", 443.000, 128.784], ["M9", 443.000, 132.784], ["M9", 443.000, 136.784], ["M9", 443.000, 140.784],
  ["M9", 451.000, 178.784], ["M9", 451.000, 182.784], ["M9", 451.000, 186.784], ["M9", 451.000, 190.784],
  ["M9", 443.000, 178.784], ["M9", 443.000, 182.784], ["M9", 443.000, 186.784], ["M9", 443.000, 190.784],
  ["M9", 451.000, 228.784], ["M9", 451.000, 232.784], ["M9", 451.000, 236.784], ["M9", 451.000, 240.784],
  ["M9", 443.000, 228.784], ["M9", 443.000, 232.784], ["M9", 443.000, 236.784], ["M9", 443.000, 240.784],
  ["M9", 499.000, 28.784], ["M9", 499.000, 32.784], ["M9", 499.000, 36.784], ["M9", 499.000, 40.784],
  ["M9", 491.000, 28.784], ["M9", 491.000, 32.784], ["M9", 491.000, 36.784], ["M9", 491.000, 40.784],
  ["M9", 499.000, 78.784], ["M9", 499.000, 82.784], ["M9", 499.000, 86.784], ["M9", 499.000, 90.784],
  ["M9", 491.000, 78.784], ["M9", 491.000, 82.784], ["M9", 491.000, 86.784], ["M9", 491.000, 90.784],
  ["M9", 499.000, 128.784], ["M9", 499.000, 132.784], ["M9", 499.000, 136.784], ["M9", 499.000, 140.784],
  ["M9", 491.000, 128.784], ["M9", 491.000, 132.784], ["M9", 491.000, 136.784], ["M9", 491.000, 140.784],
  ["M9", 499.000, 178.784], ["M9", 499.000, 182.784], ["M9", 499.000, 186.784], ["M9", 499.000, 190.784],
  ["M9", 491.000, 178.784], ["M9", 491.000, 182.784], ["M9", 491.000, 186.784], ["M9", 491.000, 190.784],
  ["M9", 499.000, 228.784], ["M9", 499.000, 232.784], ["M9", 499.000, 236.784], ["M9", 499.000, 240.784],
  ["M9", 491.000, 228.784], ["M9", 491.000, 232.784], ["M9", 491.000, 236.784], ["M9", 491.000, 240.784],
]
# end bump sources
# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core reset pin is asynchronous and reaches only the two-register synchronizer"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "the TAP reset clears the TCK flops directly, as IEEE 1149.1 allows, and is released with TMS at 1, so every TAP register leaves reset at its reset value whichever TCK edge it meets"

# BIST handshake between TCK and the core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_bist.request_q*"]
gated_by = ["test_mode"]
reason = "the BIST request level enters the core clock through two registers, forced low in test mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done_q*"]
reason = "the done level returns to TCK through two registers and acknowledges the request"

[[crossing]]
scheme = "qualified"
from = ["u_bist.aborted_q*", "u_bist.fail_q*"]
reason = "the result changes only while done is low, and after a core reset not before 4096 core cycles, more than the two periods of the slowest TCK (1 MHz) in which TCK can still load it"
