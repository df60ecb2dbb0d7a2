# Ring model check

.PHONY: ring-model

RING_MODEL_DIR := build/checks/ring_model

# Run every packet length case through the ring model of both releases
ring-model:
	@mkdir -p $(RING_MODEL_DIR)
	python3 tests/ring_model/check_ring_model.py > $(RING_MODEL_DIR)/check.log 2>&1; \
		status=$$?; cat $(RING_MODEL_DIR)/check.log; exit $$status
