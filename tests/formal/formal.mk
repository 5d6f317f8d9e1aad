# Formal checks of single RTL behaviours, each with a copy that must fail

GEARBOX_FLAG_DIR ?= build/formal/gearbox_flag
GEARBOX_FLAG_LANE ?= 123
GEARBOX_FLAG_LEVEL ?= 3
GEARBOX_FLAG_TIMEOUT ?= 900

.PHONY: gearbox-flag-proof gearbox-flag-proof-fault

# The receive gearbox against a copy in which flag lane GEARBOX_FLAG_LANE never takes the shift of
# level GEARBOX_FLAG_LEVEL: both must give the same codewords, valids and, for a valid codeword,
# flags. Lane 123 at level 3 is lane mutant 22 of the default draw.
gearbox-flag-proof:
	rm -rf $(GEARBOX_FLAG_DIR)
	mkdir -p $(GEARBOX_FLAG_DIR)
	sed -e 's/^module rx_gearbox (/module rx_gearbox_held (/' \
	    -e 's/if (shift\[DATA_COPIES + lane \/ LANES_PER_COPY\]\[level\]) begin/if (shift[DATA_COPIES + lane \/ LANES_PER_COPY][level] \&\& !(lane == $(GEARBOX_FLAG_LANE) \&\& level == $(GEARBOX_FLAG_LEVEL))) begin/' \
	    rtl/rx_gearbox.sv > $(GEARBOX_FLAG_DIR)/rx_gearbox_held.sv
	test "$$(grep -c 'module rx_gearbox_held\|lane == $(GEARBOX_FLAG_LANE) && level == $(GEARBOX_FLAG_LEVEL)' \
	    $(GEARBOX_FLAG_DIR)/rx_gearbox_held.sv)" = 2 || { echo "gearbox-flag-proof: the held copy was not made"; exit 1; }
	sed -e 's|@ROOT@|$(CURDIR)|' -e 's|@HELD@|$(CURDIR)/$(GEARBOX_FLAG_DIR)|' tests/formal/rx_gearbox_flag.sby \
	    > $(GEARBOX_FLAG_DIR)/rx_gearbox_flag.sby
	timeout $(GEARBOX_FLAG_TIMEOUT) sby -f -d $(GEARBOX_FLAG_DIR)/work $(GEARBOX_FLAG_DIR)/rx_gearbox_flag.sby \
	    > $(GEARBOX_FLAG_DIR)/sby.log 2>&1 || { tail -n 20 $(GEARBOX_FLAG_DIR)/sby.log; exit 1; }
	grep -q '^PASS' $(GEARBOX_FLAG_DIR)/work/status || { echo "gearbox-flag-proof: no PASS"; exit 1; }
	grep 'summary\|DONE' $(GEARBOX_FLAG_DIR)/sby.log | tail -n 3

# Flag lane 40 at level 3 lands in the first codeword, whose flags count whenever a word arrives,
# so the engine must find the proof false there. The engine's FAIL is read from the log, because
# writing its trace stops the task with an error of its own.
gearbox-flag-proof-fault:
	! $(MAKE) --no-print-directory gearbox-flag-proof GEARBOX_FLAG_LANE=40 \
	    GEARBOX_FLAG_DIR=$(GEARBOX_FLAG_DIR)_fault > /dev/null 2>&1
	grep 'engine_0 (abc pdr) returned FAIL' $(GEARBOX_FLAG_DIR)_fault/sby.log \
	    || { echo "gearbox-flag-proof-fault: the held lane 40 was not refuted"; exit 1; }
