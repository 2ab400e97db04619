# LINK: LVDS LINK, BOTH DIRECTIONS
LINK_BUILD  := $(BUILD)/link
LINK_RTL    := rtl/engine/toe_pkg.sv rtl/top/link/toe_link_pkg.sv \
               $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/link/*.sv)))
LINK_MODELS := $(addprefix tb/models/ecp5/,iddrx2f.sv oddrx2f.sv delayf.sv eclksyncb.sv eclkbridgecs.sv clkdivf.sv)
LINK_TB     := tb/link/toe_link_rule_pkg.sv tb/link/toe_link_tb.sv
ECP5_CELLS   = $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: link-lint link-test link-test-models link-test-icarus link-accept-lag link-lane-skew link-ooc

# LINT
# Verilator -Wall on the RTL with the primitive models, which are not held
# to the RTL's lint rules. Unconnected outputs are left open on purpose.
link-lint: $(LINK_BUILD)/lint.done

$(LINK_BUILD)/lint.done: $(call content_stamp,link-lint,$(LINK_RTL) $(LINK_MODELS) $(LINK_TB) mk/link.mk)
	@mkdir -p $(LINK_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*_pkg.sv"\nlint_off -file "*models/ecp5/*"\nlint_off -rule ZERODLY -file "*models/ecp5/*"\n' > $(LINK_BUILD)/lint.vlt
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --timescale 1ps/1ps $(LINK_BUILD)/lint.vlt \
	  $(LINK_RTL) $(LINK_MODELS) --top-module toe_link
	yosys -q -p "read_slang $(LINK_RTL) $(ECP5_CELLS) --top toe_link; hierarchy -check -top toe_link" \
	  -l $(LINK_BUILD)/lint_slang.log
	! grep -i "warning:" $(LINK_BUILD)/lint_slang.log
	iverilog -g2012 -o /dev/null $(LINK_RTL) $(LINK_MODELS) $(LINK_TB)
	touch $@

# UNIT TEST
# Directed checks of the primitive models in Icarus, then two links back to
# back in Verilator. Each run prints 'N passed, N failed' and exits non-zero
# on any failure.
link-test: link-test-models link-accept-lag link-lane-skew link-train-test $(LINK_BUILD)/tb/toe_link_tb
	set -o pipefail; $(LINK_BUILD)/tb/toe_link_tb | tee $(LINK_BUILD)/test.log

link-test-models: $(call content_stamp,link-models,$(LINK_MODELS) tb/link/toe_link_models_tb.sv)
	@mkdir -p $(LINK_BUILD)
	iverilog -g2012 -o $(LINK_BUILD)/models_tb.vvp $(LINK_MODELS) tb/link/toe_link_models_tb.sv
	set -o pipefail; vvp -n $(LINK_BUILD)/models_tb.vvp | tee $(LINK_BUILD)/test_models.log

$(LINK_BUILD)/tb/toe_link_tb: $(call content_stamp,link-tb,$(LINK_RTL) $(LINK_MODELS) $(LINK_TB) mk/link.mk)
	rm -rf $(LINK_BUILD)/tb
	verilator --binary --timing -O2 -CFLAGS -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  -Mdir $(LINK_BUILD)/tb -o toe_link_tb --top-module toe_link_tb \
	  $(LINK_RTL) $(LINK_MODELS) $(LINK_TB) > $(LINK_BUILD)/tb_build.log

# ACCEPT LAG
# Both receivers take accept 64, then 640, rx_sclk cycles late, and no
# message may be lost. The unordered copy returns link control's own accept
# flop in place of the receiver's, so it comes up without waiting for the
# receiver, and it must lose messages at 640.
LINK_LAG_TB     := tb/link/toe_link_lag_tb.sv
LINK_UNORDERED  := $(LINK_BUILD)/lag/unordered/toe_link_core.sv
LINK_VERILATOR  := verilator --binary --timing -O2 -CFLAGS -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps

link-accept-lag: $(LINK_BUILD)/lag/ordered/toe_link_lag_tb $(LINK_BUILD)/lag/unordered/toe_link_lag_tb
	$(LINK_BUILD)/lag/ordered/toe_link_lag_tb +lag=64 > $(LINK_BUILD)/lag/ordered_64.log 2>&1 & \
	$(LINK_BUILD)/lag/ordered/toe_link_lag_tb +lag=640 > $(LINK_BUILD)/lag/ordered_640.log 2>&1 & \
	$(LINK_BUILD)/lag/unordered/toe_link_lag_tb +lag=640 > $(LINK_BUILD)/lag/unordered_640.log 2>&1 & \
	wait
	grep -h -e '^PASS' -e '^FAIL' -e 'passed, [0-9]* failed' $(LINK_BUILD)/lag/ordered_64.log $(LINK_BUILD)/lag/ordered_640.log
	grep -q '^6 passed, 0 failed' $(LINK_BUILD)/lag/ordered_64.log
	grep -q '^6 passed, 0 failed' $(LINK_BUILD)/lag/ordered_640.log
	grep -q '^FAIL bring-up: every message' $(LINK_BUILD)/lag/unordered_640.log
	@echo "link-accept-lag: the unordered copy lost messages at a lag of 640, as it must"

$(LINK_BUILD)/lag/ordered/toe_link_lag_tb: $(call content_stamp,link-lag,$(LINK_RTL) $(LINK_MODELS) $(LINK_LAG_TB) mk/link.mk)
	rm -rf $(LINK_BUILD)/lag/ordered
	mkdir -p $(LINK_BUILD)/lag
	$(LINK_VERILATOR) -Mdir $(LINK_BUILD)/lag/ordered -o toe_link_lag_tb --top-module toe_link_lag_tb \
	  $(LINK_RTL) $(LINK_MODELS) $(LINK_LAG_TB) > $(LINK_BUILD)/lag/build_ordered.log

$(LINK_BUILD)/lag/unordered/toe_link_lag_tb: $(call content_stamp,link-lag,$(LINK_RTL) $(LINK_MODELS) $(LINK_LAG_TB) mk/link.mk)
	rm -rf $(LINK_BUILD)/lag/unordered
	mkdir -p $(LINK_BUILD)/lag/unordered
	sed 's/\.accept_acknowledge(accepting)/.accept_acknowledge(accept)/' rtl/top/link/toe_link_core.sv > $(LINK_UNORDERED)
	grep -q 'accept_acknowledge(accept)' $(LINK_UNORDERED)
	$(LINK_VERILATOR) -Mdir $(LINK_BUILD)/lag/unordered -o toe_link_lag_tb --top-module toe_link_lag_tb \
	  $(filter-out rtl/top/link/toe_link_core.sv,$(LINK_RTL)) $(LINK_UNORDERED) $(LINK_MODELS) $(LINK_LAG_TB) \
	  > $(LINK_BUILD)/lag/build_unordered.log

# The same test in Icarus, four-state, outside CI (about ten minutes).
link-test-icarus: $(call content_stamp,link-tb,$(LINK_RTL) $(LINK_MODELS) $(LINK_TB) mk/link.mk)
	@mkdir -p $(LINK_BUILD)
	iverilog -g2012 -o $(LINK_BUILD)/toe_link_tb.vvp $(LINK_RTL) $(LINK_MODELS) $(LINK_TB)
	set -o pipefail; vvp -n $(LINK_BUILD)/toe_link_tb.vvp | tee $(LINK_BUILD)/test_icarus.log

# LANE SKEW
# Two links whose IDDRX2F copy has setup and hold widened to 504 ps, which
# leaves an eye of 659 ps. The near run takes every lane of a side at one
# clock edge, the far run takes lanes an edge apart near both ends of the
# range that skew_limit.py gives and stops the clock toward B for 0.2 to
# 0.8 us mid-traffic, the faults run holds B's receiver out with three bad
# lanes, and the split run changes A's word during B's data sweep. The copy
# built with LANE_CHECK at 0 must fail the far run's traffic check, and the
# copy with the earlier training must fail the short stops. skew_limit.py
# must give the specified limits for the training and miss them for the
# earlier rule. The three builds run side by side.
LINK_SKEW_TB   := tb/link/toe_link_rule_pkg.sv tb/link/toe_link_skew_tb.sv
LINK_SKEW      := $(LINK_BUILD)/skew
LINK_PACKAGE   := $(filter %/toe_link_pkg.sv,$(LINK_RTL))
LINK_NARROW    := sed -e 's/SETUP = 80.0;/SETUP = 504.0;/' -e 's/HOLD  = 80.0;/HOLD  = 504.0;/'
LINK_SKEW_RUNS := $(addprefix $(LINK_SKEW)/,limit.log limit_old.log near.log far.log faults.log split.log \
                  no_check.log old_rule.log)

link-lane-skew:
	$(MAKE) --no-print-directory -j3 $(addsuffix /toe_link_skew_tb,$(addprefix $(LINK_SKEW)/,checked no_check old_rule))
	{ python3 tb/link/skew_limit.py --check > $(LINK_SKEW)/limit.log 2>&1; \
	  python3 tb/link/skew_limit.py --check --old > $(LINK_SKEW)/limit_old.log 2>&1; } & \
	$(LINK_SKEW)/checked/toe_link_skew_tb > $(LINK_SKEW)/near.log 2>&1 & \
	$(LINK_SKEW)/checked/toe_link_skew_tb +far > $(LINK_SKEW)/far.log 2>&1 & \
	$(LINK_SKEW)/checked/toe_link_skew_tb +faults > $(LINK_SKEW)/faults.log 2>&1 & \
	$(LINK_SKEW)/checked/toe_link_skew_tb +split > $(LINK_SKEW)/split.log 2>&1 & \
	$(LINK_SKEW)/no_check/toe_link_skew_tb +far +until_traffic > $(LINK_SKEW)/no_check.log 2>&1 & \
	$(LINK_SKEW)/old_rule/toe_link_skew_tb +far +until_stops > $(LINK_SKEW)/old_rule.log 2>&1 & \
	wait
	grep -e '^PASS' -e '^FAIL' -e 'passed, [0-9]* failed' $(LINK_SKEW_RUNS)
	status=0; \
	for run in near:7 far:11 faults:5 split:5; do \
	  grep -q "^$${run#*:} passed, 0 failed" $(LINK_SKEW)/$${run%:*}.log || { echo "link-lane-skew: $${run%:*} run failed"; status=1; }; \
	done; \
	{ test $$(grep -c '^PASS' $(LINK_SKEW)/limit.log) -eq 3 && ! grep -q '^FAIL' $(LINK_SKEW)/limit.log; } || \
	  { echo "link-lane-skew: skew_limit.py did not give the specified limits"; status=1; }; \
	grep -q '^FAIL' $(LINK_SKEW)/limit_old.log || { echo "link-lane-skew: skew_limit.py passed the earlier rule"; status=1; }; \
	grep -q '^FAIL traffic' $(LINK_SKEW)/no_check.log || { echo "link-lane-skew: the copy without the lane check did not fail its traffic check"; status=1; }; \
	{ grep -q '^PASS bring-up' $(LINK_SKEW)/old_rule.log && grep -q '^PASS traffic' $(LINK_SKEW)/old_rule.log && \
	  grep -q '^FAIL short clock stops' $(LINK_SKEW)/old_rule.log; } || \
	  { echo "link-lane-skew: the copy with the earlier training did not come up and then fail the short stops"; status=1; }; \
	exit $$status
	@echo "link-lane-skew: every run passed, the copy without the lane check failed its traffic check, and the copy with the earlier training failed the short stops"

$(LINK_SKEW)/checked/toe_link_skew_tb: $(call content_stamp,link-skew,$(LINK_RTL) $(LINK_MODELS) $(LINK_SKEW_TB) mk/link.mk)
	rm -rf $(LINK_SKEW)/checked
	mkdir -p $(LINK_SKEW)/checked
	$(LINK_NARROW) tb/models/ecp5/iddrx2f.sv > $(LINK_SKEW)/checked/iddrx2f.sv
	test $$(grep -c ' = 504.0;' $(LINK_SKEW)/checked/iddrx2f.sv) -eq 2
	$(LINK_VERILATOR) -Mdir $(LINK_SKEW)/checked -o toe_link_skew_tb --top-module toe_link_skew_tb \
	  $(LINK_RTL) $(filter-out %/iddrx2f.sv,$(LINK_MODELS)) $(LINK_SKEW)/checked/iddrx2f.sv $(LINK_SKEW_TB) \
	  > $(LINK_SKEW)/checked/build.log

# The copy sets LANE_CHECK, whichever way the package spells the 1, to 0.
$(LINK_SKEW)/no_check/toe_link_skew_tb: $(call content_stamp,link-skew,$(LINK_RTL) $(LINK_MODELS) $(LINK_SKEW_TB) mk/link.mk)
	rm -rf $(LINK_SKEW)/no_check
	mkdir -p $(LINK_SKEW)/no_check
	$(LINK_NARROW) tb/models/ecp5/iddrx2f.sv > $(LINK_SKEW)/no_check/iddrx2f.sv
	test $$(grep -c ' = 504.0;' $(LINK_SKEW)/no_check/iddrx2f.sv) -eq 2
	sed -E "s/(LANE_CHECK *= *)(1'[bd]1|'1|1)\b/\10/" $(LINK_PACKAGE) > $(LINK_SKEW)/no_check/toe_link_pkg.sv
	test $$(grep -cE "LANE_CHECK *= *0\b" $(LINK_SKEW)/no_check/toe_link_pkg.sv) -eq 1
	$(LINK_VERILATOR) -Mdir $(LINK_SKEW)/no_check -o toe_link_skew_tb --top-module toe_link_skew_tb \
	  $(patsubst $(LINK_PACKAGE),$(LINK_SKEW)/no_check/toe_link_pkg.sv,$(LINK_RTL)) \
	  $(filter-out %/iddrx2f.sv,$(LINK_MODELS)) $(LINK_SKEW)/no_check/iddrx2f.sv $(LINK_SKEW_TB) \
	  > $(LINK_SKEW)/no_check/build.log

# The copy's training takes the eye nearest tap 64 with no upper limit on
# its centre, close to the frame rule of release 1.4 (the eye nearest the
# middle of the range). Such a lane can wait for the second edge after its
# own, so a short stop changes a word.
LINK_TRAIN     := $(filter %/toe_link_train.sv,$(LINK_RTL))

$(LINK_SKEW)/old_rule/toe_link_skew_tb: $(call content_stamp,link-skew,$(LINK_RTL) $(LINK_MODELS) $(LINK_SKEW_TB) mk/link.mk)
	rm -rf $(LINK_SKEW)/old_rule
	mkdir -p $(LINK_SKEW)/old_rule
	$(LINK_NARROW) tb/models/ecp5/iddrx2f.sv > $(LINK_SKEW)/old_rule/iddrx2f.sv
	test $$(grep -c ' = 504.0;' $(LINK_SKEW)/old_rule/iddrx2f.sv) -eq 2
	sed -E -e 's/(NEAR_TAP *= *)33\b/\164/' -e 's/(LAST_CENTRE *= *)69\b/\1127/' $(LINK_TRAIN) \
	  > $(LINK_SKEW)/old_rule/toe_link_train.sv
	test $$(grep -cE '(NEAR_TAP *= *64|LAST_CENTRE *= *127)\b' $(LINK_SKEW)/old_rule/toe_link_train.sv) -eq 2
	$(LINK_VERILATOR) -Mdir $(LINK_SKEW)/old_rule -o toe_link_skew_tb --top-module toe_link_skew_tb \
	  $(patsubst $(LINK_TRAIN),$(LINK_SKEW)/old_rule/toe_link_train.sv,$(LINK_RTL)) \
	  $(filter-out %/iddrx2f.sv,$(LINK_MODELS)) $(LINK_SKEW)/old_rule/iddrx2f.sv $(LINK_SKEW_TB) \
	  > $(LINK_SKEW)/old_rule/build.log

# OUT-OF-CONTEXT TIMING
# The logic above the gearing (toe_link_core), a third faster than each
# clock: 200 MHz for rx_sclk and tx_sclk, 67 MHz for eng_clk, 33 MHz for
# ref_clk. The gearing itself has no I/O cells out of context and is timed in
# the full image.
LINK_SEEDS := 1 2 3 4

link-ooc: $(foreach seed,$(LINK_SEEDS),$(LINK_BUILD)/ooc/report_$(seed).json)
	python3 tb/link/ooc_report.py $(LINK_BUILD)/ooc $(LINK_SEEDS)

$(LINK_BUILD)/ooc/core.json: $(call content_stamp,link-ooc,$(LINK_RTL) mk/link.mk)
	@mkdir -p $(LINK_BUILD)/ooc
	yosys -q -l $(LINK_BUILD)/ooc/yosys.log -p "read_slang $(LINK_RTL) --top toe_link_core; \
	  synth_ecp5 -top toe_link_core -json $@"

$(LINK_BUILD)/ooc/clocks.py: $(call content_stamp,link-ooc-clocks,mk/link.mk)
	@mkdir -p $(LINK_BUILD)/ooc
	printf 'ctx.addClock("rx_sclk", 200)\nctx.addClock("tx_sclk", 200)\nctx.addClock("eng_clk", 67)\nctx.addClock("ref_clk", 33)\n' > $@

$(LINK_BUILD)/ooc/report_%.json: $(LINK_BUILD)/ooc/core.json $(LINK_BUILD)/ooc/clocks.py
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed $* \
	  --json $< --pre-pack $(LINK_BUILD)/ooc/clocks.py --report $@ \
	  --log $(LINK_BUILD)/ooc/nextpnr_$*.log > /dev/null 2>&1 || { rm -f $@; tail -20 $(LINK_BUILD)/ooc/nextpnr_$*.log; exit 1; }

# TRAINING RULE
# toe_link_train alone, fed by a lane model with its own a0 and eye on each
# lane, against taps that the testbench predicts from the rule. The copy
# built with LAST_CENTRE at 127, which is the rule of 0794672, must fail the
# review's T1 and T2 with a lane taken two edges late.
.PHONY: link-train-test

LINK_TRAIN_TB    := tb/link/toe_link_train_tb.sv
LINK_TRAIN_BUILD := $(LINK_BUILD)/train
LINK_TRAIN_FILES := $(filter %_pkg.sv %/toe_link_train.sv,$(LINK_RTL)) $(filter %/delayf.sv,$(LINK_MODELS)) \
                    $(LINK_TRAIN_TB)
LINK_TRAIN_LOGS  := $(addprefix $(LINK_TRAIN_BUILD)/,cases.log unlimited_t1.log unlimited_t2.log)

link-train-test:
	$(MAKE) --no-print-directory -j2 $(addsuffix /toe_link_train_tb,$(addprefix $(LINK_TRAIN_BUILD)/,limited unlimited))
	$(LINK_TRAIN_BUILD)/limited/toe_link_train_tb > $(LINK_TRAIN_BUILD)/cases.log 2>&1 & \
	$(LINK_TRAIN_BUILD)/unlimited/toe_link_train_tb +case=t1 > $(LINK_TRAIN_BUILD)/unlimited_t1.log 2>&1 & \
	$(LINK_TRAIN_BUILD)/unlimited/toe_link_train_tb +case=t2 > $(LINK_TRAIN_BUILD)/unlimited_t2.log 2>&1 & \
	wait
	grep -e '^PASS' -e '^FAIL' -e 'passed, [0-9]* failed' $(LINK_TRAIN_LOGS)
	grep -q '^9 passed, 0 failed' $(LINK_TRAIN_BUILD)/cases.log || { echo "link-train-test: a case failed"; exit 1; }
	for review in t1 t2; do \
	  { grep -q "^FAIL $$review:" $(LINK_TRAIN_BUILD)/unlimited_$$review.log && \
	    grep -q 'two edges late, .*not within a bit' $(LINK_TRAIN_BUILD)/unlimited_$$review.log; } || \
	  { echo "link-train-test: the copy without the limit did not take a lane two edges late in $$review"; exit 1; }; \
	done
	@echo "link-train-test: every case passed, and the copy without the limit failed T1 and T2"

$(LINK_TRAIN_BUILD)/limited/toe_link_train_tb: $(call content_stamp,link-train,$(LINK_TRAIN_FILES) mk/link.mk)
	rm -rf $(LINK_TRAIN_BUILD)/limited
	mkdir -p $(LINK_TRAIN_BUILD)/limited
	$(LINK_VERILATOR) -Mdir $(LINK_TRAIN_BUILD)/limited -o toe_link_train_tb --top-module toe_link_train_tb \
	  $(LINK_TRAIN_FILES) > $(LINK_TRAIN_BUILD)/limited/build.log

# The copy sets LAST_CENTRE to 127 whatever its value, so no run is too late.
$(LINK_TRAIN_BUILD)/unlimited/toe_link_train_tb: $(call content_stamp,link-train,$(LINK_TRAIN_FILES) mk/link.mk)
	rm -rf $(LINK_TRAIN_BUILD)/unlimited
	mkdir -p $(LINK_TRAIN_BUILD)/unlimited
	sed -E 's/(parameter int LAST_CENTRE *= *)[0-9]+/\1127/' $(filter %/toe_link_train.sv,$(LINK_RTL)) \
	  > $(LINK_TRAIN_BUILD)/unlimited/toe_link_train.sv
	test $$(grep -cE 'parameter int LAST_CENTRE *= *127\b' $(LINK_TRAIN_BUILD)/unlimited/toe_link_train.sv) -eq 1
	$(LINK_VERILATOR) -Mdir $(LINK_TRAIN_BUILD)/unlimited -o toe_link_train_tb --top-module toe_link_train_tb \
	  $(patsubst %/toe_link_train.sv,$(LINK_TRAIN_BUILD)/unlimited/toe_link_train.sv,$(LINK_TRAIN_FILES)) \
	  > $(LINK_TRAIN_BUILD)/unlimited/build.log
