# Model checking of the proxy-tag protocol and the tag pipeline (rumur), outside CI

MODEL_DIR ?= build/formal
MODEL_THREADS ?= 8
MODEL_LIMIT ?= 300
MODEL_RUN = MODEL_DIR=$(MODEL_DIR) MODEL_THREADS=$(MODEL_THREADS) MODEL_LIMIT=$(MODEL_LIMIT) \
	sh formal/run_model.sh

# a variant whose first counterexample depends on the search order runs on one thread
MODEL_RUN_ONE_THREAD = MODEL_DIR=$(MODEL_DIR) MODEL_THREADS=1 MODEL_LIMIT=$(MODEL_LIMIT) \
	sh formal/run_model.sh

PROTOCOL_MODEL = formal/tag_protocol.m
PIPELINE_MODEL = formal/tag_pipeline.m
PROTOCOL_QUIET_ENV = FAULTS=false MANAGEMENT=false
PIPELINE_WORDS = TAGS=3 WORDS=2 IN_FLIGHT=4 MAX_WAIT=2 FLUSH_COMMANDS=false IDLE_BANK_READS=false REQUESTER_READS=false \
	PART_WORDS=0
PIPELINE_RTL_CLEAR = CLEAR_AFTER_READ=true OTHER_DOMAIN_LASTS=1

# completions on slice 1 only, to stay inside the time limit
PIPELINE_RTL_FLUSH = CLEAR_AFTER_READ=true RTL_EDGES=true RTL_FLUSH=true IDLE_BANK_READS=false \
	REQUESTER_READS=false
PIPELINE_EARLY = CLEAR_AFTER_READ=true EARLY_SLOT=true EARLY_REPEAT=true MISREAD_HEADERS=1 NP_MARGIN=2 \
	IN_FLIGHT=4 FLUSH_COMMANDS=false IDLE_BANK_READS=false REQUESTER_READS=false

# the flush with early reads, three headers in flight, last completions only and no misread header,
# to stay inside the time limit (no completion is ever refused at this size)
PIPELINE_FLUSH_EARLY = $(PIPELINE_RTL_FLUSH) EARLY_SLOT=true EARLY_REPEAT=true NP_MARGIN=2 IN_FLIGHT=3 \
	PART_WORDS=0 REFUSALS=false

# the release 1.1 read window, with completions on both slices for bank 0 and no flush, and with the
# RTL's flush and completions on slice 1 only, where a refused completion waits at most two cycles
PIPELINE_WINDOW = WINDOW=true CLEAR_AFTER_READ=true RTL_EDGES=true FLUSH_COMMANDS=false \
	IDLE_BANK_READS=false MAX_WAIT=3
PIPELINE_WINDOW_FLUSH = $(PIPELINE_RTL_FLUSH) WINDOW=true MAX_WAIT=2

.PHONY: model model-checks model-variants

# the checked runs must not share the machine with the variants, or they near the time limit
.NOTPARALLEL: model
model: model-checks model-variants

model-checks:
	$(MODEL_RUN) protocol $(PROTOCOL_MODEL) pass
	$(MODEL_RUN) protocol_progress $(PROTOCOL_MODEL) pass $(PROTOCOL_QUIET_ENV)
	$(MODEL_RUN) pipeline $(PIPELINE_MODEL) pass
	$(MODEL_RUN) pipeline_two_words $(PIPELINE_MODEL) pass $(PIPELINE_WORDS)
	$(MODEL_RUN) pipeline_clear_after_read $(PIPELINE_MODEL) pass $(PIPELINE_RTL_CLEAR)
	$(MODEL_RUN) pipeline_flush $(PIPELINE_MODEL) pass $(PIPELINE_RTL_FLUSH)
	$(MODEL_RUN) pipeline_early $(PIPELINE_MODEL) pass $(PIPELINE_EARLY)
	$(MODEL_RUN) pipeline_flush_early $(PIPELINE_MODEL) pass $(PIPELINE_FLUSH_EARLY)
	$(MODEL_RUN) pipeline_window $(PIPELINE_MODEL) pass $(PIPELINE_WINDOW)
	$(MODEL_RUN) pipeline_window_flush $(PIPELINE_MODEL) pass $(PIPELINE_WINDOW_FLUSH)

