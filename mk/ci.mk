# CI
.PHONY: test
test:
	tests/run_ci.sh
