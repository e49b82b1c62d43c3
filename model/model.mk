# ----------------------------------------------------------------------
# model.mk  Murphi models of the segment protocol
# ----------------------------------------------------------------------

# ======================================================================
# Settings
# ======================================================================

MODEL_SOURCE   := model/murphi
MODEL_BUILD    := build/model
MODEL_NAMES    := segment_messages segment_pipeline

MODEL_RUMUR    ?= rumur
MODEL_CC       ?= cc
MODEL_CFLAGS   := -std=c11 -O2 -mcx16
MODEL_THREADS  := 8
MODEL_SECONDS  := 300

# A state in which no rule is enabled fails the run as a deadlock. States
# are kept unpacked in a 1 GiB set from the start, which cuts the pipeline
# run by a fifth at the cost of memory.
MODEL_RUMUR_OPTIONS := --threads $(MODEL_THREADS) --deadlock-detection stuck \
                       --colour off --pack-state off --set-capacity 1073741824

# ======================================================================
# Targets
# ======================================================================

.PHONY: model model-tool
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: model-tool $(MODEL_NAMES:%=$(MODEL_BUILD)/%.result)
	@cat $(MODEL_NAMES:%=$(MODEL_BUILD)/%.result)

model-tool:
	@command -v $(MODEL_RUMUR) >/dev/null 2>&1 || \
	  { echo "model: $(MODEL_RUMUR) not found, install the Debian package rumur" >&2; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m model/model.mk | model-tool
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) $(MODEL_RUMUR_OPTIONS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier exits 0 within the limit and its
# summary says that no error was found.
$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$*.log); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, not finished in $(MODEL_SECONDS) s" >&2; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A3 'error trace for' $(MODEL_BUILD)/$*.log >&2; \
	  echo "model $*: FAIL (exit $$status), trace in $(MODEL_BUILD)/$*.log" >&2; exit 1; \
	fi; \
	echo "model $*: PASS, $$states states in $$seconds s" > $@
