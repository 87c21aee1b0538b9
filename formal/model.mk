# Model checks of the round protocol and the slice pipeline, outside CI

.PHONY: model
model:
	MODEL_BUILD=$(CURDIR)/build/formal/models sh formal/run_models.sh
