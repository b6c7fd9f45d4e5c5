# ====================================================================
# Makefile  Build, check and sign-off targets of the fme macro
# ====================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/fme.toml

# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=

.PHONY: all model cases bench mutants coverage ci ci-signoff ci-eco ci-handshake signoff clean

all: flow

include flow.mk
include backend.mk
include eco.mk
include handshake.mk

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

# The release 1.2 bench on the patched RTL
ci-eco: $(ECO_PATCHED)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-eco-ci

# The release 1.1.2 handshake proof, power-up test and bench on the
# patched RTL
ci-handshake: handshake-tests
	$(SIGNOFF) run $(HS_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-handshake-ci

ci: ci-signoff ci-handshake ci-eco ci-flow

# --------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------

# One run rebuilds release 1.1 and signs it off again, which compares
# its figures with the recorded ones, then applies the release 1.1.2
# ECO and signs that off with the own checks on the ECO database.
# Every step runs whatever the verdict of the one before, and any
# failure fails the target.
signoff: flow backend handshake-views handshake-picture
	status=0; \
	$(SIGNOFF) run $(CONFIG) --out build/signoff-full || status=1; \
	$(SIGNOFF) run $(HS_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff-handshake || status=1; \
	$(MAKE) handshake-checks || status=1; \
	$(MAKE) handshake-tests || status=1; \
	exit $$status

clean:
	rm -rf build/*
