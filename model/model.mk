# Protocol models

MODEL_BUILD ?= build/model
MODEL_TIMEOUT ?= 300
MODEL_THREADS ?= 4
MODEL_RUN = MODEL_BUILD=$(MODEL_BUILD) MODEL_TIMEOUT=$(MODEL_TIMEOUT) MODEL_THREADS=$(MODEL_THREADS) sh model/run_model.sh

# Old rules of the message model and the error each must give, with _ for
# a space
MESSAGE_FAULTS = \
  DR1:ownership:_frame_of_one_initiator_reaches_another \
  DR5:deadlock \
  DR6:deadlock \
  DR7_RELEASE:ownership: \
  DR7_RESET:command_on_a_live_drive_tag \
  FREE_WITH_FRAMES:ownership:_frame_of_one_initiator_reaches_another \
  RESET_NONQUEUED:every_command_is_answered \
  REJECT_RELEASE:frame_of_a_released_command_reaches_its_initiator \
  H2D_DATA:write_data \
  ISSUE_IN_WRITE:command_while_the_drive_answers_another \
  RELEASE_WRITE:deadlock \
  CLEANUP_SDB:SDB_bit_for_ \
  RELEASE_KEEPS_FRAMES:ownership:_frame_of_one_initiator_reaches_another \
  ERROR_KEEPS_QUEUE:aborted_command_reaches_the_drive \
  RELEASE_KEEPS_SHOWN:ownership:_frame_of_a_released_command_reaches_its_initiator \
  LOG_RELEASE:ownership:_frame_of_one_initiator_reaches_another \
  LOG_OWNER_RELEASE:ownership:_log_answer_names_another_initiator \
  UNPRESENTED_OPEN:ownership:_frame_of_one_initiator_reaches_another \
  FLAGGED_COMMAND:log_answer_for_no_open_command \
  FLAGGED_DATA:corrupted_write_data_reaches_the_drive_as_good

# Old rules of the pipeline model
PIPELINE_FAULTS = \
  COUNT_PRIORITY:active_count_matches_the_tag_map \
  FREE_WHILE_STALLED:SDB_bit_for_an_unallocated_tag \
  ISSUE_AT_CLEAR:every_tag_at_the_drive_is_allocated \
  NO_LOOKUP_MASK:DMA_Setup_for_a_completed_tag_finds_an_owner \
  CLEAR_WITH_WAITING:split_reads_a_freed_tag_map_entry \
  FREE_AT_REQUEST:split_reads_a_freed_tag_map_entry \
  HIT_ALLOCATED:split_reads_a_freed_tag_map_entry

.PHONY: model model-faults

model:
ifeq ($(MODEL_OLD),)
	@$(MODEL_RUN) model/ncq_messages.m - pass
	@$(MODEL_RUN) model/tagmap_pipeline.m - pass
else
	@expect=$$(printf '%s\n' $(foreach f,$(MESSAGE_FAULTS) $(PIPELINE_FAULTS),'$(f)') | sed -n 's/^$(MODEL_OLD)://p'); \
	model=model/ncq_messages.m; \
	printf '%s\n' $(foreach f,$(PIPELINE_FAULTS),'$(f)') | grep -q '^$(MODEL_OLD):' && model=model/tagmap_pipeline.m; \
	if [ -z "$$expect" ]; then echo "model: unknown old rule $(MODEL_OLD)"; exit 2; fi; \
	$(MODEL_RUN) $$model $(MODEL_OLD) "$$expect"
endif

model-faults:
	@failed=0; \
	for fault in $(foreach f,$(MESSAGE_FAULTS),'$(f)'); do \
	  $(MODEL_RUN) model/ncq_messages.m "$${fault%%:*}" "$${fault#*:}" || failed=$$((failed + 1)); \
	done; \
	for fault in $(foreach f,$(PIPELINE_FAULTS),'$(f)'); do \
	  $(MODEL_RUN) model/tagmap_pipeline.m "$${fault%%:*}" "$${fault#*:}" || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "model-faults: $$failed old rules not caught as expected"; exit 1; fi; \
	echo "model-faults: every old rule fails as expected"
