BUILD ?= ../build/model
RUMUR_FLAGS = --deadlock-detection off --threads 4
CFLAGS = -std=c11 -O2 -mcx16

# Liveness properties replace the deadlock check, because the environment
# can always idle.
.PHONY: model pointers
model: $(BUILD)/link.log $(BUILD)/pipeline.log

# Fails while some reachable pointer state settles below five grants a cycle.
pointers: | $(BUILD)
	python3 switch_pointers.py > $(BUILD)/switch_pointers.part; status=$$?; cat $(BUILD)/switch_pointers.part; test $$status -eq 0 && mv $(BUILD)/switch_pointers.part $(BUILD)/switch_pointers.txt

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%.verifier
	$< > $@.part; status=$$?; tail -n 6 $@.part; test $$status -eq 0 && mv $@.part $@
