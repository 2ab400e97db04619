# REFERENCE MODEL, TRAFFIC AND COMPARE
REF_BUILD := $(BUILD)/ref
REF_TOOLS := ref/toe_model.py ref/traffic.py
REF_PROFILES := uniform hot backtoback equal immediate fanout overflow reads seqwrap fullload mixed access

# messages per committed case, sized to keep every file under 200 KB
REF_MESSAGES_overflow := 6000
REF_MESSAGES_fullload := 5200
REF_MESSAGES_DEFAULT := 4000
ref_messages = $(or $(REF_MESSAGES_$(1)),$(REF_MESSAGES_DEFAULT))

REF_CASES := $(foreach profile,$(REF_PROFILES),tests/cases/ref_$(profile).trf) \
  tests/cases/ref_fullload_pool.trf tests/cases/ref_equal_wide.trf \
  tests/cases/ref_cancel_default.trf tests/cases/ref_cancel_low_limits.trf tests/cases/ref_cancel_mixed.trf

.PHONY: ref-test ref-faults ref-cases ref-expected ref-stampwrap ref-speed

ref-test:
	python3 -m pytest -q -p no:cacheprovider ref/

# every unit test must fail under at least one fault planted in a copy of ref/
ref-faults:
	@mkdir -p $(REF_BUILD)
	set -o pipefail; python3 ref/fault_check.py | tee $(REF_BUILD)/fault_check.txt

ref-cases: $(REF_CASES)

tests/cases/ref_%.trf: $(call content_stamp,ref-tools,$(REF_TOOLS))
	@mkdir -p tests/cases
	python3 ref/traffic.py --profile $* --seed 1 --messages $(call ref_messages,$*) -o $@

tests/cases/ref_fullload_pool.trf: $(call content_stamp,ref-tools,$(REF_TOOLS))
	@mkdir -p tests/cases
	python3 ref/traffic.py --profile fullload --seed 2 --messages 6400 --pool-occupancy 256 -o $@

tests/cases/ref_equal_wide.trf: $(call content_stamp,ref-tools,$(REF_TOOLS))
	@mkdir -p tests/cases
	python3 ref/traffic.py --profile equal --seed 2 --messages 4000 --fanout-limit 14 --chain-limit 32 -o $@

tests/cases/ref_cancel_default.trf: $(call content_stamp,ref-tools,$(REF_TOOLS))
	@mkdir -p tests/cases
	python3 ref/traffic.py --profile cancel --seed 1 --messages 4000 -o $@

tests/cases/ref_cancel_low_limits.trf: $(call content_stamp,ref-tools,$(REF_TOOLS))
	@mkdir -p tests/cases
	python3 ref/traffic.py --profile cancel --seed 2 --messages 4000 --fanout-limit 2 --chain-limit 3 -o $@

tests/cases/ref_cancel_mixed.trf: $(call content_stamp,ref-tools,$(REF_TOOLS))
	@mkdir -p tests/cases
	python3 ref/traffic.py --profile mixed --seed 3 --messages 4000 --cancel-interval 50 -o $@

# expected results of the committed cases
ref-expected: $(patsubst tests/cases/%.trf,$(REF_BUILD)/%.out,$(REF_CASES))

$(REF_BUILD)/%.out: tests/cases/%.trf $(call content_stamp,ref-model,ref/toe_model.py)
	@mkdir -p $(REF_BUILD)
	python3 ref/toe_model.py $< -o $@

# The stamp-wrap case needs about 100,000 messages, too many to commit.
ref-stampwrap: $(REF_BUILD)/stampwrap.out

$(REF_BUILD)/stampwrap.trf: $(call content_stamp,ref-tools,$(REF_TOOLS))
	@mkdir -p $(REF_BUILD)
	python3 ref/traffic.py --profile stampwrap --seed 1 --messages 100000 -o $@

$(REF_BUILD)/stampwrap.out: $(REF_BUILD)/stampwrap.trf $(call content_stamp,ref-model,ref/toe_model.py)
	python3 ref/toe_model.py $< -o $@

# model speed on ten million full-load messages, streamed from the generator
ref-speed:
	@mkdir -p $(REF_BUILD)
	set -o pipefail; python3 ref/traffic.py --profile fullload --seed 1 --messages 10000000 --stream \
	  | python3 ref/toe_model.py --stream --stats 2>&1 >/dev/null | tee $(REF_BUILD)/speed.txt
