BUILD ?= ../build/model
RUMUR_FLAGS = --deadlock-detection off --threads 4
CFLAGS = -std=c11 -O2 -mcx16

# Liveness properties replace the deadlock check, because the environment
# can always idle.
.PHONY: model pointers
model: $(BUILD)/link.log $(BUILD)/pipeline.log

# The deterministic pointer rules, then the present RTL's refused step
# (pointer_step.c), which fails unless every state reaches five grants a
# cycle. pointer-step-bad runs it on a rule known to lock and must fail.
pointers: $(BUILD)/pointer_step | $(BUILD)
	python3 switch_pointers.py > $(BUILD)/switch_pointers.part
	python3 switch_pointers.py --step-tables $(BUILD) >> $(BUILD)/switch_pointers.part
	$(BUILD)/pointer_step $(BUILD) >> $(BUILD)/switch_pointers.part; status=$$?; cat $(BUILD)/switch_pointers.part; test $$status -eq 0 && mv $(BUILD)/switch_pointers.part $(BUILD)/switch_pointers.txt

.PHONY: pointer-step-bad
pointer-step-bad: $(BUILD)/pointer_step | $(BUILD)
	python3 switch_pointers.py --step-tables $(BUILD)
	! $(BUILD)/pointer_step $(BUILD) --no-run

$(BUILD)/pointer_step: pointer_step.c | $(BUILD)
	$(CC) -std=c11 -O2 -o $@ $<

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%.verifier
	$< > $@.part; status=$$?; tail -n 6 $@.part; test $$status -eq 0 && mv $@.part $@
