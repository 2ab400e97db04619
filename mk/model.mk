# MURPHI MODELS (outside CI)
MODEL_BUILD := $(BUILD)/model
MODEL_SOURCES := model/message_protocol.m model/slice_pipeline.m model/check.sh

# The message model runs in several configurations because their product
# exceeds five minutes: traffic collisions without faults, one fault on
# shorter traffic, the liveness proof after a fault, a long fixed stream for
# the live window, and two CANCELs of one counter for the return queue.
# Scripts from 4^MESSAGES on hold a CANCEL. The fault runs on two messages
# retain one engine message, and those of every script leave the
# reconfiguration to the recovery runs. That cuts the largest scripts to
# between a quarter and a third. The scripts are then split into pieces of
# at most about ten million states, which leaves nothing out.
MESSAGE_TRAFFIC := MESSAGES=3 SCRIPT_FIRST=0 SCRIPT_LAST=31 FAULTS=0 PROVE_LIVE=false COVER_TRAFFIC=true
MESSAGE_TRAFFIC_32 := MESSAGES=3 SCRIPT_FIRST=32 SCRIPT_LAST=63 FAULTS=0 PROVE_LIVE=false COVER_TRAFFIC=false
MESSAGE_CANCEL := MESSAGES=3 SCRIPT_FIRST=64 SCRIPT_LAST=94 FAULTS=0 PROVE_LIVE=false COVER_TRAFFIC=false COVER_CANCEL=true
MESSAGE_CANCEL_95 := MESSAGES=3 SCRIPT_FIRST=95 SCRIPT_LAST=124 FAULTS=0 PROVE_LIVE=false COVER_TRAFFIC=false COVER_CANCEL_LAST=true
MESSAGE_FAULT := MESSAGES=2 FAULTS=1 TX_SLOTS=1 RECONFIGURE=false PROVE_LIVE=false COVER_TRAFFIC=false
MESSAGE_FAULTS := $(MESSAGE_FAULT) SCRIPT_FIRST=0 SCRIPT_LAST=2
MESSAGE_FAULTS_3 := $(MESSAGE_FAULT) SCRIPT_FIRST=3 SCRIPT_LAST=5
MESSAGE_FAULTS_6 := $(MESSAGE_FAULT) SCRIPT_FIRST=6 SCRIPT_LAST=7
MESSAGE_FAULTS_8 := $(MESSAGE_FAULT) SCRIPT_FIRST=8 SCRIPT_LAST=9
MESSAGE_FAULTS_10 := $(MESSAGE_FAULT) SCRIPT_FIRST=10 SCRIPT_LAST=10
MESSAGE_FAULTS_11 := $(MESSAGE_FAULT) SCRIPT_FIRST=11 SCRIPT_LAST=13
MESSAGE_FAULTS_14 := $(MESSAGE_FAULT) SCRIPT_FIRST=14 SCRIPT_LAST=15
MESSAGE_CANCEL_FAULTS := $(MESSAGE_FAULT) SCRIPT_FIRST=16 SCRIPT_LAST=19
MESSAGE_CANCEL_FAULTS_20 := $(MESSAGE_FAULT) SCRIPT_FIRST=20 SCRIPT_LAST=21 COVER_FAULTS=false COVER_CANCEL_FAULTS=true
MESSAGE_CANCEL_FAULTS_22 := $(MESSAGE_FAULT) SCRIPT_FIRST=22 SCRIPT_LAST=24
MESSAGE_RECOVERY := MESSAGES=1 SCRIPT_FIRST=0 SCRIPT_LAST=4 FAULTS=1 PROVE_LIVE=true COVER_TRAFFIC=false
MESSAGE_CANCEL_RECOVERY := MESSAGES=2 SCRIPT_FIRST=20 SCRIPT_LAST=20 TX_SLOTS=1 FAULTS=1 PROVE_LIVE=true COVER_TRAFFIC=false COVER_FAULTS=false COVER_CANCEL_FAULTS=true
MESSAGE_WINDOW := MESSAGES=5 SCRIPT_FIRST=350 SCRIPT_LAST=350 TX_SLOTS=1 FAULTS=0 PROVE_LIVE=true COVER_TRAFFIC=false
MESSAGE_CANCEL_HOLD := MESSAGES=4 SCRIPT_FIRST=520 SCRIPT_LAST=520 FAULTS=0 PROVE_LIVE=true COVER_TRAFFIC=false COVER_HOLD=true

