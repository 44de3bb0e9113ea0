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
.PHONY: extract views view_lef view_liberty view_netlist view_spef view_sdc
.PHONY: signoff signoff_record release signoff_timing timing_evidence joint_inputs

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
# Extraction
# ----------------------------------------------------------------------------

# The sign-off's extraction of each corner, from the routed DEF with the
# kit's rules and via resistances, one session a corner. OpenROAD runs it,
# because the router's own extractor finds about 9% more net capacitance
# than OpenROAD's on the same rules, which left the views several ps off the
# sign-off's timing (run 23). An ECO passes its own DEF and folder.
EXTRACT_DEF ?= $(FINAL_DEF)
EXTRACT_DIR ?= build/extract
EXTRACTOR   ?= $(PIN) openroad -no_init -threads $(THREADS) -exit

extract_session = EXTRACT_CORNER=$(1) EXTRACT_DEF=$(EXTRACT_DEF) EXTRACT_DIR=$(EXTRACT_DIR) $(EXTRACTOR) flow/extract.tcl

extract: $(EXTRACT_DIR)/SS.spef $(EXTRACT_DIR)/TT.spef $(EXTRACT_DIR)/FF.spef

$(EXTRACT_DIR)/SS.spef $(EXTRACT_DIR)/TT.spef $(EXTRACT_DIR)/FF.spef &: $(EXTRACT_DEF) flow/extract.tcl $(SETTINGS)
	@mkdir -p $(EXTRACT_DIR)
	$(call run,$(call extract_session,SS),$(EXTRACT_DIR)/SS.log)
	$(call run,$(call extract_session,TT),$(EXTRACT_DIR)/TT.log)
	$(call run,$(call extract_session,FF),$(EXTRACT_DIR)/FF.log)
	grep -h "^extract:" $(EXTRACT_DIR)/SS.log $(EXTRACT_DIR)/TT.log $(EXTRACT_DIR)/FF.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views are written from the layout that these name, the routed one by
# default, and each Liberty view from its own corner's extraction. An ECO
# passes its own database, extraction and schedule.
VIEW_ODB        ?= $(FINAL_ODB)
VIEW_PARASITICS ?= $(EXTRACT_DIR)
VIEW_NETLIST    ?= build/final/final.v
VIEW_SCHEDULE   ?= build/cts/schedule.sdc
VIEW_DIR        ?= build/views

# The hand-off parasitics are the typical corner's, the nominal RC, which
# the chip scales to its own corners. With the kit's one rule set the three
# corners' files are the same.
VIEW_SPEF ?= $(VIEW_PARASITICS)/TT.spef

# Every arc carries the block's derates and no clock uncertainty. The writer
# takes the uncertainty into the period check alone, so it is left out, as is
# the driving cell, which would count into every arc. The view SDC follows
# this file too, so that a change of these lines renews it.
VIEW_SDC := $(VIEW_DIR)/alnasl_dse_views.sdc

view_session = VIEW=$(1) VIEW_DIR=$(VIEW_DIR) VIEW_ODB=$(VIEW_ODB) VIEW_SDC=$(VIEW_SDC) \
               VIEW_SCHEDULE=$(VIEW_SCHEDULE) VIEW_SPEF=$(2) $(ROUTER) flow/views.tcl

views: view_lef view_liberty view_netlist view_spef view_sdc

view_sdc: $(VIEW_SDC) $(VIEW_DIR)/alnasl_dse.sdc

$(VIEW_SDC): $(FUNC_SDC) flow/backend.mk
	@mkdir -p $(VIEW_DIR)
	grep -v -e "^set_driving_cell" -e "^set_clock_uncertainty" $(FUNC_SDC) > $@

$(VIEW_DIR)/alnasl_dse.sdc: $(FUNC_SDC) $(VIEW_SCHEDULE)
	@mkdir -p $(VIEW_DIR)
	cat $(FUNC_SDC) $(VIEW_SCHEDULE) > $@

view_lef: $(VIEW_DIR)/alnasl_dse.lef
view_liberty: $(VIEW_DIR)/alnasl_dse_slow.lib $(VIEW_DIR)/alnasl_dse_typical.lib $(VIEW_DIR)/alnasl_dse_fast.lib
view_netlist: $(VIEW_DIR)/alnasl_dse.v
view_spef: $(VIEW_DIR)/alnasl_dse.spef

# Each corner's timing view is written in a run of its own. The writer's own
# header line is replaced, so that the committed copies name their generator
# and no tool.
$(VIEW_DIR)/alnasl_dse.lef: $(VIEW_ODB) flow/views.tcl
	@mkdir -p $(VIEW_DIR)
	$(call run,$(call view_session,lef),$(VIEW_DIR)/lef.log)
	sed -i 's|^# generated-by: .*|# generated by make views from the routed layout|' $@

view_tag_slow    := SS
view_tag_typical := TT
view_tag_fast    := FF

$(VIEW_DIR)/alnasl_dse_slow.lib:    $(VIEW_PARASITICS)/SS.spef
$(VIEW_DIR)/alnasl_dse_typical.lib: $(VIEW_PARASITICS)/TT.spef
$(VIEW_DIR)/alnasl_dse_fast.lib:    $(VIEW_PARASITICS)/FF.spef

