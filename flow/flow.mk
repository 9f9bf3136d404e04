# Flow targets; every run of an outline builds into build/flow-$(VARIANT)

VARIANT ?= base
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_THREADS = 8

FLOW_WORK = $(CURDIR)/build/flow-$(VARIANT)
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/fieldfare_hpf/$(VARIANT)
SYNTH_NETLIST = $(FLOW_RESULTS)/1_2_yosys.v
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FLOORPLAN_CHECK = VARIANT=$(VARIANT) scripts/checks/floorplan.tcl

SRAM_VIEWS = build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	VARIANT=$(VARIANT) NUM_CORES=$(FLOW_THREADS)

.PHONY: views synth floorplan place cts grt route eco finish flow-clean pins

# Run-time copies of the kit's SRAM views
views: $(SRAM_VIEWS)

$(SRAM_VIEWS) &: scripts/views/sram_views.py
	python3 scripts/views/sram_views.py build/views

# The reduced outline starts from the frozen netlist, which flow/frozen.tcl
# derives from the base's database once its scan chains are stitched. The
# script rewrites the netlist only when its content changes.
ifeq ($(VARIANT),reduced)
FROZEN_DIR = build/frozen
FROZEN_NETLIST = $(FROZEN_DIR)/fieldfare_hpf.v
FROZEN_SOURCE = build/flow-base/results/sky130hd/fieldfare_hpf/base/3_4_place_resized.odb
ORFS += FROZEN_NETLIST=$(abspath $(FROZEN_NETLIST))

$(FROZEN_SOURCE):
	$(MAKE) --no-print-directory VARIANT=base place

$(FROZEN_NETLIST): $(FROZEN_SOURCE) flow/frozen.tcl $(SRAM_VIEWS)
	mkdir -p $(FROZEN_DIR)
	flow/frozen.tcl $(FROZEN_SOURCE) $(FROZEN_DIR) > $(FROZEN_DIR)/frozen.log 2>&1 || \
	  { tail -n 5 $(FROZEN_DIR)/frozen.log; exit 1; }
endif

# ORFS copies the frozen netlist into the reduced outline's results with
# the netlist's own date and writes no canonicalized RTL beside it, so that
# each later ORFS call built the reduced outline again from synthesis (run
# r18's make signoff). That RTL's place is taken by an empty file, and it
# and the copies are dated like the outline's synthesis database, so that
# only a newer frozen netlist starts it again. The floorplan reads the
# base's committed pin file, which ORFS does not track: a newer pin file
# removes the floorplan database, so that it is built again.
ifeq ($(VARIANT),reduced)
DATE_NETLIST = r=$(FLOW_RESULTS); \
	if [ -f $$r/1_synth.odb ]; then \
	  touch -r $$r/1_synth.odb $$r/1_1_yosys_canonicalize.rtlil $$r/1_2_yosys.v $$r/1_2_yosys.sdc; fi; \
	if [ -f $$r/2_1_floorplan.odb ] && [ flow/pins/fieldfare_hpf_base.pins -nt $$r/2_1_floorplan.odb ]; then \
	  rm $$r/2_1_floorplan.odb; fi
else
DATE_NETLIST = true
endif

synth floorplan place cts grt route: views $(FROZEN_NETLIST)
	$(DATE_NETLIST)
	$(ORFS) $@
	$(DATE_NETLIST)

# Committed pin files of both outlines, from their floorplans. The reduced
# floorplan reads the base's committed file, so that is copied first; a
# file is copied only when it changed, to keep its date.
pins:
	mkdir -p flow/pins
	for variant in base reduced; do \
	  $(MAKE) --no-print-directory VARIANT=$$variant floorplan || exit 1; \
	  built=build/flow-$$variant/results/sky130hd/fieldfare_hpf/$$variant/fieldfare_hpf_$$variant.pins; \
	  cmp -s $$built flow/pins/fieldfare_hpf_$$variant.pins || cp $$built flow/pins/; \
	done

