# ENGINE: LINT, MACRO MAPPING AND ROUTER AND ARBITER TIMING
ENGINE_BUILD := $(BUILD)/engine
ENGINE_PKG := rtl/engine/toe_pkg.sv
ENGINE_RTL := $(ENGINE_PKG) $(filter-out $(ENGINE_PKG),$(sort $(wildcard rtl/engine/*.sv)))
ENGINE_ASIC := $(sort $(wildcard rtl/macro/asic/*.sv))
ENGINE_FPGA := $(sort $(wildcard rtl/macro/fpga/*.sv))
ENGINE_PRIMITIVES := tb/models/ecp5/dp16kd.sv tb/models/ecp5/pdpw16kd.sv
ENGINE_FABRIC := $(ENGINE_PKG) rtl/engine/toe_skid.sv rtl/engine/toe_router.sv rtl/engine/toe_arbiter.sv

.PHONY: engine-lint engine-macro-map engine-ooc-router engine-primitives-selftest

# LINT
# The package holds every unit's constants, so its unused parameters are
# waived there and nowhere else.
engine-lint: $(ENGINE_BUILD)/lint.ok

$(ENGINE_BUILD)/lint.ok: $(call content_stamp,engine-lint,$(ENGINE_RTL) $(ENGINE_ASIC) scripts/check_engine_primitives.py mk/engine.mk)
	@mkdir -p $(ENGINE_BUILD)
	rm -f $@
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/toe_pkg.sv"\n' > $(ENGINE_BUILD)/lint.vlt
	verilator --lint-only -Wall --top-module toe_engine $(ENGINE_BUILD)/lint.vlt $(ENGINE_RTL) $(ENGINE_ASIC)
	verilator --lint-only -Wall --top-module toe_engine -DTOE_SRAM_COLLISION_OLD $(ENGINE_BUILD)/lint.vlt $(ENGINE_RTL) $(ENGINE_ASIC)
	yosys -q -l $(ENGINE_BUILD)/lint_slang.log -p "read_slang --top toe_engine $(ENGINE_RTL) $(ENGINE_ASIC); hierarchy -check -top toe_engine"
	iverilog -g2012 -o $(ENGINE_BUILD)/lint.vvp -s toe_engine $(ENGINE_RTL) $(ENGINE_ASIC) 2> $(ENGINE_BUILD)/lint_iverilog.log; \
	  status=$$?; grep -v ": sorry: constant selects" $(ENGINE_BUILD)/lint_iverilog.log || true; test $$status = 0
	python3 scripts/check_engine_primitives.py rtl/engine rtl/macro/asic
	touch $@

# The primitive check must reject a planted instance in a copy of the tree
engine-primitives-selftest:
	rm -rf $(ENGINE_BUILD)/planted && mkdir -p $(ENGINE_BUILD)/planted/engine $(ENGINE_BUILD)/planted/asic
	cp rtl/engine/*.sv $(ENGINE_BUILD)/planted/engine/
	cp rtl/macro/asic/*.sv $(ENGINE_BUILD)/planted/asic/
	sed -i 's/^endmodule/  DCCA planted_buffer (.CLKI(clk), .CE(1'"'"'b1), .CLKO());\nendmodule/' $(ENGINE_BUILD)/planted/engine/toe_skid.sv
	if python3 scripts/check_engine_primitives.py $(ENGINE_BUILD)/planted/engine $(ENGINE_BUILD)/planted/asic; then \
	  echo "primitive check missed the planted DCCA"; exit 1; fi
	echo "primitive check caught the planted DCCA"

# MACRO MAPPING
# Each slice table must map to exactly these block RAMs: width, depth,
# primitive, count and port width.
ENGINE_TABLES := 80:2048:DP16KD:9:9 468:512:PDPW16KD:13:36 126:1024:DP16KD:7:18 10:1024:DP16KD:1:18

engine-macro-map: $(ENGINE_BUILD)/macro/map.ok

$(ENGINE_BUILD)/macro/map.ok: $(call content_stamp,engine-macro,$(ENGINE_FPGA) $(ENGINE_PRIMITIVES) mk/engine.mk)
	@mkdir -p $(ENGINE_BUILD)/macro
	rm -f $@
	for table in $(ENGINE_TABLES); do \
	  IFS=: read width depth primitive count port <<< "$$table"; \
	  verilator --lint-only -Wall --top-module toe_sram_1r1w -GWIDTH=$$width -GDEPTH=$$depth \
	    $(ENGINE_FPGA) $(ENGINE_PRIMITIVES) || exit 1; \
	  yosys -q -l $(ENGINE_BUILD)/macro/synth_$${width}x$${depth}.log \
	    -p "read_slang --top toe_sram_1r1w -G WIDTH=$$width -G DEPTH=$$depth --blackboxed-module DP16KD --blackboxed-module PDPW16KD $(ENGINE_PRIMITIVES) rtl/macro/fpga/toe_sram_1r1w.sv" \
	    -p "synth_ecp5 -nowidelut -top toe_sram_1r1w -json $(ENGINE_BUILD)/macro/sram_$${width}x$${depth}.json" || exit 1; \
	  python3 -c 'import json, sys; \
	    cells = json.load(open(sys.argv[1]))["modules"]["toe_sram_1r1w"]["cells"].values(); \
	    rams = [c for c in cells if c["type"] in ("DP16KD", "PDPW16KD")]; \
	    keys = {"DP16KD": ("DATA_WIDTH_A", "DATA_WIDTH_B"), "PDPW16KD": ("DATA_WIDTH_W", "DATA_WIDTH_R")}; \
	    ports = sorted({int(c["parameters"][k], 2) for c in rams for k in keys[c["type"]]}); \
	    types = sorted({c["type"] for c in rams}); \
	    print(sys.argv[2], "x", sys.argv[3], ":", len(rams), "x", types, "ports", ports); \
	    sys.exit(0 if types == [sys.argv[4]] and len(rams) == int(sys.argv[5]) and ports == [int(sys.argv[6])] else 1)' \
	    $(ENGINE_BUILD)/macro/sram_$${width}x$${depth}.json $$width $$depth $$primitive $$count $$port || exit 1; \
	done
	touch $@

# ROUTER AND ARBITER OUT OF CONTEXT
# Every port goes through a register in the harness, so the paths from the
# slice heads through the merges and the dispatch decision are timed as they
# are in the engine. nextpnr does not time paths from or to ports.
define ENGINE_OOC_HARNESS
module toe_fabric_harness import toe_pkg::*; (
  input  logic clk, rst_n,
  input  logic [2189:0] stimulus,
  output logic [1690:0] observed);

  logic [2189:0] inputs;
  logic [1690:0] outputs;

  always_ff @(posedge clk) begin
    inputs <= stimulus;
    observed <= outputs;
  end

  logic [31:0] cfg_seq_start;
  assign cfg_seq_start = inputs[31:0];
  logic [0:0] enable;
  assign enable = inputs[32:32];
  logic [1:0] in_valid;
  assign in_valid = inputs[34:33];
  logic [511:0] in_data;
  assign in_data = inputs[546:35];
  logic [1:0] hdl_valid;
  assign hdl_valid = inputs[548:547];
  logic [27:0] hdl_handle;
  assign hdl_handle = inputs[576:549];
  logic [0:0] hdl_empty;
  assign hdl_empty = inputs[577:577];
  logic [0:0] dw_ready;
  assign dw_ready = inputs[578:578];
  logic [7:0] slice_space;
  assign slice_space = inputs[586:579];
  logic [11:0] live_valid;
  assign live_valid = inputs[598:587];
  logic [383:0] live_seq;
  assign live_seq = inputs[982:599];
  logic [127:0] horizon;
  assign horizon = inputs[1110:983];
  logic [3:0] slice_rel_valid;
  assign slice_rel_valid = inputs[1114:1111];
  logic [299:0] slice_rel_data;
  assign slice_rel_data = inputs[1414:1115];
  logic [3:0] slice_rpl_valid;
  assign slice_rpl_valid = inputs[1418:1415];
  logic [579:0] slice_rpl_data;
  assign slice_rpl_data = inputs[1998:1419];
  logic [0:0] rel_ready;
  assign rel_ready = inputs[1999:1999];
  logic [0:0] rpl_ready;
  assign rpl_ready = inputs[2000:2000];
  logic [0:0] df_ready;
  assign df_ready = inputs[2001:2001];
  logic [127:0] release_horizon;
  assign release_horizon = inputs[2129:2002];
  logic [3:0] slice_ret_valid;
  assign slice_ret_valid = inputs[2133:2130];
  logic [55:0] slice_ret_handle;
  assign slice_ret_handle = inputs[2189:2134];
  logic [0:0] in_ready;
  assign outputs[0:0] = in_ready;
  logic [1:0] hdl_take;
  assign outputs[2:1] = hdl_take;
  logic [0:0] dw_valid;
  assign outputs[3:3] = dw_valid;
  logic [13:0] dw_handle;
  assign outputs[17:4] = dw_handle;
  logic [255:0] dw_data;
  assign outputs[273:18] = dw_data;
  logic [7:0] slice_valid;
  assign outputs[281:274] = slice_valid;
  logic [1127:0] slice_data;
  assign outputs[1409:282] = slice_data;
  logic [31:0] next_seq;
  assign outputs[1441:1410] = next_seq;
  logic [3:0] slice_rel_pop;
  assign outputs[1445:1442] = slice_rel_pop;
  logic [3:0] slice_rpl_pop;
  assign outputs[1449:1446] = slice_rpl_pop;
  logic [0:0] rel_valid;
  assign outputs[1450:1450] = rel_valid;
  logic [74:0] rel_data;
  assign outputs[1525:1451] = rel_data;
  logic [0:0] rpl_valid;
  assign outputs[1526:1526] = rpl_valid;
  logic [144:0] rpl_data;
  assign outputs[1671:1527] = rpl_data;
  logic [0:0] df_valid;
  assign outputs[1672:1672] = df_valid;
  logic [13:0] df_handle;
  assign outputs[1686:1673] = df_handle;
  logic [3:0] slice_ret_pop;
  assign outputs[1690:1687] = slice_ret_pop;

  toe_router router (.clk, .rst_n, .cfg_seq_start, .enable, .in_valid, .in_ready, .in_data,
    .hdl_valid, .hdl_handle, .hdl_take, .hdl_empty, .dw_valid, .dw_ready, .dw_handle, .dw_data,
    .slice_valid, .slice_space, .slice_data, .next_seq, .live_valid, .live_seq);

  toe_arbiter arbiter (.clk, .rst_n, .horizon, .release_horizon, .slice_rel_valid, .slice_rel_pop, .slice_rel_data,
    .slice_rpl_valid, .slice_rpl_pop, .slice_rpl_data, .slice_ret_valid, .slice_ret_pop, .slice_ret_handle,
    .rel_valid, .rel_ready, .rel_data, .rpl_valid, .rpl_ready, .rpl_data, .df_valid, .df_ready, .df_handle);

endmodule
endef

engine-ooc-router: $(ENGINE_BUILD)/ooc/summary.txt

$(ENGINE_BUILD)/ooc/fabric.json: $(call content_stamp,engine-ooc,$(ENGINE_FABRIC) mk/engine.mk)
	@mkdir -p $(ENGINE_BUILD)/ooc
	$(shell mkdir -p $(ENGINE_BUILD)/ooc)$(file > $(ENGINE_BUILD)/ooc/harness.sv,$(ENGINE_OOC_HARNESS))
	yosys -q -l $(ENGINE_BUILD)/ooc/synth.log \
	  -p "read_slang --top toe_fabric_harness $(ENGINE_FABRIC) $(ENGINE_BUILD)/ooc/harness.sv" \
	  -p "synth_ecp5 -nowidelut -top toe_fabric_harness -json $@" \
	  -p "tee -o $(ENGINE_BUILD)/ooc/synth_stat.txt stat"

# Timed a third above the 50 MHz engine clock. The status is kept so that the
# figures are summarized even when timing fails, and the target fails after.
$(ENGINE_BUILD)/ooc/pnr.status: $(ENGINE_BUILD)/ooc/fabric.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	  --freq 67 --seed 1 --json $< --report $(ENGINE_BUILD)/ooc/report.json \
	  -l $(ENGINE_BUILD)/ooc/pnr.log > /dev/null 2>&1; echo $$? > $@

# The harness registers are counted as flip-flops but add no LUTs
$(ENGINE_BUILD)/ooc/summary.txt: $(ENGINE_BUILD)/ooc/pnr.status
	rm -f $@
	python3 -c 'import json, sys; \
	  r = json.load(open(sys.argv[1])); u = r["utilization"]; p = r["critical_paths"][0]["path"]; \
	  print("luts", u["TRELLIS_COMB"]["used"]); print("ffs_with_harness", u["TRELLIS_FF"]["used"]); \
	  print("lutram", u["TRELLIS_RAMW"]["used"]); print("brams", u["DP16KD"]["used"]); \
	  print("fmax_mhz %.2f" % r["fmax"]["clk"]["achieved"]); print("target_mhz", r["fmax"]["clk"]["constraint"]); \
	  print("critical_from", p[0]["from"]["cell"] + "." + p[0]["from"]["port"]); \
	  print("critical_to", p[-1]["to"]["cell"] + "." + p[-1]["to"]["port"])' \
	  $(ENGINE_BUILD)/ooc/report.json > $@.part
	mv $@.part $@
	cat $@
	test "$$(cat $<)" = 0
