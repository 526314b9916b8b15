include = "signoff/mca_top_c24.limits.toml"
design = "designs/mca_top_c24.json"
# the derivative is about 6 times the partition in area, and every tool time-out scales with it
patience = 4

[files]
synth = "build/mca_top_c24/synth/netlist.v"
def = "build/mca_top_c24/final.def"
gds = "build/mca_top_c24/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mca_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/mca_top.scan_shift.sdc"]

# POWER
# The block's targets, each partition counted by its own run, at the power corner on the
# derivative's workload case, which processes 2 symbols of 24 cells.
[[goal]]
figure = "power_mw"
max = 80.0

[[goal]]
figure = "cell_energy_nj"
value = "workload_energy_nj / 48"
max = 1905.0

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "mca_antenna"
lef = "build/mca_antenna/abstract/mca_antenna.lef"
gds = "build/mca_antenna/final.gds"
lib = { slow = "build/mca_antenna/abstract/mca_antenna_slow.lib", typical = "build/mca_antenna/abstract/mca_antenna_typ.lib", fast = "build/mca_antenna/abstract/mca_antenna_fast.lib" }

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
# The kit's extra rules run on their own (make drc-extra-mca_top_c24), as for mca_top.
[decks]
extra_rules = false
