# the small picture that the README shows, from the final layouts
$(BUILD)/top/final/dmp_top.png: $(BUILD)/top/5_final.odb flow/top/picture.tcl
	PICTURE_DEF=$(BUILD)/top/final/dmp_top.def PICTURE_OUT=$@ $(PICTURE_CMD) flow/top/picture.tcl \
		> $(BUILD)/top/logs/picture_final.log 2>&1 || (tail -20 $(BUILD)/top/logs/picture_final.log; exit 1)

.PHONY: pictures
pictures: $(BUILD)/top/final/dmp_top.png
	@mkdir -p doc/images
	convert $(BUILD)/top/final/dmp_top.png -resize 700x doc/images/dmp_top.png
