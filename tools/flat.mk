# FLAT TIMING
# Both levels linked flat in the router's timer, one session for each mode and corner,
# run one after another. Each sector is read from its routed netlist, with its own
# parasitics under its instance path.
# Each grade is timed into folders of its own: the layout's 150 MHz grade (CORE_PERIOD
# 6.66) into flat and fill_timing, the 133 MHz grade (7.52) into flat_133 and
# fill_timing_133, and any other period into folders named after it.
FLAT_GRADE := $(if $(filter 6.66,$(CORE_PERIOD)),,$(if $(filter 7.52,$(CORE_PERIOD)),_133,_$(CORE_PERIOD)ns))
FLAT := $(BUILD)/flat$(FLAT_GRADE)
FLAT_THREADS := 4

# $(call flat_session,MODE,CORNER[,FOLDER])
define flat_session
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(or $(3),$(FLAT))/$(1)_$(2) FLAT_INPUTS=$(or $(3),$(FLAT))/inputs.tcl \
	  FLAT_LIBS='$(LIBS_$(2))' laypnr -exit -no_splash -threads $(FLAT_THREADS) -log $(or $(3),$(FLAT))/logs/$(1)_$(2).log \
	  scripts/flat/timing.tcl > /dev/null 2>&1 || { tail -20 $(or $(3),$(FLAT))/logs/$(1)_$(2).log; exit 1; }
endef

.PHONY: flat-sessions flat-timing clock-report flat-bad

flat-sessions:
	rm -rf $(FLAT)/func_* $(FLAT)/shift_* $(FLAT)/logs
	mkdir -p $(FLAT)/logs
	python3 scripts/flat/inputs.py $(BUILD) $(FLAT)
	$(call flat_session,func,slow)
	$(call flat_session,func,fast)
	$(call flat_session,shift,slow)
	$(call flat_session,shift,fast)

flat-timing: flat-sessions
	@python3 scripts/flat/timing_report.py $(FLAT) > $(FLAT)/timing_report.txt; \
	  status=$$?; cat $(FLAT)/timing_report.txt; exit $$status

CLOCK_REPORT := python3 scripts/clock_report.py

clock-report: flat-sessions
	@$(CLOCK_REPORT) $(FLAT)/func_slow/clock_arrivals.tsv $(FLAT)/func_fast/clock_arrivals.tsv $(FLAT)/func_slow/cells.tsv \
	  > $(FLAT)/clock_report.txt; status=$$?; sed '/^Arrival at every clock pin/,/^$$/d' $(FLAT)/clock_report.txt; \
	  exit $$status

# The clock report must pass the skew of an even tree, fail once one sector's arrivals of
# that tree are 1 ns late, and stop on a missing file, a line that it cannot read or a pin
# that one corner lacks. The even tree keeps the real pins, each at 2 ns.
FLAT_BAD := $(FLAT)/bad
FLAT_OTHER_INPUTS := $(FLAT)/func_fast/clock_arrivals.tsv $(FLAT)/func_slow/cells.tsv

flat-bad: flat-sessions
	@rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	@awk -F '\t' -v OFS='\t' 'NR > 1 { $$5 = 2.0; $$6 = 2.0 } { print }' $(FLAT)/func_slow/clock_arrivals.tsv \
	  > $(FLAT_BAD)/even.tsv
	@awk -F '\t' -v OFS='\t' '$$2 == "u_sector2" { $$5 += 1.0; $$6 += 1.0 } { print }' $(FLAT_BAD)/even.tsv \
	  > $(FLAT_BAD)/late_sector.tsv
	@$(CLOCK_REPORT) $(FLAT_BAD)/even.tsv $(FLAT_OTHER_INPUTS) > $(FLAT_BAD)/even.txt; \
	  grep -E "^(pass|FAIL)  flat skew" $(FLAT_BAD)/even.txt; \
	  if ! grep -q "^pass  flat skew" $(FLAT_BAD)/even.txt; then \
	    echo "the clock report failed the skew of an even tree"; exit 1; fi
	@$(CLOCK_REPORT) $(FLAT_BAD)/late_sector.tsv $(FLAT_OTHER_INPUTS) > $(FLAT_BAD)/late_sector.txt; \
	  status=$$?; grep -E "^(pass|FAIL)  flat skew" $(FLAT_BAD)/late_sector.txt; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL  flat skew" $(FLAT_BAD)/late_sector.txt; then \
	    echo "the clock report did not fail on a late sector"; exit 1; fi
	@awk -F '\t' -v OFS='\t' '$$2 == "u_sector2" { $$5 += 0.75; $$6 += 0.75 } { print }' $(FLAT_BAD)/even.tsv \
	  > $(FLAT_BAD)/aim_sector.tsv
	@$(CLOCK_REPORT) $(FLAT_BAD)/aim_sector.tsv $(FLAT_OTHER_INPUTS) > $(FLAT_BAD)/aim_sector.txt; \
	  status=$$?; grep -E "^(pass|FAIL)  flat skew" $(FLAT_BAD)/aim_sector.txt; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL  flat skew aim" $(FLAT_BAD)/aim_sector.txt \
	    || ! grep -q "^pass  flat skew [0-9]" $(FLAT_BAD)/aim_sector.txt; then \
	    echo "the clock report did not fail a skew between the aim and the limit"; exit 1; fi
	@$(CLOCK_REPORT) $(FLAT_BAD)/missing.tsv $(FLAT_OTHER_INPUTS); \
	  if [ $$? -ne 2 ]; then echo "the clock report did not stop on a missing file"; exit 1; fi
	@sed '2s/\t[^\t]*$$/\tlate/' $(FLAT)/func_slow/clock_arrivals.tsv > $(FLAT_BAD)/unparsed.tsv
	@$(CLOCK_REPORT) $(FLAT_BAD)/unparsed.tsv $(FLAT_OTHER_INPUTS); \
	  if [ $$? -ne 2 ]; then echo "the clock report did not stop on a line it cannot read"; exit 1; fi
	@sed '$$d' $(FLAT)/func_fast/clock_arrivals.tsv > $(FLAT_BAD)/fast_short.tsv
	@$(CLOCK_REPORT) $(FLAT)/func_slow/clock_arrivals.tsv $(FLAT_BAD)/fast_short.tsv $(FLAT)/func_slow/cells.tsv; \
	  if [ $$? -ne 2 ]; then echo "the clock report did not stop on a pin missing at one corner"; exit 1; fi
	@echo "the clock report passes the even tree and fails every bad case, as it must"

