# rumur models, outside CI

MODEL_OUT := $(BUILD)/spec/model

model:
	scripts/run_model.sh $(MODEL_OUT)
