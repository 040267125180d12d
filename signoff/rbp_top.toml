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
  ["M9", 6.000, 1.715], ["M9", 6.000, 4.082], ["M9", 6.000, 6.449], ["M9", 6.000, 8.816],
  ["M9", 6.000, 46.000], ["M9", 6.000, 50.000], ["M9", 6.000, 54.000], ["M9", 6.000, 58.000],
  ["M9", 6.000, 96.000], ["M9", 6.000, 100.000], ["M9", 6.000, 104.000], ["M9", 6.000, 108.000],
  ["M9", 6.000, 146.000], ["M9", 6.000, 150.000], ["M9", 6.000, 154.000], ["M9", 6.000, 158.000],
  ["M9", 6.000, 196.000], ["M9", 6.000, 200.000], ["M9", 6.000, 204.000], ["M9", 6.000, 208.000],
  ["M9", 6.000, 246.000], ["M9", 6.000, 250.000], ["M9", 6.000, 254.000], ["M9", 6.000, 258.000],
  ["M9", 56.000, 1.715], ["M9", 56.000, 4.082], ["M9", 56.000, 6.449], ["M9", 56.000, 8.816],
  ["M9", 56.000, 46.000], ["M9", 56.000, 50.000], ["M9", 56.000, 54.000], ["M9", 56.000, 58.000],
  ["M9", 56.000, 96.000], ["M9", 56.000, 100.000], ["M9", 56.000, 104.000], ["M9", 56.000, 108.000],
  ["M9", 56.000, 146.000], ["M9", 56.000, 150.000], ["M9", 56.000, 154.000], ["M9", 56.000, 158.000],
  ["M9", 56.000, 196.000], ["M9", 56.000, 200.000], ["M9", 56.000, 204.000], ["M9", 56.000, 208.000],
  ["M9", 56.000, 246.000], ["M9", 56.000, 250.000], ["M9", 56.000, 254.000], ["M9", 56.000, 258.000],
  ["M9", 106.000, 1.715], ["M9", 106.000, 4.082], ["M9", 106.000, 6.449], ["M9", 106.000, 8.816],
  ["M9", 106.000, 46.000], ["M9", 106.000, 50.000], ["M9", 106.000, 54.000], ["M9", 106.000, 58.000],
  ["M9", 106.000, 96.000], ["M9", 106.000, 100.000], ["M9", 106.000, 104.000], ["M9", 106.000, 108.000],
  ["M9", 106.000, 146.000], ["M9", 106.000, 150.000], ["M9", 106.000, 154.000], ["M9", 106.000, 158.000],
  ["M9", 106.000, 196.000], ["M9", 106.000, 200.000], ["M9", 106.000, 204.000], ["M9", 106.000, 208.000],
  ["M9", 106.000, 246.000], ["M9", 106.000, 250.000], ["M9", 106.000, 254.000], ["M9", 106.000, 258.000],
  ["M9", 156.000, 1.715], ["M9", 156.000, 4.082], ["M9", 156.000, 6.449], ["M9", 156.000, 8.816],
  ["M9", 156.000, 46.000], ["M9", 156.000, 50.000], ["M9", 156.000, 54.000], ["M9", 156.000, 58.000],
  ["M9", 156.000, 96.000], ["M9", 156.000, 100.000], ["M9", 156.000, 104.000], ["M9", 156.000, 108.000],
  ["M9", 156.000, 146.000], ["M9", 156.000, 150.000], ["M9", 156.000, 154.000], ["M9", 156.000, 158.000],
  ["M9", 156.000, 196.000], ["M9", 156.000, 200.000], ["M9", 156.000, 204.000], ["M9", 156.000, 208.000],
  ["M9", 156.000, 246.000], ["M9", 156.000, 250.000], ["M9", 156.000, 254.000], ["M9", 156.000, 258.000],
  ["M9", 206.000, 1.715], ["M9", 206.000, 4.082], ["M9", 206.000, 6.449], ["M9", 206.000, 8.816],
  ["M9", 206.000, 46.000], ["M9", 206.000, 50.000], ["M9", 206.000, 54.000], ["M9", 206.000, 58.000],
  ["M9", 206.000, 96.000], ["M9", 206.000, 100.000], ["M9", 206.000, 104.000], ["M9", 206.000, 108.000],
  ["M9", 206.000, 146.000], ["M9", 206.000, 150.000], ["M9", 206.000, 154.000], ["M9", 206.000, 158.000],
  ["M9", 206.000, 196.000], ["M9", 206.000, 200.000], ["M9", 206.000, 204.000], ["M9", 206.000, 208.000],
  ["M9", 206.000, 246.000], ["M9", 206.000, 250.000], ["M9", 206.000, 254.000], ["M9", 206.000, 258.000],
  ["M9", 256.000, 1.715], ["M9", 256.000, 4.082], ["M9", 256.000, 6.449], ["M9", 256.000, 8.816],
  ["M9", 256.000, 46.000], ["M9", 256.000, 50.000], ["M9", 256.000, 54.000], ["M9", 256.000, 58.000],
  ["M9", 256.000, 96.000], ["M9", 256.000, 100.000], ["M9", 256.000, 104.000], ["M9", 256.000, 108.000],
  ["M9", 256.000, 146.000], ["M9", 256.000, 150.000], ["M9", 256.000, 154.000], ["M9", 256.000, 158.000],
  ["M9", 256.000, 196.000], ["M9", 256.000, 200.000], ["M9", 256.000, 204.000], ["M9", 256.000, 208.000],
  ["M9", 256.000, 246.000], ["M9", 256.000, 250.000], ["M9", 256.000, 254.000], ["M9", 256.000, 258.000],
  ["M9", 306.000, 1.715], ["M9", 306.000, 4.082], ["M9", 306.000, 6.449], ["M9", 306.000, 8.816],
  ["M9", 306.000, 46.000], ["M9", 306.000, 50.000], ["M9", 306.000, 54.000], ["M9", 306.000, 58.000],
  ["M9", 306.000, 96.000], ["M9", 306.000, 100.000], ["M9", 306.000, 104.000], ["M9", 306.000, 108.000],
  ["M9", 306.000, 146.000], ["M9", 306.000, 150.000], ["M9", 306.000, 154.000], ["M9", 306.000, 158.000],
  ["M9", 306.000, 196.000], ["M9", 306.000, 200.000], ["M9", 306.000, 204.000], ["M9", 306.000, 208.000],
  ["M9", 306.000, 246.000], ["M9", 306.000, 250.000], ["M9", 306.000, 254.000], ["M9", 306.000, 258.000],
  ["M9", 356.000, 1.715], ["M9", 356.000, 4.082], ["M9", 356.000, 6.449], ["M9", 356.000, 8.816],
  ["M9", 356.000, 46.000], ["M9", 356.000, 50.000], ["M9", 356.000, 54.000], ["M9", 356.000, 58.000],
  ["M9", 356.000, 96.000], ["M9", 356.000, 100.000], ["M9", 356.000, 104.000], ["M9", 356.000, 108.000],
  ["M9", 356.000, 146.000], ["M9", 356.000, 150.000], ["M9", 356.000, 154.000], ["M9", 356.000, 158.000],
  ["M9", 356.000, 196.000], ["M9", 356.000, 200.000], ["M9", 356.000, 204.000], ["M9", 356.000, 208.000],
  ["M9", 356.000, 246.000], ["M9", 356.000, 250.000], ["M9", 356.000, 254.000], ["M9", 356.000, 258.000],
  ["M9", 406.000, 1.715], ["M9", 406.000, 4.082], ["M9", 406.000, 6.449], ["M9", 406.000, 8.816],
  ["M9", 406.000, 46.000], ["M9", 406.000, 50.000], ["M9", 406.000, 54.000], ["M9", 406.000, 58.000],
  ["M9", 406.000, 96.000], ["M9", 406.000, 100.000], ["M9", 406.000, 104.000], ["M9", 406.000, 108.000],
  ["M9", 406.000, 146.000], ["M9", 406.000, 150.000], ["M9", 406.000, 154.000], ["M9", 406.000, 158.000],
  ["M9", 406.000, 196.000], ["M9", 406.000, 200.000], ["M9", 406.000, 204.000], ["M9", 406.000, 208.000],
  ["M9", 406.000, 246.000], ["M9", 406.000, 250.000], ["M9", 406.000, 254.000], ["M9", 406.000, 258.000],
  ["M9", 456.000, 1.715], ["M9", 456.000, 4.082], ["M9", 456.000, 6.449], ["M9", 456.000, 8.816],
  ["M9", 456.000, 46.000], ["M9", 456.000, 50.000], ["M9", 456.000, 54.000], ["M9", 456.000, 58.000],
  ["M9", 456.000, 96.000], ["M9", 456.000, 100.000], ["M9", 456.000, 104.000], ["M9", 456.000, 108.000],
  ["M9", 456.000, 146.000], ["M9", 456.000, 150.000], ["M9", 456.000, 154.000], ["M9", 456.000, 158.000],
  ["M9", 456.000, 196.000], ["M9", 456.000, 200.000], ["M9", 456.000, 204.000], ["M9", 456.000, 208.000],
  ["M9", 456.000, 246.000], ["M9", 456.000, 250.000], ["M9", 456.000, 254.000], ["M9", 456.000, 258.000],
  ["M9", 506.000, 1.715], ["M9", 506.000, 4.082], ["M9", 506.000, 6.449], ["M9", 506.000, 8.816],
  ["M9", 506.000, 46.000], ["M9", 506.000, 50.000], ["M9", 506.000, 54.000], ["M9", 506.000, 58.000],
  ["M9", 506.000, 96.000], ["M9", 506.000, 100.000], ["M9", 506.000, 104.000], ["M9", 506.000, 108.000],
  ["M9", 506.000, 146.000], ["M9", 506.000, 150.000], ["M9", 506.000, 154.000], ["M9", 506.000, 158.000],
  ["M9", 506.000, 196.000], ["M9", 506.000, 200.000], ["M9", 506.000, 204.000], ["M9", 506.000, 208.000],
  ["M9", 506.000, 246.000], ["M9", 506.000, 250.000], ["M9", 506.000, 254.000], ["M9", 506.000, 258.000],
  ["M9", 556.000, 1.715], ["M9", 556.000, 4.082], ["M9", 556.000, 6.449], ["M9", 556.000, 8.816],
  ["M9", 556.000, 46.000], ["M9", 556.000, 50.000], ["M9", 556.000, 54.000], ["M9", 556.000, 58.000],
  ["M9", 556.000, 96.000], ["M9", 556.000, 100.000], ["M9", 556.000, 104.000], ["M9", 556.000, 108.000],
  ["M9", 556.000, 146.000], ["M9", 556.000, 150.000], ["M9", 556.000, 154.000], ["M9", 556.000, 158.000],
  ["M9", 556.000, 196.000], ["M9", 556.000, 200.000], ["M9", 556.000, 204.000], ["M9", 556.000, 208.000],
  ["M9", 556.000, 246.000], ["M9", 556.000, 250.000], ["M9", 556.000, 254.000], ["M9", 556.000, 258.000],
]
VSS = [
  ["M9", 28.000, 21.000], ["M9", 28.000, 25.000], ["M9", 28.000, 29.000], ["M9", 28.000, 33.000],
  ["M9", 28.000, 71.000], ["M9", 28.000, 75.000], ["M9", 28.000, 79.000], ["M9", 28.000, 83.000],
  ["M9", 28.000, 121.000], ["M9", 28.000, 125.000], ["M9", 28.000, 129.000], ["M9", 28.000, 133.000],
  ["M9", 28.000, 171.000], ["M9", 28.000, 175.000], ["M9", 28.000, 179.000], ["M9", 28.000, 183.000],
  ["M9", 28.000, 221.000], ["M9", 28.000, 225.000], ["M9", 28.000, 229.000], ["M9", 28.000, 233.000],
  ["M9", 28.000, 270.172], ["M9", 28.000, 272.517], ["M9", 28.000, 274.862], ["M9", 28.000, 277.207],
  ["M9", 78.000, 21.000], ["M9", 78.000, 25.000], ["M9", 78.000, 29.000], ["M9", 78.000, 33.000],
  ["M9", 78.000, 71.000], ["M9", 78.000, 75.000], ["M9", 78.000, 79.000], ["M9", 78.000, 83.000],
  ["M9", 78.000, 121.000], ["M9", 78.000, 125.000], ["M9", 78.000, 129.000], ["M9", 78.000, 133.000],
  ["M9", 78.000, 171.000], ["M9", 78.000, 175.000], ["M9", 78.000, 179.000], ["M9", 78.000, 183.000],
  ["M9", 78.000, 221.000], ["M9", 78.000, 225.000], ["M9", 78.000, 229.000], ["M9", 78.000, 233.000],
  ["M9", 78.000, 270.172], ["M9", 78.000, 272.517], ["M9", 78.000, 274.862], ["M9", 78.000, 277.207],
  ["M9", 128.000, 21.000], ["M9", 128.000, 25.000], ["M9", 128.000, 29.000], ["M9", 128.000, 33.000],
  ["M9", 128.000, 71.000], ["M9", 128.000, 75.000], ["M9", 128.000, 79.000], ["M9", 128.000, 83.000],
  ["M9", 128.000, 121.000], ["M9", 128.000, 125.000], ["M9", 128.000, 129.000], ["M9", 128.000, 133.000],
  ["M9", 128.000, 171.000], ["M9", 128.000, 175.000], ["M9", 128.000, 179.000], ["M9", 128.000, 183.000],
  ["M9", 128.000, 221.000], ["M9", 128.000, 225.000], ["M9", 128.000, 229.000], ["M9", 128.000, 233.000],
  ["M9", 128.000, 270.172], ["M9", 128.000, 272.517], ["M9", 128.000, 274.862], ["M9", 128.000, 277.207],
  ["M9", 178.000, 21.000], ["M9", 178.000, 25.000], ["M9", 178.000, 29.000], ["M9", 178.000, 33.000],
  ["M9", 178.000, 71.000], ["M9", 178.000, 75.000], ["M9", 178.000, 79.000], ["M9", 178.000, 83.000],
  ["M9", 178.000, 121.000], ["M9", 178.000, 125.000], ["M9", 178.000, 129.000], ["M9", 178.000, 133.000],
  ["M9", 178.000, 171.000], ["M9", 178.000, 175.000], ["M9", 178.000, 179.000], ["M9", 178.000, 183.000],
  ["M9", 178.000, 221.000], ["M9", 178.000, 225.000], ["M9", 178.000, 229.000], ["M9", 178.000, 233.000],
  ["M9", 178.000, 270.172], ["M9", 178.000, 272.517], ["M9", 178.000, 274.862], ["M9", 178.000, 277.207],
  ["M9", 228.000, 21.000], ["M9", 228.000, 25.000], ["M9", 228.000, 29.000], ["M9", 228.000, 33.000],
  ["M9", 228.000, 71.000], ["M9", 228.000, 75.000], ["M9", 228.000, 79.000], ["M9", 228.000, 83.000],
  ["M9", 228.000, 121.000], ["M9", 228.000, 125.000], ["M9", 228.000, 129.000], ["M9", 228.000, 133.000],
  ["M9", 228.000, 171.000], ["M9", 228.000, 175.000], ["M9", 228.000, 179.000], ["M9", 228.000, 183.000],
  ["M9", 228.000, 221.000], ["M9", 228.000, 225.000], ["M9", 228.000, 229.000], ["M9", 228.000, 233.000],
  ["M9", 228.000, 270.172], ["M9", 228.000, 272.517], ["M9", 228.000, 274.862], ["M9", 228.000, 277.207],
  ["M9", 278.000, 21.000], ["M9", 278.000, 25.000], ["M9", 278.000, 29.000], ["M9", 278.000, 33.000],
  ["M9", 278.000, 71.000], ["M9", 278.000, 75.000], ["M9", 278.000, 79.000], ["M9", 278.000, 83.000],
  ["M9", 278.000, 121.000], ["M9", 278.000, 125.000], ["M9", 278.000, 129.000], ["M9", 278.000, 133.000],
  ["M9", 278.000, 171.000], ["M9", 278.000, 175.000], ["M9", 278.000, 179.000], ["M9", 278.000, 183.000],
  ["M9", 278.000, 221.000], ["M9", 278.000, 225.000], ["M9", 278.000, 229.000], ["M9", 278.000, 233.000],
  ["M9", 278.000, 270.172], ["M9", 278.000, 272.517], ["M9", 278.000, 274.862], ["M9", 278.000, 277.207],
  ["M9", 328.000, 21.000], ["M9", 328.000, 25.000], ["M9", 328.000, 29.000], ["M9", 328.000, 33.000],
  ["M9", 328.000, 71.000], ["M9", 328.000, 75.000], ["M9", 328.000, 79.000], ["M9", 328.000, 83.000],
  ["M9", 328.000, 121.000], ["M9", 328.000, 125.000], ["M9", 328.000, 129.000], ["M9", 328.000, 133.000],
  ["M9", 328.000, 171.000], ["M9", 328.000, 175.000], ["M9", 328.000, 179.000], ["M9", 328.000, 183.000],
  ["M9", 328.000, 221.000], ["M9", 328.000, 225.000], ["M9", 328.000, 229.000], ["M9", 328.000, 233.000],
  ["M9", 328.000, 270.172], ["M9", 328.000, 272.517], ["M9", 328.000, 274.862], ["M9", 328.000, 277.207],
  ["M9", 378.000, 21.000], ["M9", 378.000, 25.000], ["M9", 378.000, 29.000], ["M9", 378.000, 33.000],
  ["M9", 378.000, 71.000], ["M9", 378.000, 75.000], ["M9", 378.000, 79.000], ["M9", 378.000, 83.000],
  ["M9", 378.000, 121.000], ["M9", 378.000, 125.000], ["M9", 378.000, 129.000], ["M9", 378.000, 133.000],
  ["M9", 378.000, 171.000], ["M9", 378.000, 175.000], ["M9", 378.000, 179.000], ["M9", 378.000, 183.000],
  ["M9", 378.000, 221.000], ["M9", 378.000, 225.000], ["M9", 378.000, 229.000], ["M9", 378.000, 233.000],
  ["M9", 378.000, 270.172], ["M9", 378.000, 272.517], ["M9", 378.000, 274.862], ["M9", 378.000, 277.207],
  ["M9", 428.000, 21.000], ["M9", 428.000, 25.000], ["M9", 428.000, 29.000], ["M9", 428.000, 33.000],
  ["M9", 428.000, 71.000], ["M9", 428.000, 75.000], ["M9", 428.000, 79.000], ["M9", 428.000, 83.000],
  ["M9", 428.000, 121.000], ["M9", 428.000, 125.000], ["M9", 428.000, 129.000], ["M9", 428.000, 133.000],
  ["M9", 428.000, 171.000], ["M9", 428.000, 175.000], ["M9", 428.000, 179.000], ["M9", 428.000, 183.000],
  ["M9", 428.000, 221.000], ["M9", 428.000, 225.000], ["M9", 428.000, 229.000], ["M9", 428.000, 233.000],
  ["M9", 428.000, 270.172], ["M9", 428.000, 272.517], ["M9", 428.000, 274.862], ["M9", 428.000, 277.207],
  ["M9", 478.000, 21.000], ["M9", 478.000, 25.000], ["M9", 478.000, 29.000], ["M9", 478.000, 33.000],
  ["M9", 478.000, 71.000], ["M9", 478.000, 75.000], ["M9", 478.000, 79.000], ["M9", 478.000, 83.000],
  ["M9", 478.000, 121.000], ["M9", 478.000, 125.000], ["M9", 478.000, 129.000], ["M9", 478.000, 133.000],
  ["M9", 478.000, 171.000], ["M9", 478.000, 175.000], ["M9", 478.000, 179.000], ["M9", 478.000, 183.000],
  ["M9", 478.000, 221.000], ["M9", 478.000, 225.000], ["M9", 478.000, 229.000], ["M9", 478.000, 233.000],
  ["M9", 478.000, 270.172], ["M9", 478.000, 272.517], ["M9", 478.000, 274.862], ["M9", 478.000, 277.207],
  ["M9", 528.000, 21.000], ["M9", 528.000, 25.000], ["M9", 528.000, 29.000], ["M9", 528.000, 33.000],
  ["M9", 528.000, 71.000], ["M9", 528.000, 75.000], ["M9", 528.000, 79.000], ["M9", 528.000, 83.000],
  ["M9", 528.000, 121.000], ["M9", 528.000, 125.000], ["M9", 528.000, 129.000], ["M9", 528.000, 133.000],
  ["M9", 528.000, 171.000], ["M9", 528.000, 175.000], ["M9", 528.000, 179.000], ["M9", 528.000, 183.000],
  ["M9", 528.000, 221.000], ["M9", 528.000, 225.000], ["M9", 528.000, 229.000], ["M9", 528.000, 233.000],
  ["M9", 528.000, 270.172], ["M9", 528.000, 272.517], ["M9", 528.000, 274.862], ["M9", 528.000, 277.207],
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
