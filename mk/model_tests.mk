# Reference model unit tests

MODEL_TESTS_BUILD := $(BUILD)/model_tests

.PHONY: test-model

# Keep bytecode and the pytest cache out of the source tree. Pytest exits
# with 5 when it collects nothing, which make already takes as a failure.
test-model:
	@mkdir -p $(MODEL_TESTS_BUILD)
	PYTHONPATH=model PYTHONPYCACHEPREFIX=$(abspath $(MODEL_TESTS_BUILD))/pycache \
	  $(PYTHON) -m pytest -q -rxXs -o cache_dir=$(abspath $(MODEL_TESTS_BUILD))/pytest_cache model/tests

TEST_TARGETS += test-model
