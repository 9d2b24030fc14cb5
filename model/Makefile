# Protocol models

MODEL_BUILD ?= $(abspath $(CURDIR)/../build/murphi)
THREADS ?= 1
TIME_LIMIT ?= 300

CHECK = BUILD=$(MODEL_BUILD) THREADS=$(THREADS) TIME_LIMIT=$(TIME_LIMIT) sh $(CURDIR)/check.sh
MESSAGES = $(CURDIR)/repair_messages.m
PIPELINE = $(CURDIR)/repair_pipeline.m

.PHONY: model messages pipeline clean

model: messages pipeline

# Sideband messages and flit stream
messages:
	@$(CHECK) messages $(MESSAGES) pass
	@$(CHECK) messages_no_hold $(MESSAGES) "flit N on different maps" \
	  's/^  HOLD : true;/  HOLD : false;/'
	@$(CHECK) messages_idle_open_proposal $(MESSAGES) "deadlock" \
	  's/^  IDLE_CLOSES_PROPOSAL : true;/  IDLE_CLOSES_PROPOSAL : false;/'
	@$(CHECK) messages_idle_early_am $(MESSAGES) "unexpected alignment frame" \
	  's/^  STOP_ON_AM : true;/  STOP_ON_AM : false;/'
	@$(CHECK) messages_idle_late_nack $(MESSAGES) "late REPAIR_NACK refused in idle" \
	  's/^  LATE_NACK_IN_IDLE : true;/  LATE_NACK_IN_IDLE : false;/'
	@$(CHECK) messages_unmatched_nack $(MESSAGES) "acknowledged a closed proposal" \
	  's/^  MATCH_ANSWERS : true;/  MATCH_ANSWERS : false;/'
	@$(CHECK) messages_idle_partner_ack $(MESSAGES) "deadlock" \
	  's/^  NACK_AFTER_IDLE_ENTER : true;/  NACK_AFTER_IDLE_ENTER : false;/'
	@$(CHECK) messages_idle_stop_at_n $(MESSAGES) "deadlock" \
	  's/^  NO_STOP_AT_ACKED_N : true;/  NO_STOP_AT_ACKED_N : false;/'

# Select register pipeline
pipeline:
	@$(CHECK) pipeline $(PIPELINE) pass
	@$(CHECK) pipeline_late_load $(PIPELINE) "word of flit N on the old select" \
	  's/^  LOAD_AHEAD : 3;/  LOAD_AHEAD : 2;/'
	@$(CHECK) pipeline_early_load $(PIPELINE) "word of flit N-1 on the new select" \
	  's/^  LOAD_AHEAD : 3;/  LOAD_AHEAD : 4;/'
	@$(CHECK) pipeline_short_lead $(PIPELINE) "boundary of flit N before its load decision" \
	  's/^  FLIT_LEAD : 5;/  FLIT_LEAD : 2;/'
	@$(CHECK) pipeline_no_ack_cutoff $(PIPELINE) "flit on different maps" \
	  's/^  ACK_CUTOFF : true;/  ACK_CUTOFF : false;/'

clean:
	rm -rf $(MODEL_BUILD)
