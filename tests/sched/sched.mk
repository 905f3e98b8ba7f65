# Output line scheduler unit test

SCHED_BUILD ?= build/sched
SCHED_JOBS  ?= 1

.PHONY: sched-test

sched-test:
	SCHED_BUILD=$(SCHED_BUILD) SCHED_JOBS=$(SCHED_JOBS) tests/sched/run_sched.sh
