include = "signoff/rbp_top.limits.toml"
design = "design.json"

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
  ["M9", 5.600, 1.250], ["M9", 5.600, 3.750], ["M9", 5.600, 6.250], ["M9", 5.600, 8.750],
  ["M9", 5.600, 46.000], ["M9", 5.600, 50.000], ["M9", 5.600, 54.000], ["M9", 5.600, 58.000],
  ["M9", 5.600, 96.000], ["M9", 5.600, 100.000], ["M9", 5.600, 104.000], ["M9", 5.600, 108.000],
  ["M9", 5.600, 146.000], ["M9", 5.600, 150.000], ["M9", 5.600, 154.000], ["M9", 5.600, 158.000],
  ["M9", 5.600, 196.000], ["M9", 5.600, 200.000], ["M9", 5.600, 204.000], ["M9", 5.600, 208.000],
  ["M9", 5.600, 246.000], ["M9", 5.600, 250.000], ["M9", 5.600, 254.000], ["M9", 5.600, 258.000],
  ["M9", 55.600, 1.250], ["M9", 55.600, 3.750], ["M9", 55.600, 6.250], ["M9", 55.600, 8.750],
  ["M9", 55.600, 46.000], ["M9", 55.600, 50.000], ["M9", 55.600, 54.000], ["M9", 55.600, 58.000],
  ["M9", 55.600, 96.000], ["M9", 55.600, 100.000], ["M9", 55.600, 104.000], ["M9", 55.600, 108.000],
  ["M9", 55.600, 146.000], ["M9", 55.600, 150.000], ["M9", 55.600, 154.000], ["M9", 55.600, 158.000],
  ["M9", 55.600, 196.000], ["M9", 55.600, 200.000], ["M9", 55.600, 204.000], ["M9", 55.600, 208.000],
  ["M9", 55.600, 246.000], ["M9", 55.600, 250.000], ["M9", 55.600, 254.000], ["M9", 55.600, 258.000],
  ["M9", 105.600, 1.250], ["M9", 105.600, 3.750], ["M9", 105.600, 6.250], ["M9", 105.600, 8.750],
  ["M9", 105.600, 46.000], ["M9", 105.600, 50.000], ["M9", 105.600, 54.000], ["M9", 105.600, 58.000],
  ["M9", 105.600, 96.000], ["M9", 105.600, 100.000], ["M9", 105.600, 104.000], ["M9", 105.600, 108.000],
  ["M9", 105.600, 146.000], ["M9", 105.600, 150.000], ["M9", 105.600, 154.000], ["M9", 105.600, 158.000],
  ["M9", 105.600, 196.000], ["M9", 105.600, 200.000], ["M9", 105.600, 204.000], ["M9", 105.600, 208.000],
  ["M9", 105.600, 246.000], ["M9", 105.600, 250.000], ["M9", 105.600, 254.000], ["M9", 105.600, 258.000],
  ["M9", 155.600, 1.250], ["M9", 155.600, 3.750], ["M9", 155.600, 6.250], ["M9", 155.600, 8.750],
  ["M9", 155.600, 46.000], ["M9", 155.600, 50.000], ["M9", 155.600, 54.000], ["M9", 155.600, 58.000],
  ["M9", 155.600, 96.000], ["M9", 155.600, 100.000], ["M9", 155.600, 104.000], ["M9", 155.600, 108.000],
  ["M9", 155.600, 146.000], ["M9", 155.600, 150.000], ["M9", 155.600, 154.000], ["M9", 155.600, 158.000],
  ["M9", 155.600, 196.000], ["M9", 155.600, 200.000], ["M9", 155.600, 204.000], ["M9", 155.600, 208.000],
  ["M9", 155.600, 246.000], ["M9", 155.600, 250.000], ["M9", 155.600, 254.000], ["M9", 155.600, 258.000],
  ["M9", 205.600, 1.250], ["M9", 205.600, 3.750], ["M9", 205.600, 6.250], ["M9", 205.600, 8.750],
  ["M9", 205.600, 46.000], ["M9", 205.600, 50.000], ["M9", 205.600, 54.000], ["M9", 205.600, 58.000],
  ["M9", 205.600, 96.000], ["M9", 205.600, 100.000], ["M9", 205.600, 104.000], ["M9", 205.600, 108.000],
  ["M9", 205.600, 146.000], ["M9", 205.600, 150.000], ["M9", 205.600, 154.000], ["M9", 205.600, 158.000],
  ["M9", 205.600, 196.000], ["M9", 205.600, 200.000], ["M9", 205.600, 204.000], ["M9", 205.600, 208.000],
  ["M9", 205.600, 246.000], ["M9", 205.600, 250.000], ["M9", 205.600, 254.000], ["M9", 205.600, 258.000],
  ["M9", 255.600, 1.250], ["M9", 255.600, 3.750], ["M9", 255.600, 6.250], ["M9", 255.600, 8.750],
  ["M9", 255.600, 46.000], ["M9", 255.600, 50.000], ["M9", 255.600, 54.000], ["M9", 255.600, 58.000],
  ["M9", 255.600, 96.000], ["M9", 255.600, 100.000], ["M9", 255.600, 104.000], ["M9", 255.600, 108.000],
  ["M9", 255.600, 146.000], ["M9", 255.600, 150.000], ["M9", 255.600, 154.000], ["M9", 255.600, 158.000],
  ["M9", 255.600, 196.000], ["M9", 255.600, 200.000], ["M9", 255.600, 204.000], ["M9", 255.600, 208.000],
  ["M9", 255.600, 246.000], ["M9", 255.600, 250.000], ["M9", 255.600, 254.000], ["M9", 255.600, 258.000],
  ["M9", 305.600, 1.250], ["M9", 305.600, 3.750], ["M9", 305.600, 6.250], ["M9", 305.600, 8.750],
  ["M9", 305.600, 46.000], ["M9", 305.600, 50.000], ["M9", 305.600, 54.000], ["M9", 305.600, 58.000],
  ["M9", 305.600, 96.000], ["M9", 305.600, 100.000], ["M9", 305.600, 104.000], ["M9", 305.600, 108.000],
  ["M9", 305.600, 146.000], ["M9", 305.600, 150.000], ["M9", 305.600, 154.000], ["M9", 305.600, 158.000],
  ["M9", 305.600, 196.000], ["M9", 305.600, 200.000], ["M9", 305.600, 204.000], ["M9", 305.600, 208.000],
  ["M9", 305.600, 246.000], ["M9", 305.600, 250.000], ["M9", 305.600, 254.000], ["M9", 305.600, 258.000],
  ["M9", 355.600, 1.250], ["M9", 355.600, 3.750], ["M9", 355.600, 6.250], ["M9", 355.600, 8.750],
  ["M9", 355.600, 46.000], ["M9", 355.600, 50.000], ["M9", 355.600, 54.000], ["M9", 355.600, 58.000],
  ["M9", 355.600, 96.000], ["M9", 355.600, 100.000], ["M9", 355.600, 104.000], ["M9", 355.600, 108.000],
  ["M9", 355.600, 146.000], ["M9", 355.600, 150.000], ["M9", 355.600, 154.000], ["M9", 355.600, 158.000],
  ["M9", 355.600, 196.000], ["M9", 355.600, 200.000], ["M9", 355.600, 204.000], ["M9", 355.600, 208.000],
  ["M9", 355.600, 246.000], ["M9", 355.600, 250.000], ["M9", 355.600, 254.000], ["M9", 355.600, 258.000],
  ["M9", 405.600, 1.250], ["M9", 405.600, 3.750], ["M9", 405.600, 6.250], ["M9", 405.600, 8.750],
  ["M9", 405.600, 46.000], ["M9", 405.600, 50.000], ["M9", 405.600, 54.000], ["M9", 405.600, 58.000],
  ["M9", 405.600, 96.000], ["M9", 405.600, 100.000], ["M9", 405.600, 104.000], ["M9", 405.600, 108.000],
  ["M9", 405.600, 146.000], ["M9", 405.600, 150.000], ["M9", 405.600, 154.000], ["M9", 405.600, 158.000],
  ["M9", 405.600, 196.000], ["M9", 405.600, 200.000], ["M9", 405.600, 204.000], ["M9", 405.600, 208.000],
  ["M9", 405.600, 246.000], ["M9", 405.600, 250.000], ["M9", 405.600, 254.000], ["M9", 405.600, 258.000],
  ["M9", 455.600, 1.250], ["M9", 455.600, 3.750], ["M9", 455.600, 6.250], ["M9", 455.600, 8.750],
  ["M9", 455.600, 46.000], ["M9", 455.600, 50.000], ["M9", 455.600, 54.000], ["M9", 455.600, 58.000],
  ["M9", 455.600, 96.000], ["M9", 455.600, 100.000], ["M9", 455.600, 104.000], ["M9", 455.600, 108.000],
  ["M9", 455.600, 146.000], ["M9", 455.600, 150.000], ["M9", 455.600, 154.000], ["M9", 455.600, 158.000],
  ["M9", 455.600, 196.000], ["M9", 455.600, 200.000], ["M9", 455.600, 204.000], ["M9", 455.600, 208.000],
  ["M9", 455.600, 246.000], ["M9", 455.600, 250.000], ["M9", 455.600, 254.000], ["M9", 455.600, 258.000],
  ["M9", 505.600, 1.250], ["M9", 505.600, 3.750], ["M9", 505.600, 6.250], ["M9", 505.600, 8.750],
  ["M9", 505.600, 46.000], ["M9", 505.600, 50.000], ["M9", 505.600, 54.000], ["M9", 505.600, 58.000],
  ["M9", 505.600, 96.000], ["M9", 505.600, 100.000], ["M9", 505.600, 104.000], ["M9", 505.600, 108.000],
  ["M9", 505.600, 146.000], ["M9", 505.600, 150.000], ["M9", 505.600, 154.000], ["M9", 505.600, 158.000],
  ["M9", 505.600, 196.000], ["M9", 505.600, 200.000], ["M9", 505.600, 204.000], ["M9", 505.600, 208.000],
  ["M9", 505.600, 246.000], ["M9", 505.600, 250.000], ["M9", 505.600, 254.000], ["M9", 505.600, 258.000],
  ["M9", 555.600, 1.250], ["M9", 555.600, 3.750], ["M9", 555.600, 6.250], ["M9", 555.600, 8.750],
  ["M9", 555.600, 46.000], ["M9", 555.600, 50.000], ["M9", 555.600, 54.000], ["M9", 555.600, 58.000],
  ["M9", 555.600, 96.000], ["M9", 555.600, 100.000], ["M9", 555.600, 104.000], ["M9", 555.600, 108.000],
  ["M9", 555.600, 146.000], ["M9", 555.600, 150.000], ["M9", 555.600, 154.000], ["M9", 555.600, 158.000],
  ["M9", 555.600, 196.000], ["M9", 555.600, 200.000], ["M9", 555.600, 204.000], ["M9", 555.600, 208.000],
  ["M9", 555.600, 246.000], ["M9", 555.600, 250.000], ["M9", 555.600, 254.000], ["M9", 555.600, 258.000],
]
VSS = [
  ["M9", 28.000, 21.000], ["M9", 28.000, 25.000], ["M9", 28.000, 29.000], ["M9", 28.000, 33.000],
  ["M9", 28.000, 71.000], ["M9", 28.000, 75.000], ["M9", 28.000, 79.000], ["M9", 28.000, 83.000],
  ["M9", 28.000, 121.000], ["M9", 28.000, 125.000], ["M9", 28.000, 129.000], ["M9", 28.000, 133.000],
  ["M9", 28.000, 171.000], ["M9", 28.000, 175.000], ["M9", 28.000, 179.000], ["M9", 28.000, 183.000],
  ["M9", 28.000, 221.000], ["M9", 28.000, 225.000], ["M9", 28.000, 229.000], ["M9", 28.000, 233.000],
  ["M9", 28.000, 270.240], ["M9", 28.000, 272.720], ["M9", 28.000, 275.199], ["M9", 28.000, 277.679],
  ["M9", 78.000, 21.000], ["M9", 78.000, 25.000], ["M9", 78.000, 29.000], ["M9", 78.000, 33.000],
  ["M9", 78.000, 71.000], ["M9", 78.000, 75.000], ["M9", 78.000, 79.000], ["M9", 78.000, 83.000],
  ["M9", 78.000, 121.000], ["M9", 78.000, 125.000], ["M9", 78.000, 129.000], ["M9", 78.000, 133.000],
  ["M9", 78.000, 171.000], ["M9", 78.000, 175.000], ["M9", 78.000, 179.000], ["M9", 78.000, 183.000],
  ["M9", 78.000, 221.000], ["M9", 78.000, 225.000], ["M9", 78.000, 229.000], ["M9", 78.000, 233.000],
  ["M9", 78.000, 270.240], ["M9", 78.000, 272.720], ["M9", 78.000, 275.199], ["M9", 78.000, 277.679],
  ["M9", 128.000, 21.000], ["M9", 128.000, 25.000], ["M9", 128.000, 29.000], ["M9", 128.000, 33.000],
  ["M9", 128.000, 71.000], ["M9", 128.000, 75.000], ["M9", 128.000, 79.000], ["M9", 128.000, 83.000],
  ["M9", 128.000, 121.000], ["M9", 128.000, 125.000], ["M9", 128.000, 129.000], ["M9", 128.000, 133.000],
  ["M9", 128.000, 171.000], ["M9", 128.000, 175.000], ["M9", 128.000, 179.000], ["M9", 128.000, 183.000],
  ["M9", 128.000, 221.000], ["M9", 128.000, 225.000], ["M9", 128.000, 229.000], ["M9", 128.000, 233.000],
  ["M9", 128.000, 270.240], ["M9", 128.000, 272.720], ["M9", 128.000, 275.199], ["M9", 128.000, 277.679],
  ["M9", 178.000, 21.000], ["M9", 178.000, 25.000], ["M9", 178.000, 29.000], ["M9", 178.000, 33.000],
  ["M9", 178.000, 71.000], ["M9", 178.000, 75.000], ["M9", 178.000, 79.000], ["M9", 178.000, 83.000],
  ["M9", 178.000, 121.000], ["M9", 178.000, 125.000], ["M9", 178.000, 129.000], ["M9", 178.000, 133.000],
  ["M9", 178.000, 171.000], ["M9", 178.000, 175.000], ["M9", 178.000, 179.000], ["M9", 178.000, 183.000],
  ["M9", 178.000, 221.000], ["M9", 178.000, 225.000], ["M9", 178.000, 229.000], ["M9", 178.000, 233.000],
  ["M9", 178.000, 270.240], ["M9", 178.000, 272.720], ["M9", 178.000, 275.199], ["M9", 178.000, 277.679],
  ["M9", 228.000, 21.000], ["M9", 228.000, 25.000], ["M9", 228.000, 29.000], ["M9", 228.000, 33.000],
  ["M9", 228.000, 71.000], ["M9", 228.000, 75.000], ["M9", 228.000, 79.000], ["M9", 228.000, 83.000],
  ["M9", 228.000, 121.000], ["M9", 228.000, 125.000], ["M9", 228.000, 129.000], ["M9", 228.000, 133.000],
  ["M9", 228.000, 171.000], ["M9", 228.000, 175.000], ["M9", 228.000, 179.000], ["M9", 228.000, 183.000],
  ["M9", 228.000, 221.000], ["M9", 228.000, 225.000], ["M9", 228.000, 229.000], ["M9", 228.000, 233.000],
  ["M9", 228.000, 270.240], ["M9", 228.000, 272.720], ["M9", 228.000, 275.199], ["M9", 228.000, 277.679],
  ["M9", 278.000, 21.000], ["M9", 278.000, 25.000], ["M9", 278.000, 29.000], ["M9", 278.000, 33.000],
  ["M9", 278.000, 71.000], ["M9", 278.000, 75.000], ["M9", 278.000, 79.000], ["M9", 278.000, 83.000],
  ["M9", 278.000, 121.000], ["M9", 278.000, 125.000], ["M9", 278.000, 129.000], ["M9", 278.000, 133.000],
  ["M9", 278.000, 171.000], ["M9", 278.000, 175.000], ["M9", 278.000, 179.000], ["M9", 278.000, 183.000],
  ["M9", 278.000, 221.000], ["M9", 278.000, 225.000], ["M9", 278.000, 229.000], ["M9", 278.000, 233.000],
  ["M9", 278.000, 270.240], ["M9", 278.000, 272.720], ["M9", 278.000, 275.199], ["M9", 278.000, 277.679],
  ["M9", 328.000, 21.000], ["M9", 328.000, 25.000], ["M9", 328.000, 29.000], ["M9", 328.000, 33.000],
  ["M9", 328.000, 71.000], ["M9", 328.000, 75.000], ["M9", 328.000, 79.000], ["M9", 328.000, 83.000],
  ["M9", 328.000, 121.000], ["M9", 328.000, 125.000], ["M9", 328.000, 129.000], ["M9", 328.000, 133.000],
  ["M9", 328.000, 171.000], ["M9", 328.000, 175.000], ["M9", 328.000, 179.000], ["M9", 328.000, 183.000],
  ["M9", 328.000, 221.000], ["M9", 328.000, 225.000], ["M9", 328.000, 229.000], ["M9", 328.000, 233.000],
  ["M9", 328.000, 270.240], ["M9", 328.000, 272.720], ["M9", 328.000, 275.199], ["M9", 328.000, 277.679],
  ["M9", 378.000, 21.000], ["M9", 378.000, 25.000], ["M9", 378.000, 29.000], ["M9", 378.000, 33.000],
  ["M9", 378.000, 71.000], ["M9", 378.000, 75.000], ["M9", 378.000, 79.000], ["M9", 378.000, 83.000],
  ["M9", 378.000, 121.000], ["M9", 378.000, 125.000], ["M9", 378.000, 129.000], ["M9", 378.000, 133.000],
  ["M9", 378.000, 171.000], ["M9", 378.000, 175.000], ["M9", 378.000, 179.000], ["M9", 378.000, 183.000],
  ["M9", 378.000, 221.000], ["M9", 378.000, 225.000], ["M9", 378.000, 229.000], ["M9", 378.000, 233.000],
  ["M9", 378.000, 270.240], ["M9", 378.000, 272.720], ["M9", 378.000, 275.199], ["M9", 378.000, 277.679],
  ["M9", 428.000, 21.000], ["M9", 428.000, 25.000], ["M9", 428.000, 29.000], ["M9", 428.000, 33.000],
  ["M9", 428.000, 71.000], ["M9", 428.000, 75.000], ["M9", 428.000, 79.000], ["M9", 428.000, 83.000],
  ["M9", 428.000, 121.000], ["M9", 428.000, 125.000], ["M9", 428.000, 129.000], ["M9", 428.000, 133.000],
  ["M9", 428.000, 171.000], ["M9", 428.000, 175.000], ["M9", 428.000, 179.000], ["M9", 428.000, 183.000],
  ["M9", 428.000, 221.000], ["M9", 428.000, 225.000], ["M9", 428.000, 229.000], ["M9", 428.000, 233.000],
  ["M9", 428.000, 270.240], ["M9", 428.000, 272.720], ["M9", 428.000, 275.199], ["M9", 428.000, 277.679],
  ["M9", 478.000, 21.000], ["M9", 478.000, 25.000], ["M9", 478.000, 29.000], ["M9", 478.000, 33.000],
  ["M9", 478.000, 71.000], ["M9", 478.000, 75.000], ["M9", 478.000, 79.000], ["M9", 478.000, 83.000],
  ["M9", 478.000, 121.000], ["M9", 478.000, 125.000], ["M9", 478.000, 129.000], ["M9", 478.000, 133.000],
  ["M9", 478.000, 171.000], ["M9", 478.000, 175.000], ["M9", 478.000, 179.000], ["M9", 478.000, 183.000],
  ["M9", 478.000, 221.000], ["M9", 478.000, 225.000], ["M9", 478.000, 229.000], ["M9", 478.000, 233.000],
  ["M9", 478.000, 270.240], ["M9", 478.000, 272.720], ["M9", 478.000, 275.199], ["M9", 478.000, 277.679],
  ["M9", 528.000, 21.000], ["M9", 528.000, 25.000], ["M9", 528.000, 29.000], ["M9", 528.000, 33.000],
  ["M9", 528.000, 71.000], ["M9", 528.000, 75.000], ["M9", 528.000, 79.000], ["M9", 528.000, 83.000],
  ["M9", 528.000, 121.000], ["M9", 528.000, 125.000], ["M9", 528.000, 129.000], ["M9", 528.000, 133.000],
  ["M9", 528.000, 171.000], ["M9", 528.000, 175.000], ["M9", 528.000, 179.000], ["M9", 528.000, 183.000],
  ["M9", 528.000, 221.000], ["M9", 528.000, 225.000], ["M9", 528.000, 229.000], ["M9", 528.000, 233.000],
  ["M9", 528.000, 270.240], ["M9", 528.000, 272.720], ["M9", 528.000, 275.199], ["M9", 528.000, 277.679],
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
reason = "the TAP reset clears the TCK flops directly, as IEEE 1149.1 allows, and is released with TCK stopped and TMS high"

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
reason = "the result is held while done is high, and TCK loads it only after the synchronized done rises"
