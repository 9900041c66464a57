# PROTOCOL MODELS

MODEL_BUILD := build/model
MODEL_NAMES := messages shard_pipeline

.PHONY: model model-checker

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@set -e; \
	for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  if ! ./$(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    grep -v '^[[:space:]]*thread ' $(MODEL_BUILD)/$$name.log | tail -n 80; \
	    echo "model $$name failed, see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	  grep -q 'No error found' $(MODEL_BUILD)/$$name.log; \
	  grep -E 'cover|states, .* rules fired' $(MODEL_BUILD)/$$name.log | sort -u; \
	done

# Debian's rumur package; a new machine does not have it yet
model-checker:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: model/%.m | model-checker
	@mkdir -p $(MODEL_BUILD)
	rumur $< -o $@

$(MODEL_NAMES:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
