# FIX REFERENCE
# As write_reference, for the patched copy's file list
# $(1) synthesis folder, $(2) OPEN_GROUPS, $(3) file list
define write_fix_reference
	gatesyn ref --top pimseq $(foreach lib,$(CELL_LIBERTY) $(MACRO_LIBERTY),--lib $(lib)) -G OPEN_GROUPS=$(2) \
	  --remove-port scan_out --findings $(1)/reference/pimseq.found -o $(1)/reference/pimseq.v -f $(3) \
	  > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
endef