# ECO stage on the routed database, in two rounds (flow/eco.tcl, each run
# by flow/eco_round.sh). The first inserts repeaters and clock twins where
# a slew miss on the extraction of the routed database has a driver at its
# largest drive strength or on a clock net (flow/repeaters.tcl), and routes
# their nets; the second, on the extraction of the first's database (or
# the router's, when the first did not close), sizes drivers for slew and
# repairs setup (sizing only), hold and removal, both corners loaded as in
# the flow, then routes the changed nets only; a last repeaters round then
# takes what the timing round left (run r51's base: g_bank[6]'s net14746,
# whose new route after the first round ran 2,920 um with 1,481 um on met1
# and met2 for 519 um between its pins, at 1.61 ns). Each extraction runs in a
# session of its own (flow/extract.tcl). The finishing steps take the
# timing round's database only when its route closed and its extracted
# figures are no worse than the router's, and the last round's database
# only when it is no worse than the timing round's: fewer or as many slew pins,
# total setup slack no lower, and worst setup and hold slack each within
# 10 ps of the router's or met with room (setup 50 ps, hold 20 ps), since
# the round's driver sizing for slew may spend setup slack that is not
# needed. 5_5_eco.choice says which database was taken and why (run r21's
# round ended with 609 shorts).
# A session is stopped after ECO_LIMIT seconds: the base's round took 8
# minutes in run r30, and the reduced outline's round in run r30 was still
# routing its second attempt after 42 minutes. A round closes only when a
# session ends on its own, with its antenna passes run to their end, and
# the antenna check of the database that it leaves finds no net that its
# input's check passed (flow/eco_round.sh); otherwise the round's input
# stands. A session that stops on pins without an access point is followed
# by another with their cells moved, at most three sessions a round.
ECO_LIMIT = 3600
ECO_LOGS = $(FLOW_WORK)/logs/sky130hd/fieldfare_hpf/$(VARIANT)
ECO_DONE = $(FLOW_RESULTS)/5_5_eco.done
OPENROAD = openroad -exit -no_init -threads $(FLOW_THREADS)
SUMMARY = $(OPENROAD) flow/timing_summary.tcl 2>&1 | sed -n 's/^summary //p'
EXTRACT = $(OPENROAD) flow/extract.tcl
# Whether the second of two summaries (setup WNS, TNS, hold WNS, slew
# pins; fields 5 to 8) is no worse than the first (fields 1 to 4), for awk
NO_WORSE = { exit !(($$5 >= $$1 - 0.01 || $$5 >= 0.05) && ($$7 >= $$3 - 0.01 || $$7 >= 0.02) && $$6 >= $$2 && $$8 <= $$4) }

eco: route
	$(MAKE) --no-print-directory $(ECO_DONE)

