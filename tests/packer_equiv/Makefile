ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build
OUT := $(abspath $(BUILD))/packer_equiv
MUTANT_SLOT ?= 14

.PHONY: prove
prove:
	rm -rf $(OUT) && mkdir -p $(OUT)
	cp $(ROOT)/rtl/row_packer.sv clock_gate_model.sv step_clock.v packer_equiv.sv packer_equiv.sby $(OUT)/
	sed -e 's/^module row_packer /module row_packer_mutant /' \
	  -e 's/load_new\[i\] = fire && tail_slot\[i\];/load_new[i] = (fire || i == $(MUTANT_SLOT)) \&\& tail_slot[i];/' \
	  $(ROOT)/rtl/row_packer.sv > $(OUT)/row_packer_mutant.sv
	grep -q '^module row_packer_mutant ' $(OUT)/row_packer_mutant.sv
	grep -q 'fire || i == $(MUTANT_SLOT))' $(OUT)/row_packer_mutant.sv
	cd $(OUT) && sby -f packer_equiv.sby > sby.log 2>&1; status=$$?; grep 'DONE' sby.log; test $$status -eq 0
	test $$(grep -c 'DONE (PASS, rc=0)' $(OUT)/sby.log) -eq 2
