# sbuf block build

SHELL := /bin/bash
NUM_ENGINES ?= 4
THREADS ?= 4
SIGNOFF_CONFIG := signoff/sbuf.toml
export TMPDIR ?= /tmp

.PHONY: all ci test signoff model lint clean

all: finish

-include flow/flow.mk

# Protocol model check, outside CI
model:
	bash model/run.sh

lint:
	bash tests/lint.sh

# Checks for every landing
ci:
	bash scripts/ci.sh

test: ci

# Whole rebuild to GDS and the full sign-off run
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf build/sbuf build/signoff build/ci build/views build/views_bad

# Own checks: scan shift and four-state simulation
-include flow/checks.mk