$(ECO_DONE): $(FLOW_RESULTS)/5_3_fillcell.odb flow/eco.tcl flow/eco_round.sh flow/eco_antenna_verdict.tcl flow/repeaters.tcl flow/slew_sizing.tcl flow/eco_antenna.tcl flow/free_sites.tcl flow/extract.tcl flow/layer_rc.tcl flow/removal.tcl flow/timing_summary.tcl flow/corners.tcl constraints/func.sdc
	r=$(FLOW_RESULTS); \
	EXTRACT_IN=$$r/5_3_fillcell.odb EXTRACT_SPEF=$$r/5_4_eco $(EXTRACT) > $(ECO_LOGS)/5_4_extract.log 2>&1 || exit 1; \
	rm -f $$r/5_5_eco.choice $$r/5_4_repeat_*.spef $$r/5_6_repeat_*.spef $$r/5_6_repeat.odb; \
	cp $$r/5_3_fillcell.odb $$r/5_route.odb; \
	if flow/eco_round.sh repeaters $$r/5_3_fillcell.odb $$r/5_4_eco $$r/5_4_repeat.odb \
	    $(ECO_LOGS)/5_4_repeat.log $(ECO_LIMIT) $(OPENROAD) > $$r/5_4_repeat.result; then \
	  EXTRACT_IN=$$r/5_4_repeat.odb EXTRACT_SPEF=$$r/5_4_repeat $(EXTRACT) > $(ECO_LOGS)/5_4_repeat_extract.log 2>&1 || exit 1; \
	  in=$$r/5_4_repeat.odb; spef=$$r/5_4_repeat; \
	else \
	  in=$$r/5_3_fillcell.odb; spef=$$r/5_4_eco; \
	fi; \
	first="repeaters round $$(cat $$r/5_4_repeat.result)"; \
	if second=$$(flow/eco_round.sh timing $$in $$spef $$r/5_5_eco.odb $(ECO_LOGS)/5_5_eco.log $(ECO_LIMIT) $(OPENROAD)); then \
	  EXTRACT_IN=$$r/5_5_eco.odb EXTRACT_SPEF=$$r/5_5_eco $(EXTRACT) > $(ECO_LOGS)/5_5_extract.log 2>&1 || exit 1; \
	  before=$$(SUMMARY_ODB=$$r/5_3_fillcell.odb SUMMARY_SPEF=$$r/5_4_eco $(SUMMARY)); \
	  after=$$(SUMMARY_ODB=$$r/5_5_eco.odb SUMMARY_SPEF=$$r/5_5_eco $(SUMMARY)); \
	  [ -n "$$before" ] && [ -n "$$after" ] || { echo "eco: no timing summary"; exit 1; }; \
	  if echo "$$before $$after" | awk '$(NO_WORSE)'; then \
	    cp $$r/5_5_eco.odb $$r/5_route.odb; \
	    echo "took the timing round's database: setup WNS, TNS, hold WNS, slew pins $$before before, $$after after ($$first; timing round $$second)" \
	      | tee $$r/5_5_eco.choice; \
	    if third=$$(flow/eco_round.sh repeaters $$r/5_5_eco.odb $$r/5_5_eco $$r/5_6_repeat.odb \
	        $(ECO_LOGS)/5_6_repeat.log $(ECO_LIMIT) $(OPENROAD)); then \
	      EXTRACT_IN=$$r/5_6_repeat.odb EXTRACT_SPEF=$$r/5_6_repeat $(EXTRACT) > $(ECO_LOGS)/5_6_extract.log 2>&1 || exit 1; \
	      last=$$(SUMMARY_ODB=$$r/5_6_repeat.odb SUMMARY_SPEF=$$r/5_6_repeat $(SUMMARY)); \
	      [ -n "$$last" ] || { echo "eco: no timing summary"; exit 1; }; \
	      if echo "$$after $$last" | awk '$(NO_WORSE)'; then \
	        cp $$r/5_6_repeat.odb $$r/5_route.odb; \
	        echo "took the last repeaters round's database after it: $$last (last repeaters round $$third)" | tee -a $$r/5_5_eco.choice; \
	      else \
	        echo "kept the timing round's database: the last repeaters round gave $$last (last repeaters round $$third)" | tee -a $$r/5_5_eco.choice; \
	      fi; \
	    else \
	      echo "kept the timing round's database: the last repeaters round $$third" | tee -a $$r/5_5_eco.choice; \
	    fi; \
	  else \
	    echo "kept the router's database: the ECO stage gave setup WNS, TNS, hold WNS, slew pins $$after against $$before ($$first; timing round $$second)" \
	      | tee $$r/5_5_eco.choice; \
	  fi; \
	else \
	  echo "kept the router's database: the ECO stage's timing round $$second ($$first)" | tee $$r/5_5_eco.choice; \
	fi
	touch $@

# The finishing steps take the ECO stage's database
finish: eco
	$(DATE_NETLIST)
	$(ORFS) $@

flow-clean:
	rm -rf $(FLOW_WORK)
