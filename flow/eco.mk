# ============================================================================
# eco.mk   Hold ECO on the routed layout
# ============================================================================

ECO_SETTINGS := $(BACKEND_SETTINGS) flow/eco_settings.tcl

ECO_ODB := build/eco/eco.odb
ECO_DEF := build/eco/eco.def
ECO_GDS := build/eco/eco.gds
ECO_IMAGE := doc/images/alnasl_dse_eco.png

.PHONY: eco eco_gds eco_picture

eco: $(ECO_GDS)

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

# The ECO reads the routed database and writes a database of its own. Each round of
# hold repair runs in a session of its own and writes its database before
# any extraction, which would drop the router's patches. A round that finds
# no short endpoint passes its database on unchanged.
ECO_ROUNDS := 3

$(ECO_ODB) $(ECO_DEF) build/eco/eco.v build/eco/eco.spef &: $(FINAL_ODB) flow/eco_hold.tcl flow/eco_finish.tcl flow/clock_report.tcl $(ECO_SETTINGS)
	@mkdir -p build/eco
	rm -f build/eco/round_*
	input=$(FINAL_ODB); \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    $(call run,ECO_START=$$input ECO_OUT=build/eco/round_$$round.odb ECO_ROUND=$$round \
	        $(ROUTER) flow/eco_hold.tcl,build/eco/round_$$round.log); \
	    grep -E "^eco:" build/eco/round_$$round.log | grep -v "buffers before"; \
	    input=build/eco/round_$$round.odb; \
	done
	$(call run,ECO_LAST=build/eco/round_$(ECO_ROUNDS).odb ECO_DIR=build/eco $(ROUTER) flow/eco_finish.tcl,build/eco/finish.log)
	grep -E "^eco:" build/eco/finish.log

eco_gds: $(ECO_GDS)

$(ECO_GDS): $(ECO_DEF) flow/gds.py
	$(call run,$(PIN) $(PYTHON_EXE) flow/gds.py $(ECO_DEF) $@ alnasl_dse,build/eco/gds.log)
	tail -n 1 build/eco/gds.log

# The ECO's buffers are ringed in red over the routed layout.
eco_picture: $(ECO_IMAGE)

$(ECO_IMAGE): $(ECO_DEF) flow/picture.tcl flow/eco_marks.py
	@mkdir -p doc/images
	$(call run,PICTURE_DEF=$(ECO_DEF) PICTURE_IMAGE=build/eco/eco.png $(VIEWER) flow/picture.tcl,build/eco/picture.log)
	python3 flow/eco_marks.py $(ECO_DEF) $$(identify -format "%w %h" build/eco/eco.png) build/eco/round_*.cells > build/eco/marks.mvg
	convert build/eco/eco.png -fill none -stroke red -strokewidth 5 -draw "$$(cat build/eco/marks.mvg)" \
	    -resize 1100x -colors 64 PNG8:$@
