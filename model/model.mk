# MODEL CHECKING
# Each run is one thread pinned to MODEL_CPU. A run with settings switches
# one rule of the design off and must fail with the expected message, which
# shows that the check behind it still works.

model_saved_goal := $(.DEFAULT_GOAL)

MODEL_BUILD   := build/model
MODEL_CPU     ?= 1
MODEL_SECONDS := 300
MODEL_CFLAGS  := -O2 -mcx16
RUMUR_FLAGS   := --threads 1 --colour off --counterexample-trace diff

protocol_SOURCE   := model/msc_protocol.m
protocol_DEADLOCK := stuck
pipeline_SOURCE   := model/msc_pipeline.m
pipeline_DEADLOCK := off

# PROTOCOL RUNS
protocol_no_replace_SET      := FIX_REPLACE=0
protocol_no_replace_EXPECT   := fill into a frame that holds another sector
protocol_no_victim_SET       := FIX_VICTIM=0
protocol_no_victim_EXPECT    := invariant "one writeback per line" failed
protocol_no_epoch_SET        := FIX_EPOCH=0
protocol_no_epoch_EXPECT     := fabric data delivered to another request
protocol_no_line_wait_SET    := LINE_WAIT=0
protocol_no_line_wait_EXPECT := line commands out of request order
protocol_wait_older_SET      := WAIT_OLDER=1
protocol_wait_older_EXPECT   := deadlock
protocol_epoch_wrap_SET      := EPOCHS=2 RESETS=2 FABRIC_BOUND=0
protocol_epoch_wrap_EXPECT   := fabric data delivered to another request
protocol_epoch_bound_SET     := EPOCHS=3 RESETS=3 REQUESTS=2
protocol_epoch_late_SET      := EPOCHS=3 RESETS=3 REQUESTS=2 FABRIC_BOUND=0
protocol_epoch_late_EXPECT   := fabric data delivered to another request

# PIPELINE RUNS
pipeline_no_replace_SET      := FIX_REPLACE=0
pipeline_no_replace_EXPECT   := invariant "written line not in writeback" failed
pipeline_no_victim_SET       := FIX_VICTIM=0
pipeline_no_victim_EXPECT    := invariant "data at rest" failed
pipeline_no_ecc_SET          := FIX_ECC=0
pipeline_no_ecc_EXPECT       := fill into a frame that holds another sector
pipeline_no_bypass_SET       := BYPASS_WRITTEN=0 ERRORS=0
pipeline_no_bypass_EXPECT    := fill into a frame that holds another sector
pipeline_no_continue_SET     := FIX_CONTINUE=0 LOSSES=0
pipeline_no_continue_EXPECT  := liveness property "work drains" violated
pipeline_no_wb_check_SET     := FIX_WB_CHECK=0
pipeline_no_wb_check_EXPECT  := invariant "written line not in writeback" failed
pipeline_no_rewrite_word_SET    := FIX_REWRITE_WORD=0
pipeline_no_rewrite_word_EXPECT := fill into a frame that holds another sector

MODEL_RUNS := protocol pipeline \
              protocol_no_replace protocol_no_victim protocol_no_epoch \
              protocol_no_line_wait protocol_wait_older \
              protocol_epoch_wrap protocol_epoch_bound protocol_epoch_late \
              pipeline_no_replace pipeline_no_victim pipeline_no_ecc \
              pipeline_no_bypass pipeline_no_continue pipeline_no_wb_check \
              pipeline_no_rewrite_word

model_base = $(firstword $(subst _, ,$(1)))

.PHONY: model model-clean

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.result)
	@cat $^

# Each setting must match one constant line, so that a renamed constant
# cannot leave the model unchanged and the run passing for the wrong reason.
$(MODEL_BUILD)/%.m: model/msc_protocol.m model/msc_pipeline.m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	cp $($(call model_base,$*)_SOURCE) $@.tmp
	@for setting in $($*_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *: *\)[0-9][0-9]*;/\1$$value;/" $@.tmp; \
	  grep -q "^  $$name *: *$$value;" $@.tmp || { echo "MODEL FAIL $*: constant $$name not set"; rm -f $@.tmp; exit 1; }; \
	done
	mv $@.tmp $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --deadlock-detection $($(call model_base,$*)_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

# A time-out (status 124) or a missing summary line is a failure in both kinds of run.
$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@timeout $(MODEL_SECONDS) taskset -c $(MODEL_CPU) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	summary=$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$*.log | tail -1); \
	if [ $$status -eq 124 ]; then echo "MODEL FAIL $*: time-out after $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ -z "$$summary" ]; then echo "MODEL FAIL $*: no summary, status $$status"; exit 1; fi; \
	if [ -z '$($*_EXPECT)' ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    grep -m1 -E 'failed|violated|deadlock|undefined|rror' $(MODEL_BUILD)/$*.log; \
	    echo "MODEL FAIL $*: $$summary"; exit 1; \
	  fi; \
	  echo "MODEL PASS $*: $$summary" > $@; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qF '$($*_EXPECT)' $(MODEL_BUILD)/$*.log; then \
	    echo "MODEL FAIL $*: expected "'$($*_EXPECT)'", status $$status"; exit 1; \
	  fi; \
	  echo "MODEL CEX $*: "'$($*_EXPECT)'" ($$summary)" > $@; \
	fi

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model-clean:
	rm -rf $(MODEL_BUILD)

.DEFAULT_GOAL := $(model_saved_goal)
