# Meghna-SFD: sign-off configuration of the level meghna_sfd
include = "signoff/meghna_sfd.limits.toml"
design = "design.json"
# Clocks of one source
related_clocks = [["clk", "axi_clk"]]

# Build folder; a trial build elsewhere is judged with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/meghna_sfd.v"
odb = "$build/final/meghna_sfd.odb"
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
says = "asynchronous clear"
