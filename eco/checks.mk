# RELEASE 1.1 CHECKS
# The project's own checks and the hand-off views of the 1.1 top, whose tree under
# $(R11) is laid out like the main build. Its routed top, GDS and sign-off run come from
# the ECO and are never made here, so no rule below has a layout of either release as a
# prerequisite that the 1.0 flow could rebuild.
R11_SECTOR := $(R11)/tas_sector
R11_VIEWS := $(R11_TOP)/views
R11_CHAINS := $(R11_TOP)/reports/eco_chains.txt
R11_HANDOFF := $(HANDOFF)/release_1_1
R11_BUILD := --no-print-directory BUILD=$(R11)

.PHONY: checks-1-1 scan-bad-1-1 views-1-1 handoff-1-1 handoff-check-1-1

# VIEWS
# Written from the 1.1 database by the top's view scripts, each corner in a session of
# its own, with the sector's views of release 1.0. The abstract stays that of 1.0.
R11_SECTOR_LEF := $(R11_SECTOR)/views/tas_sector.lef
R11_LIBS := $(foreach corner,$(TOP_CORNERS),$(R11_VIEWS)/tas_top_$(corner).lib)
R11_NETLISTS := $(R11_VIEWS)/tas_top.v $(R11_VIEWS)/tas_top_logic.v $(R11_VIEWS)/tas_top.spef
R11_SDC := $(R11_VIEWS)/tas_top_func.sdc $(R11_VIEWS)/tas_top_shift.sdc
$(R11_TOP)/%: export RESULTS := $(R11_TOP)
$(R11_TOP)/%: export SECTOR_LEF := $(R11_SECTOR_LEF)

views-1-1: $(R11_LIBS) $(R11_NETLISTS) $(R11_SDC)

$(R11_TOP)/views.inputs: $(R11_TOP)/eco/final.odb $(R11_SECTOR_LEF) \
  $(foreach corner,$(TOP_CORNERS),$(R11_SECTOR)/views/tas_sector_$(corner).lib) constraints/tas_top_views.sdc \
  flow/top/settings.tcl flow/top/netlist.tcl flow/top/timing_view.tcl FORCE
	$(call stamp,$(inputs) $(LEFS) $(LIBS_slow) $(LIBS_typ) $(LIBS_fast))

$(R11_NETLISTS) &: $(R11_TOP)/views.inputs
	$(call layout,flow/top/netlist.tcl,$(R11_TOP)/logs/netlist.log)

$(R11_VIEWS)/tas_top_%.lib: export VIEW_CORNER = $*
$(R11_VIEWS)/tas_top_%.lib: export VIEW_LIBS = $(LIBS_$*) $(R11_SECTOR)/views/tas_sector_$*.lib
$(R11_VIEWS)/tas_top_%.lib: $(R11_TOP)/views.inputs $(R11_VIEWS)/tas_top.spef
	$(call layout,flow/top/timing_view.tcl,$(R11_TOP)/logs/timing_view_$*.log)

$(R11_VIEWS)/tas_top_%.sdc: export SDC_DESIGN := tas_top
$(R11_VIEWS)/tas_top_%.sdc: export SDC_MODE = $*
$(R11_VIEWS)/tas_top_%.sdc: export SDC_LIBS := $(LIBS_slow) $(R11_SECTOR)/views/tas_sector_slow.lib
$(R11_VIEWS)/tas_top_%.sdc: export SDC_BLOCK_LEF := $(R11_SECTOR_LEF)
$(R11_VIEWS)/tas_top_%.sdc: export SDC_DB := $(R11_TOP)/eco/final.odb
$(R11_VIEWS)/tas_top_%.sdc: export SDC_SPEF := $(R11_VIEWS)/tas_top.spef
$(R11_VIEWS)/tas_top_%.sdc: constraints/tas_top_%.sdc $(R11_TOP)/views.inputs $(R11_VIEWS)/tas_top.spef \
  flow/common/write_sdc.tcl
	$(call layout,flow/common/write_sdc.tcl,$(R11_TOP)/logs/write_sdc_$*.log)

# OWN CHECKS
# The checks of release 1.0, each run on the 1.1 tree by a make of its own folder. The
# layouts of scan-top are left out, since the 1.1 top is not placed by this flow. The
# shift runs through the routed netlist without fill and diodes, whose chains are those
# of the ECO's report. The four-state reset runs on the patched sources.
R11_SCAN := SCAN_TOP_LAYOUTS= SCAN_TOP_REPORT=$(R11_CHAINS) SCAN_TOP_NETLIST=$(R11_VIEWS)/tas_top_logic.v

checks-1-1: $(R11_VIEWS)/tas_top_logic.v
	@test -n "$(R11_RTL)" || { echo "eco/design.json names no sources"; exit 1; }
	$(MAKE) $(R11_BUILD) -k flat-timing clock-report ir-split fill-timing density-windows reset-x scan-top \
	  TOP_RTL="$(R11_RTL)" $(R11_SCAN)

# The broken chains of scan-bad, cut in the same netlist.
scan-bad-1-1: $(R11_VIEWS)/tas_top_logic.v
	$(MAKE) $(R11_BUILD) scan-bad $(R11_SCAN)

# HAND-OFF
# The top's views and GDS of 1.1 in a folder of their own, beside the abstract of 1.0.
handoff-1-1: $(R11_LIBS) $(R11_NETLISTS) $(R11_SDC)
	python3 scripts/handoff.py --release 1.1 --base 1.0 $(BUILD) $(R11) $(R11_HANDOFF)

# A hand-off that lost its manifest is incomplete, so its views are not read.
handoff-check-1-1:
	@test -s $(R11_HANDOFF)/manifest.txt || { echo "$(R11_HANDOFF) has no manifest"; exit 1; }
	$(MAKE) --no-print-directory handoff-check HANDOFF=$(R11_HANDOFF)
