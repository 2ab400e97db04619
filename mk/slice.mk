# ENGINE SLICE: LINT AND OUT-OF-CONTEXT TIMING
SLICE_BUILD := $(BUILD)/slice
SLICE_RTL := rtl/engine/toe_pkg.sv $(sort $(wildcard rtl/engine/toe_slice_*.sv)) rtl/engine/toe_slice.sv
SLICE_ASIC := rtl/macro/asic/toe_sram_1r1w.sv rtl/macro/asic/toe_icg.sv
SLICE_FPGA := rtl/macro/fpga/toe_sram_1r1w.sv rtl/macro/fpga/toe_icg.sv
SLICE_PRIMITIVES := tb/models/ecp5/dp16kd.sv tb/models/ecp5/pdpw16kd.sv

.PHONY: slice-lint slice-ooc

# The package holds every unit's constants, so its unused parameters are
# waived there and nowhere else.
slice-lint:
	@mkdir -p $(SLICE_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/toe_pkg.sv"\n' > $(SLICE_BUILD)/lint.vlt
	verilator --lint-only -Wall --top-module toe_slice $(SLICE_BUILD)/lint.vlt $(SLICE_RTL) $(SLICE_ASIC)
	set -o pipefail; iverilog -g2012 -o /dev/null -s toe_slice $(SLICE_RTL) $(SLICE_ASIC) 2>&1 \
	  | { grep -v ': sorry: constant selects' || true; }
	yosys -q -p "read_slang --top toe_slice $(SLICE_RTL) $(SLICE_ASIC)"

SLICE_SEEDS := 1 2 3 4

slice-ooc: $(foreach seed,$(SLICE_SEEDS),$(SLICE_BUILD)/ooc/pnr_$(seed).status)
	set -o pipefail; python3 syn/slice_ooc.py $(SLICE_BUILD)/ooc $(SLICE_SEEDS) | tee $(SLICE_BUILD)/ooc/summary.txt

$(SLICE_BUILD)/ooc/slice.json: $(call content_stamp,slice-fpga,$(SLICE_RTL) $(SLICE_FPGA) $(SLICE_PRIMITIVES) mk/slice.mk)
	@mkdir -p $(SLICE_BUILD)/ooc
	yosys -q -l $(SLICE_BUILD)/ooc/synth.log \
	  -p "read_slang --top toe_slice --blackboxed-module DP16KD --blackboxed-module PDPW16KD $(SLICE_PRIMITIVES) $(SLICE_RTL) $(SLICE_FPGA)" \
	  -p "synth_ecp5 -nowidelut -top toe_slice -json $@" \
	  -p "tee -o $(SLICE_BUILD)/ooc/synth_stat.txt stat"

# Timed a third above the 50 MHz engine clock on each seed. The status is kept
# so that every seed is summarized even when one fails, and the target fails
# after.
$(SLICE_BUILD)/ooc/pnr_%.status: $(SLICE_BUILD)/ooc/slice.json
	rm -f $(SLICE_BUILD)/ooc/report_$*.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	  --freq 67 --seed $* --json $< --report $(SLICE_BUILD)/ooc/report_$*.json \
	  -l $(SLICE_BUILD)/ooc/pnr_$*.log > /dev/null 2>&1; echo $$? > $@
