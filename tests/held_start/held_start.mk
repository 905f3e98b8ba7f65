# Held line start proof

.PHONY: held-start-proof

held-start-proof:
	tests/held_start/run_held_start.sh