# The RTL charges a walk of V entries 4 (V + 2) messages of walk debt, at
# least 12, which no run of six messages can pay off. The pipeline model
# charges V and saturates at 2 (1 in slice_mixed), so that a walk is paid
# off and the saturation is reached. slice_debt_rtl keeps the RTL's figures.
SLICE_MIXED := MESSAGES=5 CHOICE_MASK=127 DEBT_LIMIT=1
SLICE_DEEP := MESSAGES=6 CHOICE_MASK=15 CHAIN_LIMIT=3
SLICE_DEBT_RTL := $(SLICE_DEEP) DEBT_FACTOR=4 WALK_OVERHEAD=2 DEBT_LIMIT=8191

# CANCEL runs, checked against the order contract. Four messages of all nine
# kinds, five of the six kinds that cancel and walk on one counter (with a
# dead table of one entry too), and six that put a cancelled entry in a
# chain behind live ways for the scrubber's chain phase.
SLICE_CANCEL := MESSAGES=4 CHOICE_MASK=511 COVER_TRAFFIC=false COVER_CANCEL=true
SLICE_CANCEL_WALK := MESSAGES=5 CHOICE_MASK=399 COVER_TRAFFIC=false COVER_CANCEL=true COVER_CANCEL_WALK=true
SLICE_CANCEL_TABLE1 := MESSAGES=5 CHOICE_MASK=399 DEAD_ENTRIES=1 COVER_TRAFFIC=false COVER_CANCEL=true
SLICE_CANCEL_CHAIN := MESSAGES=6 CHOICE_MASK=269 COVER_TRAFFIC=false COVER_CHAIN=true

# Periodic steps skipped while a count walk's own debt is owed. In
# slice_cancel_skip that debt is paid before a step can follow an INC walk,
# so slice_cancel_skip_debt charges three messages per entry and posts and
# increments on one key.
SLICE_CANCEL_SKIP := $(SLICE_CANCEL_CHAIN) STEP_SKIP=true COVER_SKIP=true
SLICE_CANCEL_SKIP_DEBT := MESSAGES=6 CHOICE_MASK=266 DEBT_FACTOR=3 DEBT_LIMIT=3 STEP_SKIP=true \
  COVER_TRAFFIC=false COVER_SKIP_WALK=true

.PHONY: model model-selftest

model: $(MODEL_BUILD)/summary.txt
	@cat $<

