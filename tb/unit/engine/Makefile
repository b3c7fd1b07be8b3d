# Engine and solver unit test

.PHONY: test reference faults

test:
	./run.sh model

reference:
	./run.sh reference

faults:
	./run.sh faults
