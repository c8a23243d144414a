# Event, packet, protocol and time-base model self-checks

.PHONY: test-events-model
TEST_TARGETS += test-events-model

test-events-model:
	PYTHONPATH=model $(PYTHON) model/selfcheck_events.py
	PYTHONPATH=model $(PYTHON) model/selfcheck_events.py --faults
