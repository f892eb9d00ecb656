# APB ACCESS ABORTED BY A COMPUTE RESET
# A compute reset of minimum length in each cycle of one access through the crossing, at 7.69 and 8.51 ns, and the
# same check failing on a copy whose acknowledge flop has lost its reset.
.PHONY: reset-abort reset-abort-fault

reset-abort:
	tests/reset_abort/run.sh build/reset_abort

reset-abort-fault:
	tests/reset_abort/fault.sh build/reset_abort-fault
