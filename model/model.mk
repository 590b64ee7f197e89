PYTHON ?= python3
MODEL_BUILD := build/model

.PHONY: model-check
model-check:
	mkdir -p $(MODEL_BUILD)
	cd model && $(PYTHON) check_model.py $(abspath $(MODEL_BUILD))/check.hex
