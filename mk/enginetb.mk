# ENGINE TESTBENCH
ENGINETB_BUILD := $(BUILD)/enginetb
ENGINETB_RUN := python3 tb/engine/run.py
ENGINETB_INPUTS = $(wildcard rtl/engine/*.sv rtl/engine/*.svh rtl/macro/asic/*.sv rtl/macro/fpga/*.sv \
  tb/models/ecp5/*.sv tb/engine/*.sv tb/engine/*.svh tb/engine/*.py) ref/toe_model.py ref/toe_trace.py ref/traffic.py ref/compare.py

# Overflow entries per slice filled before the full-length run. The
# specification states no operating occupancy, so the nominal variant uses
# 256, below the 294 at which unfiltered walks would break even.
ENGINETB_POOL_NOMINAL := 256
ENGINETB_POOL_FULL := 1024
ENGINETB_FULL_CYCLES := 50000000

.PHONY: enginetb-quick enginetb-icarus enginetb-regress enginetb-full enginetb-coverage enginetb-cases \
  enginetb-netlist

# what CI runs: both mappings, directed and generated cases, injected faults
enginetb-quick:
	$(ENGINETB_RUN) --quick --selftest

# four-state runs with the ASIC macros
enginetb-icarus:
	$(ENGINETB_RUN) --icarus --mapping asic --selftest \
	  --cases '^(eng_r5_seqwrap|eng_r12_backtoback|eng_r6_fourway|eng_reads|eng_access_backtoback|eng_trace_overflow|backtoback-1|uniform-1|reset_midtraffic-1|inject_.*)$$'

enginetb-regress:
	$(ENGINETB_RUN) --full

enginetb-coverage:
	$(ENGINETB_RUN) --quick --mapping asic --coverage

enginetb-cases: tb/engine/cases.py ref/toe_model.py
	python3 tb/engine/cases.py

# One second of full-load traffic at 50 MHz, streamed through named pipes.
# The figures go to full_<variant>.txt, pass or fail; the .pass marker only
# on a pass, so that a failed run is redone.
enginetb-full: $(ENGINETB_BUILD)/full_nominal.pass $(ENGINETB_BUILD)/full_poolfull.pass \
  $(ENGINETB_BUILD)/full_hashed.pass $(ENGINETB_BUILD)/full_cancel.pass

$(ENGINETB_BUILD)/full_nominal.pass: $(call content_stamp,enginetb-full,$(ENGINETB_INPUTS))
	python3 tb/engine/full.py --variant nominal --pool-occupancy $(ENGINETB_POOL_NOMINAL) --cycles $(ENGINETB_FULL_CYCLES)
	touch $@

$(ENGINETB_BUILD)/full_poolfull.pass: $(call content_stamp,enginetb-full,$(ENGINETB_INPUTS))
	python3 tb/engine/full.py --variant poolfull --pool-occupancy $(ENGINETB_POOL_FULL) --cycles $(ENGINETB_FULL_CYCLES)
	touch $@

# The nominal occupancy again, with the prefill posts drawn through the hash
# as live posts are, so that chains stay short rather than at the limit.
$(ENGINETB_BUILD)/full_hashed.pass: $(call content_stamp,enginetb-full,$(ENGINETB_INPUTS))
	python3 tb/engine/full.py --variant hashed --prefill hashed --pool-occupancy $(ENGINETB_POOL_NOMINAL) \
	  --cycles $(ENGINETB_FULL_CYCLES)
	touch $@

# The hashed prefill with CANCELs at the specification's cancel rate, each
# slice's next one at the first message where the rate allows it. A CANCEL
# that waits for hold steps fails the run.
$(ENGINETB_BUILD)/full_cancel.pass: $(call content_stamp,enginetb-full,$(ENGINETB_INPUTS))
	python3 tb/engine/full.py --variant cancel --prefill hashed --pool-occupancy $(ENGINETB_POOL_NOMINAL) \
	  --cycles $(ENGINETB_FULL_CYCLES) --cancel-rate
	touch $@

# Smoke test of the testbench on the engine synthesized for the ECP5 (FPGA
# macros). The netlist build takes about half an hour in Verilator.
ENGINETB_NETLIST := $(ENGINETB_BUILD)/netlist/engine_netlist.v
ENGINETB_SYNTH_RTL = rtl/engine/toe_pkg.sv $(sort $(wildcard rtl/macro/fpga/*.sv)) \
  $(filter-out rtl/engine/toe_pkg.sv,$(sort $(wildcard rtl/engine/*.sv)))

enginetb-netlist: $(ENGINETB_NETLIST)
	$(ENGINETB_RUN) --netlist $(ENGINETB_NETLIST) --seeds 1 --cases '^(eng_r5_seqwrap|eng_reads|eng_r2_fanout)$$'

$(ENGINETB_NETLIST): $(call content_stamp,enginetb-netlist,$(ENGINETB_SYNTH_RTL) tb/models/ecp5/dp16kd.sv tb/models/ecp5/pdpw16kd.sv)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_slang --top toe_engine --blackboxed-module DP16KD --blackboxed-module PDPW16KD \
	  $(ENGINETB_SYNTH_RTL) tb/models/ecp5/dp16kd.sv tb/models/ecp5/pdpw16kd.sv" \
	  -p "hierarchy -check -top toe_engine" -p "synth_ecp5 -nowidelut -top toe_engine" -p "write_verilog -noattr $@"
