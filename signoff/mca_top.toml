include = "signoff/mca_top.limits.toml"
design = "design.json"
# the top is about 5.5 times the partition in area, and every tool time-out scales with it
patience = 3

[files]
synth = "build/mca_top/synth/netlist.v"
def = "build/mca_top/final.def"
gds = "build/mca_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mca_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/mca_top.scan_shift.sdc"]

# POWER
# The block's targets, each partition counted by its own run, at the power corner on the workload
# case, which processes 2 symbols of 12 cells. The energy per processed cell may be at most
# release 1.2's 1,814 nJ plus 5%.
[[goal]]
figure = "power_mw"
max = 80.0

[[goal]]
figure = "cell_energy_nj"
value = "workload_energy_nj / 24"
max = 1905.0

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "mca_antenna"
lef = "build/mca_antenna/abstract/mca_antenna.lef"
gds = "build/mca_antenna/final.gds"
lib = { slow = "build/mca_antenna/abstract/mca_antenna_slow.lib", typical = "build/mca_antenna/abstract/mca_antenna_typ.lib", fast = "build/mca_antenna/abstract/mca_antenna_fast.lib" }

# The spare cells (spare_*) need no [[allow]] entry: the structure check finds no
# constant output or unread input on them, and an entry that matches no finding fails.

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_request", "u_cdc.config_acknowledge_low", "u_cdc.config_main_ready", "u_cdc.status_request", "u_cdc.status_acknowledge_low"]
reason = "levels of the four-phase hand-overs, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.transfer_config", "u_cdc.status_events", "u_cdc.status_symbols"]
reason = "held stable while the request is high, and taken on the synchronized request; the status word has no reset, so a main reset of the specified length leaves it stable until the ring side has taken or dropped the request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a reset synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["scan_shift"]
reason = "test_mode passes the reset pins round the synchronizers so that the tester controls them"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the top's scan outputs low"

# DECKS
# The kit's extra rules took 54 minutes on the partition alone; a release of over
# 10,000 cells leaves them out too. The partition's own run includes them.
[decks]
extra_rules = false
