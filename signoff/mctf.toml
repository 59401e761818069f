include = ["signoff/mctf.limits.toml", "signoff/mctf_power.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mctf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mctf_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# Scan is stitched in the layout; functional runs and comparisons hold the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight chains are stitched after global placement; the RTL has the ports, with scan_out tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch that hands scan chain 7 from clk to cfg_clk"

[[allow]]
what = "unread_input"
names = [
    "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]",
    "desc_data[30]", "desc_data[31]", "desc_data[39]", "desc_data[40]", "desc_data[41]", "desc_data[42]",
    "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]",
    "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]",
    "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]",
    "desc_data[61]", "desc_data[62]", "desc_data[63]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]",
    "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
    "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
    "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "the descriptor's by field, bits [31:24], which is carried for the fetch fabric and not used inside, its reserved bits [63:39], and write data above bit 12, which no register holds (Interface, Descriptor and Register port)"

# Crossings between clk and cfg_clk (Interface, Register port and Resets)
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin enters its own domain through a two-flop synchronizer of plain flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_q_reg", "u_regs.acknowledge_q_reg"]
reason = "request and acknowledge are the levels of a four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.capture_address_q[*]_reg", "u_regs.capture_write_q_reg", "u_regs.capture_data_q[*]_reg"]
reason = "captured when the request is taken and held until the acknowledge has fallen; the core acts on them only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data_q[*]_reg"]
reason = "read data is held from before the acknowledge rises until the next request; the cfg side takes it after its acknowledge synchronizer"

[[crossing]]
scheme = "other"
from = ["reg_rdata[*]_reg"]
to = ["scan_out"]
reason = "the last flops of scan chain 7 are cfg_clk flops; scan_out is read only while shifting, where both clocks are the tester's one clock"

# Nothing is retimed. Synthesis's memory passes merge u_energy's register arrays eight words wide and name their
# flops by flat position (difference_q[0][0] to [0][143], magnitude_q[0..1][0..63], square_q[0..1][0..127]), which
# check rtl can't pair with the RTL's words. It also drops align_q[10:8] of each u_mc.g_set, the low bits of the
# limit (always 7, 15 or 31, so they hold 1), and read_q[21] (always 0). Check rtl passes on those with no entry.
# Mapping the energy arrays before those passes keeps the names, but the netlist grows by 0.7% (46,503 cells), and
# the die at 53% would then pass the outline's 18,100 um2.
[[retimed]]
registers = ["u_energy.difference_q*", "u_energy.magnitude_q*", "u_energy.square_q*"]
reason = "not moved: synthesis names these array bits by flat position, so they are compared through the random runs"