$(MODEL_BUILD)/summary.txt: $(call content_stamp,model,$(MODEL_SOURCES))
	@mkdir -p $(MODEL_BUILD)
	@rm -f $@ $@.part
	set -o pipefail; model/check.sh model/message_protocol.m message_traffic $(MODEL_BUILD) $(MESSAGE_TRAFFIC) | tee -a $@.part
	set -o pipefail; model/check.sh model/message_protocol.m message_traffic_32 $(MODEL_BUILD) $(MESSAGE_TRAFFIC_32) | tee -a $@.part
	set -o pipefail; model/check.sh model/message_protocol.m message_cancel $(MODEL_BUILD) $(MESSAGE_CANCEL) | tee -a $@.part
	set -o pipefail; model/check.sh model/message_protocol.m message_cancel_95 $(MODEL_BUILD) $(MESSAGE_CANCEL_95) | tee -a $@.part
	set -o pipefail; model/check.sh model/message_protocol.m message_faults $(MODEL_BUILD) $(MESSAGE_FAULTS) | tee -a $@.part
	set -o pipefail; model/check.sh model/message_protocol.m message_faults_3 $(MODEL_BUILD) $(MESSAGE_FAULTS_3) | tee -a $@.part
	set -o pipefail; model/check.sh model/message_protocol.m message_faults_6 $(MODEL_BUILD) $(MESSAGE_FAULTS_6) | tee -a $@.part
	set -o pipefail; model/check.sh model/message_protocol.m message_faults_8 $(MODEL_BUILD) $(MESSAGE_FAULTS_8) | tee -a $@.part
	set -o pipefail; model/check.sh model/message_protocol.m message_faults_10 $(MODEL_BUILD) $(MESSAGE_FAULTS_10) | tee -a $@.part
	set -o pipefail; model/check.sh model/message_protocol.m message_faults_11 $(MODEL_BUILD) $(MESSAGE_FAULTS_11) | tee -a $@.part
	set -o pipefail; model/check.sh model/message_protocol.m message_faults_14 $(MODEL_BUILD) $(MESSAGE_FAULTS_14) | tee -a $@.part
	set -o pipefail; model/check.sh model/message_protocol.m message_cancel_faults $(MODEL_BUILD) $(MESSAGE_CANCEL_FAULTS) | tee -a $@.part
	set -o pipefail; model/check.sh model/message_protocol.m message_cancel_faults_20 $(MODEL_BUILD) $(MESSAGE_CANCEL_FAULTS_20) | tee -a $@.part
	set -o pipefail; model/check.sh model/message_protocol.m message_cancel_faults_22 $(MODEL_BUILD) $(MESSAGE_CANCEL_FAULTS_22) | tee -a $@.part
	set -o pipefail; model/check.sh model/message_protocol.m message_recovery $(MODEL_BUILD) $(MESSAGE_RECOVERY) | tee -a $@.part
	set -o pipefail; model/check.sh model/message_protocol.m message_cancel_recovery $(MODEL_BUILD) $(MESSAGE_CANCEL_RECOVERY) | tee -a $@.part
	set -o pipefail; model/check.sh model/message_protocol.m message_window $(MODEL_BUILD) $(MESSAGE_WINDOW) | tee -a $@.part
	set -o pipefail; model/check.sh model/message_protocol.m message_cancel_hold $(MODEL_BUILD) $(MESSAGE_CANCEL_HOLD) | tee -a $@.part
	set -o pipefail; model/check.sh model/slice_pipeline.m slice_mixed $(MODEL_BUILD) $(SLICE_MIXED) | tee -a $@.part
	set -o pipefail; model/check.sh model/slice_pipeline.m slice_deep $(MODEL_BUILD) $(SLICE_DEEP) | tee -a $@.part
	set -o pipefail; model/check.sh model/slice_pipeline.m slice_debt_rtl $(MODEL_BUILD) $(SLICE_DEBT_RTL) | tee -a $@.part
	set -o pipefail; model/check.sh model/slice_pipeline.m slice_cancel $(MODEL_BUILD) $(SLICE_CANCEL) | tee -a $@.part
	set -o pipefail; model/check.sh model/slice_pipeline.m slice_cancel_walk $(MODEL_BUILD) $(SLICE_CANCEL_WALK) | tee -a $@.part
	set -o pipefail; model/check.sh model/slice_pipeline.m slice_cancel_table1 $(MODEL_BUILD) $(SLICE_CANCEL_TABLE1) | tee -a $@.part
	set -o pipefail; model/check.sh model/slice_pipeline.m slice_cancel_chain $(MODEL_BUILD) $(SLICE_CANCEL_CHAIN) | tee -a $@.part
	set -o pipefail; model/check.sh model/slice_pipeline.m slice_cancel_skip $(MODEL_BUILD) $(SLICE_CANCEL_SKIP) | tee -a $@.part
	set -o pipefail; model/check.sh model/slice_pipeline.m slice_cancel_skip_debt $(MODEL_BUILD) $(SLICE_CANCEL_SKIP_DEBT) | tee -a $@.part
	@mv $@.part $@

