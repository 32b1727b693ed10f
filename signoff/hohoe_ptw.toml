include = "signoff/hohoe_ptw.limits.toml"
design = "design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/synth/hohoe_ptw.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains are stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the sixteen chains stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a reset synchronizer in each domain"

# drivers and loads at the ports, derived in the plan; scan ports by mode
[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "cfg_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "l1_*"
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "bus_in*"
input_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "bus_out*"
output_ns = [0.0, 0.410]
load_ff = 5

[[timing.port]]
name = "reg_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in[15]"
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[15]"
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.640]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10

# fixed AR fields
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "every read is a single 64-byte INCR beat with fixed cache and protection attributes, as the interface specification gives them"

# page-table entry bits that the walk ignores
[[allow]]
what = "unread_input"
names = ["axi_rdata[5]", "axi_rdata[6]", "axi_rdata[40]", "axi_rdata[41]", "axi_rdata[42]", "axi_rdata[43]", "axi_rdata[44]", "axi_rdata[45]", "axi_rdata[46]", "axi_rdata[47]", "axi_rdata[48]", "axi_rdata[49]", "axi_rdata[50]", "axi_rdata[51]", "axi_rdata[52]", "axi_rdata[53]", "axi_rdata[54]", "axi_rdata[55]", "axi_rdata[56]", "axi_rdata[57]", "axi_rdata[58]", "axi_rdata[59]", "axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]", "axi_rdata[63]", "axi_rdata[69]", "axi_rdata[70]", "axi_rdata[104]", "axi_rdata[105]", "axi_rdata[106]", "axi_rdata[107]", "axi_rdata[108]", "axi_rdata[109]", "axi_rdata[110]", "axi_rdata[111]", "axi_rdata[112]", "axi_rdata[113]", "axi_rdata[114]", "axi_rdata[115]", "axi_rdata[116]", "axi_rdata[117]", "axi_rdata[118]", "axi_rdata[119]", "axi_rdata[120]", "axi_rdata[121]", "axi_rdata[122]", "axi_rdata[123]", "axi_rdata[124]", "axi_rdata[125]", "axi_rdata[126]", "axi_rdata[127]", "axi_rdata[133]", "axi_rdata[134]", "axi_rdata[168]", "axi_rdata[169]", "axi_rdata[170]", "axi_rdata[171]", "axi_rdata[172]", "axi_rdata[173]", "axi_rdata[174]", "axi_rdata[175]", "axi_rdata[176]", "axi_rdata[177]", "axi_rdata[178]", "axi_rdata[179]", "axi_rdata[180]", "axi_rdata[181]", "axi_rdata[182]", "axi_rdata[183]", "axi_rdata[184]", "axi_rdata[185]", "axi_rdata[186]", "axi_rdata[187]", "axi_rdata[188]", "axi_rdata[189]", "axi_rdata[190]", "axi_rdata[191]", "axi_rdata[197]", "axi_rdata[198]", "axi_rdata[232]", "axi_rdata[233]", "axi_rdata[234]", "axi_rdata[235]", "axi_rdata[236]", "axi_rdata[237]", "axi_rdata[238]", "axi_rdata[239]", "axi_rdata[240]", "axi_rdata[241]", "axi_rdata[242]", "axi_rdata[243]", "axi_rdata[244]", "axi_rdata[245]", "axi_rdata[246]", "axi_rdata[247]", "axi_rdata[248]", "axi_rdata[249]", "axi_rdata[250]", "axi_rdata[251]", "axi_rdata[252]", "axi_rdata[253]", "axi_rdata[254]", "axi_rdata[255]", "axi_rdata[261]", "axi_rdata[262]", "axi_rdata[296]", "axi_rdata[297]", "axi_rdata[298]", "axi_rdata[299]", "axi_rdata[300]", "axi_rdata[301]", "axi_rdata[302]", "axi_rdata[303]", "axi_rdata[304]", "axi_rdata[305]", "axi_rdata[306]", "axi_rdata[307]", "axi_rdata[308]", "axi_rdata[309]", "axi_rdata[310]", "axi_rdata[311]", "axi_rdata[312]", "axi_rdata[313]", "axi_rdata[314]", "axi_rdata[315]", "axi_rdata[316]", "axi_rdata[317]", "axi_rdata[318]", "axi_rdata[319]", "axi_rdata[325]", "axi_rdata[326]", "axi_rdata[360]", "axi_rdata[361]", "axi_rdata[362]", "axi_rdata[363]", "axi_rdata[364]", "axi_rdata[365]", "axi_rdata[366]", "axi_rdata[367]", "axi_rdata[368]", "axi_rdata[369]", "axi_rdata[370]", "axi_rdata[371]", "axi_rdata[372]", "axi_rdata[373]", "axi_rdata[374]", "axi_rdata[375]", "axi_rdata[376]", "axi_rdata[377]", "axi_rdata[378]", "axi_rdata[379]", "axi_rdata[380]", "axi_rdata[381]", "axi_rdata[382]", "axi_rdata[383]", "axi_rdata[389]", "axi_rdata[390]", "axi_rdata[424]", "axi_rdata[425]", "axi_rdata[426]", "axi_rdata[427]", "axi_rdata[428]", "axi_rdata[429]", "axi_rdata[430]", "axi_rdata[431]", "axi_rdata[432]", "axi_rdata[433]", "axi_rdata[434]", "axi_rdata[435]", "axi_rdata[436]", "axi_rdata[437]", "axi_rdata[438]", "axi_rdata[439]", "axi_rdata[440]", "axi_rdata[441]", "axi_rdata[442]", "axi_rdata[443]", "axi_rdata[444]", "axi_rdata[445]", "axi_rdata[446]", "axi_rdata[447]", "axi_rdata[453]", "axi_rdata[454]", "axi_rdata[488]", "axi_rdata[489]", "axi_rdata[490]", "axi_rdata[491]", "axi_rdata[492]", "axi_rdata[493]", "axi_rdata[494]", "axi_rdata[495]", "axi_rdata[496]", "axi_rdata[497]", "axi_rdata[498]", "axi_rdata[499]", "axi_rdata[500]", "axi_rdata[501]", "axi_rdata[502]", "axi_rdata[503]", "axi_rdata[504]", "axi_rdata[505]", "axi_rdata[506]", "axi_rdata[507]", "axi_rdata[508]", "axi_rdata[509]", "axi_rdata[510]", "axi_rdata[511]"]
reason = "bits 5, 6 and 40 to 63 of each of the eight page-table entries in a line carry no field that the walk uses"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "axi_rresp[0]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every read is one beat, so rlast is always set; OKAY and EXOKAY are taken alike; no register has a field above bit 27"

# register port handshake between cfg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.done_level", "u_reg_port.request_level"]
reason = "the four-phase request and done levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.done_rdata", "u_reg_core.done_error"]
to = ["u_reg_port.reg_rdata", "u_reg_port.reg_error"]
reason = "held stable while done is high, and loaded on the cfg side only once the synchronized done is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_low", "u_reg_port.held_address", "u_reg_port.held_write"]
reason = "held stable while the request is high, and used on the core side only once the synchronized request is seen"

# one-bit faults of the frag_off logic, each of which the bench must catch
[[fault]]
patch = "tests/cases/faults/frag_off_from_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/frag_off_not_written.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/frag_off_reset_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/frag_off_stuck_0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/frag_off_stuck_1.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/readback_stuck_0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/readback_stuck_1.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/step_context_bit0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/step_context_bit3.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/step_ignores_frag_off.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/step_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/step_keeps_field_bit4.patch"
fails = "bench"
