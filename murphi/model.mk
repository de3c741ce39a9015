MURPHI_BUILD := build/murphi
MURPHI_CC := gcc
MURPHI_CFLAGS := -O2 -mcx16
MURPHI_THREADS := 4
MURPHI_TIME_LIMIT := 300
MURPHI_FLAGS := --quiet --threads $(MURPHI_THREADS) --pack-state off --deadlock-detection stuttering

# RUNS
# A run is named model.scope.variant. Every run in MODEL_RUNS must finish
# without error, and every run in MODEL_BUG_RUNS must stop on the error named
# for it below.
MODEL_RUNS := \
  splice_protocol.TABLES.CORRECT \
  splice_protocol.HANDSHAKE.CORRECT \
  walker_pipeline.WALKS.CORRECT \
  walker_pipeline.SPLICE.CORRECT

MODEL_BUG_RUNS := \
  splice_protocol.TABLES.LINK_BEFORE_ENTRY \
  splice_protocol.TABLES.FREE_AT_UNLINK \
  splice_protocol.TABLES.SNAPSHOT_WITHOUT_HEAD_READS \
  splice_protocol.TABLES.SCRUB_AT_UNLINK \
  splice_protocol.TABLES.RELEASE_BETWEEN_COMMANDS \
  splice_protocol.TABLES.LINK_BY_BUSY_TEST \
  splice_protocol.TABLES.DROP_RETIRES_AT_ONCE \
  splice_protocol.HANDSHAKE.NO_ARMING \
  splice_protocol.HANDSHAKE.NO_DROP \
  splice_protocol.HANDSHAKE.SHORT_CORE_DOWN \
  splice_protocol.HANDSHAKE.UNORDERED_CROSSING \
  splice_protocol.HANDSHAKE.COMPLETION_BEFORE_ABORT \
  splice_protocol.HANDSHAKE.SYNCHRONISERS_RESET \
  splice_protocol.HANDSHAKE.RESULT_CLEARED_BY_CORE_RESET \
  walker_pipeline.SPLICE.FREE_AT_UNLINK \
  walker_pipeline.SPLICE.SNAPSHOT_WITHOUT_HEAD_READS \
  walker_pipeline.SPLICE.NO_HEAD_BOOKING \
  walker_pipeline.SPLICE.DROP_RETIRES_AT_ONCE \
  walker_pipeline.WALKS.RETIRE_OUT_OF_ORDER \
  walker_pipeline.WALKS.NEXT_READ_WHILE_PENDING_FULL \
  walker_pipeline.WALKS.LINK_BY_BUSY_TEST \
  walker_pipeline.WALKS.LINK_WINS_OVER_RETIRE

MURPHI_OWNERSHIP := walker reads an entry it does not own
MURPHI_SKIP := walk skips an entry that stayed in its chain
MURPHI_ORDER := copies to one port leave out of arrival order
MURPHI_LOST_COPY := entry register overwritten before its copy left
MURPHI_HEAD_CONFLICT := head macro driven by the intake and the splice engine
MURPHI_PHANTOM := core starts a command
MURPHI_WRONG_RESULT := command ends with a result it did not produce

