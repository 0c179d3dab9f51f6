# POWER STUDY
# Power of each level on the workload, by register group and by level of the clock tree,
# from the sign-off runs of the 150 MHz grade (power/instances.tsv and the activity they
# were computed with). POWER_STUDY_RUN points at other runs, POWER_STUDY_OUT at another
# folder.
POWER_STUDY_RUN_tas_sector := $(SECTOR)/signoff/full
POWER_STUDY_RUN_tas_top := $(TOP)/signoff/full
POWER_STUDY_CLOCKS_tas_sector := core_clk
POWER_STUDY_CLOCKS_tas_top := core_clk,ahb_clk
POWER_STUDY_OUT := $(BUILD)/power_study
POWER_STUDY_ROWS := 40

power_study = python3 scripts/power_study.py $(1)/layout/final.v $(1)/power/instances.tsv $(1)/activity/activity.tcl \
  $(1)/parasitics/typ_1p20V_25C.spef $(CELL_LIB_TYP) $(wildcard $(1)/power/macro*.lib) --clock $(2) --top $(POWER_STUDY_ROWS)

.PHONY: power-study power-study-bad

power-study:
	@mkdir -p $(POWER_STUDY_OUT)
	$(call power_study,$(POWER_STUDY_RUN_tas_sector),$(POWER_STUDY_CLOCKS_tas_sector)) > $(POWER_STUDY_OUT)/tas_sector.txt
	$(call power_study,$(POWER_STUDY_RUN_tas_top),$(POWER_STUDY_CLOCKS_tas_top)) > $(POWER_STUDY_OUT)/tas_top.txt
	@grep -h "^flops behind\|^tree " $(POWER_STUDY_OUT)/tas_sector.txt $(POWER_STUDY_OUT)/tas_top.txt

# The study must stop on a power table that lacks an instance of the netlist, and on an
# activity line that it can't read.
POWER_STUDY_BAD := $(BUILD)/power_study_bad

power-study-bad:
	@rm -rf $(POWER_STUDY_BAD) && mkdir -p $(POWER_STUDY_BAD)
	@head -n 1000 $(POWER_STUDY_RUN_tas_sector)/power/instances.tsv > $(POWER_STUDY_BAD)/instances.tsv
	@python3 scripts/power_study.py $(POWER_STUDY_RUN_tas_sector)/layout/final.v $(POWER_STUDY_BAD)/instances.tsv \
	  $(POWER_STUDY_RUN_tas_sector)/activity/activity.tcl $(POWER_STUDY_RUN_tas_sector)/parasitics/typ_1p20V_25C.spef \
	  $(CELL_LIB_TYP) > $(POWER_STUDY_BAD)/short.txt 2>&1; \
	  if [ $$? -eq 0 ]; then echo "the study passed a power table that lacks instances"; exit 1; fi
	@{ echo 'set "::so::activity(core_clk)" {3e+08}'; cat $(POWER_STUDY_RUN_tas_sector)/activity/activity.tcl; } \
	  > $(POWER_STUDY_BAD)/activity.tcl
	@python3 scripts/power_study.py $(POWER_STUDY_RUN_tas_sector)/layout/final.v \
	  $(POWER_STUDY_RUN_tas_sector)/power/instances.tsv $(POWER_STUDY_BAD)/activity.tcl \
	  $(POWER_STUDY_RUN_tas_sector)/parasitics/typ_1p20V_25C.spef $(CELL_LIB_TYP) > $(POWER_STUDY_BAD)/activity.txt 2>&1; \
	  if [ $$? -eq 0 ]; then echo "the study passed an activity line that it can't read"; exit 1; fi
	@echo "the power study stops on a short power table and on an unread activity line, as it must"

# IDLE POWER
# The power check alone over the workload's quiet stretch (links enabled and live, no hits,
# tracks or photons), the sector first. The top takes the sector's idle figure from its
# configuration, so the target stops when the two differ.
IDLE_THREADS := 3
IDLE_CHECK := import json, sys, tomllib; run = json.load(open(sys.argv[1]))["figures"]["power_mw"]; \
  given = tomllib.load(open(sys.argv[2], "rb"))["power"]["macro_mw"]["tas_sector"]; \
  sys.exit(None if abs(run - given) <= 1e-3 * run else f"the sector idles at {run:.4f} mW, and {sys.argv[2]} gives {given}")

.PHONY: power-idle

power-idle:
	signoff run -j $(IDLE_THREADS) signoff/idle/tas_sector_150_idle.toml --only power --out $(SECTOR)/signoff/idle \
	  > $(BUILD)/power_idle_sector.log 2>&1; status=$$?; tail -n 2 $(BUILD)/power_idle_sector.log; exit $$status
	python3 -c '$(IDLE_CHECK)' $(SECTOR)/signoff/idle/report.json signoff/idle/tas_top_150_idle.toml
	signoff run -j $(IDLE_THREADS) signoff/idle/tas_top_150_idle.toml --only power --out $(TOP)/signoff/idle \
	  > $(BUILD)/power_idle_top.log 2>&1; status=$$?; tail -n 2 $(BUILD)/power_idle_top.log; exit $$status
