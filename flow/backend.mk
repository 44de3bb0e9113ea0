# ============================================================================
# backend.mk   Clock tree, routing, GDS, views and sign-off of alnasl_dse
# ============================================================================

BACKEND_SETTINGS := $(SETTINGS) flow/backend_settings.tcl flow/corners.tcl

CTS_ODB      := build/cts/cts.odb
GLOBAL_ODB   := build/route/global.odb
ROUTED_ODB   := build/route/routed.odb
FINAL_ODB    := build/final/final.odb
FINAL_DEF    := build/final/final.def
FINAL_GDS    := build/final/final.gds
ROUTED_IMAGE := doc/images/alnasl_dse_routed.png
CONGESTION_IMAGE := doc/images/alnasl_dse_congestion.png

.PHONY: cts route_global route_detail finish gds backend routed_picture
.PHONY: views view_lef view_liberty view_netlist view_spef view_sdc
.PHONY: signoff signoff_record signoff_timing

backend: $(FINAL_GDS)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

cts: $(CTS_ODB)

$(CTS_ODB) build/cts/cts.def build/cts/schedule.sdc &: build/place/placed.odb flow/cts.tcl flow/schedule.py flow/clock_report.tcl $(FUNC_SDC) $(SHIFT_SDC) $(BACKEND_SETTINGS)
	@mkdir -p build/cts
	$(call run,$(ROUTER) flow/cts.tcl,build/cts/cts.log)
	grep -E "^(worst slack|tns|Design area)" build/cts/cts.log

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

route_global: $(GLOBAL_ODB)

$(GLOBAL_ODB) build/route/global.def &: $(CTS_ODB) flow/route_global.tcl $(BACKEND_SETTINGS)
	@mkdir -p build/route
	$(call run,$(ROUTER) flow/route_global.tcl,build/route/global.log)
	grep -E "^(route_global|worst slack|tns)|GRT-9010|GRT-9038\] Overflow: 0" build/route/global.log | tail -n 6

route_detail: $(ROUTED_ODB)

$(ROUTED_ODB) &: $(GLOBAL_ODB) flow/route_detail.tcl $(BACKEND_SETTINGS)
	$(call run,$(ROUTER) flow/route_detail.tcl,build/route/detail.log)
	grep -E "DRT-0199|DRT-9910" build/route/detail.log | tail -n 2

finish: $(FINAL_ODB)

$(FINAL_ODB) $(FINAL_DEF) build/final/final.v build/final/final.spef &: $(ROUTED_ODB) flow/finish.tcl flow/clock_report.tcl $(BACKEND_SETTINGS)
	@mkdir -p build/final
	$(call run,$(ROUTER) flow/finish.tcl,build/final/finish.log)
	grep -E "^(finish|worst slack|tns|Design area)" build/final/finish.log

# ----------------------------------------------------------------------------
# GDS and pictures
# ----------------------------------------------------------------------------

gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	$(call run,$(PIN) $(PYTHON_EXE) flow/gds.py $(FINAL_DEF) $@ alnasl_dse,build/final/gds.log)
	tail -n 1 build/final/gds.log

routed_picture: $(ROUTED_IMAGE) $(CONGESTION_IMAGE)

$(ROUTED_IMAGE): $(FINAL_DEF) flow/picture.tcl
	@mkdir -p doc/images
	$(call run,PICTURE_DEF=$(FINAL_DEF) PICTURE_IMAGE=build/final/routed.png $(VIEWER) flow/picture.tcl,build/final/picture.log)
	convert build/final/routed.png -resize 1100x -colors 64 PNG8:$@

$(CONGESTION_IMAGE): $(GLOBAL_ODB) flow/congestion.py
	@mkdir -p doc/images
	python3 flow/congestion.py build/route/global.guide build/route/global.def build/route/congestion.ppm
	convert build/route/congestion.ppm -resize 1100x PNG8:$@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each corner's timing view is written in a run of its own, from constraints
# without the driving cell, which would count into every arc.
VIEW_SDC := build/views/alnasl_dse_views.sdc

views: view_lef view_liberty view_netlist view_spef view_sdc

view_sdc: $(VIEW_SDC) build/views/alnasl_dse.sdc

$(VIEW_SDC): $(FUNC_SDC)
	@mkdir -p build/views
	grep -v "^set_driving_cell" $(FUNC_SDC) > $@

build/views/alnasl_dse.sdc: $(FUNC_SDC) build/cts/schedule.sdc
	@mkdir -p build/views
	cat $(FUNC_SDC) build/cts/schedule.sdc > $@

view_lef: build/views/alnasl_dse.lef
view_liberty: build/views/alnasl_dse_slow.lib build/views/alnasl_dse_typical.lib build/views/alnasl_dse_fast.lib
view_netlist: build/views/alnasl_dse.v
view_spef: build/views/alnasl_dse.spef

build/views/alnasl_dse.lef: $(FINAL_ODB) flow/views.tcl
	@mkdir -p build/views
	$(call run,VIEW=lef $(ROUTER) flow/views.tcl,build/views/lef.log)

build/views/alnasl_dse_%.lib: $(FINAL_ODB) $(VIEW_SDC) build/cts/schedule.sdc flow/views.tcl
	@mkdir -p build/views
	$(call run,VIEW=liberty VIEW_CORNER=$* $(ROUTER) flow/views.tcl,build/views/liberty_$*.log)

build/views/alnasl_dse.v: build/final/final.v
	@mkdir -p build/views
	cp $< $@

build/views/alnasl_dse.spef: build/final/final.spef
	@mkdir -p build/views
	cp $< $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole run takes about 90 minutes and most of the memory, so only one
# runs at a time. The views are built first, since the rebuilt check
# compares them with the committed ones. signoff_record renews
# runs/signoff.csv from a whole run.
signoff: $(FINAL_GDS) $(FINAL_DEF) views
	$(SIGNOFF) run signoff/alnasl_dse.toml --out build/signoff_full

signoff_record: $(FINAL_GDS) $(FINAL_DEF) views
	$(SIGNOFF) run signoff/alnasl_dse.toml --record --out build/signoff_full

signoff_timing: $(FINAL_DEF)
	$(SIGNOFF) run signoff/alnasl_dse.toml --only slack,electrical --out build/signoff_timing
