# release 1.2's sealed GDS against release 1.3's
BASE_GDS ?= $(SEALED_GDS)
ECO_GDS ?= $(RELEASE_GDS)
GDS_COMPARE_WORK ?= $(or $(BUILD),build)/checks/gds_compare

.PHONY: gds-compare gds-compare-bad

# sealed and filled GDS of a metal-only ECO against its base, layer by layer, in klayout's own python
gds-compare:
	mkdir -p $(GDS_COMPARE_WORK)
	klayout -b -r scripts/gds_compare.py -rd base=$(BASE_GDS) -rd eco=$(ECO_GDS) \
	  -rd report=$(GDS_COMPARE_WORK)/report.txt

# the same compare on a copy of the ECO with one Activ or GatPoly fill shape moved by 0.1 um, which
# must fail on that layer; the copy is written with the klayout module of PYTHON_EXE
gds-compare-bad:
	$(or $(PYTHON_EXE),python3) scripts/gds_compare_bad.py --base $(BASE_GDS) --eco $(ECO_GDS) \
	  --work $(GDS_COMPARE_WORK)/bad
