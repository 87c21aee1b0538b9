# Murphi model checks, outside CI
.PHONY: model
model:
	MODEL_BUILD=$(CURDIR)/build/formal/models sh formal/run_models.sh
