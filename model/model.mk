MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CC := cc -O2 -mcx16

# FAULT VARIANTS
# Each variant weakens one rule of the protocol, and its checker must stop with the
# message given. A variant that finds no error fails the recipe.
MODEL_FAULTS := messages-no-hazard messages-version-compare messages-age-wraps \
                messages-early-rejection messages-no-parity \
                pipeline-enqueue-age pipeline-late-mirror pipeline-no-turns \
                pipeline-full-queue pipeline-freed-place-age

MODEL_SOURCE_messages-no-hazard := messages
MODEL_EDIT_messages-no-hazard := -e 's/^  FAULT: 0;/  FAULT: 1;/'
MODEL_EXPECT_messages-no-hazard := write-back overwrites a newer write

MODEL_SOURCE_messages-version-compare := messages
MODEL_EDIT_messages-version-compare := -e 's/^  FAULT: 0;/  FAULT: 2;/' -e 's/^  VERSIONS: 1;/  VERSIONS: 2;/'
MODEL_EXPECT_messages-version-compare := write-back overwrites a newer write

MODEL_SOURCE_messages-age-wraps := messages
MODEL_EDIT_messages-age-wraps := -e 's/^  FAULT: 0;/  FAULT: 3;/'
MODEL_EXPECT_messages-age-wraps := write-back overwrites a newer write

MODEL_SOURCE_messages-early-rejection := messages
MODEL_EDIT_messages-early-rejection := -e 's/^  FAULT: 0;/  FAULT: 4;/'
MODEL_EXPECT_messages-early-rejection := completion out of command order

MODEL_SOURCE_messages-no-parity := messages
MODEL_EDIT_messages-no-parity := -e 's/^  FAULT: 0;/  FAULT: 5;/'
MODEL_EXPECT_messages-no-parity := write-back of a word that fails parity

# With a hazard buffer of two the counterexample lies beyond the time limit, so this
# variant runs with a buffer of one.
MODEL_SOURCE_pipeline-enqueue-age := pipeline
MODEL_EDIT_pipeline-enqueue-age := -e 's/^  FAULT: 0;/  FAULT: 2;/' -e 's/^  HAZARD_DEPTH: 2;/  HAZARD_DEPTH: 1;/'
MODEL_EXPECT_pipeline-enqueue-age := write-back overwrites a newer write

MODEL_SOURCE_pipeline-late-mirror := pipeline
MODEL_EDIT_pipeline-late-mirror := -e 's/^  FAULT: 0;/  FAULT: 3;/'
MODEL_EXPECT_pipeline-late-mirror := lookup returns a stale word

MODEL_SOURCE_pipeline-no-turns := pipeline
MODEL_EDIT_pipeline-no-turns := -e 's/^  FAULT: 0;/  FAULT: 4;/'
MODEL_EXPECT_pipeline-no-turns := learn write waits too long

# With two buckets every request that meets a queue of two full entries merges, so these
# variants run with a queue of one, and the freed-place age with a hazard buffer of one too.
MODEL_SOURCE_pipeline-full-queue := pipeline
MODEL_EDIT_pipeline-full-queue := -e 's/^  FAULT: 0;/  FAULT: 5;/' -e 's/^  REPAIR_DEPTH: 2;/  REPAIR_DEPTH: 1;/'
MODEL_EXPECT_pipeline-full-queue := request enqueued into a full queue

MODEL_SOURCE_pipeline-freed-place-age := pipeline
MODEL_EDIT_pipeline-freed-place-age := -e 's/^  FAULT: 0;/  FAULT: 6;/' -e 's/^  REPAIR_DEPTH: 2;/  REPAIR_DEPTH: 1;/' \
                                       -e 's/^  HAZARD_DEPTH: 2;/  HAZARD_DEPTH: 1;/'
MODEL_EXPECT_pipeline-freed-place-age := write-back overwrites a newer write

# SECOND SIZES
# A model copied at another size must pass like the model itself. The pipeline with a
# queue of one is the smallest in which a full queue meets a request that merges with none
# of its entries.
MODEL_SIZES := pipeline-queue-one

MODEL_SOURCE_pipeline-queue-one := pipeline
MODEL_EDIT_pipeline-queue-one := -e 's/^  REPAIR_DEPTH: 2;/  REPAIR_DEPTH: 1;/'

.PHONY: model
model: $(MODEL_DIR)/messages.pass $(MODEL_DIR)/pipeline.pass $(MODEL_SIZES:%=$(MODEL_DIR)/%.pass) \
       $(MODEL_FAULTS:%=$(MODEL_DIR)/%.caught)

$(MODEL_DIR):
	mkdir -p $@

# A model passes when its checker explores every state within the time limit and finds no error.
$(MODEL_DIR)/%.pass: model/%.m model/model.mk | $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $<
	$(MODEL_CC) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || { tail -n 60 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep 'states, ' $(MODEL_DIR)/$*.log
	touch $@

$(MODEL_SIZES:%=$(MODEL_DIR)/%.pass): $(MODEL_DIR)/%.pass: model/model.mk model/messages.m model/pipeline.m | $(MODEL_DIR)
	sed $(MODEL_EDIT_$*) model/$(MODEL_SOURCE_$*).m > $(MODEL_DIR)/$*.m
	! cmp -s $(MODEL_DIR)/$*.m model/$(MODEL_SOURCE_$*).m
	rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	$(MODEL_CC) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || { tail -n 60 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep 'states, ' $(MODEL_DIR)/$*.log
	touch $@

# A variant is caught when its checker stops with an error, and with the expected one. One
# thread keeps the search order, and so the first error found, the same in every run. The
# checker's exit status is kept by hand, because the recipe shell stops on any failing
# command.
$(MODEL_DIR)/%.caught: model/model.mk model/messages.m model/pipeline.m | $(MODEL_DIR)
	sed $(MODEL_EDIT_$*) model/$(MODEL_SOURCE_$*).m > $(MODEL_DIR)/$*.m
	! cmp -s $(MODEL_DIR)/$*.m model/$(MODEL_SOURCE_$*).m
	rumur --threads 1 --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	$(MODEL_CC) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	status=0; timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; test $$status -eq 1
	grep -qF '$(MODEL_EXPECT_$*)' $(MODEL_DIR)/$*.log
	touch $@
