# ==============================================================================
# Makefile
# Murphi models of the splat engine
# ==============================================================================

BUILD   ?= ../build/formal
THREADS ?= 2
LIMIT   ?= 300

RUMUR  ?= rumur
CC     ?= cc
CFLAGS ?= -O2 -mcx16

MODELS := splat_pipe splat_pipe_q4 splat_pipe_l3 line_handoff

.PHONY: all clean

all: $(MODELS:%=$(BUILD)/%.log)

# ------------------------------------------------------------------------------
# Model variants
# ------------------------------------------------------------------------------

# Two lanes are always neighbours, so the fold of lanes apart is a cover of
# the three-lane run only.
$(BUILD)/splat_pipe.m: splat_pipe.m Makefile | $(BUILD)
	sed -e '/^cover "two lanes apart fold/,+1d' $< > $@

# The pipeline model also runs at the planned queue depth of four. Three beats
# can neither fill the beat buffer there nor bring a join to a full queue, so
# those covers are dropped, because the verifier fails on a cover that is
# never reached.
$(BUILD)/splat_pipe_q4.m: splat_pipe.m Makefile | $(BUILD)
	sed -e 's/QUEUE_SIZE : 2;/QUEUE_SIZE : 4;/' -e '/^cover "the skid buffer is full/,+1d' \
	  -e '/^cover "lane 0 joins a full queue/,+1d' -e '/^cover "two lanes apart fold/,+1d' $< > $@
	grep -q 'QUEUE_SIZE : 4;' $@

# Three lanes bring a fold of lanes 0 and 2 around lane 1 and a run closed by
# a later request of another word in its bank. Two beats keep the run near the
# size of the others, and six colors keep every source position apart. Two
# beats cannot fill the beat buffer, so that cover is dropped.
$(BUILD)/splat_pipe_l3.m: splat_pipe.m Makefile | $(BUILD)
	sed -e 's/LANES      : 2;/LANES      : 3;/' -e 's/BEATS      : 3;/BEATS      : 2;/' \
	  -e 's/COLORS     : 4;/COLORS     : 6;/' -e 's/BEAT_CODES : 49;/BEAT_CODES : 343;/' \
	  -e '/^cover "the skid buffer is full/,+1d' $< > $@
	test $$(grep -cE '(LANES +: 3|BEATS +: 2|COLORS +: 6|BEAT_CODES : 343);' $@) = 4

$(BUILD)/line_handoff.m: line_handoff.m Makefile | $(BUILD)
	cp $< $@

# ------------------------------------------------------------------------------
# Verifiers
# ------------------------------------------------------------------------------

# The pipeline model checks progress with its own ranking assertion, so the
# stuttering check is off there. Its idle clock is a legal self-loop.
$(BUILD)/splat_pipe.c $(BUILD)/splat_pipe_q4.c $(BUILD)/splat_pipe_l3.c: DEADLOCK := off
$(BUILD)/line_handoff.c: DEADLOCK := stuttering

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection=$(DEADLOCK) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

$(BUILD)/%.log: $(BUILD)/%.verifier FORCE
	timeout $(LIMIT) $< > $@.tmp 2>&1 || { tail -40 $@.tmp; echo "FAIL $*"; exit 1; }
	grep -q 'No error found' $@.tmp || { tail -40 $@.tmp; echo "FAIL $*"; exit 1; }
	mv $@.tmp $@
	grep -E 'states, .* rules fired' $@ | sed 's/^/PASS $*: /'

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

FORCE:
.PHONY: FORCE
.SECONDARY:
