# RESET NOISE
# Coupling noise on every net into a set or reset pin of the routed sector and top, from
# a coupled extraction and the neighbours' slews at the fast corner, held to half the bar
# that the kit's cells give in ngspice (reset-noise-bar). Each input can be pointed at
# another layout, and NOISE_OUT at another folder.
NOISE_OUT := $(BUILD)/reset_noise
NOISE_SECTOR_DEF := $(SECTOR)/final.def
NOISE_SECTOR_NETLIST := $(SECTOR)/final.v
NOISE_TOP_DEF := $(TOP)/eco/final.def
NOISE_TOP_NETLIST := $(TOP)/eco/final.v
NOISE_PARTITION_LEF := $(SECTOR)/views/tas_sector.lef
NOISE_PARTITION_LIB := $(SECTOR)/views/tas_sector_fast.lib
NOISE_LEFS := $(LEFS)
NOISE_LIBS := $(LIBS_fast)
NOISE_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
NOISE_BARS := scripts/si/bars.tsv
NOISE_HOLDING := scripts/si/holding.tsv
NOISE_LIMIT := 0.5
# The reset ports and the roots of the top's reset trees, whose names the flow gives.
NOISE_REQUIRED_SECTOR := core_rst_n
NOISE_REQUIRED_TOP := core_rst_n ahb_resetn core_reset_tree_root_net ahb_reset_tree_root_net
# The reset nets of both levels carry these rules of wider spacing from global routing on,
# and each net under one must keep that rule's spacing. Further top nets can be named with
# the spacing that they must keep (NOISE_SPACED_NETS=net17070 NOISE_SPACING=Metal4:0.63).
NOISE_SPACED_RULES := reset_space reset_space_long
NOISE_SPACED_NETS :=
NOISE_SPACING :=
noise_rules = $(if $(NOISE_SPACED_RULES),--spaced-rules $(NOISE_SPACED_RULES))
noise_spaced = $(noise_rules) $(if $(NOISE_SPACED_NETS),--spaced-nets $(NOISE_SPACED_NETS) --spacing $(NOISE_SPACING))
# OpenRCX grounds a coupling capacitor below this, in fF, where sign-off keeps 0.1. This
# version wrote the same sector SPEF for every threshold tried, from 1 to 0.0001 fF.
NOISE_COUPLING_THRESHOLD := 0.01

# The cut resistances, the mode ports and the ports' driving cell are read from the
# level's settings and constraints, so that the check extracts and times as the flow does.
noise_setting = $(shell sed -n 's/^set $(2) {\([^}]*\)}.*/\1/p' flow/$(1)/settings.tcl)
noise_port_driver = $(shell sed -n 's/^set_driving_cell -lib_cell \([^ ]*\) .*/\1/p' constraints/$(1)_func.sdc)

# $(call reset_noise,LEVEL,SETTINGS,DEF,NETLIST,LEFS,LIBS,REQUIRED,OUT,EXTRA OPTIONS,BARS)
reset_noise = python3 scripts/si/reset_noise.py --level $(1) --def $(3) --netlist $(4) --lefs $(5) --libs $(6) \
  --sdc constraints/$(1)_func.sdc --mode-ports "$(call noise_setting,$(2),mode_ports)" \
  --cuts "$(call noise_setting,$(2),cut_resistances)" --rules $(NOISE_RULES) \
  --coupling-threshold $(NOISE_COUPLING_THRESHOLD) --threads $(THREADS) \
  --port-driver $(call noise_port_driver,$(1)) --bars $(or $(10),$(NOISE_BARS)) --limit $(NOISE_LIMIT) \
  --holding $(NOISE_HOLDING) --require $(7) --out $(8) $(9)

NOISE_SECTOR_CHECK = $(call reset_noise,tas_sector,sector,$(NOISE_SECTOR_DEF),$(NOISE_SECTOR_NETLIST),$(NOISE_LEFS),$(NOISE_LIBS),$(NOISE_REQUIRED_SECTOR),$(NOISE_OUT),$(noise_rules))
NOISE_TOP_CHECK = $(call reset_noise,tas_top,top,$(NOISE_TOP_DEF),$(NOISE_TOP_NETLIST),$(NOISE_LEFS) $(NOISE_PARTITION_LEF),$(NOISE_LIBS) $(NOISE_PARTITION_LIB),$(NOISE_REQUIRED_TOP),$(NOISE_OUT),--block tas_sector=$(NOISE_SECTOR_NETLIST) $(noise_spaced))

