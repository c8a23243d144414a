# Protocol models, run outside CI

.PHONY: model
model:
	formal/murphi/run_models.sh $(BUILD)/murphi
