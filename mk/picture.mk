# Layout pictures for the README: `make picture-dmc_channel` draws the level's
# final DEF and writes doc/images/LEVEL.png, a 640-pixel copy in 64 colours.
# PICTURE_STAGE=detail draws the placed database instead, as LEVEL_detail.png.

PICTURE_DIR   = $(BUILD)/pictures
PICTURE_STAGE ?= final
picture_name   = $(if $(filter final,$(PICTURE_STAGE)),$(1),$(1)_$(PICTURE_STAGE))

picture-%: $(BUILD)/%/$(PICTURE_STAGE).def
	@mkdir -p $(PICTURE_DIR)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXTRA_LEFS="$(PICTURE_LEFS_$*)" DEF=$< RESOLUTION=$(PICTURE_RESOLUTION_$*) \
		IMAGE=$(PICTURE_DIR)/$(call picture_name,$*).png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
	convert $(PICTURE_DIR)/$(call picture_name,$*).png -resize 640x -colors 64 doc/images/$(call picture_name,$*).png

PICTURE_RESOLUTION_dmc_channel = 0.1
PICTURE_RESOLUTION_ersatz_dmc  = 0.5

PICTURE_LEFS_ersatz_dmc = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(BUILD)/dmc_channel/views/dmc_channel.lef