# Each copy below has a known fault, and the target fails unless every
# check rejects its copy.
model-selftest:
	@mkdir -p $(MODEL_BUILD)/selftest
	! model/check.sh model/message_protocol.m no_link_try $(MODEL_BUILD)/selftest $(MESSAGE_FAULTS) LINK_TRY=false
	! model/check.sh model/message_protocol.m no_window_guard $(MODEL_BUILD)/selftest $(MESSAGE_WINDOW) WINDOW_GUARD=false
	! model/check.sh model/message_protocol.m no_config_session $(MODEL_BUILD)/selftest $(MESSAGE_RECOVERY) PROVE_LIVE=false CONFIG_SESSION=false
	model/check.sh model/message_protocol.m no_accept_order $(MODEL_BUILD)/selftest $(MESSAGE_RECOVERY) PROVE_LIVE=false \
	  ACCEPT_ORDER=false | grep 'FAIL (Assertion failed: .*message lost'
	model/check.sh model/message_protocol.m no_accept_low_first $(MODEL_BUILD)/selftest $(MESSAGE_RECOVERY) PROVE_LIVE=false \
	  ACCEPT_LOW_FIRST=false | grep 'FAIL (Assertion failed: .*message lost'
	sed '/^      case CANCEL:$$/,/^        end;$$/{/dead\[\|undefine slice\[i\]\.pending/d}' \
	  model/message_protocol.m > $(MODEL_BUILD)/selftest/cancel_keeps_command.m
	model/check.sh $(MODEL_BUILD)/selftest/cancel_keeps_command.m cancel_keeps_command $(MODEL_BUILD)/selftest $(MESSAGE_CANCEL) \
	  | grep 'FAIL (Assertion failed: .*removed command released'
	sed 's/^    dead\[h\] := false;$$/    dead[h] := true;/' model/message_protocol.m > $(MODEL_BUILD)/selftest/reclaim_twice.m
	model/check.sh $(MODEL_BUILD)/selftest/reclaim_twice.m reclaim_twice $(MODEL_BUILD)/selftest $(MESSAGE_CANCEL) \
	  | grep 'FAIL (invariant "every handle held once or free" failed'
	sed 's/^    & may_leave(i, slice\[i\].replies.abs, false)$$/    \& (script[slice[i].replies.msg].op = CANCEL | may_leave(i, slice[i].replies.abs, false))/' \
	  model/message_protocol.m > $(MODEL_BUILD)/selftest/cancelled_early.m
	model/check.sh $(MODEL_BUILD)/selftest/cancelled_early.m cancelled_early $(MODEL_BUILD)/selftest $(MESSAGE_CANCEL) \
	  | grep 'FAIL (Assertion failed: .*reply passed an'
	model/check.sh model/message_protocol.m no_send_check $(MODEL_BUILD)/selftest $(MESSAGE_RECOVERY) SEND_CHECK=false \
	  | grep 'FAIL (liveness property "every owed result is delivered and every handle returned" violated'
	sed '/^    case TRAIN:$$/,/^    case CHECK:$$/{/l.peer_training := true;/d}' model/message_protocol.m \
	  > $(MODEL_BUILD)/selftest/train_unanswered.m
	model/check.sh $(MODEL_BUILD)/selftest/train_unanswered.m train_unanswered $(MODEL_BUILD)/selftest $(MESSAGE_RECOVERY) \
	  | grep 'FAIL (liveness property "every owed result is delivered and every handle returned" violated'
	! model/check.sh model/message_protocol.m no_such_constant $(MODEL_BUILD)/selftest MISSING=1
	sed 's/^rule "run complete"/rule "run complete" &/' model/message_protocol.m > $(MODEL_BUILD)/selftest/syntax.m
	! model/check.sh $(MODEL_BUILD)/selftest/syntax.m syntax $(MODEL_BUILD)/selftest
	! MODEL_TIME_LIMIT=1 model/check.sh model/message_protocol.m time_limit $(MODEL_BUILD)/selftest $(MESSAGE_FAULTS)
	sed 's/assert !port.poisoned | (!isundefined(held) & held = row)/assert !port.poisoned/' \
	  model/slice_pipeline.m > $(MODEL_BUILD)/selftest/no_held_write.m
	! model/check.sh $(MODEL_BUILD)/selftest/no_held_write.m no_held_write $(MODEL_BUILD)/selftest $(SLICE_DEEP)
	sed 's/if !isundefined(s6.message.id) then oldest := s6.message.id;/if false then oldest := 0;/' \
	  model/slice_pipeline.m > $(MODEL_BUILD)/selftest/horizon_skips_s6.m
	! model/check.sh $(MODEL_BUILD)/selftest/horizon_skips_s6.m horizon_skips_s6 $(MODEL_BUILD)/selftest $(SLICE_DEEP)
	sed 's/elsif s6.walk != NO_WALK then refused := true;/elsif s6.walk != NO_WALK then refused := walk_debt > 0;/' \
	  model/slice_pipeline.m > $(MODEL_BUILD)/selftest/debt_walk_ahead.m
	! model/check.sh $(MODEL_BUILD)/selftest/debt_walk_ahead.m debt_walk_ahead $(MODEL_BUILD)/selftest $(SLICE_DEEP)
	sed 's/else refused := walk_debt > 1; end;/else refused := walk_debt > 0; end;/' \
	  model/slice_pipeline.m > $(MODEL_BUILD)/selftest/debt_paid_ahead.m
	! model/check.sh $(MODEL_BUILD)/selftest/debt_paid_ahead.m debt_paid_ahead $(MODEL_BUILD)/selftest $(SLICE_DEEP)
	sed 's/if isundefined(s6.message.id) then refused := walk_debt > 0;/if isundefined(s6.message.id) then refused := walk_debt > 1;/' \
	  model/slice_pipeline.m > $(MODEL_BUILD)/selftest/debt_bubble.m
	! model/check.sh $(MODEL_BUILD)/selftest/debt_bubble.m debt_bubble $(MODEL_BUILD)/selftest $(SLICE_DEEP)
	model/check.sh model/slice_pipeline.m cancel_count_in_s2 $(MODEL_BUILD)/selftest $(SLICE_CANCEL) COUNT_AT_S6=false \
	  | grep "FAIL (Assertion failed: .*pending count differs from the counter's live commands"
	model/check.sh model/slice_pipeline.m no_walk_tracking $(MODEL_BUILD)/selftest $(SLICE_CANCEL_CHAIN) WALK_TRACKING=false \
	  | grep "FAIL (Assertion failed: .*scrubber's cursor is not in its bucket's chain"
	model/check.sh model/slice_pipeline.m active_cleared_early $(MODEL_BUILD)/selftest $(SLICE_CANCEL) ACTIVE_HOLD=false \
	  | grep 'FAIL (invariant "dead table entries only while the scrubber is active" failed'
	model/check.sh model/slice_pipeline.m dead_way_matched $(MODEL_BUILD)/selftest $(SLICE_CANCEL) WAY_GEN=false \
	  | grep "FAIL (Assertion failed: .*INC released more than its counter's live commands"
	model/check.sh model/slice_pipeline.m no_cancel_bypass $(MODEL_BUILD)/selftest $(SLICE_CANCEL) CANCEL_BYPASS=false \
	  | grep "FAIL (Assertion failed: .*generation differs from the counter's"
	sed 's/^      if STEP_SKIP & !s5.hold & step_held then$$/      if STEP_SKIP \& !s5.hold \& refused then/' \
	  model/slice_pipeline.m > $(MODEL_BUILD)/selftest/skip_any_debt.m
	model/check.sh $(MODEL_BUILD)/selftest/skip_any_debt.m skip_any_debt $(MODEL_BUILD)/selftest $(SLICE_CANCEL_SKIP) \
	  | grep "FAIL (Assertion failed: .*periodic step skipped other than a count walk's debt says"
	sed 's/^  else step_held := count_debt > 1; end;$$/  elsif s6.walk != NO_WALK then step_held := false; else step_held := count_debt > 1; end;/' \
	  model/slice_pipeline.m > $(MODEL_BUILD)/selftest/inc_walk_ends_skip.m
	model/check.sh $(MODEL_BUILD)/selftest/inc_walk_ends_skip.m inc_walk_ends_skip $(MODEL_BUILD)/selftest $(SLICE_CANCEL_SKIP_DEBT) \
	  | grep "FAIL (Assertion failed: .*periodic step skipped other than a count walk's debt says"
