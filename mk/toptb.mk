# TOP-LEVEL TESTBENCH
# The runner rebuilds the simulator itself when the content of any RTL or
# bench file changes, so these targets only call it.
TOPTB_JOBS  ?= 4
TOPTB_RUN   := python3 tb/top/run.py --jobs $(TOPTB_JOBS)

.PHONY: toptb-quick toptb-faults toptb-full toptb-full-cancel toptb-icarus toptb-cases toptb-coverage toptb-netlist \
  toptb-host

# Unit tests of the host library.
toptb-host:
	python3 -m pytest -q -p no:cacheprovider host/

# CI set: every case in parallel, then every planted fault must be caught.
toptb-quick:
	python3 -m pytest -q -p no:cacheprovider host/
	$(TOPTB_RUN)
	$(TOPTB_RUN) --faults

toptb-faults:
	$(TOPTB_RUN) --faults

# 10 ms of full-load traffic: rates, POST and release accounting and release
# latency in build/toptb/full.txt (about five minutes).
toptb-full:
	$(TOPTB_RUN) --full 10000

# The same with CANCELs at the specification's cancel rate, in
# build/toptb/full_cancel.txt. A CANCEL that waits for hold steps fails it.
toptb-full-cancel:
	$(TOPTB_RUN) --full 10000 --cancel-rate

# Every reset net falls on a clock edge or with its clock stopped while the
# partner's clock stops for 0.90 to 1.28 us in steps of 10 ns and usb_clk for
# 1.95 to 2.35 us (CI runs the partner in steps of 20 ns), about four minutes.
.PHONY: toptb-clock-edges
toptb-clock-edges:
	$(TOPTB_RUN) top_reset_clock_edges_full

# top_late_launch_stops on four more traffic seeds and lane delays, with 122
# clock stops each in steps of 10 ns (about a minute).
.PHONY: toptb-late
toptb-late:
	$(TOPTB_RUN) --group late

# One whole case four-state in Icarus, with no unknown control output after
# reset (about three minutes).
toptb-icarus:
	$(TOPTB_RUN) --icarus

# The case files are generated and committed; this rewrites them when their
# generator or the traffic generator changes.
toptb-cases: $(BUILD)/toptb/cases.done

$(BUILD)/toptb/cases.done: $(call content_stamp,toptb-cases,tb/top/make_cases.py ref/traffic.py)
	python3 tb/top/make_cases.py
	@mkdir -p $(dir $@)
	touch $@

# Line coverage of the RTL over the CI cases, in build/toptb/coverage.txt;
# fails below 90%.
toptb-coverage:
	$(TOPTB_RUN) --coverage

# The smoke case on the netlist that Yosys makes of the whole top, with the
# installed ECP5 cell library. Only pin-level checks apply there.
TOPTB_RTL     = $(shell python3 tb/top/run.py --list-rtl)
TOPTB_NETLIST := $(BUILD)/toptb/netlist/toe_top_netlist.v
ECP5_DATDIR   := $(shell yosys-config --datdir 2>/dev/null)/ecp5

$(TOPTB_NETLIST): $(call content_stamp,toptb-netlist,$(TOPTB_RTL) syn/blackboxes.py)
	mkdir -p $(dir $@)
	python3 syn/blackboxes.py $(ECP5_DATDIR)/cells_bb.v $(ECP5_DATDIR)/cells_sim.v > $(dir $@)ecp5_blackboxes.v
	yosys -q -l $(dir $@)synth.log -p "read_slang --top toe_top -v $(dir $@)ecp5_blackboxes.v $(TOPTB_RTL); \
	  hierarchy -check -top toe_top; synth_ecp5 -nowidelut -top toe_top; write_verilog -noattr $@"

toptb-netlist: $(TOPTB_NETLIST)
	$(TOPTB_RUN) --netlist

# The user guide's examples, each run through the pins with its own traffic
# (about two minutes).
.PHONY: toptb-guide
toptb-guide:
	python3 tb/top/guide_examples.py --jobs $(TOPTB_JOBS)
