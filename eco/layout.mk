# RELEASE 1.4 GDS
# The changed top is streamed as release 1.3 was, with the sector's GDS. Its Activ and
# GatPoly fill is copied from the top cell of release 1.3, since the metal-only change
# must leave every base mask as it was, and the metal fill is placed again around the
# new wires with the rules of release 1.3.
.PHONY: gds-top-1-4 mask-diff mask-diff-bad

gds-top-1-4: $(R14_TOP)/eco/final.gds

$(R14)/gds.inputs: $(R14_TOP)/eco/final.odb $(TOP)/eco/final.gds $(SECTOR)/final.gds flow/common/gds.py \
  flow/common/fill.py FORCE
	$(call stamp,$(inputs))

$(R14_TOP)/eco/final.gds: $(R14)/gds.inputs
	$(call stream,tas_top,$(R14_TOP)/eco/final.def,$(LEFS) $(SECTOR_LEF),$(SECTOR)/final.gds,$@)
	klayout -zz -r flow/common/fill.py -rd gds=$@ -rd top=tas_top -rd blocks='^(RM_IHPSG13_|tas_sector$$)' -rd skip="" \
	  -rd over_blocks="Metal5 TopMetal1 TopMetal2" -rd dense="" -rd rules="$(FILL_RULES)" -rd extra_deck=$(FILL_DECK) \
	  -rd flat=$(R14_TOP)/eco/final_flat.gds -rd above= -rd base_fill=$(TOP)/eco/final.gds \
	  > $(R14_TOP)/eco/logs/fill.log 2>&1 || { tail -20 $(R14_TOP)/eco/logs/fill.log; exit 1; }
	grep "^fill:" $(R14_TOP)/eco/logs/fill.log

# MASK COMPARISON
# Release 1.4 against release 1.3, cell by cell. Only the metal and via masks may differ
# in the top cell, and no instance of the top or child cell may differ at all.
MASK_DIFF := klayout -zz -r scripts/mask_diff.py -rd layers=$(KLAYOUT_TECH)/tech/sg13g2.lyp -rd top=tas_top

mask-diff: $(TOP)/eco/final.gds $(R14_TOP)/eco/final.gds scripts/mask_diff.py
	@$(MASK_DIFF) -rd old=$(TOP)/eco/final.gds -rd new=$(R14_TOP)/eco/final.gds > $(R14_TOP)/mask_diff.txt; \
	  status=$$?; cat $(R14_TOP)/mask_diff.txt; exit $$status

# The comparison must fail on an Activ shape added to the top cell and on a moved
# instance, and stop on a layer outside the kit's table and on a missing file. The bad
# layouts are edited copies of the built GDS of release 1.4.
MASK_BAD := $(R14)/mask_diff_bad
EDIT_GDS := import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.cell("tas_top")

mask-diff-bad: $(TOP)/eco/final.gds $(R14_TOP)/eco/final.gds scripts/mask_diff.py
	@rm -rf $(MASK_BAD) && mkdir -p $(MASK_BAD)
	@python3 -c '$(EDIT_GDS); top.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 2000, 2000)); layout.write(sys.argv[2])' \
	  $(R14_TOP)/eco/final.gds $(MASK_BAD)/activ.gds
	@$(MASK_DIFF) -rd old=$(TOP)/eco/final.gds -rd new=$(MASK_BAD)/activ.gds > $(MASK_BAD)/activ.txt; \
	  status=$$?; grep "Activ.drawing\|^mask diff: FAIL" $(MASK_BAD)/activ.txt; \
	  if [ $$status -ne 1 ] || ! grep -q "^Activ.drawing .* FAIL changed" $(MASK_BAD)/activ.txt; then \
	    echo "the mask comparison did not fail on an added Activ shape"; exit 1; fi
	@python3 -c '$(EDIT_GDS); instance = next(instance for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_")); \
	  instance.transform(db.Trans(480, 0)); layout.write(sys.argv[2])' $(R14_TOP)/eco/final.gds $(MASK_BAD)/moved.gds
	@$(MASK_DIFF) -rd old=$(TOP)/eco/final.gds -rd new=$(MASK_BAD)/moved.gds > $(MASK_BAD)/moved.txt; \
	  status=$$?; grep -A 2 "^instances of" $(MASK_BAD)/moved.txt; grep "^mask diff: FAIL" $(MASK_BAD)/moved.txt; \
	  if [ $$status -ne 1 ] || ! grep -q "^instances of .* 1 added, 1 removed" $(MASK_BAD)/moved.txt; then \
	    echo "the mask comparison did not fail on a moved instance"; exit 1; fi
	@python3 -c '$(EDIT_GDS); top.shapes(layout.layer(255, 0)).insert(db.Box(0, 0, 2000, 2000)); layout.write(sys.argv[2])' \
	  $(R14_TOP)/eco/final.gds $(MASK_BAD)/unknown.gds
	@$(MASK_DIFF) -rd old=$(TOP)/eco/final.gds -rd new=$(MASK_BAD)/unknown.gds > $(MASK_BAD)/unknown.txt; \
	  status=$$?; tail -n 1 $(MASK_BAD)/unknown.txt; \
	  if [ $$status -ne 2 ]; then echo "the mask comparison did not stop on a layer it cannot name"; exit 1; fi
	@$(MASK_DIFF) -rd old=$(TOP)/eco/final.gds -rd new=$(MASK_BAD)/missing.gds > $(MASK_BAD)/missing.txt; \
	  status=$$?; tail -n 1 $(MASK_BAD)/missing.txt; \
	  if [ $$status -ne 2 ]; then echo "the mask comparison did not stop on a missing file"; exit 1; fi
	@echo "the mask comparison fails or stops on every bad case, as it must"

# PICTURE
# The routed top of release 1.4, drawn as the main flow draws release 1.3's.
.PHONY: picture-top-routed-1-4

picture-top-routed-1-4: $(R14_TOP)/eco/final.odb $(SECTOR_LEF) flow/top/picture.tcl scripts/halve_picture.py
	mkdir -p $(R14_TOP)/pictures $(R14_TOP)/logs
	SECTOR_LEF=$(SECTOR_LEF) PICTURE_DEF=$(R14_TOP)/eco/final.def PICTURE_PNG=$(R14_TOP)/pictures/routed.png PICTURE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) flow/top/picture.tcl \
	  > $(R14_TOP)/logs/picture_routed.log 2>&1
	python3 scripts/halve_picture.py $(R14_TOP)/pictures/routed.png doc/tas_top_routed.png
