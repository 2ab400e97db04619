# SLICEFIFO: SLICE RELEASE AND REPLY FIFOS
SLICEFIFO_BUILD  := $(BUILD)/slicefifo
SLICEFIFO_RTL    := rtl/engine/toe_slice_release.sv rtl/engine/toe_slice_reply.sv
SLICEFIFO_TB     := tb/slicefifo/slicefifo_release_check.sv tb/slicefifo/slicefifo_reply_check.sv \
                    tb/slicefifo/tb_slicefifo.sv
SLICEFIFO_SEEDS  ?= 1 2 3
SLICEFIFO_CASES  := 14
SLICEFIFO_PLANTS := order layout lane subset common positions stale free pop_empty head_late no_reset \
                    no_full overpush

.PHONY: slicefifo-test slicefifo-plants

# UNIT TEST
# Every size of both FIFOs runs in one binary per clock gate mapping. The
# Icarus run takes four sizes (a mask of case indices) in four states, with
# the inputs that the contract ignores left unknown.
SLICEFIFO_ICARUS_CASES := 485
SLICEFIFO_ICARUS_COUNT := 4

slicefifo-test: $(SLICEFIFO_BUILD)/asic/tb_slicefifo $(SLICEFIFO_BUILD)/fpga/tb_slicefifo \
                $(SLICEFIFO_BUILD)/tb_slicefifo.vvp
	@passed=0; failed=0; \
	tally() { \
	  good=$$(grep -c '^PASS' $$1); \
	  grep -E '^(PASS|FAIL|  release|  reply)' $$1; \
	  if [ $$2 = 0 ] && grep -qx "slicefifo-run: $$3 passed, 0 failed" $$1 && [ $$good = $$3 ]; then \
	    passed=$$((passed + $$3)); \
	  else \
	    [ $$good -lt $$3 ] || good=$$(($$3 - 1)); \
	    echo "FAIL run $$1: status $$2, $$good of $$3 cases passed"; \
	    passed=$$((passed + good)); failed=$$((failed + $$3 - good)); \
	  fi; }; \
	for icg in asic fpga; do for seed in $(SLICEFIFO_SEEDS); do \
	  log=$(SLICEFIFO_BUILD)/test_$${icg}_$$seed.log; \
	  $(SLICEFIFO_BUILD)/$$icg/tb_slicefifo +seed=$$seed > $$log 2>&1; \
	  tally $$log $$? $(SLICEFIFO_CASES); \
	done; done; \
	log=$(SLICEFIFO_BUILD)/test_icarus.log; \
	vvp -n $(SLICEFIFO_BUILD)/tb_slicefifo.vvp +seed=7 +cycles=10000 +cases=$(SLICEFIFO_ICARUS_CASES) \
	  +unknown_ignored > $$log 2>&1; \
	tally $$log $$? $(SLICEFIFO_ICARUS_COUNT); \
	echo "slicefifo-test: $$passed passed, $$failed failed"; test $$failed = 0

# The clock gate is the only difference between the two binaries.
define slicefifo_binary
$(SLICEFIFO_BUILD)/$(1)/tb_slicefifo: $(call content_stamp,slicefifo-$(1),$(SLICEFIFO_RTL) rtl/macro/$(1)/toe_icg.sv $(SLICEFIFO_TB) mk/slicefifo.mk)
	rm -rf $(SLICEFIFO_BUILD)/$(1)
	mkdir -p $(SLICEFIFO_BUILD)
	verilator --binary --timing -O2 -CFLAGS -O2 -Wno-fatal -Wno-lint -Wno-style $(if $(filter asic,$(1)),-DSLICEFIFO_ASIC_ICG) \
	  -Mdir $(SLICEFIFO_BUILD)/$(1) -o tb_slicefifo --top-module tb_slicefifo \
	  rtl/macro/$(1)/toe_icg.sv $(SLICEFIFO_RTL) $(SLICEFIFO_TB) > $(SLICEFIFO_BUILD)/build_$(1).log 2>&1 \
	  || { tail -20 $(SLICEFIFO_BUILD)/build_$(1).log; exit 1; }
endef
$(eval $(call slicefifo_binary,asic))
$(eval $(call slicefifo_binary,fpga))

$(SLICEFIFO_BUILD)/tb_slicefifo.vvp: $(call content_stamp,slicefifo-icarus,$(SLICEFIFO_RTL) rtl/macro/asic/toe_icg.sv $(SLICEFIFO_TB) mk/slicefifo.mk)
	@mkdir -p $(SLICEFIFO_BUILD)
	iverilog -g2012 -DSLICEFIFO_ASIC_ICG -o $@ -s tb_slicefifo rtl/macro/asic/toe_icg.sv $(SLICEFIFO_RTL) \
	  $(SLICEFIFO_TB) 2> $(SLICEFIFO_BUILD)/build_icarus.log; \
	  status=$$?; grep -v ": sorry: constant selects" $(SLICEFIFO_BUILD)/build_icarus.log || true; test $$status = 0

# PLANTED FAULTS
# Each plusarg breaks one rule of the testbench's model or bookkeeping, and
# each mutant is a copy of the RTL with one fault. Every one must fail a case.
slicefifo-plants: $(SLICEFIFO_BUILD)/asic/tb_slicefifo
	@caught=0; missed=0; for plant in $(SLICEFIFO_PLANTS); do \
	  log=$(SLICEFIFO_BUILD)/plant_$$plant.log; \
	  $(SLICEFIFO_BUILD)/asic/tb_slicefifo +seed=1 +plant_$$plant > $$log 2>&1; \
	  if grep -q "^FAIL" $$log && ! grep -qx "slicefifo-run: $(SLICEFIFO_CASES) passed, 0 failed" $$log; then \
	    echo "plant $$plant: caught, $$(grep -c '^FAIL' $$log) cases failed"; caught=$$((caught + 1)); \
	  else echo "plant $$plant: not caught"; missed=$$((missed + 1)); fi; \
	done; \
	log=$(SLICEFIFO_BUILD)/mutants.log; \
	python3 tb/slicefifo/mutants.py --build $(SLICEFIFO_BUILD)/mutants --rtl $(SLICEFIFO_RTL) \
	  --icg rtl/macro/asic/toe_icg.sv --tb $(SLICEFIFO_TB) > $$log 2>&1; status=$$?; \
	grep -v "^mutants:" $$log; \
	caught=$$((caught + $$(grep -c '^mutant .*: caught' $$log))); \
	missed=$$((missed + $$(grep -c '^mutant .*: not caught' $$log))); \
	if [ $$status != 0 ] && [ $$missed = 0 ]; then echo "mutant script failed"; missed=1; fi; \
	echo "slicefifo-plants: $$caught passed, $$missed failed"; test $$missed = 0
