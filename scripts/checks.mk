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
