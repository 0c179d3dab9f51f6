# AREA AND ROUTING STUDY
# STUDY_BUILD can name another build, such as an old release's, which is only read. The
# dumps and tables go to $(BUILD)/study/$(STUDY_NAME).
STUDY_BUILD ?= $(BUILD)
STUDY_NAME ?= current
STUDY_ROOT = $(BUILD)/study/$(STUDY_NAME)
STUDY_DB_tas_sector = $(STUDY_BUILD)/tas_sector/final.odb
STUDY_DB_tas_top = $(STUDY_BUILD)/tas_top/eco/final.odb
STUDY_SPEF_tas_sector = $(STUDY_BUILD)/tas_sector/final.spef
STUDY_SPEF_tas_top = $(STUDY_BUILD)/tas_top/views/tas_top.spef

# Each dump is named LEVEL/STAGE.txt, and its session takes level and stage from the name.
$(STUDY_ROOT)/%: export STUDY_LEVEL = $(notdir $(patsubst %/,%,$(dir $@)))
$(STUDY_ROOT)/%: export STUDY_STAGE = $(basename $(notdir $@))
$(STUDY_ROOT)/%: export STUDY_OUT = $(STUDY_ROOT)/$(STUDY_LEVEL)
$(STUDY_ROOT)/%: export STUDY_ROUTE_DB = $(STUDY_BUILD)/$(STUDY_LEVEL)/grt.odb
$(STUDY_ROOT)/%: export STUDY_CTS_DB = $(STUDY_BUILD)/$(STUDY_LEVEL)/cts.odb
$(STUDY_ROOT)/%: export STUDY_DB = $(STUDY_DB_$(STUDY_LEVEL))
$(STUDY_ROOT)/%: export STUDY_SPEF = $(STUDY_SPEF_$(STUDY_LEVEL))
$(STUDY_ROOT)/%: export SECTOR_LEF := $(STUDY_BUILD)/tas_sector/views/tas_sector.lef
$(STUDY_ROOT)/%: export SECTOR_LIB := $(STUDY_BUILD)/tas_sector/views/tas_sector_slow.lib

.PHONY: study study-sector study-top study-bad
.PRECIOUS: $(STUDY_ROOT)/%/route.txt $(STUDY_ROOT)/%/layout.txt

study: study-sector study-top
	cat $(STUDY_ROOT)/tas_sector.rst $(STUDY_ROOT)/tas_top.rst > $(STUDY_ROOT)/study.rst

study-sector: $(STUDY_ROOT)/tas_sector.rst

study-top: $(STUDY_ROOT)/tas_top.rst

$(STUDY_ROOT)/%.rst: $(STUDY_ROOT)/%/route.txt $(STUDY_ROOT)/%/layout.txt FORCE
	python3 scripts/study.py $(STUDY_ROOT)/$* $(STUDY_BUILD)/$*/reports > $@ || { rm -f $@; exit 1; }
	cat $@

# A grt database without route guides leaves reroute.txt, and the same dumps are then
# written from a global route of the cts database.
$(STUDY_ROOT)/%/route.txt: FORCE
	$(call layout,flow/common/study.tcl,$(STUDY_ROOT)/logs/$(STUDY_LEVEL)_route.log)
	if [ -e $(@D)/reroute.txt ]; then \
	  $(MAKE) --no-print-directory $(@D)/rerouted.txt STUDY_BUILD=$(STUDY_BUILD) STUDY_NAME=$(STUDY_NAME); fi
	test -s $@

$(STUDY_ROOT)/%/rerouted.txt: FORCE
	$(call layout,flow/common/study.tcl,$(STUDY_ROOT)/logs/$(STUDY_LEVEL)_rerouted.log)

$(STUDY_ROOT)/%/layout.txt: FORCE
	$(call layout,flow/common/study.tcl,$(STUDY_ROOT)/logs/$(STUDY_LEVEL)_layout.log)

# The study must stop on a build that lacks a database, and on a dump with a line it
# cannot read. It takes the sector's dumps of the last study under the same name.
STUDY_BAD := $(BUILD)/study/bad

study-bad:
	@rm -rf $(STUDY_BAD) && mkdir -p $(STUDY_BAD)
	@if $(MAKE) --no-print-directory study-sector STUDY_BUILD=$(STUDY_BAD)/no_build STUDY_NAME=bad/missing \
	  > $(STUDY_BAD)/missing.txt 2>&1; then echo "the study passed a build without databases"; exit 1; fi
	@grep -h "study: no .*grt.odb" $(STUDY_BAD)/missing/logs/tas_sector_route.log || \
	  { echo "the study stopped on a missing build for another reason"; exit 1; }
	@cp -r $(STUDY_ROOT)/tas_sector $(STUDY_BAD)/unread
	@sed -i '1a cell u_spare NOT A CELL' $(STUDY_BAD)/unread/cells.txt
	@if python3 scripts/study.py $(STUDY_BAD)/unread $(STUDY_BUILD)/tas_sector/reports > $(STUDY_BAD)/unread.txt 2>&1; \
	  then echo "the study passed a cell line that it cannot read"; exit 1; fi
	@tail -n 1 $(STUDY_BAD)/unread.txt
	@echo "the study stops on a missing database and on an unread line, as it must"
