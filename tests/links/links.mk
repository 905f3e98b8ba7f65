# Link stage unit tests

LINKS_BUILD ?= build/links
LINKS_JOBS  ?= 2

.PHONY: link-test link-swath-test

link-test:
	LINKS_BUILD=$(LINKS_BUILD) LINKS_JOBS=$(LINKS_JOBS) tests/links/run_links.sh unit

# Swath and BIST starts that drop the slice's ready at a line start
link-swath-test:
	LINKS_BUILD=$(LINKS_BUILD) LINKS_JOBS=$(LINKS_JOBS) tests/links/run_links.sh swath
