# Revised bank arithmetic in the model

.PHONY: test-model-revision-planted

# Four faults planted in copies of the revised arithmetic, each caught by its unit tests
test-model-revision-planted:
	$(PYTHON) model/plant_revision.py

TEST_TARGETS += test-model-revision-planted