# FILL TIMING
# Each level's routed database is written as DEF as it stands and again with the metal fill
# of its GDS on the ground net, extracted by openroad as sign-off extracts, and timed alone
# and flat with each extraction.
FILL_TIMING := $(BUILD)/fill_timing$(FLAT_GRADE)
FILL_DATABASE_tas_sector := $(SECTOR)/final.odb
FILL_DATABASE_tas_top := $(TOP)/eco/final.odb
FILL_LEFS_tas_sector := $(LEFS)
FILL_LEFS_tas_top := $(LEFS) $(SECTOR_LEF)

# $(call fill_extraction,LEVEL,VARIANT,SHAPES)
define fill_extraction
	FILL_DB=$(FILL_DATABASE_$(1)) FILL_LEFS='$(FILL_LEFS_$(1))' FILL_SHAPES=$(3) FILL_SPEF=$(FILL_TIMING)/$(1)_$(2).spef \
	  laypnr -exit -no_splash -threads $(FLAT_THREADS) -log $(FILL_TIMING)/logs/extract_$(1)_$(2).log \
	  flow/common/fill_extract.tcl > /dev/null 2>&1 || { tail -20 $(FILL_TIMING)/logs/extract_$(1)_$(2).log; exit 1; }
	grep "^fill extraction:" $(FILL_TIMING)/logs/extract_$(1)_$(2).log
endef

# $(call level_session,LEVEL,MODE,CORNER,VARIANT,LIBS)
define level_session
	FLAT_LEVEL=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(FILL_TIMING)/$(4)/$(1)_$(2)_$(3) \
	  FLAT_INPUTS=$(FILL_TIMING)/$(4)/inputs.tcl FLAT_LIBS='$(5)' laypnr -exit -no_splash -threads $(FLAT_THREADS) \
	  -log $(FILL_TIMING)/$(4)/logs/$(1)_$(2)_$(3).log scripts/flat/level_timing.tcl > /dev/null 2>&1 \
	  || { tail -20 $(FILL_TIMING)/$(4)/logs/$(1)_$(2)_$(3).log; exit 1; }
endef

# The top alone sees each sector through its timing view, which holds no fill.
# $(call fill_sessions,VARIANT)
define fill_sessions
	mkdir -p $(FILL_TIMING)/$(1)/logs
	$(foreach mode,func shift,$(foreach corner,slow fast,
	$(call level_session,tas_sector,$(mode),$(corner),$(1),$(LIBS_$(corner)))
	$(call level_session,tas_top,$(mode),$(corner),$(1),$(LIBS_$(corner)) $(SECTOR)/views/tas_sector_$(corner).lib)
	$(call flat_session,$(mode),$(corner),$(FILL_TIMING)/$(1))))
endef

.PHONY: fill-sessions fill-timing

fill-sessions: fill-shapes
	rm -rf $(FILL_TIMING)/nofill $(FILL_TIMING)/fill $(FILL_TIMING)/*.spef $(FILL_TIMING)/*_extract.*
	$(call fill_extraction,tas_sector,nofill,none)
	$(call fill_extraction,tas_sector,fill,$(FILL_TIMING)/tas_sector_shapes.tsv)
	$(call fill_extraction,tas_top,nofill,none)
	$(call fill_extraction,tas_top,fill,$(FILL_TIMING)/tas_top_shapes.tsv)
	python3 scripts/flat/fill_inputs.py $(BUILD) $(FILL_TIMING)
	$(call fill_sessions,nofill)
	$(call fill_sessions,fill)

fill-timing: fill-sessions
	@python3 scripts/flat/fill_report.py $(FILL_TIMING) > $(FILL_TIMING)/report.txt; \
	  status=$$?; cat $(FILL_TIMING)/report.txt; exit $$status
