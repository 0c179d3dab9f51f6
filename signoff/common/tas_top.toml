# The layout, macros, budgets and crossings of tas_top, shared by its two grades:
# signoff/tas_top_150.toml (core_clk at 6.66 ns) and signoff/tas_top.toml (7.52 ns).
patience = 3

[files]
synth = "$top_build/synth/tas_top.v"
def = "$top_build/eco/final.def"
gds = "$top_build/eco/final.gds"

[decks]
density = true

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "tas_sector"
lef = "build/tas_sector/views/tas_sector.lef"
gds = "build/tas_sector/final.gds"
lib = { slow = "build/tas_sector/views/tas_sector_slow.lib", typical = "build/tas_sector/views/tas_sector_typ.lib", fast = "build/tas_sector/views/tas_sector_fast.lib" }
report = "build/tas_sector/signoff/$sector_run/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes a scan flop after the floorplan, and the top's chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_trans[0]"]
reason = "the register port serves single word transfers: burst and protection attributes carry nothing it needs, and it treats SEQ as NONSEQ and BUSY as IDLE, so the low bit of ahb_trans is not read"

# CLOCK-DOMAIN CROSSINGS
# ahb_clk and core_clk are asynchronous (the register block's handshakes, doc/interface.rst).
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.core_running",
        "u_registers.u_config_transfer.request", "u_registers.u_config_transfer.acknowledge",
        "u_registers.u_command_transfer.request", "u_registers.u_command_transfer.acknowledge",
        "u_registers.u_snapshot_transfer.request", "u_registers.u_snapshot_transfer.acknowledge"]
reason = "single control bits, each into a two-stage synchronizer of the other clock: the core's running state, and the request and acknowledge of the configuration, command and snapshot handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_config_transfer.bundle_enable", "u_registers.u_config_transfer.bundle_timeout"]
to = ["u_registers.u_config_transfer.cfg_link_enable", "u_registers.u_config_transfer.cfg_link_timeout"]
reason = "the configuration bundle loads only at a launch, which waits for the previous handshake to end and for two ahb_clk edges after an AHB reset, so it is held from its request until the acknowledge returns, through an AHB reset too; the core takes it through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_command_transfer.command"]
to = ["u_registers.u_command_transfer.clear_counters", "u_registers.u_command_transfer.clear_silent"]
reason = "the command bits are held by the AHB side from its request until the acknowledge returns; the core samples them only on the cycle that the synchronized request is taken"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_snapshot_transfer.request_word"]
to = ["u_registers.u_snapshot_transfer.read_address"]
reason = "the word address is held by the AHB side from its request until the acknowledge returns; the core samples it only on the cycle that the synchronized request is taken"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_snapshot_transfer.holding"]
to = ["u_registers.u_snapshot_transfer.snapshot_data"]
reason = "the holding register is written by the core on the edge that raises its acknowledge, and stays still until the next request; the AHB side copies it only once that acknowledge has passed its two synchronizer stages"
