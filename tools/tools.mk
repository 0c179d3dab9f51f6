# SYNTHESIS
# $(call synthesize,TOP,OUTPUT FOLDER,SDC,SOURCES,BLACK BOXES)
define synthesize
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_SOURCES='$(4)' SYNTH_BLACKBOX='$(5)' \
	SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_LEFS='$(LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(THREADS) \
	gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(2)/synth.log || true
endef

# LAYOUT
# $(call layout,SCRIPT,LOG)
define layout
	mkdir -p $(dir $(2))
	FLOW_HOOKS=tools/hooks.tcl laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef

# EQUIVALENCE
# $(call equivalence,TOP,RTL,NETLIST,SYNTHESIS STAGES,WORK FOLDER)
# The checker refuses inputs behind a symbolic link or in its own folder, so it runs in
# the real work folder with every input one folder below.
define equivalence
	rm -rf $(5) && mkdir -p $(5)/in
	gatesyn ref --threads $(THREADS) --top $(1) --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) --remove-port scan_out \
	  -o $(5)/in/reference.v $(2) > $(5)/reference.log 2>&1 || { tail -20 $(5)/reference.log; exit 1; }
	python3 tools/drop_outputs.py scan_out $(3) $(5)/in/netlist.v
	cp -r $(4) $(5)/in/stages
	tools/equivalence_job.sh $(1) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(THREADS) > $(5)/job.yaml
	cd $$(realpath $(5)) && eqcheck --config job.yaml > equivalence.log 2>&1; \
	  status=$$?; tail -5 equivalence.log; exit $$status
endef
