# FIX REFERENCE
# As write_reference, for the patched copy's file list
# $(1) synthesis folder, $(2) OPEN_GROUPS, $(3) file list
define write_fix_reference
	gatesyn ref --top pimseq $(foreach lib,$(CELL_LIBERTY) $(MACRO_LIBERTY),--lib $(lib)) -G OPEN_GROUPS=$(2) \
	  --remove-port scan_out --findings $(1)/reference/pimseq.found -o $(1)/reference/pimseq.v -f $(3) \
	  > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
endef

# FIX AGAINST THE START
# Both routed netlists have the data input of every changed register cut to a free input of the same
# name, and are then compared register by register from the first clock. Any difference outside the
# listed registers' own next state fails.
# $(1) folder, $(2) start netlist, $(3) fixed netlist, $(4) files of registers to cut,
# $(5) the exit status that passes: 0 for equal, 1 for a run that must find a difference
define run_fix_start_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	python3 scripts/fix_cut.py --netlist $(2) --registers $(4) --out $(1)/in/start.v
	python3 scripts/fix_cut.py --netlist $(3) --registers $(4) --out $(1)/in/fix.v
	sed -e 's|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(strip $(CELL_LIBERTY) $(MACRO_LIBERTY)))|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck_fix.yaml > $(1)/job.yaml
	cd $$(realpath $(1)); status=0; eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	  tail -1 eqcheck.log | cut -c1-200; test $$status -eq $(5)
endef

FIX_EQUIV_INPUTS := tools/eqcheck_fix.yaml
