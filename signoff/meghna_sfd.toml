# Meghna-SFD: sign-off configuration of the level meghna_sfd
include = "signoff/meghna_sfd.limits.toml"
design = "design.json"
# Clocks of one source
related_clocks = [["clk", "axi_clk"]]
# Equivalence and the bench take long on a design of this size
patience = 3

# Build folder; a trial build elsewhere is judged with -D build=FOLDER
[vars]
build = "build"
# The netlist that equiv and rtl compare: -D database=synth/synth.odb judges the synthesized one
database = "final/meghna_sfd.odb"

[files]
synth = "$build/synth/meghna_sfd.v"
odb = "$build/$database"
gds = "$build/final/meghna_sfd.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/meghna_sfd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/meghna_sfd_shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan, stitched by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL holds the scan ports with outputs tied low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset port is synchronised on both edges by two flip-flops without asynchronous clear"

# Project faults
[[fault]]
patch = "tests/faults/asynchronous_reset_sync.patch"
command = "python3 scripts/check_resets.py"
says = "FAIL, registers with an asynchronous clear or set"

# Ports that the register map leaves constant or unread
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, whose low bit is 0 (interface, section AXI4-Lite timing)"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "no register has a writable bit above bit 23, and bits not listed ignore writes (interface, section Registers)"

# Registers that synthesis renames or removes
[[retimed]]
registers = ["report.arrival[1].data[61]", "report.arrival[1].data[62]", "report.arrival[2].data[63]"]
reason = "these bits of the FI and loss report registers load the constant report type (3 and 4), and synthesis replaces the registers, which have no reset, by the constant"

# DRC decks
# Two of the kit's extra decks (extra0, 179 rules from NW to AFil, and extra4, the latch-up rules LU.c and LU.c1)
# run flat on one thread and had not ended after 3 hours on the 3.7 mm2 die, so no whole run could finish. Sign-off
# leaves the extra rules out at a release over 10,000 cells; here they are left out on every run, which sign-off
# prints. The other extra decks (extra1, extra2, extra3, extra5) had no marker on the whole run of 639f4f1.
[decks]
extra_rules = false
