# Fieldfare-HPF build and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
SIGNOFF_CONFIG := signoff/fieldfare_hpf.toml
VARIANT ?= base

include flow/flow.mk

.PHONY: help lint bench mutants model ci early check-floorplan signoff signoff-base signoff-reduced handoff clean

help:
	@echo "targets: lint bench mutants model ci place early check-floorplan signoff handoff"

# RTL
lint:
	yosys -q -p "read_liberty -lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib; read_liberty -lib $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib; \
	  read_slang $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  --top fieldfare_hpf; hierarchy -check -top fieldfare_hpf" 

# Function checks on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# Protocol models, outside CI
model:
	bash model/murphi/run_models.sh build/model

# Placement-level checks of one outline
early: place
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --early $(PLACED_ODB) --out build/signoff/early-$(VARIANT)

check-floorplan: place
	$(FLOORPLAN_CHECK) $(PLACED_ODB)

ci: mutants
	$(MAKE) VARIANT=base early check-floorplan

# Hand-off views of one routed outline, from the final database, GDS, pin
# file and scan chains. The flow runs only when one of those is missing; the
# views are written again whenever an input is newer than their checksum list.
HANDOFF = build/handoff-$(VARIANT)
HANDOFF_THREADS = 4
HANDOFF_INPUTS = $(FINAL_ODB) $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/fieldfare_hpf_$(VARIANT).pins \
	$(FLOW_RESULTS)/scan_chains.txt

handoff: $(HANDOFF)/SHA256SUMS

$(HANDOFF_INPUTS) &:
	$(MAKE) --no-print-directory VARIANT=$(VARIANT) finish

# Timing views and parasitics, one session for each corner and mode. With
# several corners loaded, the fast view would take the slow corner's
# clock-to-output and hide hold misses at the top.
$(HANDOFF)/SHA256SUMS: $(HANDOFF_INPUTS) scripts/views/handoff.tcl constraints/func.sdc constraints/shift.sdc
	rm -rf $(HANDOFF)
	for corner in slow typical fast; do \
	  for mode in func shift; do \
	    HANDOFF_THREADS=$(HANDOFF_THREADS) scripts/views/handoff.tcl $(FINAL_ODB) $(HANDOFF) $$corner $$mode || exit 1; \
	  done; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/fieldfare_hpf.gds
	cp $(FLOW_RESULTS)/fieldfare_hpf_$(VARIANT).pins $(FLOW_RESULTS)/scan_chains.txt $(HANDOFF)/
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/
	cd $(HANDOFF) && sha256sum * > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS

# Everything from a clean checkout to the sign-off of the base outline, then
# the reduced outline from the frozen base netlist. A release run adds
# SIGNOFF_ARGS=--record, so that runs/signoff.csv takes its figures and is
# committed with the run's record.
SIGNOFF_ARGS =
signoff: signoff-base signoff-reduced

signoff-base signoff-reduced: signoff-%:
	$(MAKE) VARIANT=$* finish handoff
	signoff run $(SIGNOFF_CONFIG) -D variant=$* --out build/signoff/$* $(SIGNOFF_ARGS); \
	  verdict=$$?; scripts/own_checks $* && exit $$verdict
