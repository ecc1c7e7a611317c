# Murphi models of the launch-order protocol

BUILD ?= ../../build/murphi/model
RUMUR ?= rumur
CC ?= cc
TIME_LIMIT ?= 300

# launch_messages and slip_pipeline describe the launch arbiter and the slip
# loop, planner_messages and planner_pipeline the launch planner around the
# arbiter, and planner_drops the planner's drops, end markers and rejoin.
MODELS := launch_messages slip_pipeline planner_messages planner_pipeline planner_drops

# Each planted bug is a model name and the constant that switches it on.
PLANTED := \
  launch_messages:PLANT_MARK_EARLY \
  launch_messages:PLANT_DROPPING_EXEMPT \
  launch_messages:PLANT_WAITED_SENT \
  launch_messages:PLANT_ROOM_AFTER_BLOCK \
  launch_messages:PLANT_RUN_COUNTED_ONCE \
  launch_messages:!MARK_BEYOND_VISIBLE \
  launch_messages:!POINTER_CLEAR_AT_RELEASE \
  launch_messages:!ACK_AFTER_POINTERS \
  slip_pipeline:PLANT_POST_OFF_BY_ONE \
  planner_messages:PLANT_OLD_CREDIT \
  planner_messages:PLANT_DECISION_SURVIVES \
  planner_messages:PLANT_OLD_POST \
  planner_pipeline:PLANT_STALE_POST \
  planner_pipeline:PLANT_TIME_NO_DEPTH \
  planner_drops:PLANT_WAITED_SENT \
  planner_drops:PLANT_MARKER_SENT \
  planner_drops:PLANT_MARKER_RANKED \
  planner_drops:PLANT_MARKER_BLOCKS_NEXT \
  planner_drops:PLANT_MARKER_KEEPS_DROPPING \
  planner_drops:PLANT_MARKER_STAYS_SEEN \
  planner_drops:PLANT_REJOIN_AT_FIRST \
  planner_drops:PLANT_END_NOT_REISSUED \
  planner_drops:PLANT_RESET_EMPTIES_COUNT \
  planner_drops:PLANT_STALE_MARKER_APPLIES \
  planner_drops:PLANT_JOIN_NOT_REISSUED \
  planner_drops:PLANT_JOIN_ENDS

# Planted bugs that no state of their model reaches any more. Each must end without an
# error, so that a change which makes its fault reachable again shows. The stray entry
# of a stream outside the seen set needs a stream under way at a tx reset that has not
# joined the set, and the join markers leave none.
EQUIVALENT := \
  planner_drops:PLANT_STRAY_SENT

# The end state stutters at the time bound, so progress is checked by the
# liveness properties instead of the stuttering deadlock check.
RUMUR_FLAGS := --colour off --deadlock-detection off --threads 2

.PHONY: model planted clean

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) $< -o $@.c
	$(CC) -O2 -mcx16 -o $@ $@.c -lpthread

# A run passes only with exit status 0 and the checker's own verdict.
$(BUILD)/%.log: $(BUILD)/%
	@rm -f $@
	timeout $(TIME_LIMIT) $< > $@.tmp; status=$$?; \
	grep -E "^\s+[0-9]+ states, [0-9]+ rules fired" $@.tmp; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.tmp; then \
	  echo "$*: FAILED (exit $$status)"; grep -A3 "error trace for" $@.tmp; exit 1; fi
	@mv $@.tmp $@
	@echo "$*: no error"

# Every planted variant must end with an error trace.
planted: | $(BUILD)
	@fail=0; \
	for item in $(PLANTED); do \
	  model=$${item%%:*}; flag=$${item#*:}; name=$$model-$$(echo $$flag | tr -d '!' | tr 'A-Z_' 'a-z-'); \
	  case $$flag in \
	    !*) sed "s/^\(  $${flag#!}:\) true;/\1 false;/" $$model.m > $(BUILD)/$$name.m ;; \
	    *)  sed "s/^\(  $$flag:\) false;/\1 true;/" $$model.m > $(BUILD)/$$name.m ;; \
	  esac; \
	  if cmp -s $$model.m $(BUILD)/$$name.m; then echo "$$name: constant not found"; fail=1; continue; fi; \
	  $(RUMUR) $(RUMUR_FLAGS) $(BUILD)/$$name.m -o $(BUILD)/$$name.c && \
	  $(CC) -O2 -mcx16 -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || { echo "$$name: build failed"; fail=1; continue; }; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "error(s) found" $(BUILD)/$$name.log; then \
	    echo "$$name: caught: $$(grep -A2 'error trace for' $(BUILD)/$$name.log | tail -1 | sed 's/^\s*//')"; \
	  else echo "$$name: NOT caught (exit $$status)"; fail=1; fi; \
	done; \
	for item in $(EQUIVALENT); do \
	  model=$${item%%:*}; flag=$${item#*:}; name=$$model-$$(echo $$flag | tr 'A-Z_' 'a-z-'); \
	  sed "s/^\(  $$flag:\) false;/\1 true;/" $$model.m > $(BUILD)/$$name.m; \
	  if cmp -s $$model.m $(BUILD)/$$name.m; then echo "$$name: constant not found"; fail=1; continue; fi; \
	  $(RUMUR) $(RUMUR_FLAGS) $(BUILD)/$$name.m -o $(BUILD)/$$name.c && \
	  $(CC) -O2 -mcx16 -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || { echo "$$name: build failed"; fail=1; continue; }; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$$name.log; then \
	    echo "$$name: equivalent, not reached: $$(grep -E '^\s+[0-9]+ states, ' $(BUILD)/$$name.log | sed 's/^\s*//')"; \
	  else echo "$$name: REACHED or not run (exit $$status)"; fail=1; fi; \
	done; exit $$fail

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
