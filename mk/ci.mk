# Landing checks: sign-off's function group, the flow through global placement, and the early constraint run

SIGNOFF_CONFIG := signoff/levanzo_e2ec.toml
CI_ONLY ?= lock,design,bench,coverage,mutants
CHECKED_DATABASE := build/flow/levanzo_e2ec/7_scan_chains.odb

.PHONY: ci ci-function ci-early test

ci: ci-function ci-flow ci-early

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_ONLY) -j $(THREADS) --out build/signoff/ci-function

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(CHECKED_DATABASE) -j $(THREADS) --out build/signoff/ci-early

test: ci
