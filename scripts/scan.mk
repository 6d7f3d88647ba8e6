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
SCAN_EXCEPTIONS   := tb/scan/scan_exceptions.txt

SCAN_FLUSH = $(PYTHON) scripts/scan_flush.py

.PHONY: scan-flush-lane scan-flush-top scan-flush-fails
.PHONY: scan-flush-fails-listing scan-flush-fails-link scan-flush-fails-clock scan-force
.PHONY: scan-flush-fails-unchained scan-flush-fails-spare scan-flush-fails-stale
.PHONY: scan-chain-table scan-chain-table-fails

# ---- flush -----------------------------------------------------------------
scan-flush-lane:
	$(SCAN_FLUSH) --design rdi_lane --netlist $(SCAN_LANE_NETLIST) \
	  --chains $(SCAN_LANE_CHAINS) --exceptions $(SCAN_EXCEPTIONS) --out $(SCAN_BUILD)/lane

scan-flush-top:
	$(SCAN_FLUSH) --design rdi_top --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_LANE_NETLIST) \
	  --chains $(SCAN_TOP_CHAINS) --partition-chains $(SCAN_LANE_CHAINS) \
	  --partition-instances u_lane0 u_lane1 u_lane2 u_lane3 \
	  --model $(SCAN_SRAM_MODEL) --exceptions $(SCAN_EXCEPTIONS) --out $(SCAN_BUILD)/top

# ---- bad inputs ------------------------------------------------------------
# A listing one flop short of the netlist must fail on length, a netlist with
# one scan input tied low must fail to flush, and one with a core flop on the
# lane clock must fail the clock pulses although it still shifts. A chained
# flop made plain, a spare flop on live nets and a stale exception must each
# be named.
SCAN_FAILS := $(SCAN_BUILD)/fails

scan-flush-fails: scan-flush-fails-listing scan-flush-fails-link scan-flush-fails-clock \
                  scan-flush-fails-unchained scan-flush-fails-spare scan-flush-fails-stale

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

scan-flush-fails-unchained: $(SCAN_FAILS)/rdi_lane.v tests/cases/scan_flop_unchained.awk
	mkdir -p $(SCAN_FAILS)/unchained
	awk -f tests/cases/scan_flop_unchained.awk $< > $(SCAN_FAILS)/unchained/rdi_lane.v
	! cmp -s $< $(SCAN_FAILS)/unchained/rdi_lane.v
	! $(SCAN_FLUSH) --design rdi_lane --netlist $(SCAN_FAILS)/unchained/rdi_lane.v \
	  --chains $(SCAN_LANE_CHAINS) --exceptions $(SCAN_EXCEPTIONS) --out $(SCAN_FAILS)/unchained \
	  > $(SCAN_FAILS)/unchained.log
	grep -F 'FAIL rdi_lane: u_aligner.align_data[100]_reg (DFFHQNx1_ASAP7_75t_R) is on no chain and has no exception' \
	  $(SCAN_FAILS)/unchained/report.txt
	grep '^FAIL' $(SCAN_FAILS)/unchained/report.txt

scan-flush-fails-spare: $(SCAN_FAILS)/rdi_lane.v tests/cases/scan_spare_live.sed
	mkdir -p $(SCAN_FAILS)/spare
	sed -f tests/cases/scan_spare_live.sed $< > $(SCAN_FAILS)/spare/rdi_lane.v
	! cmp -s $< $(SCAN_FAILS)/spare/rdi_lane.v
	! $(SCAN_FLUSH) --design rdi_lane --netlist $(SCAN_FAILS)/spare/rdi_lane.v \
	  --chains $(SCAN_LANE_CHAINS) --exceptions $(SCAN_EXCEPTIONS) --out $(SCAN_FAILS)/spare \
	  > $(SCAN_FAILS)/spare.log
	grep -F 'FAIL rdi_lane: spare_90_dffasrhqnx1 (spare): input D is on test_mode, which no tie cell drives' \
	  $(SCAN_FAILS)/spare/report.txt
	grep '^FAIL' $(SCAN_FAILS)/spare/report.txt

