# release 1.2's sealed GDS against release 1.3's
BASE_GDS ?= $(SEALED_GDS)
ECO_GDS ?= $(RELEASE_GDS)
GDS_COMPARE_WORK ?= $(or $(BUILD),build)/checks/gds_compare
# metal may change only beside the four microphone pads: from the west edge of
# u_pad_mic0_p to the east edge of u_pad_mic1_n, up to the core's edge (um)
ECO_WINDOW ?= 346,300,824,363

.PHONY: gds-compare gds-compare-bad

# sealed and filled GDS of a metal-only ECO against its base, layer by layer, in klayout's own python
gds-compare:
	mkdir -p $(GDS_COMPARE_WORK)
	klayout -b -r scripts/gds_compare.py -rd base=$(BASE_GDS) -rd eco=$(ECO_GDS) \
	  -rd window=$(ECO_WINDOW) -rd report=$(GDS_COMPARE_WORK)/report.txt

# the same compare on a copy of the ECO with one Activ or GatPoly fill shape moved by 0.1 um and a
# Metal3 square added outside the window, which must fail on those two alone; the copy is written
# with the klayout module of PYTHON_EXE
gds-compare-bad:
	$(or $(PYTHON_EXE),python3) scripts/gds_compare_bad.py --base $(BASE_GDS) --eco $(ECO_GDS) \
	  --window $(ECO_WINDOW) --work $(GDS_COMPARE_WORK)/bad
