THREADS := 8
export THREADS
# GRADE
# The layout closes at 150 MHz. CORE_PERIOD names core_clk's period to every session that
# reads the constraints; the 133 MHz grade signs the same layout off at 7.52 ns.
CORE_PERIOD := 6.66
export CORE_PERIOD
BUILD := build
SECTOR := $(BUILD)/tas_sector
TOP := $(BUILD)/tas_top

include tools/tools.mk

# PDK
# The standard cells come from the platform's copies, which sign-off reads too, and the
# two-port SRAM from the PDK.
PDK_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_SLOW := $(PDK_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LIB_TYP := $(PDK_REF)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_LIB_FAST := $(PDK_REF)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF := $(PDK_REF)/sg13g2_sram/lef/$(SRAM).lef
SLOW_LIBS := $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
LIBS_slow := $(SLOW_LIBS)
LIBS_typ := $(CELL_LIB_TYP) $(SRAM_LIB_TYP)
LIBS_fast := $(CELL_LIB_FAST) $(SRAM_LIB_FAST)
LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

# Scan flops, latches, delay and three-state cells are left to later steps, and the
# clock gates come only from the wrapper.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* \
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*

export PDK_REF PLATFORM_DIR SRAM CELL_LIB_SLOW CELL_LIB_FAST SRAM_LIB_SLOW SRAM_LIB_FAST TECH_LEF CELL_LEF SRAM_LEF

# SOURCES
# Each level's file list is read from its design description, package first.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SECTOR_RTL := $(call design_files,designs/tas_sector.json)
TOP_RTL := $(if $(wildcard design.json),$(call design_files,design.json),rtl/tas_pkg.sv $(filter-out rtl/tas_pkg.sv,$(wildcard rtl/*.sv)))

# STAMPS
# A stamp holds a hash of its stage's inputs, names and contents, and is rewritten only
# when that hash changes, so a stage runs again when an input's content changes and
# never for a date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(1) || echo missing; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stage inputs changed: $@"; fi
endef
inputs = $(filter-out FORCE,$^)

.PHONY: FORCE ci ci-stages signoff release synth-sector synth-top floorplan-sector place-sector cts-sector grt-sector \
  route-sector gds-sector views-sector handoff-sector views-top handoff-top handoff handoff-read handoff-check \
  handoff-check-bad floorplan-top place-top cts-top grt-top route-top gds-top \
  function-sector function-top early-sector early-top equiv-sector floorplan-check floorplan-check-bad \
  picture-sector picture-top picture-top-routed clean-sector clean-top

# LEVELS
# Every stage of a level reads and writes its own build folder.
$(SECTOR)/%: export RESULTS := $(SECTOR)
$(TOP)/%: export RESULTS := $(TOP)

# SECTOR SYNTHESIS
synth-sector: $(SECTOR)/synth/tas_sector.v

$(SECTOR)/synth.inputs: $(SECTOR_RTL) constraints/tas_sector_func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(inputs) $(SLOW_LIBS))

$(SECTOR)/synth/tas_sector.v: $(SECTOR)/synth.inputs
	rm -rf $(SECTOR)/synth
	$(call synthesize,tas_sector,$(SECTOR)/synth,constraints/tas_sector_func.sdc,$(SECTOR_RTL),)

# TOP SYNTHESIS
# The sector is a hardened partition, so the top sees it as a black box.
synth-top: $(TOP)/synth/tas_top.v

$(TOP)/synth.inputs: $(TOP_RTL) constraints/tas_top_func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(inputs) $(SLOW_LIBS))

$(TOP)/synth/tas_top.v: $(TOP)/synth.inputs
	rm -rf $(TOP)/synth
	$(call synthesize,tas_top,$(TOP)/synth,constraints/tas_top_func.sdc,$(TOP_RTL),tas_sector)

# SECTOR LAYOUT
SECTOR_FLOW := flow/common/read.tcl flow/common/setup.tcl flow/common/parasitics.tcl flow/common/extract.tcl flow/sector/settings.tcl

floorplan-sector: $(SECTOR)/floorplan.odb

$(SECTOR)/floorplan.inputs: $(SECTOR)/synth/tas_sector.v constraints/tas_sector_func.sdc $(SECTOR_FLOW) \
  flow/sector/floorplan.tcl flow/sector/pins.tcl flow/sector/macros.tcl flow/sector/grid.tcl \
  flow/common/scan_replace.tcl FORCE
	$(call stamp,$(inputs) $(LEFS) $(SLOW_LIBS))

$(SECTOR)/floorplan.odb: $(SECTOR)/floorplan.inputs
	$(call layout,flow/sector/floorplan.tcl,$(SECTOR)/logs/floorplan.log)

place-sector: $(SECTOR)/place.odb

$(SECTOR)/place.inputs: $(SECTOR)/floorplan.odb constraints/tas_sector_func.sdc $(SECTOR_FLOW) \
  flow/sector/place.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl flow/common/reports.tcl FORCE
	$(call stamp,$(inputs) $(LEFS) $(SLOW_LIBS))

$(SECTOR)/place.odb: $(SECTOR)/place.inputs
	$(call layout,flow/sector/place.tcl,$(SECTOR)/logs/place.log)
	tail -n 25 $(SECTOR)/reports/place.txt

cts-sector: $(SECTOR)/cts.odb

$(SECTOR)/cts.inputs: $(SECTOR)/place.odb constraints/tas_sector_func.sdc $(SECTOR_FLOW) flow/common/corners.tcl flow/common/gate_roots.tcl \
  flow/sector/cts.tcl flow/common/sram_clocks.tcl flow/common/ties.tcl flow/common/post_cts.tcl flow/common/reports.tcl \
  tools/hooks.tcl FORCE
	$(call stamp,$(inputs) $(LEFS) $(LIBS_slow) $(LIBS_fast))

$(SECTOR)/cts.odb: $(SECTOR)/cts.inputs
	$(call layout,flow/sector/cts.tcl,$(SECTOR)/logs/cts.log)
	head -n 16 $(SECTOR)/reports/cts.txt

grt-sector: $(SECTOR)/grt.odb

$(SECTOR)/grt.inputs: $(SECTOR)/cts.odb constraints/tas_sector_func.sdc $(SECTOR_FLOW) flow/common/corners.tcl \
  flow/sector/grt.tcl flow/common/global_route.tcl flow/common/reset_rules.tcl flow/common/reports.tcl FORCE
	$(call stamp,$(inputs) $(LEFS) $(LIBS_slow) $(LIBS_fast))

$(SECTOR)/grt.odb: $(SECTOR)/grt.inputs
	$(call layout,flow/sector/grt.tcl,$(SECTOR)/logs/grt.log)
	head -n 17 $(SECTOR)/reports/grt.txt

route-sector: $(SECTOR)/final.odb

$(SECTOR)/route.inputs: $(SECTOR)/grt.odb constraints/tas_sector_func.sdc $(SECTOR_FLOW) flow/common/corners.tcl \
  flow/sector/route.tcl flow/common/sram_clocks.tcl flow/common/reset_rules.tcl flow/common/reports.tcl FORCE
	$(call stamp,$(inputs) $(LEFS) $(LIBS_slow) $(LIBS_fast))

$(SECTOR)/final.odb: $(SECTOR)/route.inputs
	$(call layout,flow/sector/route.tcl,$(SECTOR)/logs/route.log)
	head -n 16 $(SECTOR)/reports/route.txt

# GDS
# The routed DEF with the layouts of the standard cells and the SRAM. The SRAM's GDS
# leaves some of its leaf cells empty, as the kit ships them.
GDS_TECH := $(PLATFORM_DIR)/sg13g2.lyt
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS := $(PDK_REF)/sg13g2_sram/gds/$(SRAM).gds
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
# $(call stream,TOP,DEF,LEFS,BLOCK GDS,GDS)
define stream
	mkdir -p $(dir $(5))logs
	klayout -zz -r flow/common/gds.py -rd tech=$(GDS_TECH) -rd top=$(1) -rd def_file=$(2) -rd lefs="$(3)" \
	  -rd cells="$(CELL_GDS) $(SRAM_GDS)" -rd blocks="$(4)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out=$(5) > $(dir $(5))logs/gds.log 2>&1 || { tail -20 $(dir $(5))logs/gds.log; exit 1; }
	tail -n 2 $(dir $(5))logs/gds.log
endef

# FILL
# Activ, GatPoly and metal fill in the top cell of the streamed GDS, with the kit's rule
# values read from its decks. Blocks (the SRAMs, and at the top the sectors) are kept
# clear but for the layers named as filled over them, where the fill keeps clear of each
# block's metal and of its own fill.
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FILL_RULES := $(KLAYOUT_TECH)/tech/drc/rule_decks/sg13g2_tech_default.json \
  $(KLAYOUT_TECH)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
FILL_DECK := $(KLAYOUT_TECH)/tech/drc/rule_decks/sg13g2_maximal.drc
# $(call fill,TOP,GDS,BLOCKS,SKIPPED LAYERS,LAYERS OVER BLOCKS,DENSE LAYERS,FLAT GDS,METAL ABOVE)
define fill
	klayout -zz -r flow/common/fill.py -rd gds=$(2) -rd top=$(1) -rd blocks='$(3)' -rd skip="$(4)" \
	  -rd over_blocks="$(5)" -rd dense="$(6)" -rd rules="$(FILL_RULES)" -rd extra_deck=$(FILL_DECK) \
	  -rd flat=$(7) -rd above=$(8) > $(dir $(2))logs/fill.log 2>&1 || { tail -20 $(dir $(2))logs/fill.log; exit 1; }
	grep "^fill:" $(dir $(2))logs/fill.log
endef

gds-sector: $(SECTOR)/final.gds

# The top's TopMetal2 straps cross every sector at one offset, and the sector's TopMetal2
# fill keeps clear of them, so the sector's GDS waits for the top's floorplan. Metal2 and
# Metal3 miss the kit's density with the kit's own tile spacing.
$(SECTOR)/gds.inputs: $(SECTOR)/final.odb flow/common/gds.py flow/common/fill.py $(TOP)/floorplan.odb \
  scripts/strap_lanes.py FORCE
	$(call stamp,$(inputs))

$(SECTOR)/final.gds: $(SECTOR)/gds.inputs
	$(call stream,tas_sector,$(SECTOR)/final.def,$(LEFS),,$@)
	python3 scripts/strap_lanes.py $(TOP)/floorplan.def $(SECTOR_LEF) tas_sector TopMetal2 > $(SECTOR)/strap_lanes.txt
	$(call fill,tas_sector,$@,^RM_IHPSG13_,,Metal5 TopMetal1 TopMetal2,Metal2 Metal3,,$(SECTOR)/strap_lanes.txt)

# SECTOR VIEWS
# The abstract and one timing view for each corner, each corner in a session of its own.
# They are written from the routed sector, and from the placed one for continuous
# integration, which stops before the clock tree.
SECTOR_VIEW_STAGE := final
SECTOR_CORNERS := slow typ fast
SECTOR_LEF := $(SECTOR)/views/tas_sector.lef
export SECTOR_LEF
SECTOR_LIBS := $(foreach corner,$(SECTOR_CORNERS),$(SECTOR)/views/tas_sector_$(corner).lib)
$(SECTOR)/views/%: export VIEW_STAGE := $(SECTOR_VIEW_STAGE)
$(SECTOR)/views/tas_sector_%.lib: export VIEW_CORNER = $*
$(SECTOR)/views/tas_sector_%.lib: export VIEW_LIBS = $(LIBS_$*)

views-sector: $(SECTOR_LEF) $(SECTOR_LIBS)

$(SECTOR)/views.inputs: $(SECTOR)/$(SECTOR_VIEW_STAGE).odb constraints/tas_sector_views.sdc flow/sector/settings.tcl \
  flow/sector/abstract.tcl flow/sector/timing_view.tcl flow/common/parasitics.tcl flow/common/extract.tcl FORCE
	$(call stamp,$(inputs) $(LEFS) $(LIBS_slow) $(LIBS_typ) $(LIBS_fast))

$(SECTOR_LEF): $(SECTOR)/views.inputs
	$(call layout,flow/sector/abstract.tcl,$(SECTOR)/logs/abstract.log)

$(SECTOR)/views/tas_sector_%.lib: $(SECTOR)/views.inputs
	$(call layout,flow/sector/timing_view.tcl,$(SECTOR)/logs/timing_view_$*.log)

# SECTOR HAND-OFF
# The routed sector's netlist, its extraction by the layout flow (nominal RC) and its
# constraints, beside the abstract and the timing views.
SECTOR_HANDOFF := $(addprefix $(SECTOR)/views/tas_sector,.v .spef _func.sdc _shift.sdc _func_133.sdc _shift_133.sdc)

handoff-sector: $(SECTOR_LEF) $(SECTOR_LIBS) $(SECTOR_HANDOFF)

$(SECTOR)/views/tas_sector.v: $(SECTOR)/final.odb
	cp $(SECTOR)/final.v $@

$(SECTOR)/views/tas_sector.spef: $(SECTOR)/final.odb
	cp $(SECTOR)/final.spef $@

# Each mode's constraints as the routed sector resolves them, at the slow corner, with
# core_clk at 6.66 ns, and at 7.52 ns in the files named _133.
$(SECTOR)/views/tas_sector_%_133.sdc: export CORE_PERIOD := 7.52
$(SECTOR)/views/tas_sector_%_133.sdc: export SDC_MODE = $*
$(SECTOR)/views/tas_sector_%_133.sdc: export SDC_OUT = $@
$(SECTOR)/views/tas_sector_%_133.sdc: export SDC_DESIGN := tas_sector
$(SECTOR)/views/tas_sector_%_133.sdc: export SDC_LIBS := $(LIBS_slow)
$(SECTOR)/views/tas_sector_%_133.sdc: export SDC_DB := $(SECTOR)/final.odb
$(SECTOR)/views/tas_sector_%_133.sdc: export SDC_SPEF := $(SECTOR)/final.spef
$(SECTOR)/views/tas_sector_%_133.sdc: constraints/tas_sector_%.sdc $(SECTOR)/final.odb flow/common/write_sdc.tcl
	$(call layout,flow/common/write_sdc.tcl,$(SECTOR)/logs/write_sdc_$*_133.log)

$(SECTOR)/views/tas_sector_%.sdc: export SDC_DESIGN := tas_sector
$(SECTOR)/views/tas_sector_%.sdc: export SDC_MODE = $*
$(SECTOR)/views/tas_sector_%.sdc: export SDC_OUT = $@
$(SECTOR)/views/tas_sector_%.sdc: export SDC_LIBS := $(LIBS_slow)
$(SECTOR)/views/tas_sector_%.sdc: export SDC_DB := $(SECTOR)/final.odb
$(SECTOR)/views/tas_sector_%.sdc: export SDC_SPEF := $(SECTOR)/final.spef
$(SECTOR)/views/tas_sector_%.sdc: constraints/tas_sector_%.sdc $(SECTOR)/final.odb flow/common/write_sdc.tcl
	$(call layout,flow/common/write_sdc.tcl,$(SECTOR)/logs/write_sdc_$*.log)

# TOP LAYOUT
# The sectors are placed as hard macros by their abstract, and timed by their slow view
# until the clock tree, and by the slow and fast views after it.
TOP_FLOW := flow/common/read.tcl flow/common/setup.tcl flow/common/parasitics.tcl flow/common/extract.tcl flow/top/settings.tcl flow/top/checks.tcl
$(TOP)/%: export SECTOR_LEF := $(SECTOR_LEF)
$(TOP)/%: export SECTOR_LIB := $(SECTOR)/views/tas_sector_slow.lib
$(TOP)/%: export SECTOR_LIB_FAST := $(SECTOR)/views/tas_sector_fast.lib

floorplan-top: $(TOP)/floorplan.odb

$(TOP)/floorplan.inputs: $(TOP)/synth/tas_top.v constraints/tas_top_func.sdc $(TOP_FLOW) $(SECTOR_LEF) \
  flow/top/floorplan.tcl flow/top/outline.tcl flow/top/macros.tcl flow/top/pins.tcl flow/top/grid.tcl \
  flow/common/scan_replace.tcl FORCE
	$(call stamp,$(inputs) $(LEFS) $(SLOW_LIBS))

$(TOP)/floorplan.odb: $(TOP)/floorplan.inputs
	$(call layout,flow/top/floorplan.tcl,$(TOP)/logs/floorplan.log)
	cat $(TOP)/reports/floorplan_outline.txt

place-top: $(TOP)/place.odb

$(TOP)/place.inputs: $(TOP)/floorplan.odb constraints/tas_top_func.sdc $(TOP_FLOW) $(SECTOR_LEF) \
  $(SECTOR)/views/tas_sector_slow.lib flow/top/place.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl \
  flow/common/reports.tcl FORCE
	$(call stamp,$(inputs) $(LEFS) $(SLOW_LIBS))

$(TOP)/place.odb: $(TOP)/place.inputs
	$(call layout,flow/top/place.tcl,$(TOP)/logs/place.log)
	head -n 13 $(TOP)/reports/place.txt

TOP_ROUTE_FLOW := $(TOP_FLOW) flow/common/corners.tcl flow/top/read.tcl flow/common/reports.tcl $(SECTOR_LEF) \
  $(SECTOR)/views/tas_sector_slow.lib $(SECTOR)/views/tas_sector_fast.lib

cts-top: $(TOP)/cts.odb

$(TOP)/cts.inputs: $(TOP)/place.odb constraints/tas_top_func.sdc $(TOP_ROUTE_FLOW) flow/top/cts.tcl \
  flow/top/reset_tree.tcl flow/common/sram_clocks.tcl flow/common/ties.tcl flow/common/gate_roots.tcl flow/common/post_cts.tcl tools/hooks.tcl FORCE
	$(call stamp,$(inputs) $(LEFS) $(LIBS_slow) $(LIBS_fast))

$(TOP)/cts.odb: $(TOP)/cts.inputs
	$(call layout,flow/top/cts.tcl,$(TOP)/logs/cts.log)
	head -n 16 $(TOP)/reports/cts.txt

grt-top: $(TOP)/grt.odb

$(TOP)/grt.inputs: $(TOP)/cts.odb constraints/tas_top_func.sdc $(TOP_ROUTE_FLOW) flow/top/grt.tcl \
  flow/common/global_route.tcl flow/common/reset_rules.tcl flow/top/clock_balance.tcl flow/top/sector_diodes.tcl FORCE
	$(call stamp,$(inputs) $(LEFS) $(LIBS_slow) $(LIBS_fast))

$(TOP)/grt.odb: $(TOP)/grt.inputs
	$(call layout,flow/top/grt.tcl,$(TOP)/logs/grt.log)
	head -n 17 $(TOP)/reports/grt.txt

route-top: $(TOP)/final.odb

$(TOP)/route.inputs: $(TOP)/grt.odb constraints/tas_top_func.sdc $(TOP_ROUTE_FLOW) flow/top/route.tcl \
  flow/common/reset_rules.tcl FORCE
	$(call stamp,$(inputs) $(LEFS) $(LIBS_slow) $(LIBS_fast))

$(TOP)/final.odb: $(TOP)/route.inputs
	$(call layout,flow/top/route.tcl,$(TOP)/logs/route.log)
	head -n 16 $(TOP)/reports/route.txt

# ECO
# The last misses of sign-off, mended on the routed database by a script of edits.
eco-top: $(TOP)/eco/final.odb

$(TOP)/eco.inputs: $(TOP)/final.odb constraints/tas_top_func.sdc $(TOP_ROUTE_FLOW) flow/top/eco.tcl \
  flow/top/clock_trim.tcl flow/common/sram_clocks.tcl FORCE
	$(call stamp,$(inputs) $(LEFS) $(LIBS_slow) $(LIBS_fast))

$(TOP)/eco/final.odb: $(TOP)/eco.inputs
	$(call layout,flow/top/eco.tcl,$(TOP)/logs/eco.log)
	grep "^clock trim\|^sram trim" $(TOP)/logs/eco.log

# The sector comes from its own GDS. The flat copy has no hierarchy at all.
gds-top: $(TOP)/eco/final.gds

include flow/top/fill.mk

$(TOP)/gds.inputs: $(TOP)/eco/final.odb $(SECTOR)/final.gds flow/common/gds.py flow/common/fill.py flow/top/fill.mk FORCE
	$(call stamp,$(inputs))

$(TOP)/eco/final.gds: $(TOP)/gds.inputs
	$(call stream,tas_top,$(TOP)/eco/final.def,$(LEFS) $(SECTOR_LEF),$(SECTOR)/final.gds,$@)
	$(call fill,tas_top,$@,^(RM_IHPSG13_|tas_sector$$),,Metal5 TopMetal1 TopMetal2,$(TOP_FILL_DENSE),$(TOP)/eco/final_flat.gds)

# TOP VIEWS
# The abstract, the netlists, an extraction and one timing view for each corner, written
# from the signed-off top after its ECO. The ECO stage writes no parasitics, so the
# netlist session extracts them, and each timing view reads the sector's view of its corner.
TOP_CORNERS := slow typ fast
TOP_VIEWS := $(TOP)/views
TOP_LEF := $(TOP_VIEWS)/tas_top.lef
TOP_LIBS := $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/tas_top_$(corner).lib)
TOP_NETLISTS := $(TOP_VIEWS)/tas_top.v $(TOP_VIEWS)/tas_top_logic.v $(TOP_VIEWS)/tas_top.spef
$(TOP_VIEWS)/tas_top_%.lib: export VIEW_CORNER = $*
$(TOP_VIEWS)/tas_top_%.lib: export VIEW_LIBS = $(LIBS_$*) $(SECTOR)/views/tas_sector_$*.lib

views-top: $(TOP_LEF) $(TOP_LIBS)

$(TOP)/views.inputs: $(TOP)/eco/final.odb $(SECTOR_LEF) $(SECTOR_LIBS) constraints/tas_top_views.sdc \
  flow/top/settings.tcl flow/top/abstract.tcl flow/top/netlist.tcl flow/top/timing_view.tcl flow/common/parasitics.tcl flow/common/extract.tcl FORCE
	$(call stamp,$(inputs) $(LEFS) $(LIBS_slow) $(LIBS_typ) $(LIBS_fast))

$(TOP_LEF): $(TOP)/views.inputs
	$(call layout,flow/top/abstract.tcl,$(TOP)/logs/abstract.log)
	grep "^abstract:" $(TOP)/logs/abstract.log
	cat $(TOP_VIEWS)/tas_top_pins.txt

$(TOP_NETLISTS) &: $(TOP)/views.inputs
	$(call layout,flow/top/netlist.tcl,$(TOP)/logs/netlist.log)

$(TOP_VIEWS)/tas_top_%.lib: $(TOP)/views.inputs $(TOP_VIEWS)/tas_top.spef
	$(call layout,flow/top/timing_view.tcl,$(TOP)/logs/timing_view_$*.log)

# TOP HAND-OFF
TOP_HANDOFF := $(TOP_NETLISTS) $(addprefix $(TOP_VIEWS)/tas_top,_func.sdc _shift.sdc _func_133.sdc _shift_133.sdc)

handoff-top: $(TOP_LEF) $(TOP_LIBS) $(TOP_HANDOFF)

# Each mode's constraints as the routed top resolves them, at the slow corner, with
# core_clk at 6.66 ns, and at 7.52 ns in the files named _133.
$(TOP_VIEWS)/tas_top_%_133.sdc: export CORE_PERIOD := 7.52
$(TOP_VIEWS)/tas_top_%_133.sdc: export SDC_MODE = $*
$(TOP_VIEWS)/tas_top_%_133.sdc: export SDC_OUT = $@
$(TOP_VIEWS)/tas_top_%_133.sdc: export SDC_DESIGN := tas_top
$(TOP_VIEWS)/tas_top_%_133.sdc: export SDC_LIBS := $(LIBS_slow) $(SECTOR)/views/tas_sector_slow.lib
$(TOP_VIEWS)/tas_top_%_133.sdc: export SDC_BLOCK_LEF := $(SECTOR_LEF)
$(TOP_VIEWS)/tas_top_%_133.sdc: export SDC_DB := $(TOP)/eco/final.odb
$(TOP_VIEWS)/tas_top_%_133.sdc: export SDC_SPEF := $(TOP_VIEWS)/tas_top.spef
$(TOP_VIEWS)/tas_top_%_133.sdc: constraints/tas_top_%.sdc $(TOP)/eco/final.odb $(TOP_VIEWS)/tas_top.spef \
  flow/common/write_sdc.tcl
	$(call layout,flow/common/write_sdc.tcl,$(TOP)/logs/write_sdc_$*_133.log)

$(TOP_VIEWS)/tas_top_%.sdc: export SDC_DESIGN := tas_top
$(TOP_VIEWS)/tas_top_%.sdc: export SDC_MODE = $*
$(TOP_VIEWS)/tas_top_%.sdc: export SDC_OUT = $@
$(TOP_VIEWS)/tas_top_%.sdc: export SDC_LIBS := $(LIBS_slow) $(SECTOR)/views/tas_sector_slow.lib
$(TOP_VIEWS)/tas_top_%.sdc: export SDC_BLOCK_LEF := $(SECTOR_LEF)
$(TOP_VIEWS)/tas_top_%.sdc: export SDC_DB := $(TOP)/eco/final.odb
$(TOP_VIEWS)/tas_top_%.sdc: export SDC_SPEF := $(TOP_VIEWS)/tas_top.spef
$(TOP_VIEWS)/tas_top_%.sdc: constraints/tas_top_%.sdc $(TOP)/eco/final.odb $(TOP_VIEWS)/tas_top.spef \
  flow/common/write_sdc.tcl
	$(call layout,flow/common/write_sdc.tcl,$(TOP)/logs/write_sdc_$*.log)

# HAND-OFF
# The views of both levels, the GDS of the top and the flat GDS, and the flat clock
# report, copied into one folder with a manifest. The copy stops on any missing file.
HANDOFF := $(BUILD)/handoff

handoff: handoff-sector handoff-top gds-top clock-report
	python3 scripts/handoff.py $(BUILD) $(HANDOFF)

# Chip integration's reading of the top's views: the abstract and each corner's timing
# view, under a small wrapper that registers some of the top's ports.
HANDOFF_CHECK := $(HANDOFF)/check
READ_CORNER := slow
READ_LEF = $(HANDOFF)/tas_top/tas_top.lef
READ_LIB = $(HANDOFF)/tas_top/tas_top_$(READ_CORNER).lib
READ_OUT = $(HANDOFF_CHECK)

handoff-read: export CHECK_CORNER = $(READ_CORNER)
handoff-read: export CHECK_LEF = $(READ_LEF)
handoff-read: export CHECK_LIB = $(READ_LIB)
handoff-read: export CHECK_LIBS = $(firstword $(LIBS_$(READ_CORNER)))
handoff-read: export CHECK_WRAPPER = tests/handoff/tas_top_wrapper.v
handoff-read: export CHECK_OUT = $(READ_OUT)
handoff-read:
	$(call layout,scripts/handoff/read_views.tcl,$(READ_OUT)/read_views_$(READ_CORNER).log)

handoff-check:
	$(foreach corner,$(TOP_CORNERS),$(MAKE) --no-print-directory handoff-read READ_CORNER=$(corner) &&) true
	cat $(foreach corner,$(TOP_CORNERS),$(HANDOFF_CHECK)/summary_$(corner).txt)

# The reading must fail on a Liberty view that lacks the pho_valid pin, and on an
# abstract that lacks it.
handoff-check-bad:
	@mkdir -p $(HANDOFF_CHECK)/bad
	@python3 scripts/handoff/drop_pin.py pho_valid $(READ_LIB) $(HANDOFF_CHECK)/bad/tas_top_slow.lib
	@python3 scripts/handoff/drop_pin.py pho_valid $(READ_LEF) $(HANDOFF_CHECK)/bad/tas_top.lef
	@if $(MAKE) --no-print-directory handoff-read READ_LIB=$(HANDOFF_CHECK)/bad/tas_top_slow.lib \
	  READ_OUT=$(HANDOFF_CHECK)/bad/lib > $(HANDOFF_CHECK)/bad/lib.txt 2>&1; then \
	  echo "the reading passed a Liberty view without pho_valid"; exit 1; fi
	@grep -h "^Error.*pins only in the" $(HANDOFF_CHECK)/bad/lib/read_views_slow.log || \
	  { echo "the reading of the bad lib view failed for another reason"; exit 1; }
	@if $(MAKE) --no-print-directory handoff-read READ_LEF=$(HANDOFF_CHECK)/bad/tas_top.lef \
	  READ_OUT=$(HANDOFF_CHECK)/bad/lef > $(HANDOFF_CHECK)/bad/lef.txt 2>&1; then \
	  echo "the reading passed an abstract without pho_valid"; exit 1; fi
	@grep -h "^Error.*pins only in the" $(HANDOFF_CHECK)/bad/lef/read_views_slow.log || \
	  { echo "the reading of the bad lef view failed for another reason"; exit 1; }
	@echo "the reading fails on views that lack a pin, as it must"

# SECTOR EQUIVALENCE
# The last netlist of the layout flow, scan and buffers included, against the RTL.
equiv-sector: $(SECTOR)/place.odb
	$(call equivalence,tas_sector,$(SECTOR_RTL),$(SECTOR)/place.v,$(SECTOR)/synth/stages,$(SECTOR)/equivalence)

# FUNCTION
# Sources, testbench and mutants, which need no layout. Each sign-off run empties its own
# folder.
function-sector:
	signoff run -j $(THREADS) signoff/tas_sector.toml --only lock,design,bench --out $(SECTOR)/signoff/function
	signoff run -j $(THREADS) signoff/tas_sector_150.toml --only lock,design,bench --out $(SECTOR)/signoff/function_150

function-top:
	signoff run -j $(THREADS) signoff/tas_top.toml --only lock,design,bench,coverage,mutants --out $(TOP)/signoff/function
	signoff run -j $(THREADS) signoff/tas_top_150.toml --only lock,design,bench --out $(TOP)/signoff/function_150

# EARLY SIGN-OFF
# Constraints and exceptions of each level in every mode, before routing, on its placed
# layout with the scan chains stitched.
early-sector: $(SECTOR)/place.odb
	signoff run -j $(THREADS) signoff/tas_sector_150.toml --early $(SECTOR)/place.def --out $(SECTOR)/signoff/early

early-top: $(TOP)/place.odb
	signoff run -j $(THREADS) signoff/tas_top_150.toml --early $(TOP)/place.def --out $(TOP)/signoff/early

# FLOORPLAN CHECK
# Each level's placed layout and flow settings against the floorplan and scan targets.
SECTOR_CHECK := python3 scripts/check_floorplan.py flow/sector/settings.tcl
TOP_CHECK := python3 scripts/check_top_floorplan.py flow/top/settings.tcl
BAD_CASE := tests/cases/floorplan_bad
TOP_BAD_CASE := tests/cases/top_floorplan_bad

floorplan-check: $(SECTOR)/place.odb $(TOP)/place.odb
	$(SECTOR_CHECK) $(SECTOR)/floorplan.def $(SECTOR)/place.def $(LEFS)
	$(TOP_CHECK) $(TOP)/place.def $(TOP)/reports/place.txt $(LEFS) $(SECTOR_LEF)

# Each check must fail on a floorplan that breaks its targets, and stop on a file that is
# missing or has a line that it cannot read.
floorplan-check-bad:
	@mkdir -p $(BUILD)/floorplan_bad
	@$(SECTOR_CHECK) $(BAD_CASE)/floorplan.def $(BAD_CASE)/place.def $(LEFS) > $(BUILD)/floorplan_bad/sector.txt; \
	  status=$$?; cat $(BUILD)/floorplan_bad/sector.txt; \
	  if [ $$status -ne 1 ] || ! grep -q "FAIL  SRAM orientations" $(BUILD)/floorplan_bad/sector.txt; then \
	    echo "the sector check did not fail on the bad case"; exit 1; fi
	@$(TOP_CHECK) $(TOP_BAD_CASE)/place.def $(TOP_BAD_CASE)/place.txt $(LEFS) $(TOP_BAD_CASE)/tas_sector.lef \
	  > $(BUILD)/floorplan_bad/top.txt; \
	  status=$$?; cat $(BUILD)/floorplan_bad/top.txt; \
	  if [ $$status -ne 1 ] || ! grep -q "FAIL  SRAM pairs" $(BUILD)/floorplan_bad/top.txt; then \
	    echo "the top check did not fail on the bad case"; exit 1; fi
	@$(TOP_CHECK) $(TOP_BAD_CASE)/notch.def $(TOP_BAD_CASE)/place.txt $(LEFS) $(TOP_BAD_CASE)/tas_sector.lef \
	  > $(BUILD)/floorplan_bad/notch.txt; \
	  status=$$?; cat $(BUILD)/floorplan_bad/notch.txt; \
	  if [ $$status -ne 1 ] || ! grep -q "FAIL  notch" $(BUILD)/floorplan_bad/notch.txt; then \
	    echo "the top check did not fail on a notch of 923.04 by 907.20 um"; exit 1; fi
	@$(TOP_CHECK) $(TOP_BAD_CASE)/missing.def $(TOP_BAD_CASE)/place.txt $(LEFS) $(TOP_BAD_CASE)/tas_sector.lef; \
	  if [ $$? -ne 2 ]; then echo "the top check did not stop on a missing file"; exit 1; fi
	@sed '/^DIEAREA/a NOTCH north east ;' $(TOP_BAD_CASE)/place.def > $(BUILD)/floorplan_bad/unparsed.def
	@$(TOP_CHECK) $(BUILD)/floorplan_bad/unparsed.def $(TOP_BAD_CASE)/place.txt $(LEFS) $(TOP_BAD_CASE)/tas_sector.lef; \
	  if [ $$? -ne 2 ]; then echo "the top check did not stop on a line it cannot read"; exit 1; fi
	@echo "both checks fail on the bad cases, as they must"

# EXTRACTION AGAINST SIGN-OFF
# Each level's routed database timed at each corner on the platform's RC, on the kit's cut
# resistances with sign-off's corner factor, and on the parasitics of its last whole
# sign-off run. The rows go to $(RC_COMPARE)/rc_compare.tsv.
RC_COMPARE := $(BUILD)/rc_compare
RC_DB_tas_sector := $(SECTOR)/final.odb
RC_DB_tas_top := $(TOP)/eco/final.odb
RC_SPEF_slow := slow_1p08V_125C
RC_SPEF_fast := fast_1p32V_m40C

RC_TABLES := $(foreach level,tas_sector tas_top,$(foreach corner,slow fast,$(RC_COMPARE)/$(level)_$(corner).tsv))
$(RC_COMPARE)/tas_sector_%.tsv: export RC_LEVEL := tas_sector
$(RC_COMPARE)/tas_top_%.tsv: export RC_LEVEL := tas_top
$(RC_COMPARE)/%.tsv: export RC_CORNER = $(lastword $(subst _, ,$*))
$(RC_COMPARE)/%.tsv: export RC_OUT := $(RC_COMPARE)
$(RC_COMPARE)/%.tsv: export RC_DB = $(RC_DB_$(RC_LEVEL))
$(RC_COMPARE)/%.tsv: export RC_SDC = constraints/$(RC_LEVEL)_func.sdc
$(RC_COMPARE)/%.tsv: export RC_LIBS = $(LIBS_$(RC_CORNER))
$(RC_COMPARE)/%.tsv: export RC_SECTOR_LIB = $(SECTOR)/views/tas_sector_$(RC_CORNER).lib
$(RC_COMPARE)/%.tsv: export RC_SIGNOFF_SPEF = $(BUILD)/$(RC_LEVEL)/signoff/full/parasitics/$(RC_SPEF_$(RC_CORNER)).spef
$(RC_COMPARE)/%.tsv: export SECTOR_LEF := $(SECTOR_LEF)

$(RC_COMPARE)/%.tsv: FORCE
	$(call layout,flow/common/rc_compare.tcl,$(RC_COMPARE)/logs/$*.log)

.PHONY: rc-compare
rc-compare:
	rm -rf $(RC_COMPARE)
	$(MAKE) $(RC_TABLES)
	head -n 1 $(RC_COMPARE)/tas_sector_slow.tsv > $(RC_COMPARE)/rc_compare.tsv
	for file in $(RC_TABLES); do tail -n +2 $$file; done >> $(RC_COMPARE)/rc_compare.tsv
	column -t -s "$$(printf '\t')" $(RC_COMPARE)/rc_compare.tsv

# PICTURES
picture-sector: doc/tas_sector_place.png

doc/tas_sector_place.png: $(SECTOR)/place.odb flow/common/picture.tcl
	mkdir -p $(SECTOR)/pictures
	PICTURE_DEF=$(SECTOR)/place.def PICTURE_PNG=$(SECTOR)/pictures/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(THREADS) flow/common/picture.tcl > $(SECTOR)/logs/picture.log 2>&1
	cp $(SECTOR)/pictures/place.png $@

picture-top: doc/tas_top_place.png

doc/tas_top_place.png: $(TOP)/place.odb $(SECTOR_LEF) flow/top/picture.tcl scripts/halve_picture.py
	mkdir -p $(TOP)/pictures
	SECTOR_LEF=$(SECTOR_LEF) PICTURE_DEF=$(TOP)/place.def PICTURE_PNG=$(TOP)/pictures/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(THREADS) flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1
	python3 scripts/halve_picture.py $(TOP)/pictures/place.png $@

picture-top-routed: doc/tas_top_routed.png

doc/tas_top_routed.png: $(TOP)/eco/final.odb $(SECTOR_LEF) flow/top/picture.tcl scripts/halve_picture.py
	mkdir -p $(TOP)/pictures
	SECTOR_LEF=$(SECTOR_LEF) PICTURE_DEF=$(TOP)/eco/final.def PICTURE_PNG=$(TOP)/pictures/routed.png PICTURE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) flow/top/picture.tcl \
	  > $(TOP)/logs/picture_routed.log 2>&1
	python3 scripts/halve_picture.py $(TOP)/pictures/routed.png $@

# CONTINUOUS INTEGRATION
# The quickest checks come first, then each level's layout as far as global placement, and
# the mutants of the top, which take longest, last.
# It takes the sector's views from its placement, so that no stage after global
# placement runs.
ci:
	$(MAKE) SECTOR_VIEW_STAGE=place ci-stages

ci-stages: grade-designs-check floorplan-check-bad ir-split-bad density-windows-bad antenna-report-bad fill-rules-bad deck-windows-bad reset-x reset-x-bad config-transfer function-sector place-sector early-sector \
  equiv-sector scan-sector views-sector place-top early-top floorplan-check scan-top scan-bad function-top

# GRADE DESIGNS
# The design descriptions of the 150 MHz grade are copies of the 133 MHz ones with
# core_clk at 6.66 ns, written by scripts/grade_designs.py.
.PHONY: grade-designs grade-designs-check

grade-designs:
	python3 scripts/grade_designs.py

grade-designs-check:
	python3 scripts/grade_designs.py --check

# SIGN-OFF
# Both levels rebuilt to GDS, the sector first, since the top is built on its views, and
# a whole sign-off run of each level in each grade: the 150 MHz grade into signoff/full,
# which the own checks read, and the 133 MHz grade into signoff/full_133. Then the own
# checks, flat and fill timing at both periods, the reset-noise check and the hand-off.
# A reset net over half the noise bar stops the build before the hand-off.
# SIGNOFF_RECORD=--record writes each run's figures into runs/signoff.csv instead of
# comparing them with it.
SIGNOFF_RECORD :=

signoff:
	$(MAKE) gds-sector views-sector handoff-sector
	$(MAKE) -j$(PAIR_JOBS) signoff-tas_sector_150 signoff-tas_sector
	$(MAKE) gds-top
	$(MAKE) -j$(PAIR_JOBS) signoff-tas_top_150 signoff-tas_top
	$(MAKE) -k scan-sector scan-top reset-x ir-split flat-timing clock-report fill-timing density-windows fill-rules rc-compare
	$(MAKE) -k flat-timing fill-timing CORE_PERIOD=7.52
	$(MAKE) reset-noise reset-noise-bad
	$(MAKE) handoff
	$(MAKE) handoff-check

# The two grades of a level are signed off side by side, each on half the threads.
# SIGNOFF_SERIAL=1 runs them one after the other on all of them, for a build whose bench
# comes near the sign-off command's 40 s when it shares the machine.
SIGNOFF_SERIAL :=
PAIR_JOBS := $(if $(SIGNOFF_SERIAL),1,2)
PAIR_THREADS := $(if $(SIGNOFF_SERIAL),$(THREADS),$(shell echo $$(( ($(THREADS) + 1) / 2 + 2 ))))
SIGNOFF_OUT_tas_sector_150 := $(SECTOR)/signoff/full
SIGNOFF_OUT_tas_sector := $(SECTOR)/signoff/full_133
SIGNOFF_OUT_tas_top_150 := $(TOP)/signoff/full
SIGNOFF_OUT_tas_top := $(TOP)/signoff/full_133

signoff-%:
	signoff run -j $(PAIR_THREADS) signoff/$*.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT_$*) > $(BUILD)/signoff_$*.log 2>&1; \
	  status=$$?; tail -n 3 $(BUILD)/signoff_$*.log; exit $$status

# RELEASE
# The release bars of both levels in both grades, on the build that make signoff left,
# four runs side by side.
RELEASE_OUT_tas_sector_150 := $(SECTOR)/signoff/release
RELEASE_OUT_tas_sector := $(SECTOR)/signoff/release_133
RELEASE_OUT_tas_top_150 := $(TOP)/signoff/release
RELEASE_OUT_tas_top := $(TOP)/signoff/release_133
RELEASE_THREADS := $(shell echo $$(( ($(THREADS) + 3) / 4 + 1 )))

release:
	$(MAKE) -k -j4 release-tas_sector_150 release-tas_sector release-tas_top_150 release-tas_top

release-%:
	signoff run -j $(RELEASE_THREADS) signoff/$*.toml --release --out $(RELEASE_OUT_$*) > $(BUILD)/release_$*.log 2>&1; \
	  status=$$?; tail -n 3 $(BUILD)/release_$*.log; exit $$status

clean-sector:
	rm -rf $(SECTOR)

clean-top:
	rm -rf $(TOP)

# SIMULATION CHECKS
include tools/sim.mk
include tools/flat.mk
include scripts/checks.mk
include scripts/si.mk
include scripts/power.mk
include scripts/study.mk
