THREADS := 8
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
CELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_SLOW := $(PDK_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LIB_FAST := $(PDK_REF)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF := $(PDK_REF)/sg13g2_sram/lef/$(SRAM).lef
SLOW_LIBS := $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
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

.PHONY: FORCE ci synth-sector synth-top floorplan-sector place-sector early-sector early-top equiv-sector \
  floorplan-check floorplan-check-bad picture-sector clean-sector clean-top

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
SECTOR_FLOW := flow/common/read.tcl flow/common/setup.tcl flow/sector/settings.tcl
export RESULTS := $(SECTOR)

floorplan-sector: $(SECTOR)/floorplan.odb

$(SECTOR)/floorplan.inputs: $(SECTOR)/synth/tas_sector.v constraints/tas_sector_func.sdc $(SECTOR_FLOW) \
  flow/sector/floorplan.tcl flow/sector/pins.tcl flow/sector/macros.tcl flow/sector/grid.tcl \
  flow/common/scan_replace.tcl FORCE
	$(call stamp,$(inputs) $(LEFS) $(SLOW_LIBS))

$(SECTOR)/floorplan.odb: $(SECTOR)/floorplan.inputs
	$(call layout,flow/sector/floorplan.tcl,$(SECTOR)/logs/floorplan.log)

place-sector: $(SECTOR)/place.odb

$(SECTOR)/place.inputs: $(SECTOR)/floorplan.odb constraints/tas_sector_func.sdc $(SECTOR_FLOW) \
  flow/sector/place.tcl flow/common/scan_stitch.tcl flow/common/reports.tcl FORCE
	$(call stamp,$(inputs) $(LEFS) $(SLOW_LIBS))

$(SECTOR)/place.odb: $(SECTOR)/place.inputs
	$(call layout,flow/sector/place.tcl,$(SECTOR)/logs/place.log)
	tail -n 25 $(SECTOR)/reports/place.txt

# SECTOR EQUIVALENCE
# The last netlist of the layout flow, scan and buffers included, against the RTL.
equiv-sector: $(SECTOR)/place.odb
	$(call equivalence,tas_sector,$(SECTOR_RTL),$(SECTOR)/place.v,$(SECTOR)/synth/stages,$(SECTOR)/equivalence)

# EARLY SIGN-OFF
# Constraints and exceptions of each level in every mode, before routing: the sector on
# its placed layout, the top on its netlist.
early-sector: $(SECTOR)/place.odb
	signoff run -j $(THREADS) signoff/tas_sector.toml --early $(SECTOR)/place.def

early-top: $(TOP)/synth/tas_top.v
	signoff run -j $(THREADS) signoff/tas_top.toml --early $(TOP)/synth/tas_top.v

# FLOORPLAN CHECK
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py flow/sector/settings.tcl
BAD_CASE := tests/cases/floorplan_bad

floorplan-check: $(SECTOR)/place.odb
	$(FLOORPLAN_CHECK) $(SECTOR)/floorplan.def $(SECTOR)/place.def $(LEFS)

# The check must fail on a floorplan that breaks its targets.
floorplan-check-bad:
	@mkdir -p $(BUILD)
	@$(FLOORPLAN_CHECK) $(BAD_CASE)/floorplan.def $(BAD_CASE)/place.def $(LEFS) > $(BUILD)/floorplan_bad.txt; \
	  status=$$?; cat $(BUILD)/floorplan_bad.txt; \
	  if [ $$status -ne 1 ] || ! grep -q "FAIL  SRAM orientations" $(BUILD)/floorplan_bad.txt; then \
	    echo "the floorplan check did not fail on the bad case"; exit 1; fi; \
	  echo "the floorplan check fails on the bad case, as it must"

# PICTURE
picture-sector: doc/tas_sector_place.png

doc/tas_sector_place.png: $(SECTOR)/place.odb flow/common/picture.tcl
	mkdir -p $(SECTOR)/pictures
	PICTURE_DEF=$(SECTOR)/place.def PICTURE_PNG=$(SECTOR)/pictures/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(THREADS) flow/common/picture.tcl > $(SECTOR)/logs/picture.log 2>&1
	cp $(SECTOR)/pictures/place.png $@

# CONTINUOUS INTEGRATION
ci: place-sector equiv-sector early-sector floorplan-check floorplan-check-bad synth-top early-top

clean-sector:
	rm -rf $(SECTOR)

clean-top:
	rm -rf $(TOP)