splice_protocol.TABLES.LINK_BEFORE_ENTRY.expect := $(MURPHI_OWNERSHIP)
splice_protocol.TABLES.FREE_AT_UNLINK.expect := $(MURPHI_OWNERSHIP)
splice_protocol.TABLES.SNAPSHOT_WITHOUT_HEAD_READS.expect := $(MURPHI_OWNERSHIP)
splice_protocol.TABLES.SCRUB_AT_UNLINK.expect := $(MURPHI_SKIP)
splice_protocol.TABLES.RELEASE_BETWEEN_COMMANDS.expect := deadlock
splice_protocol.TABLES.LINK_BY_BUSY_TEST.expect := deadlock
splice_protocol.TABLES.DROP_RETIRES_AT_ONCE.expect := $(MURPHI_ORDER)
splice_protocol.HANDSHAKE.NO_ARMING.expect := $(MURPHI_PHANTOM)
splice_protocol.HANDSHAKE.NO_DROP.expect := $(MURPHI_PHANTOM)
splice_protocol.HANDSHAKE.SHORT_CORE_DOWN.expect := deadlock
splice_protocol.HANDSHAKE.UNORDERED_CROSSING.expect := $(MURPHI_WRONG_RESULT)
splice_protocol.HANDSHAKE.COMPLETION_BEFORE_ABORT.expect := $(MURPHI_WRONG_RESULT)
splice_protocol.HANDSHAKE.SYNCHRONISERS_RESET.expect := $(MURPHI_WRONG_RESULT)
splice_protocol.HANDSHAKE.RESULT_CLEARED_BY_CORE_RESET.expect := $(MURPHI_WRONG_RESULT)
walker_pipeline.SPLICE.FREE_AT_UNLINK.expect := $(MURPHI_OWNERSHIP)
walker_pipeline.SPLICE.SNAPSHOT_WITHOUT_HEAD_READS.expect := $(MURPHI_OWNERSHIP)
walker_pipeline.SPLICE.NO_HEAD_BOOKING.expect := $(MURPHI_HEAD_CONFLICT)
walker_pipeline.SPLICE.DROP_RETIRES_AT_ONCE.expect := $(MURPHI_ORDER)
walker_pipeline.WALKS.RETIRE_OUT_OF_ORDER.expect := $(MURPHI_ORDER)
walker_pipeline.WALKS.NEXT_READ_WHILE_PENDING_FULL.expect := $(MURPHI_LOST_COPY)
walker_pipeline.WALKS.LINK_BY_BUSY_TEST.expect := deadlock
walker_pipeline.WALKS.LINK_WINS_OVER_RETIRE.expect := deadlock

.PHONY: model model-bugs model-tools

model: $(addprefix model-run-,$(MODEL_RUNS))

model-bugs: $(addprefix model-bug-,$(MODEL_BUG_RUNS))

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@command -v $(MURPHI_CC) > /dev/null || { echo "model: $(MURPHI_CC) not found"; exit 1; }
	@command -v flock > /dev/null || { echo "model: flock not found"; exit 1; }
	@mkdir -p $(MURPHI_BUILD)

# BUILD
# $(1) run name, $(2) model, $(3) scope, $(4) variant
define murphi_verifier
$(MURPHI_BUILD)/$(1): murphi/$(2).m murphi/model.mk | model-tools
	sed -e 's/^  SCOPE: [A-Z]*;/  SCOPE: $(3);/' -e 's/^  VARIANT: CORRECT;/  VARIANT: $(4);/' $$< > $$@.m
	grep -q '^  SCOPE: $(3);' $$@.m
	grep -q '^  VARIANT: $(4);' $$@.m
	rumur $(MURPHI_FLAGS) --output $$@.c $$@.m
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $$@ $$@.c -lpthread
endef

# RUN
# Runs take a lock so that a parallel make never has two verifiers running.
define murphi_rules
$(call murphi_verifier,$(1),$(word 1,$(subst ., ,$(1))),$(word 2,$(subst ., ,$(1))),$(word 3,$(subst ., ,$(1))))

.PHONY: model-run-$(1) model-bug-$(1)

model-run-$(1): $(MURPHI_BUILD)/$(1)
	@echo "model: $(1)"
	@flock $(MURPHI_BUILD)/.lock timeout $(MURPHI_TIME_LIMIT) $$< > $$<.log 2>&1; status=$$$$?; \
	  grep -A2 '^State Space Explored' $$<.log | tail -n 1; \
	  if [ $$$$status -eq 124 ]; then \
	    echo "model: $(1) did not finish in $(MURPHI_TIME_LIMIT) s"; exit 1; \
	  elif [ $$$$status -ne 0 ] || ! grep -q 'No error found' $$<.log; then \
	    grep -A40 'error trace for' $$<.log; echo "model: $(1) failed, status $$$$status, log $$<.log"; exit 1; \
	  fi

model-bug-$(1): $(MURPHI_BUILD)/$(1)
	@echo "model: $(1), expecting: $$($(1).expect)"
	@test -n "$$($(1).expect)"
	@flock $(MURPHI_BUILD)/.lock timeout $(MURPHI_TIME_LIMIT) $$< > $$<.log 2>&1; status=$$$$?; \
	  if [ $$$$status -eq 1 ] && grep -A2 'error trace for' $$<.log | grep -q '$$($(1).expect)'; then \
	    grep -A2 'error trace for' $$<.log | tail -n 1; \
	  else \
	    tail -n 20 $$<.log; echo "model: $(1) did not stop on its error, status $$$$status, log $$<.log"; exit 1; \
	  fi
endef

$(foreach run,$(sort $(MODEL_RUNS) $(MODEL_BUG_RUNS)),$(eval $(call murphi_rules,$(run))))
