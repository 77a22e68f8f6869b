# ===========================================================================
# Makefile : Murphi models and the table fill simulation
# ===========================================================================

MODEL_BUILD ?= ../build/model
THREADS     ?= 4
PYTHON      ?= python3
MODELS      := pht_protocol pht_pipeline

# A model that needs more than five minutes is cut down, not waited for
LIMIT       := 300

.PHONY: all models fill clean

all: models fill

models: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: %.m
	@command -v rumur > /dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(THREADS) --deadlock-detection off $< --output $@

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 $< -o $@ -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout $(LIMIT) $< > $@.tmp || { tail -n 40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -A 3 "^State Space Explored" $@

fill:
	$(PYTHON) fill_simulation.py

clean:
	rm -rf $(MODEL_BUILD)
