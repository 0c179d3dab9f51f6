include = "signoff/tas_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/tas_top/synth/tas_top.v"
def = "build/tas_top/eco/final.def"
gds = "build/tas_top/eco/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "tas_sector"
lef = "build/tas_sector/views/tas_sector.lef"
gds = "build/tas_sector/final.gds"
lib = { slow = "build/tas_sector/views/tas_sector_slow.lib", typical = "build/tas_sector/views/tas_sector_typ.lib", fast = "build/tas_sector/views/tas_sector_fast.lib" }
report = "build/tas_sector/signoff/full/report.json"

[[mode]]
name = "func"
sdc = ["constraints/tas_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tas_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes a scan flop after the floorplan, and the top's chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_trans[0]"]
reason = "the register port serves single word transfers: burst and protection attributes carry nothing it needs, and it treats SEQ as NONSEQ and BUSY as IDLE, so the low bit of ahb_trans is not read"
