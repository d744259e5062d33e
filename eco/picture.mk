# Picture of the ECO layout, the added cells in red
eco-picture: $(ECO_FINAL)/done
	python3 eco/picture.py --def $(ECO_FINAL)/$(TOP).def --released $(ECO_BUILD)/patch/released.txt \
	  --lef $(ECO_LEFS) --output $(ECO_FINAL)/$(TOP)_eco.png

.PHONY: eco-picture
