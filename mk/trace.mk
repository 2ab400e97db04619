# TRACE: TRACE CAPTURE
TRACE_BUILD  := $(BUILD)/trace
TRACE_RTL    := rtl/engine/toe_pkg.sv rtl/macro/fpga/toe_sram_1r1w.sv \
                rtl/top/trace/toe_trace_bank.sv rtl/top/trace/toe_trace.sv
TRACE_MODELS := tb/models/ecp5/pdpw16kd.sv
TRACE_TB     := tb/trace/tb_trace.sv
TRACE_CELLS   = $(shell yosys-config --datdir)/ecp5/cells_bb.v
TRACE_SEEDS  ?= 1 2 3
TRACE_PLANTS := queue15 order clip beyond lost_first time no_reset pulse read_only first_after \
                injected done extra_done state wait split keep_count cancel_trigger reclaim_store

.PHONY: trace-lint trace-test trace-plants trace-mutants trace-ooc

# LINT
trace-lint: $(TRACE_BUILD)/lint.done
	@echo "trace-lint: 1 passed, 0 failed"

$(TRACE_BUILD)/lint.done: $(call content_stamp,trace-lint,$(TRACE_RTL) $(TRACE_MODELS) $(TRACE_TB) mk/trace.mk)
	@mkdir -p $(TRACE_BUILD)
	rm -f $@
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/toe_pkg.sv"\nlint_off -file "*/cells_bb.v"\n' > $(TRACE_BUILD)/lint.vlt
	verilator --lint-only -Wall --top-module toe_trace $(TRACE_BUILD)/lint.vlt $(TRACE_RTL) -v $(TRACE_CELLS)
	yosys -q -l $(TRACE_BUILD)/lint_slang.log -p "read_slang --top toe_trace $(TRACE_RTL) $(TRACE_CELLS); hierarchy -check -top toe_trace"
	! grep -i "warning:" $(TRACE_BUILD)/lint_slang.log
	iverilog -g2012 -o /dev/null -s tb_trace $(TRACE_RTL) $(TRACE_MODELS) $(TRACE_TB) 2> $(TRACE_BUILD)/lint_iverilog.log; \
	  status=$$?; grep -v ": sorry: constant selects" $(TRACE_BUILD)/lint_iverilog.log || true; test $$status = 0
	touch $@

# UNIT TEST
# The testbench compares every register read, trace_state and trace_lost
# with its own cycle model, on a few seeds in Verilator and one in Icarus.
trace-test: $(TRACE_BUILD)/tb/tb_trace $(TRACE_BUILD)/tb_trace.vvp
	set -o pipefail; for seed in $(TRACE_SEEDS); do \
	  $(TRACE_BUILD)/tb/tb_trace +seed=$$seed | tee $(TRACE_BUILD)/test_$$seed.log | grep -v "^pass" || exit 1; \
	  grep -q "trace-test: [0-9]* passed, 0 failed" $(TRACE_BUILD)/test_$$seed.log || exit 1; done
	set -o pipefail; vvp -n $(TRACE_BUILD)/tb_trace.vvp +seed=7 +rounds=2 +quick | tee $(TRACE_BUILD)/test_icarus.log | grep -v "^pass"
	grep -q "trace-test: [0-9]* passed, 0 failed" $(TRACE_BUILD)/test_icarus.log

$(TRACE_BUILD)/tb/tb_trace: $(call content_stamp,trace-tb,$(TRACE_RTL) $(TRACE_MODELS) $(TRACE_TB) mk/trace.mk)
	rm -rf $(TRACE_BUILD)/tb
	mkdir -p $(TRACE_BUILD)
	verilator --binary --timing -O2 -CFLAGS -O2 -Wno-fatal -Wno-lint -Wno-style \
	  -Mdir $(TRACE_BUILD)/tb -o tb_trace --top-module tb_trace \
	  $(TRACE_RTL) $(TRACE_MODELS) $(TRACE_TB) > $(TRACE_BUILD)/tb_build.log

$(TRACE_BUILD)/tb_trace.vvp: $(call content_stamp,trace-tb-icarus,$(TRACE_RTL) $(TRACE_MODELS) $(TRACE_TB) mk/trace.mk)
	@mkdir -p $(TRACE_BUILD)
	iverilog -g2012 -o $@ -s tb_trace $(TRACE_RTL) $(TRACE_MODELS) $(TRACE_TB) 2> $(TRACE_BUILD)/tb_icarus_build.log; \
	  status=$$?; grep -v ": sorry: constant selects" $(TRACE_BUILD)/tb_icarus_build.log || true; test $$status = 0

# PLANTED CHECK FAULTS
# Each plusarg breaks one rule in the testbench's model or bookkeeping; the
# run must then fail. A plant that passes is a check that cannot fail.
trace-plants: $(TRACE_BUILD)/tb/tb_trace
	@caught=0; missed=0; for plant in $(TRACE_PLANTS); do \
	  if $(TRACE_BUILD)/tb/tb_trace +seed=1 +rounds=3 +plant_$$plant > $(TRACE_BUILD)/plant_$$plant.log 2>&1 && \
	     grep -q "trace-test: [0-9]* passed, 0 failed" $(TRACE_BUILD)/plant_$$plant.log; then \
	    echo "plant $$plant: not caught"; missed=$$((missed + 1)); \
	  else echo "plant $$plant: caught, $$(grep -c '^FAIL' $(TRACE_BUILD)/plant_$$plant.log) cases failed"; caught=$$((caught + 1)); fi; \
	done; echo "trace-plants: $$caught passed, $$missed failed"; test $$missed = 0

# PLANTED RTL FAULTS
# Copies of the RTL with one fault each, outside CI (about eleven minutes on
# two cores). Every mutant must fail the testbench.
trace-mutants:
	python3 tb/trace/mutants.py --build $(TRACE_BUILD)/mutants --jobs 2 \
	  --rtl $(TRACE_RTL) --tb $(TRACE_MODELS) $(TRACE_TB)

# OUT-OF-CONTEXT TIMING
# eng_clk at 67 MHz, a third above its 50 MHz.
trace-ooc: $(TRACE_BUILD)/ooc/report.json
	python3 tb/trace/ooc_report.py $<

$(TRACE_BUILD)/ooc/toe_trace.json: $(call content_stamp,trace-synth,$(TRACE_RTL) mk/trace.mk)
	@mkdir -p $(TRACE_BUILD)/ooc
	yosys -q -l $(TRACE_BUILD)/ooc/yosys.log -p "read_slang --top toe_trace $(TRACE_RTL) $(TRACE_CELLS); \
	  synth_ecp5 -top toe_trace -nowidelut; write_json $@"

$(TRACE_BUILD)/ooc/report.json: $(TRACE_BUILD)/ooc/toe_trace.json
	printf 'ctx.addClock("eng_clk", 67)\n' > $(TRACE_BUILD)/ooc/clocks.py
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed 1 \
	  --json $< --pre-pack $(TRACE_BUILD)/ooc/clocks.py --report $@.tmp -l $(TRACE_BUILD)/ooc/nextpnr.log
	mv $@.tmp $@
