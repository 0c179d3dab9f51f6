# SIMULATION
# Four-state runs with the kit's cell and SRAM models and no timing. The runs are short,
# so they take fewer threads than the layout.
DFT := $(BUILD)/dft
SIM_THREADS := 3
SIM_MODELS = -v $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(PDK_REF)/sg13g2_sram/verilog/$(SRAM).v -v $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(call sim_files,FOLDER,SOURCES)
define sim_files
	mkdir -p $(1)
	printf '%s\n' $(SIM_MODELS) $(2) > $(1)/files.f
endef

# $(call simulate,FOLDER,BENCH,PLUSARGS) prints the result lines and keeps the status.
define simulate
( poppy sim -f $(1)/files.f -DFUNCTIONAL -nospecify --timescale 1ns/1ps +incdir+$(1) --top $(2) --seed 1 \
    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3) > $(1)/sim.log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|FAULT) |^[0-9]+ passed, [0-9]+ failed' $(1)/sim.log || tail -n 20 $(1)/sim.log; \
  exit $$status )
endef

.PHONY: scan-sector scan-top scan-bad reset-x reset-x-bad config-transfer

# SCAN SHIFT
# The chain lengths and the chains that pass through to the sectors come from the
# stitcher's lines in the placement log.
SCAN_SETUP := python3 tests/scan/scan_setup.py
SCAN_SECTOR_BENCH := tests/scan/scan_flush.sv tests/scan/scan_sector_tb.sv
SCAN_TOP_BENCH := tests/scan/scan_flush.sv tests/scan/scan_top_tb.sv

scan-sector: $(SECTOR)/place.odb
	$(SCAN_SETUP) --report $(SECTOR)/logs/place.log --netlist $(SECTOR)/place.v --top tas_sector \
	  --out $(DFT)/scan_sector > /dev/null
	$(call sim_files,$(DFT)/scan_sector,$(SECTOR)/place.v $(SCAN_SECTOR_BENCH))
	@$(call simulate,$(DFT)/scan_sector,scan_sector_tb,)

# The placed top by default. A build that this flow does not lay out names its own chain
# report and netlist, and no layouts, so that nothing is laid out again for it.
SCAN_TOP_LAYOUTS := $(TOP)/place.odb $(SECTOR)/place.odb
SCAN_TOP_REPORT := $(TOP)/logs/place.log
SCAN_TOP_NETLIST := $(TOP)/place.v
SCAN_PARTITION := $(SECTOR)/place.v

scan-top: $(SCAN_TOP_LAYOUTS)
	$(SCAN_SETUP) --report $(SCAN_TOP_REPORT) --netlist $(SCAN_TOP_NETLIST) --top tas_top \
	  --partition $(SCAN_PARTITION) --out $(DFT)/scan_top > /dev/null
	$(call sim_files,$(DFT)/scan_top,$(SCAN_TOP_NETLIST) $(DFT)/scan_top/tas_sector.v $(SCAN_TOP_BENCH))
	@$(call simulate,$(DFT)/scan_top,scan_top_tb,)

# Netlist copies with the last flop of sector chain 2 and of top chain 20 left without a
# scan input, and the scan inputs of u_sector1 reversed. Exactly those chains must fail.
scan-bad: $(SCAN_TOP_LAYOUTS)
	$(SCAN_SETUP) --report $(SECTOR)/logs/place.log --netlist $(SECTOR)/place.v --top tas_sector \
	  --break 2 --out $(DFT)/scan_bad/sector > /dev/null
	$(call sim_files,$(DFT)/scan_bad/sector,$(DFT)/scan_bad/sector/netlist.v $(SCAN_SECTOR_BENCH))
	@if $(call simulate,$(DFT)/scan_bad/sector,scan_sector_tb,); then \
	  echo "the sector shift check passed a broken chain"; exit 1; fi
	@grep -q '^FAIL  chain 2 ' $(DFT)/scan_bad/sector/sim.log && grep -q '^3 passed, 1 failed' $(DFT)/scan_bad/sector/sim.log \
	  || { echo "the sector shift check did not fail on chain 2 alone"; exit 1; }
	$(SCAN_SETUP) --report $(SCAN_TOP_REPORT) --netlist $(SCAN_TOP_NETLIST) --top tas_top \
	  --partition $(SCAN_PARTITION) --break 20 --cross u_sector1 --out $(DFT)/scan_bad/top > /dev/null
	$(call sim_files,$(DFT)/scan_bad/top,$(DFT)/scan_bad/top/netlist.v $(DFT)/scan_bad/top/tas_sector.v $(SCAN_TOP_BENCH))
	@if $(call simulate,$(DFT)/scan_bad/top,scan_top_tb,); then \
	  echo "the top shift check passed a broken chain"; exit 1; fi
	@grep -q '^FAIL  chain 20 ' $(DFT)/scan_bad/top/sim.log && grep -q '^16 passed, 5 failed' $(DFT)/scan_bad/top/sim.log \
	  || { echo "the top shift check did not fail on chains 4 to 7 and 20 alone"; exit 1; }
	@echo "both shift checks fail on the broken netlists, as they must"

# RESET
RESET_BENCH := tests/reset/reset_x_tb.sv

reset-x:
	$(call sim_files,$(DFT)/reset,$(TOP_RTL) $(RESET_BENCH))
	@$(call simulate,$(DFT)/reset,reset_x_tb,)

# Sector 2 misses the power-up reset, so its outputs stay unknown until the next core reset.
reset-x-bad:
	$(call sim_files,$(DFT)/reset_bad,$(TOP_RTL) $(RESET_BENCH))
	@if $(call simulate,$(DFT)/reset_bad,reset_x_tb,+unreset_sector); then \
	  echo "the reset check passed a sector without reset"; exit 1; fi
	@grep -q '^FAULT  u_sector2 ' $(DFT)/reset_bad/sim.log && grep -q '^FAIL  after the power-up reset' $(DFT)/reset_bad/sim.log \
	  || { echo "the reset check did not find the sector without reset"; exit 1; }
	@echo "the reset check fails on a sector without reset, as it must"

# CONFIGURATION TRANSFER
# The transfer unit alone, with register-port resets over a sweep of core_clk phases.
CONFIG_BENCH := tests/config/config_transfer_tb.sv

config-transfer:
	$(call sim_files,$(DFT)/config_transfer,$(TOP_RTL) $(CONFIG_BENCH))
	@$(call simulate,$(DFT)/config_transfer,config_transfer_tb,)
