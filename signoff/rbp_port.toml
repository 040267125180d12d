include = "signoff/rbp_port.limits.toml"
design = "designs/rbp_port.json"

[files]
synth = "build/rbp_port/synth.v"
def = "build/rbp_port/final.def"
gds = "build/rbp_port/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/rbp_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rbp_port_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/rbp_port_bist.sdc"]

# SRAMs, with the project's models in place of the kit's
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# Power at the virus, with the part of each SRAM's read power that its Liberty view leaves out
[power]
mode = "func"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeram_256x64 = 0.14
macro_mw.fakeram_256x128 = 1.07

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow"

# Outputs and inputs that the netlist leaves constant or unread, as the specification has them
[[allow]]
what = "constant_output"
names = ["ig_out_desc[7]", "ig_out_desc[6]", "ig_out_desc[5]", "ig_out_desc[4]"]
reason = "descriptor bits 7 to 4 are reserved and always 0 (Interface specification, Ingress descriptor)"

# Of each 4-byte group of a beat, the header parse reads only the inner VLAN ID that may start
# there (the low nibble of byte 2 and byte 3), since the inner tag moves with the outer tag and
# the option length; bytes 12 to 23 hold the fixed header and are read but for the two reserved
# bits of the TRILL header word (bits 117 and 116). The bits below are the rest, as the routed
# netlist of the partition leaves them unconnected.
[[allow]]
what = "unread_input"
names = [
  "ig_in_data[0]", "ig_in_data[1]", "ig_in_data[2]", "ig_in_data[3]", "ig_in_data[4]",
  "ig_in_data[5]", "ig_in_data[6]", "ig_in_data[7]", "ig_in_data[8]", "ig_in_data[9]",
  "ig_in_data[10]", "ig_in_data[11]", "ig_in_data[12]", "ig_in_data[13]", "ig_in_data[14]",
  "ig_in_data[15]", "ig_in_data[20]", "ig_in_data[21]", "ig_in_data[22]", "ig_in_data[23]",
  "ig_in_data[32]", "ig_in_data[33]", "ig_in_data[34]", "ig_in_data[35]", "ig_in_data[36]",
  "ig_in_data[37]", "ig_in_data[38]", "ig_in_data[39]", "ig_in_data[40]", "ig_in_data[41]",
  "ig_in_data[42]", "ig_in_data[43]", "ig_in_data[44]", "ig_in_data[45]", "ig_in_data[46]",
  "ig_in_data[47]", "ig_in_data[52]", "ig_in_data[53]", "ig_in_data[54]", "ig_in_data[55]",
  "ig_in_data[64]", "ig_in_data[65]", "ig_in_data[66]", "ig_in_data[67]", "ig_in_data[68]",
  "ig_in_data[69]", "ig_in_data[70]", "ig_in_data[71]", "ig_in_data[72]", "ig_in_data[73]",
  "ig_in_data[74]", "ig_in_data[75]", "ig_in_data[76]", "ig_in_data[77]", "ig_in_data[78]",
  "ig_in_data[79]", "ig_in_data[84]", "ig_in_data[85]", "ig_in_data[86]", "ig_in_data[87]",
  "ig_in_data[116]", "ig_in_data[117]", "ig_in_data[192]", "ig_in_data[193]", "ig_in_data[194]",
  "ig_in_data[195]", "ig_in_data[196]", "ig_in_data[197]", "ig_in_data[198]", "ig_in_data[199]",
  "ig_in_data[200]", "ig_in_data[201]", "ig_in_data[202]", "ig_in_data[203]", "ig_in_data[204]",
  "ig_in_data[205]", "ig_in_data[206]", "ig_in_data[207]", "ig_in_data[212]", "ig_in_data[213]",
  "ig_in_data[214]", "ig_in_data[215]", "ig_in_data[224]", "ig_in_data[225]", "ig_in_data[226]",
  "ig_in_data[227]", "ig_in_data[228]", "ig_in_data[229]", "ig_in_data[230]", "ig_in_data[231]",
  "ig_in_data[232]", "ig_in_data[233]", "ig_in_data[234]", "ig_in_data[235]", "ig_in_data[236]",
  "ig_in_data[237]", "ig_in_data[238]", "ig_in_data[239]", "ig_in_data[244]", "ig_in_data[245]",
  "ig_in_data[246]", "ig_in_data[247]", "ig_in_data[256]", "ig_in_data[257]", "ig_in_data[258]",
  "ig_in_data[259]", "ig_in_data[260]", "ig_in_data[261]", "ig_in_data[262]", "ig_in_data[263]",
  "ig_in_data[264]", "ig_in_data[265]", "ig_in_data[266]", "ig_in_data[267]", "ig_in_data[268]",
  "ig_in_data[269]", "ig_in_data[270]", "ig_in_data[271]", "ig_in_data[276]", "ig_in_data[277]",
  "ig_in_data[278]", "ig_in_data[279]", "ig_in_data[288]", "ig_in_data[289]", "ig_in_data[290]",
  "ig_in_data[291]", "ig_in_data[292]", "ig_in_data[293]", "ig_in_data[294]", "ig_in_data[295]",
  "ig_in_data[296]", "ig_in_data[297]", "ig_in_data[298]", "ig_in_data[299]", "ig_in_data[300]",
  "ig_in_data[301]", "ig_in_data[302]", "ig_in_data[303]", "ig_in_data[308]", "ig_in_data[309]",
  "ig_in_data[310]", "ig_in_data[311]", "ig_in_data[320]", "ig_in_data[321]", "ig_in_data[322]",
  "ig_in_data[323]", "ig_in_data[324]", "ig_in_data[325]", "ig_in_data[326]", "ig_in_data[327]",
  "ig_in_data[328]", "ig_in_data[329]", "ig_in_data[330]", "ig_in_data[331]", "ig_in_data[332]",
  "ig_in_data[333]", "ig_in_data[334]", "ig_in_data[335]", "ig_in_data[340]", "ig_in_data[341]",
  "ig_in_data[342]", "ig_in_data[343]", "ig_in_data[352]", "ig_in_data[353]", "ig_in_data[354]",
  "ig_in_data[355]", "ig_in_data[356]", "ig_in_data[357]", "ig_in_data[358]", "ig_in_data[359]",
  "ig_in_data[360]", "ig_in_data[361]", "ig_in_data[362]", "ig_in_data[363]", "ig_in_data[364]",
  "ig_in_data[365]", "ig_in_data[366]", "ig_in_data[367]", "ig_in_data[372]", "ig_in_data[373]",
  "ig_in_data[374]", "ig_in_data[375]", "ig_in_data[384]", "ig_in_data[385]", "ig_in_data[386]",
  "ig_in_data[387]", "ig_in_data[388]", "ig_in_data[389]", "ig_in_data[390]", "ig_in_data[391]",
  "ig_in_data[392]", "ig_in_data[393]", "ig_in_data[394]", "ig_in_data[395]", "ig_in_data[396]",
  "ig_in_data[397]", "ig_in_data[398]", "ig_in_data[399]", "ig_in_data[404]", "ig_in_data[405]",
  "ig_in_data[406]", "ig_in_data[407]", "ig_in_data[416]", "ig_in_data[417]", "ig_in_data[418]",
  "ig_in_data[419]", "ig_in_data[420]", "ig_in_data[421]", "ig_in_data[422]", "ig_in_data[423]",
  "ig_in_data[424]", "ig_in_data[425]", "ig_in_data[426]", "ig_in_data[427]", "ig_in_data[428]",
  "ig_in_data[429]", "ig_in_data[430]", "ig_in_data[431]", "ig_in_data[436]", "ig_in_data[437]",
  "ig_in_data[438]", "ig_in_data[439]", "ig_in_data[448]", "ig_in_data[449]", "ig_in_data[450]",
  "ig_in_data[451]", "ig_in_data[452]", "ig_in_data[453]", "ig_in_data[454]", "ig_in_data[455]",
  "ig_in_data[456]", "ig_in_data[457]", "ig_in_data[458]", "ig_in_data[459]", "ig_in_data[460]",
  "ig_in_data[461]", "ig_in_data[462]", "ig_in_data[463]", "ig_in_data[468]", "ig_in_data[469]",
  "ig_in_data[470]", "ig_in_data[471]", "ig_in_data[480]", "ig_in_data[481]", "ig_in_data[482]",
  "ig_in_data[483]", "ig_in_data[484]", "ig_in_data[485]", "ig_in_data[486]", "ig_in_data[487]",
  "ig_in_data[488]", "ig_in_data[489]", "ig_in_data[490]", "ig_in_data[491]", "ig_in_data[492]",
  "ig_in_data[493]", "ig_in_data[494]", "ig_in_data[495]", "ig_in_data[500]", "ig_in_data[501]",
  "ig_in_data[502]", "ig_in_data[503]"
]
reason = "payload bits that no parsed field uses: the outer and inner MAC addresses, the inner tag's TPID, priority and DEI, and the TRILL header's reserved bits; the partition forwards no payload"

# Port budgets, derived from the block's in the plan
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.020, 2.065]
output_ns = [-0.020, 2.065]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ig_in_*"
modes = ["func", "bist"]
input_ns = [-0.020, 0.395]
output_ns = [-0.020, 0.395]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ig_out_*"
modes = ["func", "bist"]
input_ns = [-0.020, 0.485]
output_ns = [-0.020, 0.485]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "eg_in_*"
modes = ["func", "bist"]
input_ns = [-0.020, 0.485]
output_ns = [-0.020, 0.485]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "eg_out_*"
modes = ["func", "bist"]
input_ns = [-0.020, 0.395]
output_ns = [-0.020, 0.395]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "tbus_*"
modes = ["func", "bist"]
input_ns = [-0.020, 0.200]
output_ns = [-0.020, 0.200]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "drop_evt*"
modes = ["func", "bist"]
input_ns = [-0.020, 0.200]
output_ns = [-0.020, 0.200]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
input_ns = [-0.020, 0.300]
output_ns = [-0.020, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["func", "bist"]
input_ns = [-0.020, 0.500]
output_ns = [-0.020, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# scan and test ports in the functional modes
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [-0.020, 0.535]
output_ns = [-0.020, 0.535]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