noise_summary = grep -h "^reset noise of\|^over \|^worst:\|^required\|^spacing under\|^reset nets under\|^ERROR\|^RESET NOISE"

.PHONY: reset-noise reset-noise-bad reset-noise-bar

# Both levels run whatever the first gives, and the worse status is the target's.
reset-noise:
	@mkdir -p $(NOISE_OUT) && rm -f $(NOISE_OUT)/status
	@$(NOISE_SECTOR_CHECK) > $(NOISE_OUT)/tas_sector.out 2>&1; sector=$$?; $(noise_summary) $(NOISE_OUT)/tas_sector.out; \
	$(NOISE_TOP_CHECK) > $(NOISE_OUT)/tas_top.out 2>&1; top=$$?; $(noise_summary) $(NOISE_OUT)/tas_top.out; \
	echo "reset noise: sector exit $$sector, top exit $$top, reports in $(NOISE_OUT)"; \
	if [ $$sector -gt $$top ]; then status=$$sector; else status=$$top; fi; echo $$status > $(NOISE_OUT)/status; \
	exit $$status

# BAD INPUTS
# Edited copies of the sector's last run: the check must fail (1) on a lowered bar, on an
# inflated coupling and on a switching wire laid one free track from the worst net, where
# the extraction has no coupling, under a bar that puts that net's peak just within the
# limit (which the unedited layout passes), and stop (2) on a missing required net, a
# truncated or garbled SPEF, a missing layout and a layout with no net under a spacing rule. The top's last run must fail on a
# neighbour's wire brought to the adjacent track beside the longest wire under a spacing
# rule. The copies reuse the runs' slews, so no tool session starts.
NOISE_BAD := $(NOISE_OUT)/bad
NOISE_SECTOR_SPEF := $(NOISE_OUT)/tas_sector.spef
NOISE_SECTOR_SLEWS := $(NOISE_OUT)/tas_sector_slews.tsv
NOISE_TOP_SPEF := $(NOISE_OUT)/tas_top.spef
NOISE_TOP_SLEWS := $(NOISE_OUT)/tas_top_slews.tsv
# $(call noise_status,NAME,EXPECTED STATUS), after the check's command
noise_status = > $(NOISE_BAD)/$(1).txt 2>&1; status=$$?; grep -h "^ERROR\|^RESET NOISE" $(NOISE_BAD)/$(1).txt; \
  if [ $$status -ne $(2) ]; then echo "reset noise, $(1): exit $$status where $(2) was expected"; exit 1; fi; \
  echo "reset noise, $(1): exit $$status as expected"
# $(call noise_case,NAME,EXPECTED STATUS,DEF,REQUIRED,SPEF,BARS)
noise_case = $(call reset_noise,tas_sector,sector,$(3),$(NOISE_SECTOR_NETLIST),$(NOISE_LEFS),$(NOISE_LIBS),$(4),$(NOISE_BAD)/$(1),--spef $(5) --slews $(NOISE_SECTOR_SLEWS),$(6)) \
  $(call noise_status,$(1),$(2))
# $(call noise_top_case,NAME,EXPECTED STATUS,DEF)
noise_top_case = $(call reset_noise,tas_top,top,$(3),$(NOISE_TOP_NETLIST),$(NOISE_LEFS) $(NOISE_PARTITION_LEF),$(NOISE_LIBS) $(NOISE_PARTITION_LIB),$(NOISE_REQUIRED_TOP),$(NOISE_BAD)/$(1),--block tas_sector=$(NOISE_SECTOR_NETLIST) --spef $(NOISE_TOP_SPEF) --slews $(NOISE_TOP_SLEWS) $(noise_spaced)) \
  $(call noise_status,$(1),$(2))

