# Murphi models of the scrubber's notice protocol and walk pipeline

BUILD ?= $(abspath ../../build/murphi)
RUMUR ?= rumur
THREADS ?= 4
CFLAGS ?= -O2 -mcx16
TIME_LIMIT ?= 300

RUN = BUILD=$(BUILD) RUMUR=$(RUMUR) THREADS=$(THREADS) CFLAGS="$(CFLAGS)" \
      TIME_LIMIT=$(TIME_LIMIT) ./run_model.sh

MESSAGES = its_messages.m
PIPELINE = its_pipeline.m

# tamper runs: one update under each level-1 node, shallow queues
TAMPER_RUN = UPDATE_TOPS=2 ONE_PER_TOP=true TAMPER=true QUEUE_DEPTH=1 FIFO_DEPTH=1

# notices sent after the write, tracker state in the suspect bit, no stale marks
NOTICE_AFTER_WRITE = OPEN_UPDATE=false STALE_ENTRY=false TRACKER_SUSPECT=true TRACKER_ABOVE=true

# endless notices, either verdict outcome
PROGRESS = UPDATES=0 ABSTRACT_DATA=true COUNTER_RANGE=1 QUEUE_DEPTH=1 FIFO_DEPTH=1 \
           VERDICT_DELAY=0 MEMORY_LATENCY=1

# depth 3, walk state alone: two rewalk contexts, three entries, no notices,
# and any mismatch queues a rewalk
DEPTH3 = DEPTH=3 SUBTREE_LEVEL=3 NODES=14 SUBTREES=8 LEAVES=8 ACTIONS=13 \
         REWALKS=2 ENTRIES=3 QUEUE_DEPTH=1 \
         NOTICES=false FREE_STALE=true ABSTRACT_DATA=true COUNTER_RANGE=1 \
         CHECK_STALL=false TRACK_CLEAN=false VERDICT_DELAY=0 MEMORY_LATENCY=1

# Each check runs alone on $(THREADS) threads. The counterexample runs are
# small, so they run on one thread each, four at a time, which also keeps
# their traces the same from run to run.
CX_RUN = BUILD=$(BUILD) RUMUR=$(RUMUR) THREADS=1 CFLAGS="$(CFLAGS)" \
         TIME_LIMIT=$(TIME_LIMIT) ./run_model.sh

MESSAGE_CX = cx-messages-after-write cx-messages-after-write-leaf-first \
             cx-messages-after-write-parent-first cx-messages-notice-at-write \
             cx-messages-no-stale-entry cx-messages-rewalk-clean \
             cx-messages-no-t1-compare cx-messages-tracker-above \
             cx-messages-open-compare-node cx-messages-root-clears-next cx-messages-rewalk-not-deferred
PIPELINE_CX = cx-pipeline-after-write cx-pipeline-no-t1-compare cx-pipeline-no-pending \
              cx-pipeline-no-open-at-issue cx-pipeline-rewalk-first cx-pipeline-no-reservation \
              cx-pipeline-open-compare-node cx-pipeline-root-clears-next cx-pipeline-rewalk-not-deferred

.PHONY: all messages pipeline messages-check pipeline-check \
        messages-counterexamples pipeline-counterexamples clean \
        $(MESSAGE_CX) $(PIPELINE_CX)

all: messages pipeline

messages: messages-check messages-counterexamples

pipeline: pipeline-check pipeline-counterexamples

# properties hold
messages-check:
	$(RUN) messages_safety $(MESSAGES) pass
	$(RUN) messages_write_notices $(MESSAGES) pass WRITE_NOTICES=true
	$(RUN) messages_tamper_leaf $(MESSAGES) pass $(TAMPER_RUN) TAMPER_NODE=3
	$(RUN) messages_tamper_level1 $(MESSAGES) pass $(TAMPER_RUN) TAMPER_NODE=1

pipeline-check:
	$(RUN) pipeline_safety $(PIPELINE) pass UPDATES=2 VERDICT_DELAY=1
	$(RUN) pipeline_write_notices $(PIPELINE) pass UPDATES=2 VERDICT_DELAY=1 WRITE_NOTICES=true
	$(RUN) pipeline_tamper_leaf $(PIPELINE) pass $(TAMPER_RUN) TAMPER_NODE=3
	$(RUN) pipeline_tamper_level1 $(PIPELINE) pass $(TAMPER_RUN) TAMPER_NODE=1
	$(RUN) pipeline_progress $(PIPELINE) pass $(PROGRESS)
	DEADLOCK=stuttering $(RUN) pipeline_walk_state $(PIPELINE) pass $(DEPTH3)

