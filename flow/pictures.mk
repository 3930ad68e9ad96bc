# LAYOUT PICTURES
# make picture PICTURE_ODB=build/prx_rx/3_2_place.odb PICTURE=runs/pictures/prx_rx_place.png
.PHONY: picture
picture:
	mkdir -p build/pictures $(dir $(PICTURE))
	IMAGE_ODB=$(PICTURE_ODB) IMAGE_BOXES=build/pictures/$(notdir $(PICTURE)).boxes \
	    openroad -exit -no_init -no_splash flow/scripts/layout_boxes.tcl > build/pictures/$(notdir $(PICTURE)).log
	klayout -zz -r flow/scripts/layout_image.py -rd boxes=build/pictures/$(notdir $(PICTURE)).boxes -rd png=$(PICTURE)
