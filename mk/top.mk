# read_slang needs the ECP5 primitives as black boxes; DP16KD is only in the
# simulation library, so both installed files are scanned at run time.
ECP5_LIBRARY := $(addprefix $(shell yosys-config --datdir 2>/dev/null)/ecp5/,cells_bb.v cells_sim.v)

TOP_UNIT_RTL := $(wildcard rtl/engine/*.sv) $(wildcard rtl/macro/fpga/*.sv) \
                $(wildcard rtl/top/link/*.sv) $(wildcard rtl/top/dstore/*.sv) \
                $(wildcard rtl/top/usb/*.sv) $(wildcard rtl/top/trace/*.sv)
TOP_OWN_RTL  := $(sort $(wildcard rtl/top/regs/*.sv)) \
                rtl/top/toe_clocks.sv rtl/top/toe_resets.sv rtl/top/toe_egress.sv rtl/top/toe_top.sv
TOP_RTL      ?= $(filter %_pkg.sv,$(TOP_UNIT_RTL)) $(filter-out %_pkg.sv,$(TOP_UNIT_RTL)) $(TOP_OWN_RTL)
TOP_MODELS   := $(wildcard tb/models/ecp5/*.sv)

IMAGE          := build/image
IMAGE_SEED     ?= 1
IMAGE_SEEDS    ?= 1 2 3 4
TIMING_ALLOW_FAIL ?= 0
PNR_OPTIONS    := $(if $(filter 1,$(TIMING_ALLOW_FAIL)),--timing-allow-fail)

.PHONY: top-lint pinout-check synth pack-check reset-check image image-plot

# LINT
# Verilator warns on the top-level files only; the units lint their own.
# Icarus takes the simulation models, and black boxes for primitives without one.
top-lint:
	mkdir -p build/top
	python3 syn/blackboxes.py $(ECP5_LIBRARY) > build/top/ecp5_blackboxes.v
	python3 syn/blackboxes.py $(ECP5_LIBRARY) --models $(TOP_MODELS) > build/top/unmodeled.v
	verilator --lint-only -Wall --top-module toe_top syn/top_lint.vlt $(abspath $(TOP_RTL)) \
	  -v $(abspath build/top/ecp5_blackboxes.v)
	yosys -q -p "read_slang --top toe_top -v build/top/ecp5_blackboxes.v $(TOP_RTL); hierarchy -check -top toe_top"
	iverilog -g2012 -o build/top/lint.vvp -s toe_top $(TOP_RTL) $(TOP_MODELS) build/top/unmodeled.v
	@echo "top-lint: 3 passed, 0 failed"

# PIN PLAN
pinout-check:
	python3 scripts/check_pinout.py --doc doc/pinout.rst

# SYNTHESIS
$(IMAGE)/files.f: $(call content_stamp,top-rtl,$(TOP_RTL)) syn/blackboxes.py
	mkdir -p $(IMAGE)
	python3 syn/blackboxes.py $(ECP5_LIBRARY) > $(IMAGE)/ecp5_blackboxes.v
	printf '%s\n' --top toe_top -v $(IMAGE)/ecp5_blackboxes.v $(TOP_RTL) > $@

$(IMAGE)/toe_top.json $(IMAGE)/stat.json &: $(IMAGE)/files.f $(call content_stamp,top-synth,syn/synth.ys)
	yosys -q -l $(IMAGE)/synth.log syn/synth.ys

$(IMAGE)/utilization.txt: $(IMAGE)/stat.json $(IMAGE)/toe_top.json syn/utilization.py
	python3 syn/utilization.py $(IMAGE)/stat.json $(IMAGE)/toe_top.json > $@.part
	mv $@.part $@

synth: $(IMAGE)/utilization.txt
	cat $<

# PACK CHECK
# Packing applies the LPF: every port must have a legal site and standard.
pack-check: $(IMAGE)/utilization.txt
	python3 scripts/check_pinout.py --json $(IMAGE)/toe_top.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(IMAGE)/toe_top.json \
	  --lpf syn/toe_top.lpf --pack-only --log $(IMAGE)/pack.log --quiet
	! grep -E "ignoring|does not exist" $(IMAGE)/pack.log
	@echo "pack-check: 1 passed, 0 failed"

# RESET CHECK
# The self-test synthesizes its two small cases before the image is judged.
reset-check: $(IMAGE)/toe_top.json
	python3 syn/check_resets.py --self-test --cases tests/cases --work build/reset_check
	python3 syn/check_resets.py $(IMAGE)/toe_top.json --report $(IMAGE)/reset_check.txt

# IMAGE
# nextpnr is single-threaded, so the seeds run side by side. The seeds follow
# the netlist's content, and take the netlist itself only as an order-only
# prerequisite, so an RTL edit during the run cannot start a second synthesis.
$(IMAGE)/seed%/toe_top.config: $(call content_stamp,top-netlist,$(wildcard $(IMAGE)/toe_top.json)) \
    $(call content_stamp,top-pnr,syn/toe_top.lpf syn/floorplan.py syn/pnr.sh) | $(IMAGE)/toe_top.json
	syn/pnr.sh $* $(PNR_OPTIONS)

image: $(IMAGE)/utilization.txt
	-$(MAKE) --no-print-directory -k -j$(words $(IMAGE_SEEDS)) \
	  $(foreach seed,$(IMAGE_SEEDS),$(IMAGE)/seed$(seed)/toe_top.config)
	python3 syn/summary.py --image $(IMAGE) --committed $(IMAGE_SEED) --seeds $(IMAGE_SEEDS) \
	  --allow-fail $(TIMING_ALLOW_FAIL) --out $(IMAGE)/summary.txt; status=$$?; \
	ecppack --compress $(IMAGE)/seed$(IMAGE_SEED)/toe_top.config $(IMAGE)/toe_top.bit && exit $$status

# The plot waits for the image, so that make -j full cannot ask for the
# routed netlist before a seed has written it.
image-plot: image
	$(MAKE) --no-print-directory $(IMAGE)/placement_seed$(IMAGE_SEED).png

$(IMAGE)/placement_seed%.png: $(IMAGE)/seed%/routed.json syn/plot_placement.py
	python3 syn/plot_placement.py $< $@
