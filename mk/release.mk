# constraint and planted-fault checks, the release target
.PHONY: flow-constraints-check mutation-check release

flow-constraints-check: flow-pins-check
	python3 tools/check_constraints.py flow/constraints/timing.lpf flow/constraints/pins.lpf

ci: flow-constraints-check
