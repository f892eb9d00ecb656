# COUPLED INSTANCES HALTED AND BROUGHT TO ONE STEP COUNT
# Two instances joined by a fabric, halted with their writes in different steps at delays 1 and 2, brought to one
# count and run on other line pairs, at 7.69 and 8.51 ns, and the same test failing on release 445a64b's RTL.
.PHONY: coupled coupled-fault

coupled:
	tests/coupled_halt/run.sh build/coupled_halt

coupled-fault:
	tests/coupled_halt/fault.sh build/coupled_halt-fault
