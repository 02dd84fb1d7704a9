# LAYOUT PICTURES
# The routed top and slice drawn from their databases by scripts/picture.py,
# with cells coloured by unit, the SRAMs, the slices and the pin groups.
PICTURE_TOP_DB ?= $(TOP_ECO_RESULTS)/6_final.odb
PICTURE_SLICE_DB ?= $(ECO_RESULTS)/6_final.odb
PICTURE_OUT := $(BUILD)/pictures
PICTURE_RUN = openroad -python -no_init -exit scripts/picture.py

.PHONY: pictures
pictures:
	@mkdir -p $(PICTURE_OUT)
	PICTURE_COMMAND="make pictures ($(PICTURE_RUN) $(PICTURE_TOP_DB) runs/blu-routed.png)" \
		$(PICTURE_RUN) $(PICTURE_TOP_DB) runs/blu-routed.png > $(PICTURE_OUT)/blu.log 2>&1 \
		|| { tail -5 $(PICTURE_OUT)/blu.log; exit 1; }
	PICTURE_COMMAND="make pictures ($(PICTURE_RUN) $(PICTURE_SLICE_DB) runs/blu_slice-routed.png)" \
		$(PICTURE_RUN) $(PICTURE_SLICE_DB) runs/blu_slice-routed.png > $(PICTURE_OUT)/blu_slice.log 2>&1 \
		|| { tail -5 $(PICTURE_OUT)/blu_slice.log; exit 1; }
	@grep -h '^PICTURE' $(PICTURE_OUT)/blu.log $(PICTURE_OUT)/blu_slice.log
