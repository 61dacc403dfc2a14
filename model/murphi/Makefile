MODELS := messages packer
BUILD := ../../build/model/murphi
RUMUR := rumur
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck --colour off
CC := cc
CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

.PHONY: all clean $(MODELS)
.SECONDARY:

all: $(MODELS)

$(MODELS): %: $(BUILD)/%.log

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or a missing summary line fails as an error does.
$(BUILD)/%.log: $(BUILD)/%
	@rm -f $@
	@status=0; timeout $(TIME_LIMIT) $< > $@.part 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired' $@.part | tail -1; \
	if [ $$status -eq 124 ]; then echo "$*: ran past $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.part; then \
	  sed -n '/error trace for/,+3p;/violated/p' $@.part; echo "$*: failed, see $@.part"; exit 1; fi; \
	mv $@.part $@

clean:
	rm -rf $(BUILD)
