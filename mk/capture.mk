# Routed delays of the 250 MHz capture logic of ports 2 and 3

CAPTURE_RUN ?= $(BUILD)/pnr/$(PNR_KEY)/seed$(PNR_SEED)

.PHONY: capture-delays

# The routed design is loaded without placing or routing it again. It is
# read from the run of pnr, so that target comes first.
capture-delays: pnr
	@test -f $(CAPTURE_RUN)/placed.json \
	    || { echo "capture-delays: no routed design in $(CAPTURE_RUN), run make pnr first"; exit 1; }
	$(NEXTPNR) $(DEVICE_FLAGS) --json $(CAPTURE_RUN)/placed.json --run flow/capture_delays.py \
	    -l $(CAPTURE_RUN)/capture_delays.log -q > $(CAPTURE_RUN)/capture_delays.txt
	@cat $(CAPTURE_RUN)/capture_delays.txt
	@grep -q "capture3 placed in" $(CAPTURE_RUN)/capture_delays.txt \
	    || { echo "capture-delays: no delays reported"; exit 1; }
