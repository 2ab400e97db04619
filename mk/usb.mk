# USB BRIDGE
USB_BUILD  := $(BUILD)/usb
USB_LIB    := $(shell yosys-config --datdir 2>/dev/null)/ecp5
USB_RTL    := rtl/top/usb/toe_usb_sync.sv rtl/top/usb/toe_usb_cross.sv rtl/top/usb/toe_usb_logic.sv \
              rtl/top/usb/toe_usb_monitor.sv rtl/top/usb/toe_usb.sv
USB_MODELS := tb/models/ecp5/ofs1p3bx.sv tb/models/ecp5/ofs1p3dx.sv tb/models/ecp5/bb.sv
USB_TB     := tb/usb/usb_chip.sv tb/usb/tb_usb.sv tb/usb/tb_usb_tests.svh

.PHONY: usb-lint usb-test usb-kept-test usb-faults usb-pack usb-ooc

# I/O CELL DECLARATIONS
# read_slang needs the I/O register and pad cells as black boxes. They are
# taken from the installed Yosys library at run time.
$(USB_BUILD)/io_cells.v: $(call content_stamp,usb-io-cells,mk/usb.mk)
	@mkdir -p $(USB_BUILD)
	sed -E 's/\(\* iopad_external_pin \*\) //' $(USB_LIB)/cells_ff.vh $(USB_LIB)/cells_io.vh \
	  | sed -n -E 's/^module (OFS1P3BX|OFS1P3DX|BB) *(\([^)]*\));.*/(* blackbox *) module \1\2; endmodule/p' > $@.part
	test $$(grep -c module $@.part) = 3
	mv $@.part $@

# LINT
# The empty pin is the crossing's request, which only the testbench reads.
# The monitor's divider starts from its configuration value and has no reset.
usb-lint: $(USB_BUILD)/lint.done

$(USB_BUILD)/lint.done: $(call content_stamp,usb-lint,$(USB_RTL) $(USB_MODELS) $(USB_TB) mk/usb.mk) $(USB_BUILD)/io_cells.v
	printf '`verilator_config\nlint_off -file "*models/ecp5/*"\nlint_off -rule PINCONNECTEMPTY -file "*toe_usb_logic.sv"\nlint_off -rule PROCASSINIT -file "*toe_usb_monitor.sv"\n' > $(USB_BUILD)/lint.vlt
	verilator --lint-only -Wall $(USB_BUILD)/lint.vlt $(USB_RTL) $(USB_MODELS) --top-module toe_usb
	verilator --lint-only -Wall $(USB_BUILD)/lint.vlt $(USB_RTL) --top-module toe_usb_monitor
	yosys -q -l $(USB_BUILD)/lint_slang.log -p "read_slang -v $(USB_BUILD)/io_cells.v $(USB_RTL) --top toe_usb; hierarchy -check -top toe_usb"
	! grep -i "warning:" $(USB_BUILD)/lint_slang.log
	touch $@
	@echo "usb-lint: 3 passed, 0 failed"

# UNIT TEST
# Verilator runs every test and the 65,536-word block read, then Icarus runs
# the same tests without the long read in four states. Each run prints
# 'usb-test: N passed, N failed' and exits non-zero on a failure or a hang.
usb-test: $(USB_BUILD)/vtb/tb_usb $(USB_BUILD)/tb_usb.vvp
	set -o pipefail; $(USB_BUILD)/vtb/tb_usb +long | tee $(USB_BUILD)/test.log
	set -o pipefail; vvp -n $(USB_BUILD)/tb_usb.vvp | tee $(USB_BUILD)/test_icarus.log

$(USB_BUILD)/tb_usb.vvp: $(call content_stamp,usb-tb,$(USB_RTL) $(USB_MODELS) $(USB_TB) mk/usb.mk)
	@mkdir -p $(USB_BUILD)
	iverilog -g2012 -Itb/usb -o $@ $(USB_RTL) $(USB_MODELS) tb/usb/usb_chip.sv tb/usb/tb_usb.sv

$(USB_BUILD)/vtb/tb_usb: $(call content_stamp,usb-tb,$(USB_RTL) $(USB_MODELS) $(USB_TB) mk/usb.mk)
	rm -rf $(USB_BUILD)/vtb
	mkdir -p $(USB_BUILD)
	verilator --binary --timing -O1 -CFLAGS -O1 -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  -Itb/usb -Mdir $(USB_BUILD)/vtb -o tb_usb --top-module tb_usb \
	  $(USB_RTL) $(USB_MODELS) tb/usb/usb_chip.sv tb/usb/tb_usb.sv > $(USB_BUILD)/vtb_build.log

# WITH THE REGISTER FILE
# The bridge and the real register file, with an eng reset swept across
# kept-register writes and other accesses, and loss of lock. Verilator and
# Icarus run the same tests.
USB_KEPT_RTL := rtl/engine/toe_pkg.sv rtl/top/regs/toe_regs_merge.sv rtl/top/regs/toe_regs_latency.sv \
                rtl/top/regs/toe_regs.sv $(USB_RTL)
USB_KEPT_TB  := tb/usb/usb_chip.sv tb/usb/tb_usb_kept.sv