scan-flush-fails-stale: $(SCAN_FAILS)/rdi_lane.v tests/cases/scan_exception_stale.txt
	mkdir -p $(SCAN_FAILS)/stale
	cat $(SCAN_EXCEPTIONS) tests/cases/scan_exception_stale.txt > $(SCAN_FAILS)/stale/scan_exceptions.txt
	! $(SCAN_FLUSH) --design rdi_lane --netlist $< \
	  --chains $(SCAN_LANE_CHAINS) --exceptions $(SCAN_FAILS)/stale/scan_exceptions.txt \
	  --out $(SCAN_FAILS)/stale > $(SCAN_FAILS)/stale.log
	grep -F 'FAIL rdi_lane: exception u_reset_sync_lane.*_reg (reset_sync) matches no flop' \
	  $(SCAN_FAILS)/stale/report.txt
	grep '^FAIL' $(SCAN_FAILS)/stale/report.txt

# ---- chain table -------------------------------------------------------------
# Both levels in one table, traced from the hand-off netlists and checked
# against the listings. The top's partition chains are followed into the
# partition netlist. The inputs are named by absolute path, so that no rule
# here can start the layout flow or the sign-off run.
SCAN_TABLE_FILE         := $(SCAN_BUILD)/chain_table.rst
SCAN_TABLE_LANE_NETLIST ?= build/signoff/rdi_lane/layout/final.v
SCAN_TABLE_TOP_NETLIST  ?= build/signoff/rdi_top/layout/final.v
SCAN_TABLE              := $(PYTHON) scripts/chain_table.py

scan-chain-table: $(SCAN_TABLE_FILE)

$(SCAN_TABLE_FILE): $(abspath $(SCAN_TABLE_TOP_NETLIST) $(SCAN_TABLE_LANE_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_LANE_CHAINS)) \
                    scripts/chain_table.py scripts/scan_flush.py
	$(SCAN_TABLE) --netlist $(SCAN_TABLE_TOP_NETLIST) --netlist $(SCAN_TABLE_LANE_NETLIST) \
	  --listing rdi_top=$(SCAN_TOP_CHAINS) --listing rdi_lane=$(SCAN_LANE_CHAINS) \
	  --level rdi_lane --level rdi_top --out $@

# A listing one flop short and a scan input tied low must each stop the
# table with a named message and leave no table behind.
SCAN_TABLE_FAILS := $(SCAN_BUILD)/table_fails

scan-chain-table-fails: $(abspath $(SCAN_TABLE_LANE_NETLIST) $(SCAN_LANE_CHAINS)) scripts/chain_table.py \
                        tests/cases/scan_listing_short.awk tests/cases/scan_link_cut.sed
	rm -rf $(SCAN_TABLE_FAILS) && mkdir -p $(SCAN_TABLE_FAILS)
	awk -f tests/cases/scan_listing_short.awk $(SCAN_LANE_CHAINS) > $(SCAN_TABLE_FAILS)/scan_chains.txt
	! $(SCAN_TABLE) --netlist $(SCAN_TABLE_LANE_NETLIST) \
	  --listing rdi_lane=$(SCAN_TABLE_FAILS)/scan_chains.txt --level rdi_lane \
	  --out $(SCAN_TABLE_FAILS)/listing.rst > $(SCAN_TABLE_FAILS)/listing.log
	grep -E '^FAIL chain table: rdi_lane chain 2: the netlist holds [0-9]+ flops, the listing [0-9]+' \
	  $(SCAN_TABLE_FAILS)/listing.log
	test ! -e $(SCAN_TABLE_FAILS)/listing.rst
	sed -f tests/cases/scan_link_cut.sed $(SCAN_TABLE_LANE_NETLIST) > $(SCAN_TABLE_FAILS)/rdi_lane.v
	! cmp -s $(SCAN_TABLE_LANE_NETLIST) $(SCAN_TABLE_FAILS)/rdi_lane.v
	! $(SCAN_TABLE) --netlist $(SCAN_TABLE_FAILS)/rdi_lane.v \
	  --listing rdi_lane=$(SCAN_LANE_CHAINS) --level rdi_lane \
	  --out $(SCAN_TABLE_FAILS)/link.rst > $(SCAN_TABLE_FAILS)/link.log
	grep -F 'FAIL chain table: rdi_lane: the scan path from the SI pin of u_aligner.align_data[100]_reg is tied to' \
	  $(SCAN_TABLE_FAILS)/link.log
	test ! -e $(SCAN_TABLE_FAILS)/link.rst