# each removed rule gives its counterexample
messages-counterexamples:
	$(MAKE) --no-print-directory -j4 --output-sync=target $(MESSAGE_CX)

pipeline-counterexamples:
	$(MAKE) --no-print-directory -j4 --output-sync=target $(PIPELINE_CX)

cx-messages-after-write:
	$(CX_RUN) messages_after_write $(MESSAGES) fail:"FAIL on a node" $(NOTICE_AFTER_WRITE)

cx-messages-after-write-leaf-first:
	$(CX_RUN) messages_after_write_leaf_first $(MESSAGES) fail:"FAIL on a node" $(NOTICE_AFTER_WRITE) WRITE_ORDER=1

cx-messages-after-write-parent-first:
	$(CX_RUN) messages_after_write_parent_first $(MESSAGES) fail:"FAIL on a node" $(NOTICE_AFTER_WRITE) WRITE_ORDER=2

cx-messages-notice-at-write:
	$(CX_RUN) messages_notice_at_write $(MESSAGES) fail:"FAIL on a node" $(NOTICE_AFTER_WRITE) NOTICE_AT_WRITE=true

cx-messages-no-stale-entry:
	$(CX_RUN) messages_no_stale_entry $(MESSAGES) fail:"FAIL on a node" STALE_ENTRY=false

cx-messages-rewalk-clean:
	$(CX_RUN) messages_rewalk_clean $(MESSAGES) fail:"FAIL on a node" STALE_ENTRY=false TRACKER_SUSPECT=true

cx-messages-no-t1-compare:
	$(CX_RUN) messages_no_t1_compare $(MESSAGES) fail:"FAIL on a node" T1_COMPARE=false

cx-messages-tracker-above:
	$(CX_RUN) messages_tracker_above $(MESSAGES) fail:"gets FAIL once notices" $(TAMPER_RUN) TAMPER_NODE=1 \
	    TRACKER_SUSPECT=true TRACKER_ABOVE=true

cx-messages-open-compare-node:
	$(CX_RUN) messages_open_compare_node $(MESSAGES) fail:"FAIL on a node" OPEN_COVERS_TOP=false

cx-messages-root-clears-next:
	$(CX_RUN) messages_root_clears_next $(MESSAGES) fail:"FAIL on a node" CLEAR_GUARD=false

cx-messages-rewalk-not-deferred:
	$(CX_RUN) messages_rewalk_not_deferred $(MESSAGES) fail:"rewalk started again" DEFER_REWALK=false

cx-pipeline-after-write:
	$(CX_RUN) pipeline_after_write $(PIPELINE) fail:"FAIL on a node" $(NOTICE_AFTER_WRITE)

cx-pipeline-no-t1-compare:
	$(CX_RUN) pipeline_no_t1_compare $(PIPELINE) fail:"FAIL on a node" T1_COMPARE=false

cx-pipeline-no-pending:
	$(CX_RUN) pipeline_no_pending $(PIPELINE) fail:"FAIL on a node" OPEN_AT_ISSUE=false PENDING_SUSPECT=false

cx-pipeline-no-open-at-issue:
	$(CX_RUN) pipeline_no_open_at_issue $(PIPELINE) fail:"FAIL on a node" OPEN_AT_ISSUE=false

cx-pipeline-rewalk-first:
	$(CX_RUN) pipeline_rewalk_first $(PIPELINE) fail:"no progress" $(PROGRESS) REWALK_RATE=false

cx-pipeline-open-compare-node:
	$(CX_RUN) pipeline_open_compare_node $(PIPELINE) fail:"FAIL on a node" OPEN_COVERS_TOP=false

cx-pipeline-root-clears-next:
	$(CX_RUN) pipeline_root_clears_next $(PIPELINE) fail:"FAIL on a node" CLEAR_GUARD=false UPDATES=2

cx-pipeline-rewalk-not-deferred:
	$(CX_RUN) pipeline_rewalk_not_deferred $(PIPELINE) fail:"rewalk started again" DEFER_REWALK=false

cx-pipeline-no-reservation:
	DEADLOCK=stuttering $(CX_RUN) pipeline_no_reservation $(PIPELINE) fail:"deadlock" $(DEPTH3) RESERVATION=false

clean:
	rm -rf $(BUILD)
