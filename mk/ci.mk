# CI: sign-off of the sources, the model's own tests, the partition through
# global placement with its floorplan check, and the early sign-off of both levels.

CI_OUT := $(BUILD)/ci

.PHONY: ci ci-function ci-model-tests
ci: ci-function ci-model-tests ci-place ci-check-selftest early-rowgroup early-top
	@echo "ci: every step passed"

ci-function:
	signoff run signoff/xbar_top.toml --only lock,design,bench,mutants --out $(CI_OUT)/top
	signoff run signoff/xbar_rowgroup.toml --only lock,design,bench --out $(CI_OUT)/rowgroup

ci-model-tests:
	python3 -m pytest -q tests
