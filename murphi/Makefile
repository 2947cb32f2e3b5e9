# =====================================================================
# Makefile
# Model checks of the fault, resume and fence protocol
# =====================================================================

BUILD   ?= ../build/murphi
RUMUR   ?= rumur
CC      := gcc
CFLAGS  ?= -std=gnu11 -O2 -mcx16
THREADS ?= 4
LIMIT   ?= 300

MODELS  := sge_protocol sge_context
BROKEN  := $(basename $(notdir $(wildcard broken/*.patch)))

.PHONY: all broken clean $(MODELS) $(addprefix broken-,$(BROKEN))

all: $(MODELS)

broken: $(addprefix broken-,$(BROKEN))

# ---------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------

$(BUILD)/%: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

# A model passes only when the verifier finds no error within LIMIT seconds.
$(MODELS): %: $(BUILD)/%
	timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1 || { tail -40 $(BUILD)/$@.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$@.log
	grep -A 40 '^Status' $(BUILD)/$@.log | grep -v '^$$'

# ---------------------------------------------------------------------
# Broken copies
# ---------------------------------------------------------------------

# Each patch names its model on its diff lines and the error it must
# raise on its "Expect:" line. A copy that passes, or fails for another
# reason, fails the target.
$(addprefix broken-,$(BROKEN)): broken-%: broken/%.patch
	mkdir -p $(BUILD)/broken
	model=$$(sed -n 's/^--- //p' $< | head -1) && \
	  patch -s -o $(BUILD)/broken/$*.m $$model $<
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/broken/$*.c $(BUILD)/broken/$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/broken/$* $(BUILD)/broken/$*.c -lpthread
	! timeout $(LIMIT) $(BUILD)/broken/$* > $(BUILD)/broken/$*.log 2>&1
	expect=$$(sed -n 's/^Expect: //p' $<) && \
	  grep -i -q "$$expect" $(BUILD)/broken/$*.log && \
	  echo "$*: failed as expected ($$expect)"

clean:
	rm -rf $(BUILD)
