# =============================================================================
# model.mk : protocol models, checked with rumur
# =============================================================================
#
# Included by the top Makefile, run from the top of the checkout.

MODEL_BUILD   := build/model
MODEL_THREADS := 2
MODEL_CHECK   := MODEL_THREADS=$(MODEL_THREADS) sh model/check_model.sh $(MODEL_BUILD)
MODEL_RETIRE  := model/retire.m
MODEL_SLICE   := model/slice_pipeline.m

# shell function that counts the verdicts of check_model.sh and returns
# the run's own, so that a line after it prints only on a pass
MODEL_COUNT   := passed=0; failed=0; \
                 check() { if $(MODEL_CHECK) "$$@"; then passed=$$((passed + 1)); return 0; \
                           else failed=$$((failed + 1)); return 1; fi; }

.PHONY: model model-cases

# -----------------------------------------------------------------------------
# The design, and the slice without its stale-fill block
# -----------------------------------------------------------------------------

model:
	@$(MODEL_COUNT); \
	check retire       $(MODEL_RETIRE) pass ERRATUM_FIX=true; \
	check slice        $(MODEL_SLICE)  pass ERRATUM_FIX=true; \
	check slice_no_block $(MODEL_SLICE) "known erratum: stale fill installed after the slice walk" \
	  && echo "slice_no_block: the slice without its stale-fill block fails with the stale fill, as it must"; \
	echo "model: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# -----------------------------------------------------------------------------
# Each rule of the design taken out, and the core-side workaround
# -----------------------------------------------------------------------------

model-cases:
	@$(MODEL_COUNT); \
	check retire_no_block      $(MODEL_RETIRE) "known erratum"; \
	check retire_arm_valid     $(MODEL_RETIRE) "liveness property" ERRATUM_FIX=true ARM_FROM_WALK=false; \
	check retire_late_merge    $(MODEL_RETIRE) "liveness property" ERRATUM_FIX=true MERGE_BEFORE_BEAT_ONLY=false; \
	check retire_free_early    $(MODEL_RETIRE) "mixes two programs|another program's line" ERRATUM_FIX=true FREE_AFTER_BEATS=false; \
	check retire_done_early    $(MODEL_RETIRE) "another program's line|mixes two programs" ERRATUM_FIX=true DONE_AFTER_FETCHES=false; \
	check retire_l15_twice     $(MODEL_RETIRE) "two L1.5 ways" ERRATUM_FIX=true L15_INSTALL_HIT_REWRITES=false; \
	check retire_ack_late      $(MODEL_RETIRE) pass ACK_AFTER_RESPONSES=true; \
	check slice_arm_valid      $(MODEL_SLICE)  "liveness property" ERRATUM_FIX=true ARM_FROM_WALK=false; \
	check slice_two_per_port   $(MODEL_SLICE)  "two responses on one port" ERRATUM_FIX=true ONE_PER_PORT=false; \
	check slice_one_beat       $(MODEL_SLICE)  "tag and data disagree" ERRATUM_FIX=true BOTH_BEATS=false; \
	check slice_no_hold        $(MODEL_SLICE)  "walk left a line|tag and data disagree" ERRATUM_FIX=true HOLD_RMW=false; \
	check slice_block_enable   $(MODEL_SLICE)  "tag and data disagree" ERRATUM_FIX=true BLOCK_CLEARS_VICTIM=false; \
	check slice_no_compare     $(MODEL_SLICE)  pass ERRATUM_FIX=true MISS_COMPARE=false; \
	check slice_ack_late       $(MODEL_SLICE)  pass ACK_AFTER_RESPONSES=true; \
	check slice_one_fill_line  $(MODEL_SLICE)  pass ERRATUM_FIX=true FILL_LINES=1; \
	echo "model-cases: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
