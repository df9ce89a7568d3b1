# LAYOUT PICTURE
# PICTURE_DEF names a routed DEF and PICTURE_PNG the image, which is reduced to 32 colors. PICTURE_MARK
# can name a file of instance names, one a line, whose cells are marked, and PICTURE_MARK_TEXT what they are.
# spare-picture marks the flop of every spare cluster.
PICTURE_DEF ?= $(FINAL)/malatya_vpc.def
PICTURE_PNG ?= $(BUILD)/picture/layout.png
PICTURE_MARK ?=
PICTURE_MARK_TEXT ?=
.PHONY: layout-picture spare-picture

spare-picture:
	mkdir -p $(BUILD)/picture
	grep -oE '^ *- spare_r[0-9]+_c[0-9]+_u[0-9]+ sg13g2_dfrbpq_1 ' $(PICTURE_DEF) | awk '{ print $$2 }' >$(BUILD)/picture/spare_flops.txt
	$(MAKE) layout-picture PICTURE_MARK=$(BUILD)/picture/spare_flops.txt PICTURE_MARK_TEXT="spare clusters"

layout-picture:
	mkdir -p $(dir $(PICTURE_PNG))
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_PNG) PICTURE_MARK=$(PICTURE_MARK) \
		PICTURE_MARK_TEXT="$(PICTURE_MARK_TEXT)" \
		PICTURE_POWER=true PICTURE_WIDTH=640 $(VIEWER) flow/layout_picture.tcl
	convert $(PICTURE_PNG) -colors 32 PNG8:$(PICTURE_PNG)
