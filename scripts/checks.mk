# OWN CHECKS
# Targets the sign-off command does not measure. Each reads what a whole sign-off run of
# each level left in its out folder.
SECTOR_SIGNOFF := $(SECTOR)/signoff/full
TOP_SIGNOFF := $(TOP)/signoff/full
IR_BAD := tests/cases/ir_split_bad

.PHONY: ir-split ir-split-bad

ir-split:
	python3 scripts/ir_split.py $(SECTOR_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json

# A sector drop over its share must fail, and so must a missing report.
ir-split-bad:
	@if python3 scripts/ir_split.py $(IR_BAD)/sector.json $(IR_BAD)/top.json; then \
	  echo "the IR split check passed a sector over its share"; exit 1; fi
	@if python3 scripts/ir_split.py $(IR_BAD)/missing.json $(IR_BAD)/top.json; then \
	  echo "the IR split check passed a missing report"; exit 1; fi
	@echo "the IR split check fails on both bad cases, as it must"

# FILL SHAPES
# The metal fill that the GDS step placed in each level's own top cell, for the timing with
# fill in the parasitics (fill-timing).
# $(call fill_shapes,LEVEL,GDS,SHAPES)
fill_shapes = klayout -zz -r flow/common/fill_shapes.py -rd top=$(1) -rd gds=$(2) -rd out=$(3)

.PHONY: fill-shapes fill-bad

fill-shapes:
	rm -rf $(FILL_TIMING)/logs $(FILL_TIMING)/*_shapes.tsv && mkdir -p $(FILL_TIMING)/logs
	$(call fill_shapes,tas_sector,$(SECTOR)/final.gds,$(FILL_TIMING)/tas_sector_shapes.tsv) \
	  > $(FILL_TIMING)/logs/shapes_tas_sector.log 2>&1 || { cat $(FILL_TIMING)/logs/shapes_tas_sector.log; exit 1; }
	$(call fill_shapes,tas_top,$(TOP)/eco/final.gds,$(FILL_TIMING)/tas_top_shapes.tsv) \
	  > $(FILL_TIMING)/logs/shapes_tas_top.log 2>&1 || { cat $(FILL_TIMING)/logs/shapes_tas_top.log; exit 1; }
	tail -n 1 $(FILL_TIMING)/logs/shapes_tas_sector.log $(FILL_TIMING)/logs/shapes_tas_top.log

# The fill timing must stop on a level without fill, a missing GDS, a missing summary, a
# summary without the period, a report whose path has lost its slack and an empty list of
# shapes, and fail on a negative slack. The bad cases are edited copies of the last run,
# without its parasitics, and a standard cell of the sector's GDS stands in for a level
# without fill.
FILL_BAD := $(FILL_TIMING)/bad
FILL_REPORT := python3 scripts/flat/fill_report.py
# $(call fill_copy,CASE)
fill_copy = rm -rf $(FILL_BAD)/$(1) && mkdir -p $(FILL_BAD)/$(1) && \
  tar -C $(FILL_TIMING) --exclude='*.spef' --exclude=./bad -cf - . | tar -C $(FILL_BAD)/$(1) -xf -

fill-bad: fill-sessions
	@rm -rf $(FILL_BAD) && mkdir -p $(FILL_BAD)
	@$(call fill_shapes,sg13g2_inv_1,$(SECTOR)/final.gds,$(FILL_BAD)/unfilled.tsv) > $(FILL_BAD)/unfilled.log 2>&1; \
	  status=$$?; tail -n 1 $(FILL_BAD)/unfilled.log; \
	  if [ $$status -eq 0 ]; then echo "the fill shapes passed a cell without fill"; exit 1; fi
	@$(call fill_shapes,tas_sector,$(FILL_BAD)/missing.gds,$(FILL_BAD)/missing.tsv) > $(FILL_BAD)/missing.log 2>&1; \
	  status=$$?; tail -n 1 $(FILL_BAD)/missing.log; \
	  if [ $$status -eq 0 ]; then echo "the fill shapes passed a missing GDS"; exit 1; fi
	@$(call fill_copy,no_summary) && rm $(FILL_BAD)/no_summary/fill/tas_top_shift_fast/summary.tsv
	@$(FILL_REPORT) $(FILL_BAD)/no_summary > $(FILL_BAD)/no_summary.txt; status=$$?; tail -n 2 $(FILL_BAD)/no_summary.txt; \
	  if [ $$status -ne 2 ]; then echo "the fill report did not stop on a missing summary"; exit 1; fi
	@$(call fill_copy,no_period) && sed -i '/^core_period_ns\t/d' $(FILL_BAD)/no_period/fill/func_slow/summary.tsv
	@$(FILL_REPORT) $(FILL_BAD)/no_period > $(FILL_BAD)/no_period.txt; status=$$?; tail -n 2 $(FILL_BAD)/no_period.txt; \
	  if [ $$status -ne 2 ]; then echo "the fill report did not stop on a summary without the period"; exit 1; fi
	@$(call fill_copy,no_slack) && sed -i '/slack (MET)/d' $(FILL_BAD)/no_slack/fill/tas_sector_func_slow/setup.rpt
	@$(FILL_REPORT) $(FILL_BAD)/no_slack > $(FILL_BAD)/no_slack.txt; status=$$?; tail -n 2 $(FILL_BAD)/no_slack.txt; \
	  if [ $$status -ne 2 ]; then echo "the fill report did not stop on a path without slack"; exit 1; fi
	@$(call fill_copy,no_shapes) && sed -i '2,$$d' $(FILL_BAD)/no_shapes/tas_top_shapes.tsv
	@$(FILL_REPORT) $(FILL_BAD)/no_shapes > $(FILL_BAD)/no_shapes.txt; status=$$?; tail -n 2 $(FILL_BAD)/no_shapes.txt; \
	  if [ $$status -ne 2 ]; then echo "the fill report did not stop on a level without fill"; exit 1; fi
	@$(call fill_copy,negative) && sed -i 's/^setup_wns_ns\t.*/setup_wns_ns\t-0.0100/' \
	  $(FILL_BAD)/negative/fill/tas_sector_func_slow/summary.tsv
	@$(FILL_REPORT) $(FILL_BAD)/negative > $(FILL_BAD)/negative.txt; status=$$?; tail -n 1 $(FILL_BAD)/negative.txt; \
	  if [ $$status -ne 1 ]; then echo "the fill report did not fail a negative slack"; exit 1; fi
	@echo "the fill timing stops or fails on every bad case, as it must"

# DENSITY WINDOWS
# The kit's density deck flags every 800 um window that reaches into the top's notch,
# since it counts the window's whole area. Its own report gives each flagged window's
# coverage over the part inside the L, which must meet the limit.
DENSITY_WINDOWS := python3 scripts/density_windows.py
DENSITY_BAD := tests/cases/density_bad

.PHONY: density-windows density-windows-bad

density-windows:
	$(DENSITY_WINDOWS) $(TOP)/signoff/full/drc/density.lyrdb

# The check must fail on a window below its limit and stop on a marker that it cannot read
# and on a missing report.
density-windows-bad:
	@$(DENSITY_WINDOWS) $(DENSITY_BAD)/below.lyrdb; \
	  if [ $$? -ne 1 ]; then echo "the density check passed a window below its limit"; exit 1; fi
	@$(DENSITY_WINDOWS) $(DENSITY_BAD)/unread.lyrdb; \
	  if [ $$? -ne 2 ]; then echo "the density check did not stop on a marker it cannot read"; exit 1; fi
	@$(DENSITY_WINDOWS) $(DENSITY_BAD)/missing.lyrdb; \
	  if [ $$? -ne 2 ]; then echo "the density check did not stop on a missing report"; exit 1; fi
	@echo "the density check fails on every bad case, as it must"

# FILL RULES
# The kit's rules for fill on each level's GDS: the fill tables of its main deck, and the
# fill rules of its extra deck (sg13g2_maximal.drc), which hold the least width and space of
# fill. Sign-off's drc of the top takes each sector as a black box, not checked inside, so
# it does not hold the top's fill over a sector against the sector's own, and a release's
# sign-off of a design over 10,000 cells leaves the extra deck out. Run whole on the top,
# the extra deck had not finished its first rule after 20 minutes, so a copy cut at run
# time to the kit's layer inputs and its fill rules stands in; it stops when the cut does
# not find the nine fill blocks. Each deck must reach its last line and declare the rules
# named, and a marker fails. The GDS is read whole, sectors and SRAMs included.
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
KIT_DECKS := $(KIT_DRC)/rule_decks
FILL_RULES_OUT := $(BUILD)/fill_rules
FILL_TABLES := activfiller gatpolyfiller metalnfiller topmetal1filler topmetal2filler
FILL_MAIN_RULES := AFil.c GFil.d M1Fil.a2 M5Fil.a2 M5Fil.c TM1Fil.a1 TM1Fil.c TM2Fil.a1 TM2Fil.c
FILL_EXTRA_RULES := AFil.a1 AFil.b GFil.b M1Fil.a1 M1Fil.b M5Fil.a1 M5Fil.b TM1Fil.a TM1Fil.b TM2Fil.a TM2Fil.b
FILL_MAIN_SWITCHES := -rd run_mode=deep -rd threads=$(THREADS) -rd precheck_drc=false -rd disable_extra_rules=false \
  -rd no_feol=true -rd no_beol=true -rd no_forbidden=true -rd no_pin=true -rd no_offgrid=true -rd no_angle=true \
  -rd density=false -rd no_recommended=false -rd drc_json=$(KLAYOUT_TECH)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json \
  -rd drc_json_default=$(KIT_DECKS)/sg13g2_tech_default.json
DECK_REPORT := python3 scripts/deck_report.py

.PHONY: fill-rules fill-rules-sector fill-rules-top fill-rules-bad

fill-rules: fill-rules-sector fill-rules-top

$(FILL_RULES_OUT)/fill_extra.drc: $(FILL_DECK)
	mkdir -p $(@D)
	last=$$(grep -n '^[A-Za-z_0-9]* = source\.\(polygons\|labels\)(' $< | tail -n 1 | cut -d: -f1); \
	  awk -v last="$$last" 'NR <= last { print; next } /^if \$$fillerRules$$/ { keep = 1 } keep { print } \
	    keep && /^end$$/ { keep = 0 } /^puts\("Number of DRC errors/ { tail = 1 } tail { print }' $< > $@.new
	@if [ $$(grep -c '^if \$$fillerRules$$' $@.new) -ne 9 ] || ! grep -q 'maximum ruleSet completed' $@.new; then \
	  echo "the fill rules: the cut of $< did not find its nine fill blocks and its last line"; exit 2; fi
	mv $@.new $@

# $(call fill_rules,TOP CELL,GDS,OUT)
define fill_rules
	rm -rf $(3) && mkdir -p $(3)
	klayout -b -r $(KIT_DRC)/ihp-sg13g2.drc -rd input=$(abspath $(2)) -rd topcell=$(1) -rd report=$(abspath $(3))/main.lyrdb \
	  -rd log=$(abspath $(3))/main.log -rd tables="$(FILL_TABLES)" $(FILL_MAIN_SWITCHES) > $(3)/main.out 2>&1 \
	  || { tail -20 $(3)/main.out; exit 2; }
	klayout -b -r $(FILL_RULES_OUT)/fill_extra.drc -rd input=$(abspath $(2)) -rd topcell=$(1) -rd report=$(abspath $(3))/extra.lyrdb \
	  -rd log=$(abspath $(3))/extra.log -rd run_mode=flat -rd threads=$(THREADS) > $(3)/extra.out 2>&1 \
	  || { tail -20 $(3)/extra.out; exit 2; }
	$(DECK_REPORT) $(3)/main.lyrdb $(3)/main.log "tables '$(FILL_TABLES)' completed" $(FILL_MAIN_RULES) > $(3)/report.txt; \
	  main=$$?; $(DECK_REPORT) $(3)/extra.lyrdb $(3)/extra.log "maximum ruleSet completed" $(FILL_EXTRA_RULES) >> $(3)/report.txt; \
	  extra=$$?; cat $(3)/report.txt; if [ $$main -eq 2 ] || [ $$extra -eq 2 ]; then exit 2; fi; exit $$(( main | extra ))
endef

fill-rules-sector: $(FILL_RULES_OUT)/fill_extra.drc
	$(call fill_rules,tas_sector,$(SECTOR)/final.gds,$(FILL_RULES_OUT)/tas_sector)

fill-rules-top: $(FILL_RULES_OUT)/fill_extra.drc
	$(call fill_rules,tas_top,$(TOP)/eco/final.gds,$(FILL_RULES_OUT)/tas_top)

# The check must fail on fill tiles that overlap into a shape over the largest width, on a
# tile under the least width and on two tiles under the least space, on Metal5, TopMetal1
# and TopMetal2, with every such rule among the markers; and stop on a missing GDS, on a
# log without the deck's last line and on a report that lacks a rule named.
FILL_RULES_BAD := $(FILL_RULES_OUT)/bad
FILL_BAD_RULES := M5Fil.a2 TM1Fil.a1 TM2Fil.a1 M5Fil.a1 M5Fil.b TM1Fil.a TM1Fil.b TM2Fil.a TM2Fil.b

fill-rules-bad: $(FILL_RULES_OUT)/fill_extra.drc
	@rm -rf $(FILL_RULES_BAD) && mkdir -p $(FILL_RULES_BAD)
	@klayout -zz -r tests/cases/fill_bad/bad_fill.py -rd out=$(FILL_RULES_BAD)/bad_fill.gds > $(FILL_RULES_BAD)/bad_fill.log 2>&1 \
	  || { cat $(FILL_RULES_BAD)/bad_fill.log; exit 1; }
	@$(MAKE) --no-print-directory -s fill-rules-one FILL_ONE_TOP=fill_bad FILL_ONE_GDS=$(FILL_RULES_BAD)/bad_fill.gds \
	  FILL_ONE_OUT=$(FILL_RULES_BAD)/bad > $(FILL_RULES_BAD)/bad.txt 2>&1; status=$$?; cat $(FILL_RULES_BAD)/bad.txt; \
	  if [ $$status -eq 0 ]; then echo "the fill rules passed fill that breaks them"; exit 1; fi; \
	  for rule in $(FILL_BAD_RULES); do grep -q "^  $$rule: " $(FILL_RULES_BAD)/bad/report.txt \
	    || { echo "the fill rules did not find $$rule"; exit 1; }; done
	@$(MAKE) --no-print-directory -s fill-rules-one FILL_ONE_TOP=fill_bad FILL_ONE_GDS=$(FILL_RULES_BAD)/missing.gds \
	  FILL_ONE_OUT=$(FILL_RULES_BAD)/missing > $(FILL_RULES_BAD)/missing.txt 2>&1; \
	  if [ $$? -eq 0 ]; then echo "the fill rules passed a missing GDS"; exit 1; fi
	@sed '/completed/d' $(FILL_RULES_BAD)/bad/extra.log > $(FILL_RULES_BAD)/cut.log; \
	  $(DECK_REPORT) $(FILL_RULES_BAD)/bad/extra.lyrdb $(FILL_RULES_BAD)/cut.log "maximum ruleSet completed" M5Fil.a1; \
	  if [ $$? -ne 2 ]; then echo "the deck report did not stop on a log without the deck's last line"; exit 1; fi
	@$(DECK_REPORT) $(FILL_RULES_BAD)/bad/extra.lyrdb $(FILL_RULES_BAD)/bad/extra.log "maximum ruleSet completed" M5Fil.z; \
	  if [ $$? -ne 2 ]; then echo "the deck report did not stop on a report that lacks a rule named"; exit 1; fi
	@echo "the fill rules fail or stop on every bad case, as they must"

fill-rules-one: $(FILL_RULES_OUT)/fill_extra.drc
	$(call fill_rules,$(FILL_ONE_TOP),$(FILL_ONE_GDS),$(FILL_ONE_OUT))

# DECK WINDOWS
# The kit's two decks whole, density aside, on 200 um windows cut from the top's GDS and
# flattened, at the nine points of each sector where its shapes and the top's meet (its
# corners, the middles of its sides and its center). Sign-off checks the top with each
# sector as a black box and the sector in its own run, so these windows are where both
# levels' shapes are held against each other under every rule. A marker counts unless it
# lies within 15 um of a side that the cut made. It is a sample of the area, not the whole.
DECK_WINDOWS := python3 scripts/deck_windows.py
DECK_WINDOWS_OUT := $(BUILD)/deck_windows
DECK_WINDOWS_CORES := 4

.PHONY: deck-windows deck-windows-bad

deck-windows:
	rm -rf $(DECK_WINDOWS_OUT)
	$(DECK_WINDOWS) $(TOP)/eco/final.gds tas_top $(DECK_WINDOWS_OUT) 100 15 $(DECK_WINDOWS_CORES) \
	  blocks:$(TOP)/eco/final.def:$(SECTOR_LEF):tas_sector

# The windows must fail on the fill check's bad case, and stop on a missing GDS and on a
# point that is not one.
deck-windows-bad:
	@rm -rf $(DECK_WINDOWS_OUT)/bad && mkdir -p $(DECK_WINDOWS_OUT)/bad
	@klayout -zz -r tests/cases/fill_bad/bad_fill.py -rd out=$(DECK_WINDOWS_OUT)/bad/bad_fill.gds \
	  > $(DECK_WINDOWS_OUT)/bad/bad_fill.log 2>&1 || { cat $(DECK_WINDOWS_OUT)/bad/bad_fill.log; exit 1; }
	@$(DECK_WINDOWS) $(DECK_WINDOWS_OUT)/bad/bad_fill.gds fill_bad $(DECK_WINDOWS_OUT)/bad/run 100 15 2 30,25; \
	  if [ $$? -ne 1 ]; then echo "the deck windows passed fill that breaks the kit's rules"; exit 1; fi
	@$(DECK_WINDOWS) $(DECK_WINDOWS_OUT)/bad/missing.gds fill_bad $(DECK_WINDOWS_OUT)/bad/missing 100 15 2 30,25; \
	  if [ $$? -ne 2 ]; then echo "the deck windows did not stop on a missing GDS"; exit 1; fi
	@$(DECK_WINDOWS) $(DECK_WINDOWS_OUT)/bad/bad_fill.gds fill_bad $(DECK_WINDOWS_OUT)/bad/point 100 15 2 30; \
	  if [ $$? -ne 2 ]; then echo "the deck windows did not stop on a point that is not one"; exit 1; fi
	@echo "the deck windows fail or stop on every bad case, as they must"

# STRICTER ANTENNA DECK
# The kit's antenna deck counts a driver that only a higher metal joins, so it passes a net
# into a sector whose gate area the top's abstract does not state. A copy edited at run time
# stops counting such drivers. It reports, and stops when an edit does not apply or the
# deck writes no report.
ANTENNA_STRICT := $(BUILD)/antenna_strict

.PHONY: antenna-strict antenna-strict-sector antenna-strict-top antenna-report-bad

antenna-strict: antenna-strict-sector antenna-strict-top

$(ANTENNA_STRICT)/strict.drc: $(KIT_DECKS)/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@.new
	@if cmp -s $< $@.new || ! grep -q '"d" => diode' $@.new || ! grep -q 'area(d) > 0.16 ? 0 : area(' $@.new; then \
	  echo "the stricter antenna deck: an edit did not apply to $<"; exit 2; fi
	mv $@.new $@

# $(call antenna_strict,LEVEL,GDS)
define antenna_strict
	rm -f $(ANTENNA_STRICT)/$(1).lyrdb
	klayout -b -r $(ANTENNA_STRICT)/strict.drc -rd input=$(2) -rd topcell=$(1) -rd report=$(abspath $(ANTENNA_STRICT))/$(1).lyrdb \
	  > $(ANTENNA_STRICT)/$(1).log 2>&1 || { tail -20 $(ANTENNA_STRICT)/$(1).log; exit 2; }
	python3 scripts/antenna_report.py $(ANTENNA_STRICT)/$(1).lyrdb > $(ANTENNA_STRICT)/$(1).txt; \
	  status=$$?; cat $(ANTENNA_STRICT)/$(1).txt; exit $$status
endef

antenna-strict-sector: $(ANTENNA_STRICT)/strict.drc
	$(call antenna_strict,tas_sector,$(SECTOR)/final.gds)

antenna-strict-top: $(ANTENNA_STRICT)/strict.drc
	$(call antenna_strict,tas_top,$(TOP)/eco/final.gds)

# The report must fail on a marker, and stop on a missing or cut report.
ANTENNA_BAD := tests/cases/antenna_bad

antenna-report-bad:
	@python3 scripts/antenna_report.py $(ANTENNA_BAD)/marker.lyrdb; \
	  if [ $$? -ne 1 ]; then echo "the antenna report passed a marker"; exit 1; fi
	@python3 scripts/antenna_report.py $(ANTENNA_BAD)/missing.lyrdb; \
	  if [ $$? -ne 2 ]; then echo "the antenna report did not stop on a missing report"; exit 1; fi
	@python3 scripts/antenna_report.py $(ANTENNA_BAD)/cut_short.lyrdb; \
	  if [ $$? -ne 2 ]; then echo "the antenna report did not stop on a cut report"; exit 1; fi
	@echo "the antenna report fails on a marker and stops on a missing or cut report, as it must"

# WORST PATHS BY CLASS
# Each level's endpoints within PATHS_SLACK of failing at the slow corner, sorted into the
# path classes of scripts/paths/classes.py: at placement (ideal clocks, estimated wires) and
# on the routed layout (propagated tree, the flow's extraction).
PATHS := $(BUILD)/paths
PATHS_SLACK := 1.0
PATHS_DB_tas_sector_place := $(SECTOR)/place.odb
PATHS_DB_tas_sector_final := $(SECTOR)/final.odb
PATHS_DB_tas_top_place := $(TOP)/place.odb
PATHS_DB_tas_top_final := $(TOP)/final.odb
PATHS_SPEF_tas_sector := $(SECTOR)/final.spef
PATHS_SPEF_tas_top := $(TOP)/final.spef

.PHONY: paths-place paths-final

paths-place: $(PATHS)/tas_sector_place.txt $(PATHS)/tas_top_place.txt
	cat $^

paths-final: $(PATHS)/tas_sector_final.txt $(PATHS)/tas_top_final.txt
	cat $^

$(PATHS)/%.txt: export PATHS_LEVEL = $(firstword $(subst _, ,$*))_$(word 2,$(subst _, ,$*))
$(PATHS)/%.txt: export PATHS_STAGE = $(lastword $(subst _, ,$*))
$(PATHS)/%.txt: export PATHS_DB = $(PATHS_DB_$*)
$(PATHS)/%.txt: export PATHS_SPEF = $(PATHS_SPEF_$(PATHS_LEVEL))
$(PATHS)/%.txt: export PATHS_OUT = $(PATHS)/$*.tsv
$(PATHS)/%.txt: export PATHS_SLACK := $(PATHS_SLACK)
$(PATHS)/%.txt: export SECTOR_LIB := $(SECTOR)/views/tas_sector_slow.lib
$(PATHS)/%.txt: FORCE
	$(call layout,scripts/paths/endpoints.tcl,$(PATHS)/logs/$*.log)
	grep "^endpoints:" $(PATHS)/logs/$*.log
	python3 scripts/paths/classes.py $(PATHS_LEVEL) $(PATHS)/$*.tsv > $@

# NAMED FLAT PATHS
# The worst path into each pin of FLAT_PINS in the flat layout, in FLAT_MODE at FLAT_CORNER,
# min or max by FLAT_DELAY, on the inputs of the last flat sessions.
FLAT_PINS :=
FLAT_MODE := func
FLAT_CORNER := fast
FLAT_DELAY := min

.PHONY: flat-paths

flat-paths: export FLAT_PINS := $(FLAT_PINS)
flat-paths: export FLAT_MODE := $(FLAT_MODE)
flat-paths: export FLAT_CORNER := $(FLAT_CORNER)
flat-paths: export FLAT_DELAY := $(FLAT_DELAY)
flat-paths: export FLAT_INPUTS := $(FLAT)/inputs.tcl
flat-paths: export FLAT_LIBS = $(LIBS_$(FLAT_CORNER))
flat-paths:
	@test -n "$(FLAT_PINS)" || { echo "flat-paths: name the pins in FLAT_PINS"; exit 2; }
	$(call layout,scripts/flat/path_report.tcl,$(FLAT)/paths/$(FLAT_MODE)_$(FLAT_CORNER)_$(FLAT_DELAY).log)
	sed -n '/^Startpoint/,/slack/p' $(FLAT)/paths/$(FLAT_MODE)_$(FLAT_CORNER)_$(FLAT_DELAY).log
