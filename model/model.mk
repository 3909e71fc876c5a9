# Reference model targets

PYTHON ?= python3

.PHONY: model cases

# print the model's results
model:
	$(PYTHON) model/sxu_model.py report

# regenerate the case table and the testbench data
cases:
	$(PYTHON) model/sxu_model.py cases