# each variant drops one design rule (the late duplicate widens what the completer
# may do) and must stop on the check that guards it
model-variants:
	$(MODEL_RUN) protocol_no_index_check $(PROTOCOL_MODEL) \
	  "completion of no request restored to a requester" INDEX_CHECK=false
	$(MODEL_RUN) protocol_no_domain_check $(PROTOCOL_MODEL) \
	  "completion of no request restored to a requester" DOMAIN_CHECK=false
	$(MODEL_RUN) protocol_one_step_flush $(PROTOCOL_MODEL) \
	  "completion restored to a request that does not own the tag" TWO_STEP_FLUSH=false
	$(MODEL_RUN) protocol_no_quiet_time $(PROTOCOL_MODEL) \
	  "completion restored to a request that does not own the tag" QUIET_TIME=false
	$(MODEL_RUN) protocol_front_holds_for_tag $(PROTOCOL_MODEL) \
	  "deadlock" NP_READY=false $(PROTOCOL_QUIET_ENV)
	MODEL_DEADLOCK=off $(MODEL_RUN) protocol_front_holds_for_tag_liveness $(PROTOCOL_MODEL) \
	  "every request can finish" NP_READY=false $(PROTOCOL_QUIET_ENV)
	$(MODEL_RUN) protocol_last_by_byte_count $(PROTOCOL_MODEL) \
	  "a request that the completer has finished holds no tag" LAST_ON_ERROR=false $(PROTOCOL_QUIET_ENV)
	$(MODEL_RUN) protocol_late_duplicate $(PROTOCOL_MODEL) \
	  "completion restored to a request that does not own the tag" LATE_DUPLICATES=true
	$(MODEL_RUN) pipeline_no_write_delay $(PIPELINE_MODEL) \
	  "bank read and write hit one word at one edge" WRITE_DELAY=false
	$(MODEL_RUN) pipeline_entry_conflict $(PIPELINE_MODEL) \
	  "bank read and write hit one word at one edge" WORD_CONFLICT=false
	$(MODEL_RUN) pipeline_no_return_register $(PIPELINE_MODEL) \
	  "two entries need one return lane in one cycle" RETURN_ALIGN=false
	$(MODEL_RUN) pipeline_fixed_priority $(PIPELINE_MODEL) \
	  "refused completion waited too long" OLDEST_FIRST=false
	$(MODEL_RUN) pipeline_one_free_port $(PIPELINE_MODEL) \
	  "more crossbar frees than free ports" FREE_PORTS=1
	$(MODEL_RUN) pipeline_np_ready_from_old_count $(PIPELINE_MODEL) \
	  "np_ready covers the request it lets in" NP_READY_NEXT_COUNT=false
	$(MODEL_RUN) pipeline_credit_at_allocation $(PIPELINE_MODEL) \
	  "free counter equals clear bits minus reserved credits" CREDIT_AT_FRONT=false
	$(MODEL_RUN) pipeline_free_without_clear $(PIPELINE_MODEL) \
	  "a busy tag has exactly one holder" TEST_AND_CLEAR=false
	$(MODEL_RUN) pipeline_flush_races_free $(PIPELINE_MODEL) \
	  "a busy tag has exactly one holder" FLUSH_YIELDS=false
	$(MODEL_RUN) pipeline_refused_completion_steps_aside $(PIPELINE_MODEL) \
	  "header left the slice out of order" FRONT_IN_ORDER=false
	$(MODEL_RUN) pipeline_share_last $(PIPELINE_MODEL) \
	  "a busy tag has exactly one holder" $(PIPELINE_RTL_CLEAR) SHARE_SKIPS_LAST=false
	$(MODEL_RUN) pipeline_share_other_domain $(PIPELINE_MODEL) \
	  "completion from another domain found its entry" $(PIPELINE_RTL_CLEAR) SHARE_SAME_DOMAIN=false
	$(MODEL_RUN_ONE_THREAD) pipeline_share_other_slice $(PIPELINE_MODEL) \
	  "completion reached stage 5 without its entry" $(PIPELINE_RTL_CLEAR) SHARE_SAME_SLICE=false
	$(MODEL_RUN) pipeline_flush_no_disarm $(PIPELINE_MODEL) \
	  "a busy tag has exactly one holder" $(PIPELINE_RTL_FLUSH) FLUSH_DISARM=false
	$(MODEL_RUN) pipeline_early_clear_at_read $(PIPELINE_MODEL) \
	  "a busy tag has exactly one holder" $(PIPELINE_EARLY) EARLY_CLEAR_WAITS=false
	$(MODEL_RUN) pipeline_early_on_booked_edge $(PIPELINE_MODEL) \
	  "two reads of one bank at one edge" $(PIPELINE_EARLY) EARLY_AVOIDS_BOOKED=false
	$(MODEL_RUN) pipeline_early_margin_without_stage_0 $(PIPELINE_MODEL) \
	  "credit taken with no free tag" $(PIPELINE_EARLY) NP_MARGIN=1
	$(MODEL_RUN) pipeline_early_repeat_last $(PIPELINE_MODEL) \
	  "a busy tag has exactly one holder" $(PIPELINE_EARLY) REPEAT_SKIPS_LAST=false
	$(MODEL_RUN) pipeline_flush_early_settle_7 $(PIPELINE_MODEL) \
	  "free of the flushed tag reaches the flush logic after the second step" $(PIPELINE_FLUSH_EARLY) FLUSH_SETTLE=7
	$(MODEL_RUN) pipeline_window_late_read $(PIPELINE_MODEL) \
	  "bank read after its deadline" $(PIPELINE_WINDOW) DEADLINE_FIRST=false
	$(MODEL_RUN) pipeline_window_share_after_last $(PIPELINE_MODEL) \
	  "a busy tag has exactly one holder" $(PIPELINE_WINDOW) SHARE_SKIPS_LAST=false
	$(MODEL_RUN) pipeline_window_writes_at_grant $(PIPELINE_MODEL) \
	  "bank read and write hit one word at one edge" $(PIPELINE_WINDOW) ALLOC_AHEAD=false
	$(MODEL_RUN) pipeline_window_flush_late_free $(PIPELINE_MODEL) \
	  "free of the flushed tag reaches the flush logic after the second step" $(PIPELINE_WINDOW_FLUSH) FREE_FROM_LANE=false
