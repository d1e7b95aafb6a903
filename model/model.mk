.PHONY: model model-switches

MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS := -O2 -mcx16

model: $(MODEL_BUILD)/messages.pass $(MODEL_BUILD)/pipeline.pass

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

# verifier per model
$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering --colour off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run past the time limit fails like an error found
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	/usr/bin/time -f 'wall %e s' -o $(MODEL_BUILD)/$*.time timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^\s*/$*: /'
	cat $(MODEL_BUILD)/$*.time
	touch $@

# each switch in a model must make its run fail with the named property
MODEL_SWITCHES := \
  messages:QUEUE_VICTIMS:AR_issued_while_a_victim \
  messages:SLICE_KEEPS_MISS:no_MSHR_for_a_line_that_the_slice_holds \
  pipeline:QUEUE_VICTIMS:AR_issued_while_a_victim \
  pipeline:STALE_FREE_VECTORS:given_twice \
  pipeline:TARGETS_AT_GRANT:every_accepted_miss_is_held_exactly_once \
  pipeline:LIVE_PARK_RELEASE:park_waits_on_a_live_MSHR \
  pipeline:UNMARKED_ARRIVAL:no_MSHR_for_a_line_that_the_slice_holds

model-switches:
	mkdir -p $(MODEL_BUILD)/switches
	for item in $(MODEL_SWITCHES); do \
	  name=$${item%%:*}; rest=$${item#*:}; switch=$${rest%%:*}; expect=$${rest#*:}; \
	  base=$(MODEL_BUILD)/switches/$$name.$$switch; \
	  sed "s/^  $$switch: false;/  $$switch: true;/" model/$$name.m > $$base.m; \
	  grep -q "^  $$switch: true;" $$base.m; \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering --colour off --output $$base.c $$base.m; \
	  $(CC) $(MODEL_CFLAGS) -o $$base.verifier $$base.c -lpthread; \
	  timeout $(MODEL_TIMEOUT) $$base.verifier > $$base.log 2>&1 && { echo "$$name $$switch: no error found"; exit 1; }; \
	  grep -q "$${expect//_/ }" $$base.log || { echo "$$name $$switch: failed for another reason"; tail -n 20 $$base.log; exit 1; }; \
	  echo "$$name $$switch: fails as expected after $$(grep -c '^Rule .* fired' $$base.log) steps"; \
	done
