# RELEASE 1.4 CHECKS
# The project's own checks and the hand-off views of the 1.4 top, whose tree under
# $(R14) is laid out like the main build. Its routed top, GDS and sign-off run come from
# the ECO and are never made here, so no rule below has a layout of either release as a
# prerequisite that the 1.3 flow could rebuild.
R14_SECTOR := $(R14)/tas_sector
R14_VIEWS := $(R14_TOP)/views
R14_CHAINS := $(R14_TOP)/reports/eco_chains.txt
R14_HANDOFF := $(HANDOFF)/release_1_4
R14_BUILD := --no-print-directory BUILD=$(R14)

.PHONY: checks-1-4 scan-bad-1-4 views-1-4 handoff-1-4 handoff-check-1-4

# VIEWS
# Written from the 1.4 database by the top's view scripts, each corner in a session of
# its own, with the sector's views of release 1.3. The abstract stays that of 1.3.
R14_SECTOR_LEF := $(R14_SECTOR)/views/tas_sector.lef
R14_LIBS := $(foreach corner,$(TOP_CORNERS),$(R14_VIEWS)/tas_top_$(corner).lib)
R14_NETLISTS := $(R14_VIEWS)/tas_top.v $(R14_VIEWS)/tas_top_logic.v $(R14_VIEWS)/tas_top.spef
R14_SDC := $(addprefix $(R14_VIEWS)/tas_top,_func.sdc _shift.sdc _func_133.sdc _shift_133.sdc)
$(R14_TOP)/%: export RESULTS := $(R14_TOP)
$(R14_TOP)/%: export SECTOR_LEF := $(R14_SECTOR_LEF)

views-1-4: $(R14_LIBS) $(R14_NETLISTS) $(R14_SDC)

$(R14_TOP)/views.inputs: $(R14_TOP)/eco/final.odb $(R14_SECTOR_LEF) \
  $(foreach corner,$(TOP_CORNERS),$(R14_SECTOR)/views/tas_sector_$(corner).lib) constraints/tas_top_views.sdc \
  flow/top/settings.tcl flow/top/netlist.tcl flow/top/timing_view.tcl FORCE
	$(call stamp,$(inputs) $(LEFS) $(LIBS_slow) $(LIBS_typ) $(LIBS_fast))

$(R14_NETLISTS) &: $(R14_TOP)/views.inputs
	$(call layout,flow/top/netlist.tcl,$(R14_TOP)/logs/netlist.log)

$(R14_VIEWS)/tas_top_%.lib: export VIEW_CORNER = $*
$(R14_VIEWS)/tas_top_%.lib: export VIEW_LIBS = $(LIBS_$*) $(R14_SECTOR)/views/tas_sector_$*.lib
$(R14_VIEWS)/tas_top_%.lib: $(R14_TOP)/views.inputs $(R14_VIEWS)/tas_top.spef
	$(call layout,flow/top/timing_view.tcl,$(R14_TOP)/logs/timing_view_$*.log)

$(R14_VIEWS)/tas_top_%_133.sdc: export CORE_PERIOD := 7.52
$(R14_VIEWS)/tas_top_%_133.sdc: export SDC_MODE = $*
$(R14_VIEWS)/tas_top_%_133.sdc: export SDC_OUT = $@
$(R14_VIEWS)/tas_top_%_133.sdc: export SDC_DESIGN := tas_top
$(R14_VIEWS)/tas_top_%_133.sdc: export SDC_LIBS := $(LIBS_slow) $(R14_SECTOR)/views/tas_sector_slow.lib
$(R14_VIEWS)/tas_top_%_133.sdc: export SDC_BLOCK_LEF := $(R14_SECTOR_LEF)
$(R14_VIEWS)/tas_top_%_133.sdc: export SDC_DB := $(R14_TOP)/eco/final.odb
$(R14_VIEWS)/tas_top_%_133.sdc: export SDC_SPEF := $(R14_VIEWS)/tas_top.spef
$(R14_VIEWS)/tas_top_%_133.sdc: constraints/tas_top_%.sdc $(R14_TOP)/views.inputs $(R14_VIEWS)/tas_top.spef \
  flow/common/write_sdc.tcl
	$(call layout,flow/common/write_sdc.tcl,$(R14_TOP)/logs/write_sdc_$*_133.log)

$(R14_VIEWS)/tas_top_%.sdc: export SDC_OUT = $@
$(R14_VIEWS)/tas_top_%.sdc: export SDC_DESIGN := tas_top
$(R14_VIEWS)/tas_top_%.sdc: export SDC_MODE = $*
$(R14_VIEWS)/tas_top_%.sdc: export SDC_LIBS := $(LIBS_slow) $(R14_SECTOR)/views/tas_sector_slow.lib
$(R14_VIEWS)/tas_top_%.sdc: export SDC_BLOCK_LEF := $(R14_SECTOR_LEF)
$(R14_VIEWS)/tas_top_%.sdc: export SDC_DB := $(R14_TOP)/eco/final.odb
$(R14_VIEWS)/tas_top_%.sdc: export SDC_SPEF := $(R14_VIEWS)/tas_top.spef
$(R14_VIEWS)/tas_top_%.sdc: constraints/tas_top_%.sdc $(R14_TOP)/views.inputs $(R14_VIEWS)/tas_top.spef \
  flow/common/write_sdc.tcl
	$(call layout,flow/common/write_sdc.tcl,$(R14_TOP)/logs/write_sdc_$*.log)

# OWN CHECKS
# The checks of release 1.3, at both periods, each run on the 1.4 tree by a make of its own folder. The
# layouts of scan-top are left out, since the 1.4 top is not placed by this flow. The
# shift runs through the routed netlist without fill and diodes, whose chains are those
# of the ECO's report. The four-state reset runs on the patched sources.
R14_SCAN := SCAN_TOP_LAYOUTS= SCAN_TOP_REPORT=$(R14_CHAINS) SCAN_TOP_NETLIST=$(R14_VIEWS)/tas_top_logic.v

checks-1-4: $(R14_VIEWS)/tas_top_logic.v
	@test -n "$(R14_RTL)" || { echo "eco/design.json names no sources"; exit 1; }
	$(MAKE) $(R14_BUILD) -k flat-timing clock-report ir-split fill-timing density-windows reset-x scan-top \
	  TOP_RTL="$(R14_RTL)" $(R14_SCAN)
	$(MAKE) $(R14_BUILD) -k flat-timing fill-timing CORE_PERIOD=7.52
	$(MAKE) $(R14_BUILD) reset-noise reset-noise-bad NOISE_SPACED_NETS=net17070

# The broken chains of scan-bad, cut in the same netlist.
scan-bad-1-4: $(R14_VIEWS)/tas_top_logic.v
	$(MAKE) $(R14_BUILD) scan-bad $(R14_SCAN)

# HAND-OFF
# The top's views and GDS of 1.4 in a folder of their own, beside the abstract of 1.3.
handoff-1-4: $(TOP_LEF) $(R14_LIBS) $(R14_NETLISTS) $(R14_SDC)
	python3 scripts/handoff.py --release 1.4 --base 1.3 $(BUILD) $(R14) $(R14_HANDOFF)

# A hand-off that lost its manifest is incomplete, so its views are not read.
handoff-check-1-4:
	@test -s $(R14_HANDOFF)/manifest.txt || { echo "$(R14_HANDOFF) has no manifest"; exit 1; }
	$(MAKE) --no-print-directory handoff-check HANDOFF=$(R14_HANDOFF)
