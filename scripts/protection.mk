PROTECTION_WORK ?= $(or $(BUILD),build)/protection
NGSPICE ?= ngspice

.PHONY: pad-protection

# secondary protection of the analog pads from the kit's netlists and device models
pad-protection:
	$(or $(PYTHON),python3) scripts/pad_protection.py --work $(PROTECTION_WORK) --afe-views views/afe \
	  --ngspice $(NGSPICE)
