# ============================================================================
# model.mk : model checking of the tag and fill protocol
# ============================================================================

MODEL_DIR     := model/murphi
MODEL_BUILD   := build/doc/model
MODEL_NAMES   := mcr_fill_messages mcr_tag_pipeline
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300

.PHONY: model model-tools

model-tools:
	@command -v rumur >/dev/null || \
	  (apt-get update -q && DEBIAN_FRONTEND=noninteractive apt-get install -y -q rumur)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# A verifier exits 1 on an error, deadlock or liveness failure, and timeout
# gives 124, so any non-zero status fails the target.
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name FAILED (status $$status), see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	done