$(VIEW_DIR)/alnasl_dse_%.lib: $(VIEW_ODB) $(VIEW_SDC) $(VIEW_SCHEDULE) flow/views.tcl
	@mkdir -p $(VIEW_DIR)
	$(call run,VIEW_CORNER=$* $(call view_session,liberty,$(VIEW_PARASITICS)/$(view_tag_$*).spef),$(VIEW_DIR)/liberty_$*.log)
	sed -i 's|^/\* generated-by: .*\*/$$|/* generated by make views from the routed layout */|' $@

$(VIEW_DIR)/alnasl_dse.v: $(VIEW_NETLIST)
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/alnasl_dse.spef: $(VIEW_SPEF)
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole run takes about 90 minutes and most of the memory, so only one
# runs at a time. The views are built first, since the rebuilt check
# compares them with the committed ones. signoff_record renews
# runs/signoff.csv from a whole run.
signoff: $(FINAL_GDS) $(FINAL_DEF) views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out build/signoff_full

signoff_record: $(FINAL_GDS) $(FINAL_DEF) views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --record --out build/signoff_full

# The release bars, on a build that make signoff has passed: nothing may be
# open, and only the design's own bench counts for coverage and mutants.
release: $(FINAL_GDS) $(FINAL_DEF) views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --release --out build/signoff_release

signoff_timing: $(FINAL_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical,goals --out build/signoff_timing

# ----------------------------------------------------------------------------
# Timing evidence
# ----------------------------------------------------------------------------

# Worst paths, named paths, clock arrivals and port arcs of the routed layout
# on the parasitics of the last whole sign-off, one session for each mode and
# corner. The tables set them beside the sign-off's own reports and the
# committed views, whose ports are timed on the views' own parasitics as well.
# Nothing is rebuilt first, so the target reads the layout, extraction and
# sign-off that build/ holds. It fails where a view's arc is off the flat
# timing on either parasitics.
EVIDENCE_DEF        ?= $(FINAL_DEF)
EVIDENCE_SIGNOFF    ?= build/signoff_full
EVIDENCE_DIR        ?= build/reports/timing_evidence
EVIDENCE_VIEWS      ?= views
EVIDENCE_PARASITICS ?= $(VIEW_PARASITICS)

evidence_session = EVIDENCE_MODE=$(1) EVIDENCE_CORNER=$(2) EVIDENCE_DEF=$(EVIDENCE_DEF) \
                   EVIDENCE_SPEF=$(EVIDENCE_SIGNOFF)/parasitics/$(2).spef \
                   EVIDENCE_VIEW_SPEF=$(EVIDENCE_PARASITICS)/$(2).spef \
                   EVIDENCE_SESSIONS=$(EVIDENCE_DIR)/sessions $(ROUTER) flow/timing_evidence.tcl

timing_evidence:
	@mkdir -p $(EVIDENCE_DIR)/sessions
	$(call run,$(call evidence_session,func,SS),$(EVIDENCE_DIR)/sessions/func_SS.log)
	$(call run,$(call evidence_session,func,FF),$(EVIDENCE_DIR)/sessions/func_FF.log)
	$(call run,$(call evidence_session,func,TT),$(EVIDENCE_DIR)/sessions/func_TT.log)
	$(call run,$(call evidence_session,shift,SS),$(EVIDENCE_DIR)/sessions/shift_SS.log)
	$(call run,$(call evidence_session,shift,FF),$(EVIDENCE_DIR)/sessions/shift_FF.log)
	python3 flow/timing_evidence.py $(EVIDENCE_DIR)/sessions $(EVIDENCE_SIGNOFF)/timing $(EVIDENCE_VIEWS) $(FUNC_SDC) $(EVIDENCE_DIR)

# The router's timer against the sign-off's on gates with two inputs on one
# signal: the routed layout timed on the flow's extraction with such inputs
# switching together, as the router times them, and one by one, as the
# sign-off does, one session for each mode and corner. Nothing is rebuilt
# first.
JOINT_DIR  ?= build/reports/joint_inputs
JOINT_RUNS := func_SS func_FF shift_SS shift_FF

joint_session = JOINT_MODE=$(word 1,$(subst _, ,$(1))) JOINT_CORNER=$(word 2,$(subst _, ,$(1))) \
                JOINT_DEF=$(FINAL_DEF) JOINT_SPEF=$(EVIDENCE_PARASITICS)/$(word 2,$(subst _, ,$(1))).spef \
                JOINT_DIR=$(JOINT_DIR) $(ROUTER) tools/joint_inputs.tcl

joint_inputs:
	@mkdir -p $(JOINT_DIR)
	$(call run,$(call joint_session,func_SS),$(JOINT_DIR)/func_SS.log)
	$(call run,$(call joint_session,func_FF),$(JOINT_DIR)/func_FF.log)
	$(call run,$(call joint_session,shift_SS),$(JOINT_DIR)/shift_SS.log)
	$(call run,$(call joint_session,shift_FF),$(JOINT_DIR)/shift_FF.log)
	python3 flow/joint_inputs.py $(JOINT_DIR) $(JOINT_DIR)/summary.rst $(JOINT_RUNS)
