# ====================================================================
# Makefile  Build, check and sign-off targets of the fme macro
# ====================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/fme.toml

# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=

.PHONY: all model cases bench mutants coverage ci ci-signoff signoff clean

all: flow

include flow.mk
include backend.mk

# --------------------------------------------------------------------
# Reference model and test vectors
# --------------------------------------------------------------------

model:
	$(PYTHON) model/enumerate.py

cases:
	$(PYTHON) model/gen_cases.py

# --------------------------------------------------------------------
# Function checks
# --------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff-mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff-coverage

# --------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------

ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-ci

ci: ci-signoff ci-flow

# --------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------

# The own checks run whatever the command's verdict, and either failure
# fails the target.
signoff: flow backend
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff-full || status=1; \
	$(MAKE) backend-checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