reset-noise-bad:
	@test -s $(NOISE_SECTOR_SPEF) && test -s $(NOISE_SECTOR_SLEWS) || { echo "run make reset-noise first"; exit 2; }
	@rm -rf $(NOISE_BAD) && mkdir -p $(NOISE_BAD)
	@awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 { $$3 = $$3 / 10 } { print }' $(NOISE_BARS) > $(NOISE_BAD)/low_bars.tsv
	@$(call noise_case,lowered_bar,1,$(NOISE_SECTOR_DEF),$(NOISE_REQUIRED_SECTOR),$(NOISE_SECTOR_SPEF),$(NOISE_BAD)/low_bars.tsv)
	@awk '/^\*CAP/ { cap = 1 } /^\*RES/ { cap = 0 } cap && NF == 4 { $$4 = $$4 * 20 } { print }' $(NOISE_SECTOR_SPEF) \
	  > $(NOISE_BAD)/inflated.spef
	@$(call noise_case,inflated_coupling,1,$(NOISE_SECTOR_DEF),$(NOISE_REQUIRED_SECTOR),$(NOISE_BAD)/inflated.spef,$(NOISE_BARS))
	@$(call noise_case,missing_net,2,$(NOISE_SECTOR_DEF),$(NOISE_REQUIRED_SECTOR) no_such_reset_net,$(NOISE_SECTOR_SPEF),$(NOISE_BARS))
	@head -c $$(( $$(stat -c %s $(NOISE_SECTOR_SPEF)) / 2 )) $(NOISE_SECTOR_SPEF) > $(NOISE_BAD)/truncated.spef
	@$(call noise_case,truncated_spef,2,$(NOISE_SECTOR_DEF),$(NOISE_REQUIRED_SECTOR),$(NOISE_BAD)/truncated.spef,$(NOISE_BARS))
	@awk '/^\*RES/ && !done { print "*RES"; print "1 a resistor the reader cannot parse"; done = 1; next } { print }' \
	  $(NOISE_SECTOR_SPEF) > $(NOISE_BAD)/garbled.spef
	@$(call noise_case,garbled_spef,2,$(NOISE_SECTOR_DEF),$(NOISE_REQUIRED_SECTOR),$(NOISE_BAD)/garbled.spef,$(NOISE_BARS))
	@$(call noise_case,missing_layout,2,$(NOISE_BAD)/missing.def,$(NOISE_REQUIRED_SECTOR),$(NOISE_SECTOR_SPEF),$(NOISE_BARS))
	@sed 's/ + NONDEFAULTRULE reset_space[a-z_]*//' $(NOISE_SECTOR_DEF) > $(NOISE_BAD)/unruled.def
	@$(call reset_noise,tas_sector,sector,$(NOISE_BAD)/unruled.def,$(NOISE_SECTOR_NETLIST),$(NOISE_LEFS),$(NOISE_LIBS),$(NOISE_REQUIRED_SECTOR),$(NOISE_BAD)/unruled,--spef $(NOISE_SECTOR_SPEF) --slews $(NOISE_SECTOR_SLEWS) $(noise_rules)) \
	  $(call noise_status,unruled,2)
	@python3 scripts/si/bad_layout.py beside --def $(NOISE_SECTOR_DEF) --lefs $(NOISE_LEFS) \
	  --table $(NOISE_OUT)/tas_sector.tsv --slews $(NOISE_SECTOR_SLEWS) --bars $(NOISE_BARS) \
	  --limit $(NOISE_LIMIT) --bars-out $(NOISE_BAD)/near_bars.tsv --out $(NOISE_BAD)/one_track_off.def
	@$(call noise_case,near_bar,0,$(NOISE_SECTOR_DEF),$(NOISE_REQUIRED_SECTOR),$(NOISE_SECTOR_SPEF),$(NOISE_BAD)/near_bars.tsv)
	@$(call noise_case,one_track_off,1,$(NOISE_BAD)/one_track_off.def,$(NOISE_REQUIRED_SECTOR),$(NOISE_SECTOR_SPEF),$(NOISE_BAD)/near_bars.tsv)
	@test -s $(NOISE_TOP_SPEF) && test -s $(NOISE_TOP_SLEWS) || { echo "run make reset-noise first"; exit 2; }
	@python3 scripts/si/bad_layout.py crowd --def $(NOISE_TOP_DEF) --lefs $(NOISE_LEFS) $(NOISE_PARTITION_LEF) \
	  --rules $(NOISE_SPACED_RULES) --out $(NOISE_BAD)/crowded.def > $(NOISE_BAD)/crowd.txt || { cat $(NOISE_BAD)/crowd.txt; exit 1; }
	@cat $(NOISE_BAD)/crowd.txt
	@$(call noise_top_case,spaced_net_crowded,1,$(NOISE_BAD)/crowded.def)
	@net=$$(sed -n 's/.* the spaced net \([^ ]*\) .*/\1/p' $(NOISE_BAD)/crowd.txt); \
	  grep -q "from the spaced net $$net " $(NOISE_BAD)/spaced_net_crowded.txt \
	    || { echo "reset noise, spaced_net_crowded: failed, but not on the spacing"; exit 1; }
	@rm -f $(NOISE_BAD)/*.spef $(NOISE_BAD)/*.def
	@echo "the reset noise check fails or stops on every bad input, as it must"

# BAR
# ngspice on the kit's cell netlists at the three corners of the Liberty files: the
# shallowest RESET_B glitch that flips a stored one, the shallowest input glitch that a
# reset repeater passes on undiminished, and the tie cells' holding resistance. Each
# corner runs in its own folder beside a copy of the kit's .spiceinit.
NOISE_SPICE := $(NOISE_OUT)/bar
NOISE_CORNER_slow := mos_ss 1.08 125
NOISE_CORNER_typ := mos_tt 1.20 25
NOISE_CORNER_fast := mos_ff 1.32 -40
NOISE_DECKS := reset_glitch repeater_glitch tie_hold

reset-noise-bar: $(foreach corner,slow typ fast,$(NOISE_SPICE)/$(corner)/results.txt)
	python3 scripts/si/bar_table.py $^ > $(NOISE_SPICE)/table.txt
	cat $(NOISE_SPICE)/table.txt

$(NOISE_SPICE)/%/results.txt: $(foreach deck,$(NOISE_DECKS),scripts/si/$(deck).cir)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $(@D)/
	printf '.lib cornerMOSlv.lib %s\n.param supply=%s\n.temp %s\n' $(NOISE_CORNER_$*) > $(@D)/corner.inc
	cd $(@D) && for deck in $(NOISE_DECKS); do \
	  PDK=ihp-sg13g2 OMP_NUM_THREADS=1 ngspice -b $(abspath scripts/si)/$$deck.cir > $$deck.log 2>&1 \
	    || { tail -n 5 $$deck.log; exit 1; }; done
	grep -h "^flip\|^pass\|^hold" $(addprefix $(@D)/,$(addsuffix .log,$(NOISE_DECKS))) > $@.new
	mv $@.new $@

# CROSS-CHECK
# One net simulated from its extraction at the fast corner, with its own driver cell and
# each switching neighbour as an ideal ramp, beside the check's estimate for it. The
# couplings beyond the minimum spacing are added as capacitors spread over the net's nodes
# in proportion to their ground capacitance, which loses them the same amount.
NOISE_NET := net17070
NOISE_NET_LEVEL := tas_top
NOISE_NET_DIR = $(NOISE_OUT)/net/$(NOISE_NET)

.PHONY: reset-noise-net

reset-noise-net: $(NOISE_SPICE)/fast/results.txt
	rm -rf $(NOISE_NET_DIR) && mkdir -p $(NOISE_NET_DIR)
	cp $(NOISE_SPICE)/fast/.spiceinit $(NOISE_SPICE)/fast/corner.inc $(NOISE_NET_DIR)/
	python3 scripts/si/net_deck.py --spef $(NOISE_OUT)/$(NOISE_NET_LEVEL).spef \
	  --slews $(NOISE_OUT)/$(NOISE_NET_LEVEL)_slews.tsv --libs $(NOISE_LIBS) $(NOISE_PARTITION_LIB) --net $(NOISE_NET) \
	  --victims $(NOISE_OUT)/$(NOISE_NET_LEVEL).tsv --beyond $(NOISE_OUT)/$(NOISE_NET_LEVEL)_beyond.tsv \
	  --deck $(NOISE_NET_DIR)/net.cir
	cd $(NOISE_NET_DIR) && PDK=ihp-sg13g2 OMP_NUM_THREADS=1 ngspice -b net.cir > net.log 2>&1 || { tail -n 5 net.log; exit 1; }
	grep "^pin" $(NOISE_NET_DIR)/net.log
	@awk -F'\t' 'NR == 1 { for (i = 1; i <= NF; i++) column[$$i] = i } $$1 == "$(NOISE_NET)" { \
	  print "estimate: " $$column["worst_pin"] " peak " $$column["peak_vdd"] " width_ps " $$column["width_ps"] \
	    " (extraction alone " $$column["extracted_peak_vdd"] ")" }' $(NOISE_OUT)/$(NOISE_NET_LEVEL).tsv
