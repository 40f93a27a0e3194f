# Olkhon-PRE: model, RTL checks, layout flow and sign-off. `make ci` is the landing check.

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: ci bench mutants coverage units

include tools/tools.mk
include flow/flow.mk
include model/model.mk
-include flow/backend.mk
include flow/releases.mk
include tests/unit/factor.mk
include tests/unit/solve.mk
include tests/unit/balance.mk
include tests/unit/integ.mk
include tests/unit/ratio.mk
include tests/unit/bridge.mk
include tests/unit/gating.mk
include tests/unit/slot.mk

SIGNOFF_CHECKS := build/signoff

# RTL SIGN-OFF CHECKS
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_CHECKS)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_CHECKS)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_CHECKS)/coverage

units: unit-factor unit-solve unit-balance unit-egress unit-integ unit-ratio unit-bridge unit-gating unit-gating-mutants unit-solve-mutants unit-balance-mutants unit-slot unit-slot-mutants

# LANDING CHECK
CI_STEPS := model-test bench random-start mutants unit-integ unit-ratio unit-bridge unit-slot unit-slot-mutants unit-gating unit-gating-mutants unit-solve-mutants unit-balance \
    unit-balance-mutants coverage flow-ci

ci:
	scripts/ci.sh $(CI_STEPS)
