# FILL
# Activ and metal fill go into each level's streamed GDS, which sign-off and
# the hand-off then take. The partition fills its own layers, Metal5 and
# below, in its top cell. TopMetal1 and TopMetal2 over a partition carry the
# top's straps, so the partition leaves them empty. The top fills every layer
# in its strips and channels and takes the partitions with their own fill.
CHANNEL_FILL_LAYERS := Activ Metal1 Metal2 Metal3 Metal4 Metal5
TOP_FILL_LAYERS := $(CHANNEL_FILL_LAYERS) TopMetal1 TopMetal2

$(CHANNEL)/final/filled.gds: $(CHANNEL)/final/final.gds scripts/fill.py
	$(KLAYOUT_PYTHON) scripts/fill.py --gds $< --out $@ --layers $(CHANNEL_FILL_LAYERS) --threads $(NUM_CORES) \
	    2>&1 | tee $(CHANNEL)/logs/fill.log

$(TOP)/final/filled.gds: $(TOP)/final/final.gds scripts/fill.py
	$(KLAYOUT_PYTHON) scripts/fill.py --gds $< --out $@ --layers $(TOP_FILL_LAYERS) --partitions corr_channel \
	    --threads $(NUM_CORES) 2>&1 | tee $(TOP)/logs/fill.log
