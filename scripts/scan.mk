# ============================================================================
# scan.mk : scan shift simulation of the stitched netlists
# ============================================================================

# A netlist variable may name a database instead, whose netlist is then
# written into the run's own folder. The databases are never rebuilt here, so
# a flush does not start the layout flow.
SCAN_BUILD        := build/scan
SCAN_LANE_NETLIST ?= build/rdi_lane/3_place.odb
SCAN_TOP_NETLIST  ?= build/rdi_top/3_place.odb
SCAN_LANE_CHAINS  ?= build/rdi_lane/scan_chains.txt
SCAN_TOP_CHAINS   ?= build/rdi_top/scan_chains.txt
SCAN_SRAM_MODEL   := rtl/sram/fakeram7_64x256.sv

SCAN_FLUSH = $(PYTHON) scripts/scan_flush.py

.PHONY: scan-flush-lane scan-flush-top scan-flush-fails
.PHONY: scan-flush-fails-listing scan-flush-fails-link scan-flush-fails-clock scan-force

# ---- flush -----------------------------------------------------------------
scan-flush-lane:
	$(SCAN_FLUSH) --design rdi_lane --netlist $(SCAN_LANE_NETLIST) \
	  --chains $(SCAN_LANE_CHAINS) --out $(SCAN_BUILD)/lane

scan-flush-top:
	$(SCAN_FLUSH) --design rdi_top --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_LANE_NETLIST) \
	  --chains $(SCAN_TOP_CHAINS) --partition-chains $(SCAN_LANE_CHAINS) \
	  --partition-instances u_lane0 u_lane1 u_lane2 u_lane3 \
	  --model $(SCAN_SRAM_MODEL) --out $(SCAN_BUILD)/top

# ---- bad inputs ------------------------------------------------------------
# A listing one flop short of the netlist must fail on length, a netlist with
# one scan input tied low must fail to flush, and one with a core flop on the
# lane clock must fail the clock pulses although it still shifts.
SCAN_FAILS := $(SCAN_BUILD)/fails

scan-flush-fails: scan-flush-fails-listing scan-flush-fails-link scan-flush-fails-clock

$(SCAN_FAILS)/rdi_lane.v: scan-force
	mkdir -p $(SCAN_FAILS)
	if [[ "$(SCAN_LANE_NETLIST)" == *.odb ]]; then \
	  SCAN_DB=$(SCAN_LANE_NETLIST) SCAN_NETLIST=$@ openroad -no_init -no_splash -threads 1 -exit \
	    scripts/scan_flush.tcl > $@.log 2>&1; \
	else \
	  cp $(SCAN_LANE_NETLIST) $@; \
	fi

scan-flush-fails-listing: $(SCAN_FAILS)/rdi_lane.v tests/cases/scan_listing_short.awk
	mkdir -p $(SCAN_FAILS)/listing
	awk -f tests/cases/scan_listing_short.awk $(SCAN_LANE_CHAINS) > $(SCAN_FAILS)/listing/scan_chains.txt
	! $(SCAN_FLUSH) --design rdi_lane --netlist $< \
	  --chains $(SCAN_FAILS)/listing/scan_chains.txt --out $(SCAN_FAILS)/listing > $(SCAN_FAILS)/listing.log
	grep -E '^FAIL chain 2: shifts through [0-9]+ stages, the listing has' $(SCAN_FAILS)/listing/report.txt
	grep '^FAIL' $(SCAN_FAILS)/listing/report.txt

scan-flush-fails-link: $(SCAN_FAILS)/rdi_lane.v tests/cases/scan_link_cut.sed
	mkdir -p $(SCAN_FAILS)/link
	sed -f tests/cases/scan_link_cut.sed $< > $(SCAN_FAILS)/link/rdi_lane.v
	! cmp -s $< $(SCAN_FAILS)/link/rdi_lane.v
	! $(SCAN_FLUSH) --design rdi_lane --netlist $(SCAN_FAILS)/link/rdi_lane.v \
	  --chains $(SCAN_LANE_CHAINS) --out $(SCAN_FAILS)/link > $(SCAN_FAILS)/link.log
	grep -E '^FAIL chain [0-9]+: no delay fits' $(SCAN_FAILS)/link/report.txt
	grep '^FAIL' $(SCAN_FAILS)/link/report.txt

scan-flush-fails-clock: $(SCAN_FAILS)/rdi_lane.v tests/cases/scan_clock_swap.sed
	mkdir -p $(SCAN_FAILS)/clock
	sed -f tests/cases/scan_clock_swap.sed $< > $(SCAN_FAILS)/clock/rdi_lane.v
	! cmp -s $< $(SCAN_FAILS)/clock/rdi_lane.v
	! $(SCAN_FLUSH) --design rdi_lane --netlist $(SCAN_FAILS)/clock/rdi_lane.v \
	  --chains $(SCAN_LANE_CHAINS) --out $(SCAN_FAILS)/clock > $(SCAN_FAILS)/clock.log
	grep -E '^FAIL chain [0-9]+: flops move with different clocks' $(SCAN_FAILS)/clock/report.txt
	grep '^FAIL' $(SCAN_FAILS)/clock/report.txt
