# Buffer ownership models

.PHONY: model safety liveness faults

model:
	./run_models.sh all

safety liveness faults:
	./run_models.sh $@
