# Layout pictures for the README: `make picture-dmc_channel` draws the level's
# final DEF and writes doc/images/LEVEL.png, a 640-pixel copy in 64 colours.

PICTURE_DIR = $(BUILD)/pictures

picture-%: $(BUILD)/%/final.def
	@mkdir -p $(PICTURE_DIR)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXTRA_LEFS="$(PICTURE_LEFS_$*)" DEF=$< RESOLUTION=0.1 \
		IMAGE=$(PICTURE_DIR)/$*.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
	convert $(PICTURE_DIR)/$*.png -resize 640x -colors 64 doc/images/$*.png

PICTURE_LEFS_ersatz_dmc = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(BUILD)/dmc_channel/views/dmc_channel.lef
