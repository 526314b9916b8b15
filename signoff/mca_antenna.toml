include = "signoff/mca_antenna.limits.toml"
design = "designs/mca_antenna.json"

[files]
synth = "build/mca_antenna/synth/netlist.v"
def = "build/mca_antenna/final.def"
gds = "build/mca_antenna/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mca_antenna.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/mca_antenna.scan_shift.sdc"]

# POWER
# The partition's targets, by its own run, at the power corner on the workload case, which
# processes 2 symbols of 12 cells. The energy per processed cell may be at most release 1.2's
# 422 nJ plus 5%.
[[goal]]
figure = "power_mw"
max = 17.0

[[goal]]
figure = "cell_energy_nj"
value = "workload_energy_nj / 24"
max = 443.0

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top's profile SRAMs, which the testbench builds around the partition.
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The spare cells (spare_*) need no entry: the structure check finds no constant
# output or unread input on them, and an entry that matches no finding fails.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset from the top's reset register and has no synchronizer for test_mode to bypass; the port keeps the partition's port list as the plan gives it"

# PORT BUDGETS
# The partition budget at 9.0 ns, counted from the mean clock arrival inside the partition.
[[timing.port]]
name = ["ant_valid", "ant_iq*", "ant_tag*"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["ant_ready"]
output_ns = [0.0, 5.8]

[[timing.port]]
name = ["tap_*"]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["mask_*"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["cmd_*"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = ["sts_*"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
