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
# The power check alone over a stretch in which every link is enabled and nothing moves on
# the hit, track or photon ports, in two states at both grades: the workload's quiet
# stretch with the links live, and the links run's stretch with every link silent past its
# timeout. Each pair runs the sector first. The top takes the sector's idle figure from its
# own configuration, so a pair stops when the two differ. IDLE_PAIRS pairs run side by
# side, with IDLE_THREADS cores each.
IDLE_RUNS := live_150 live_133 silent_150 silent_133
IDLE_PAIRS := 2
IDLE_THREADS := 4
IDLE_CHECK := import json, sys, tomllib; run = json.load(open(sys.argv[1]))["figures"]["power_mw"]; \
  given = tomllib.load(open(sys.argv[2], "rb"))["power"]["macro_mw"]["tas_sector"]; \
  sys.exit(None if abs(run - given) <= 1e-3 * run else f"the sector idles at {run:.4f} mW, and {sys.argv[2]} gives {given}")
IDLE_TABLE := import json, sys; periods = {"150": "6.66", "133": "7.52"}; \
  power = lambda report: json.load(open(report))["figures"]["power_mw"]; \
  print("%-8s%10s%11s%9s" % ("state", "period ns", "sector mW", "chip mW")); \
  [print("%-8s%10s%11.4f%9.3f" % (state, periods[grade], power(sector), power(top))) \
   for state, grade, sector, top in zip(*[iter(sys.argv[1:])] * 4)]

idle_out = $(1)/signoff/idle/$(2)
IDLE_PAIR_TARGETS := $(addprefix power-idle-,$(IDLE_RUNS))

.PHONY: power-idle $(IDLE_PAIR_TARGETS)

power-idle:
	@$(MAKE) --no-print-directory --output-sync=target -j $(IDLE_PAIRS) $(IDLE_PAIR_TARGETS)
	@python3 -c '$(IDLE_TABLE)' $(foreach run,$(IDLE_RUNS),$(subst _, ,$(run)) \
	  $(call idle_out,$(SECTOR),$(run))/report.json $(call idle_out,$(TOP),$(run))/report.json)

$(IDLE_PAIR_TARGETS): power-idle-%:
	@mkdir -p $(SECTOR)/signoff/idle $(TOP)/signoff/idle
	signoff run -j $(IDLE_THREADS) signoff/idle/tas_sector_$*.toml --only power --out $(call idle_out,$(SECTOR),$*) \
	  > $(call idle_out,$(SECTOR),$*).log 2>&1; status=$$?; tail -n 2 $(call idle_out,$(SECTOR),$*).log; exit $$status
	python3 -c '$(IDLE_CHECK)' $(call idle_out,$(SECTOR),$*)/report.json signoff/idle/tas_top_$*.toml
	signoff run -j $(IDLE_THREADS) signoff/idle/tas_top_$*.toml --only power --out $(call idle_out,$(TOP),$*) \
	  > $(call idle_out,$(TOP),$*).log 2>&1; status=$$?; tail -n 2 $(call idle_out,$(TOP),$*).log; exit $$status
