# Pictures for the run records
# PICTURE_ODB is the layout, IR_ODB the database of the drop (its outline only when the sign-off run's voltage
# files exist), CONGESTION_ODB the globally routed database.
FLOW_RESULTS ?= build/flow/results/ihp-sg13g2/twrx_chip/base
PYTHON ?= python3
PICTURES_BUILD = build/pictures
PICTURES_DIR = runs/pictures
PICTURE_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
IR_ODB ?= $(PICTURE_ODB)
CONGESTION_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb
SIGNOFF_IR ?= build/signoff/twrx_chip/ir
OPENROAD_PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 4

.PHONY: pictures picture-layout picture-ir picture-congestion
pictures: picture-layout picture-ir picture-congestion

picture-layout:
	mkdir -p $(PICTURES_BUILD) $(PICTURES_DIR)
	LAYOUT_ODB=$(PICTURE_ODB) LAYOUT_PNG=$(PICTURES_BUILD)/layout_raw.png $(OPENROAD_PICTURE) scripts/layout_image.tcl \
	  > $(PICTURES_BUILD)/layout.log
	$(PYTHON) scripts/heat_map.py repack $(PICTURES_BUILD)/layout_raw.png $(PICTURES_DIR)/layout.png \
	  --note "$(PICTURE_ODB)"

# The sign-off drop check's voltage files when they exist, scaled from the virus run's power to 1.25 times it
# against the specification's 24 mV, else a drop of our own at activity 0.5
picture-ir:
	mkdir -p $(PICTURES_BUILD)/ir $(PICTURES_DIR)
	if [ -f $(SIGNOFF_IR)/VDD.voltage.csv ]; then \
	  IR_OUTLINE_ONLY=1 IR_ODB=$(IR_ODB) IR_DIR=$(PICTURES_BUILD)/ir $(OPENROAD_PICTURE) scripts/ir_map.tcl \
	    > $(PICTURES_BUILD)/ir/ir_map.log && \
	  $(PYTHON) scripts/heat_map.py ir --outline $(PICTURES_BUILD)/ir/outline.csv --limit-mv 24 --scale 1.25 \
	    --vdd $(SIGNOFF_IR)/VDD.voltage.csv --vss $(SIGNOFF_IR)/VSS.voltage.csv --report $(SIGNOFF_IR)/../report.json \
	    --note "sign-off drop check on $(notdir $(IR_ODB)), scaled to 1.25 times the virus run's power" \
	    -o $(PICTURES_DIR)/ir_map.png > $(PICTURES_BUILD)/ir/ir_map.txt && cat $(PICTURES_BUILD)/ir/ir_map.txt; \
	else \
	  IR_ODB=$(IR_ODB) IR_DIR=$(PICTURES_BUILD)/ir $(OPENROAD_PICTURE) scripts/ir_map.tcl \
	    > $(PICTURES_BUILD)/ir/ir_map.log && \
	  $(PYTHON) scripts/heat_map.py ir --outline $(PICTURES_BUILD)/ir/outline.csv --limit-mv 19.2 \
	    --vdd $(PICTURES_BUILD)/ir/VDD.voltage.csv --vss $(PICTURES_BUILD)/ir/VSS.voltage.csv \
	    --note "$(notdir $(IR_ODB)), every net at activity 0.5" -o $(PICTURES_DIR)/ir_map.png; \
	fi

picture-congestion:
	mkdir -p $(PICTURES_BUILD)/congestion $(PICTURES_DIR)
	CONGESTION_ODB=$(CONGESTION_ODB) CONGESTION_DIR=$(PICTURES_BUILD)/congestion $(OPENROAD_PICTURE) \
	  scripts/congestion_map.tcl > $(PICTURES_BUILD)/congestion/congestion_map.log
	$(PYTHON) scripts/heat_map.py congestion --outline $(PICTURES_BUILD)/congestion/outline.csv \
	  --tiles $(PICTURES_BUILD)/congestion/tiles.csv --note "$(notdir $(CONGESTION_ODB))" \
	  -o $(PICTURES_DIR)/congestion.png
