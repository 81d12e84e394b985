RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
OUT ?= ../build/model

.PHONY: model fault-check tools clean
.SECONDARY:

model: $(OUT)/messages.log $(OUT)/messages_liveness.log $(OUT)/pipeline.log

# the liveness proof runs on one thread, so the two-channel run checks safety
# and deadlock only and the one-channel run adds liveness
$(OUT)/messages.m: messages.m
	mkdir -p $(OUT)
	sed '/^liveness/d' $< > $@

$(OUT)/messages_liveness.m: messages.m
	mkdir -p $(OUT)
	sed 's/^  CHANNELS: 2;/  CHANNELS: 1;/' $< > $@
	grep -q 'CHANNELS: 1;' $@

$(OUT)/pipeline.m: pipeline.m
	mkdir -p $(OUT)
	cp $< $@

# planted fault: a configuration answer returns a credit
$(OUT)/messages_fault.m: messages.m
	mkdir -p $(OUT)
	sed -e 's/^  CHANNELS: 2;/  CHANNELS: 1;/' -e 's/^  FAULT_CFG_CREDIT: false;/  FAULT_CFG_CREDIT: true;/' -e '/^liveness/d' $< > $@
	grep -q 'FAULT_CFG_CREDIT: true;' $@

$(OUT)/%: $(OUT)/%.m | tools
	$(RUMUR) --quiet --threads $(THREADS) --output $@.c $<
	$(CC) -std=c11 $(CFLAGS) -o $@ $@.c -lpthread

$(OUT)/%.log: $(OUT)/%
	/usr/bin/time -f 'wall %e s' timeout 300 $< > $@.tmp 2>&1 || { grep -v '^	 thread' $@.tmp | head -200; echo "model $* failed or ran past five minutes"; exit 1; }
	grep -q 'No error found' $@.tmp || { echo "model $* gave no verdict"; exit 1; }
	mv $@.tmp $@
	grep -E 'states,|wall' $@

fault-check: $(OUT)/messages_fault | tools
	if timeout 300 $< > $<.log 2>&1; then echo "planted fault not caught"; exit 1; fi
	grep -q 'invariant "credit count' $<.log || { grep -v '^	 thread' $<.log | head -100; echo "model failed for another reason"; exit 1; }
	grep -m1 'invariant "credit count' $<.log
	@echo "planted fault caught"

tools:
	@command -v $(RUMUR) > /dev/null || { apt-get update && apt-get install -y rumur; }

clean:
	rm -rf $(OUT)
