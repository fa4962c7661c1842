# ============================================================================
# Makefile: protocol models checked with rumur
# ============================================================================

SRC     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
OUT     := $(abspath $(SRC)/../build/model)
RUMUR   := rumur
CC      := gcc
CFLAGS  := -O2 -mcx16 -std=gnu11
THREADS := 2
LIMIT   := 300

CORRECT := slot_credit write_pipeline write_pipeline_stalls
BROKEN  := slot_credit_short_loop slot_credit_booking write_pipeline_early_commit

.PHONY: model
model: $(CORRECT:%=$(OUT)/%.verifier) $(BROKEN:%=$(OUT)/%.verifier)
	$(call expect_pass,slot_credit)
	$(call expect_pass,write_pipeline)
	$(call expect_pass,write_pipeline_stalls)
	$(call expect_error,slot_credit_short_loop,start dropped for want of a slot)
	$(call expect_error,slot_credit_booking,start dropped for want of a slot)
	$(call expect_error,write_pipeline_early_commit,slot owned once)

.DELETE_ON_ERROR:
.SECONDARY:

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only when the verifier exits 0 within the limit and reports no error.
define expect_pass
	@timeout $(LIMIT) $(OUT)/$(1).verifier > $(OUT)/$(1).log 2>&1; status=$$?; \
	summary="$$(grep -E 'states, [0-9]+ rules fired' $(OUT)/$(1).log | tail -n 1 | tr -s ' \t' ' ')"; \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(OUT)/$(1).log; then \
	  echo "PASS $(1):$$summary"; \
	else \
	  echo "FAIL $(1): exit $$status,$$summary see $(OUT)/$(1).log"; exit 1; \
	fi
endef

# A broken variant must stop on its own error, not on a time-out or another fault.
define expect_error
	@timeout $(LIMIT) $(OUT)/$(1).verifier > $(OUT)/$(1).log 2>&1; status=$$?; \
	summary="$$(grep -E 'states, [0-9]+ rules fired' $(OUT)/$(1).log | tail -n 1 | tr -s ' \t' ' ')"; \
	if [ $$status -eq 1 ] && grep -q '$(2)' $(OUT)/$(1).log; then \
	  echo "PASS $(1) fails as intended ($(2)):$$summary"; \
	else \
	  echo "FAIL $(1): exit $$status without '$(2)', see $(OUT)/$(1).log"; exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Sources and broken variants
# ----------------------------------------------------------------------------

$(OUT):
	mkdir -p $@

$(OUT)/%.m: $(SRC)/%.m | $(OUT)
	cp $< $@

$(OUT)/slot_credit_short_loop.m: $(SRC)/slot_credit.m | $(OUT)
	sed 's/^\(  FLOW_LOOP *: *\)9;/\18;/' $< > $@
	grep -q '^  FLOW_LOOP *: *8;' $@

$(OUT)/slot_credit_booking.m: $(SRC)/slot_credit.m | $(OUT)
	sed 's/^\(  BOOK_BY_SLOT *: *\)false;/\1true;/' $< > $@
	grep -q '^  BOOK_BY_SLOT *: *true;' $@

$(OUT)/write_pipeline_stalls.m: $(SRC)/write_pipeline.m | $(OUT)
	sed -e 's/^\(  READ_STALLS *: *\)false;/\1true;/' \
	    -e 's/^\(  PARITY_ERRORS *: *\)true;/\1false;/' $< > $@
	grep -q '^  READ_STALLS *: *true;' $@
	grep -q '^  PARITY_ERRORS *: *false;' $@

$(OUT)/write_pipeline_early_commit.m: $(SRC)/write_pipeline.m | $(OUT)
	sed 's/^\(  COMMIT_ALL_BEATS *: *\)true;/\1false;/' $< > $@
	grep -q '^  COMMIT_ALL_BEATS *: *false;' $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(OUT)/%.c: $(OUT)/%.m
	$(RUMUR) --threads $(THREADS) --pack-state off --output $@ $<

$(OUT)/%.verifier: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread
