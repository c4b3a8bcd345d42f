# protocol models, outside continuous integration

MODEL_DIR := $(BUILD)/model
MODEL_RUN := model/murphi/run_model.sh $(MODEL_DIR)

.PHONY: model

# the runs that must find an error use one thread, so that their traces repeat,
# and depth 1 lies below the accepted range, where the space count is not enough
model:
	@status=0; \
	$(MODEL_RUN) messages mxb_messages stuck 4 pass || status=1; \
	$(MODEL_RUN) messages-progress mxb_messages stuck 4 pass \
		WRITE_BEATS=2 ENTRIES=4 CHECK_PROGRESS=true || status=1; \
	$(MODEL_RUN) messages-old-change mxb_messages stuck 1 deadlock \
		WRITE_BEATS=2 ENTRIES=4 OLD_CHANGE_RULE=true || status=1; \
	$(MODEL_RUN) allocator mxb_allocator stuttering 4 pass || status=1; \
	$(MODEL_RUN) allocator-progress mxb_allocator stuttering 4 pass \
		WRITE_BEATS=2 CHECK_PROGRESS=true || status=1; \
	$(MODEL_RUN) allocator-old-write mxb_allocator stuttering 1 "a waiting header is passed over" \
		OLD_WRITE_RULE=true WAIT_BOUND=3 || status=1; \
	$(MODEL_RUN) allocator-old-enable mxb_allocator stuttering 1 "space count leaves its range" \
		OLD_PAIR_ENABLE=true || status=1; \
	$(MODEL_RUN) allocator-depth1 mxb_allocator stuttering 1 "beat reaches a full channel queue" \
		DEPTH=1 || status=1; \
	exit $$status