usb-kept-test: $(USB_BUILD)/vkept/tb_usb_kept $(USB_BUILD)/tb_usb_kept.vvp
	set -o pipefail; $(USB_BUILD)/vkept/tb_usb_kept | tee $(USB_BUILD)/kept.log
	set -o pipefail; vvp -n $(USB_BUILD)/tb_usb_kept.vvp | tee $(USB_BUILD)/kept_icarus.log

$(USB_BUILD)/tb_usb_kept.vvp: $(call content_stamp,usb-kept-tb,$(USB_KEPT_RTL) $(USB_MODELS) $(USB_KEPT_TB) mk/usb.mk)
	@mkdir -p $(USB_BUILD)
	iverilog -g2012 -o $@ $(USB_KEPT_RTL) $(USB_MODELS) $(USB_KEPT_TB) 2> $(USB_BUILD)/kept_iverilog.log; \
	  status=$$?; grep -v ": sorry: constant selects" $(USB_BUILD)/kept_iverilog.log || true; test $$status = 0

$(USB_BUILD)/vkept/tb_usb_kept: $(call content_stamp,usb-kept-tb,$(USB_KEPT_RTL) $(USB_MODELS) $(USB_KEPT_TB) mk/usb.mk)
	rm -rf $(USB_BUILD)/vkept
	mkdir -p $(USB_BUILD)
	verilator --binary --timing -O1 -CFLAGS -O1 -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  -Mdir $(USB_BUILD)/vkept -o tb_usb_kept --top-module tb_usb_kept \
	  $(USB_KEPT_RTL) $(USB_MODELS) $(USB_KEPT_TB) > $(USB_BUILD)/vkept_build.log

# CHECKS SEEN TO FAIL
# Each row plants one bad input, in the testbench or in a copy of the RTL,
# and the named test must then fail.
usb-faults: $(USB_BUILD)/vtb/tb_usb $(USB_BUILD)/vkept/tb_usb_kept
	python3 tb/usb/faults.py --build $(USB_BUILD)

# I/O CELL PACKING
# The bridge alone, with its 14 pins placed as in the board's LPF and the bus
# ports left to nextpnr, must put every pin register into an I/O cell, and
# ecppack must turn the result into a bitstream.
usb-pack: $(USB_BUILD)/pack/placed.json
	python3 tb/usb/pack_report.py $<
	ecppack --compress $(USB_BUILD)/pack/usb.config $(USB_BUILD)/pack/usb.bit
	@echo "usb-bitstream: 1 passed, 0 failed"

$(USB_BUILD)/pack/toe_usb.json: $(call content_stamp,usb-synth,$(USB_RTL) mk/usb.mk) $(USB_BUILD)/io_cells.v
	@mkdir -p $(USB_BUILD)/pack
	yosys -q -l $(USB_BUILD)/pack/yosys.log -p "read_slang -v $(USB_BUILD)/io_cells.v $(USB_RTL) --top toe_usb; \
	  synth_ecp5 -nowidelut -top toe_usb -json $@"

$(USB_BUILD)/pack/placed.json: $(USB_BUILD)/pack/toe_usb.json $(call content_stamp,usb-pack-lpf,syn/toe_top.lpf)
	grep -E '"usb_' syn/toe_top.lpf > $(USB_BUILD)/pack/usb.lpf
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $< --lpf $(USB_BUILD)/pack/usb.lpf \
	  --lpf-allow-unconstrained --placer static --seed 1 --write $@.part --log $(USB_BUILD)/pack/nextpnr.log \
	  --textcfg $(USB_BUILD)/pack/usb.config \
	  > /dev/null 2>&1 || { rm -f $@.part; tail -20 $(USB_BUILD)/pack/nextpnr.log; exit 1; }
	mv $@.part $@

# OUT-OF-CONTEXT TIMING
# The logic behind the pin registers, usb_clk at 80 MHz and eng_clk at
# 67 MHz. The pins are timed by hand in the specification.
usb-ooc: $(USB_BUILD)/ooc/report.json
	python3 tb/usb/ooc_report.py $< $(USB_BUILD)/ooc/nextpnr.log

$(USB_BUILD)/ooc/toe_usb_logic.json: $(call content_stamp,usb-synth,$(USB_RTL) mk/usb.mk)
	@mkdir -p $(USB_BUILD)/ooc
	yosys -q -l $(USB_BUILD)/ooc/yosys.log -p "read_slang $(USB_RTL) --top toe_usb_logic; \
	  synth_ecp5 -nowidelut -top toe_usb_logic -json $@"

$(USB_BUILD)/ooc/report.json: $(USB_BUILD)/ooc/toe_usb_logic.json
	printf 'ctx.addClock("usb_clk", 80)\nctx.addClock("eng_clk", 67)\n' > $(USB_BUILD)/ooc/clocks.py
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed 1 \
	  --json $< --pre-pack $(USB_BUILD)/ooc/clocks.py --report $@.part --log $(USB_BUILD)/ooc/nextpnr.log \
	  > /dev/null 2>&1 || { rm -f $@.part; tail -20 $(USB_BUILD)/ooc/nextpnr.log; exit 1; }
	mv $@.part $@
