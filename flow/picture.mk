# LAYOUT PICTURE
# PICTURE_DEF names a routed DEF and PICTURE_PNG the image, which is reduced to 32 colors. PICTURE_MARK
# can name a file of instance names, one a line, whose cells are marked.
PICTURE_DEF ?= $(FINAL)/malatya_vpc.def
PICTURE_PNG ?= $(BUILD)/picture/layout.png
PICTURE_MARK ?=
.PHONY: layout-picture

layout-picture:
	mkdir -p $(dir $(PICTURE_PNG))
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_PNG) PICTURE_MARK=$(PICTURE_MARK) \
		PICTURE_POWER=true PICTURE_WIDTH=640 $(VIEWER) flow/layout_picture.tcl
	convert $(PICTURE_PNG) -colors 32 PNG8:$(PICTURE_PNG)
