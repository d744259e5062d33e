# Picture of the ECO layout, the added cells highlighted
eco-picture: $(ECO_FINAL)/done
	PICTURE_DIR=$(ECO_FINAL) PICTURE_FILE=$(ECO_FINAL)/$(TOP)_eco.png ECO_RELEASED=$(ECO_BUILD)/patch/released.txt \
	  $(VIEW_RUN) eco/picture.tcl > $(ECO_FINAL)/picture.log 2>&1 || { tail -20 $(ECO_FINAL)/picture.log; exit 1; }
	@grep 'picture:' $(ECO_FINAL)/picture.log

.PHONY: eco-picture
