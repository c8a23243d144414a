# Derived figures of the specification

.PHONY: test-docs figures-docs

test-docs:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) doc/derivations.py --check doc/spec.rst --planted

figures-docs:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) doc/derivations.py

TEST_TARGETS += test-docs
