# ====================================================================
# backend.mk  Clock tree, routing, finish, ECO and hand-off views
# ====================================================================

SHELL         := /bin/bash
FLOW_BUILD    ?= build/fme
FLOW_THREADS  ?= 8
OPENROAD_RUN  ?= openroad -exit -no_init -threads $(FLOW_THREADS)

STITCH_ODB    := $(FLOW_BUILD)/stitch/fme_stitch.odb
CTS_ODB       := $(FLOW_BUILD)/cts/fme_cts.odb
GRT_ODB       := $(FLOW_BUILD)/grt/fme_grt.odb
ROUTE_ODB     := $(FLOW_BUILD)/route/fme_route.odb
ROUTE_SPEF    := $(FLOW_BUILD)/route/fme_route.spef
ECO_FUNC      := $(FLOW_BUILD)/eco/fme_eco_func
ECO_ODB       := $(FLOW_BUILD)/eco/fme_eco.odb
ECO_SPEF      := $(FLOW_BUILD)/eco/fme_eco.spef
FINAL_ODB     := $(FLOW_BUILD)/final/fme_final.odb
FINAL_GDS     := $(FLOW_BUILD)/final/fme_final.gds
FINAL_V       := $(FLOW_BUILD)/final/fme_final.v
FINAL_SPEF    := $(FLOW_BUILD)/final/fme_final.spef
VIEWS         := $(FLOW_BUILD)/views

# Each ECO pass passes the database through when its mode's timing is
# met.  FINISH_INPUT=$(ROUTE_ODB) leaves the stage out, and
# ECO_SHIFT_INPUT=$(basename $(ROUTE_ODB)) the functional pass.
FINISH_INPUT    ?= $(ECO_ODB)
ECO_SHIFT_INPUT ?= $(ECO_FUNC)

BACKEND_COMMON := flow/scripts/setup.tcl constraints/fme_func.sdc

.PHONY: cts grt route eco finish views picture backend xcheck scan-sim measure stage-slack clone-chains check-views backend-checks backend-clean

# --------------------------------------------------------------------
# Clock tree, route, ECO, finish
# --------------------------------------------------------------------

cts:    $(CTS_ODB)
grt:    $(GRT_ODB)
route:  $(ROUTE_ODB)
eco:    $(ECO_ODB)
finish: $(FINAL_ODB)

$(CTS_ODB): $(call stamps,$(STITCH_ODB) flow/scripts/cts.tcl $(BACKEND_COMMON))
	mkdir -p $(@D)
	$(OPENROAD_RUN) flow/scripts/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }

$(GRT_ODB): $(call stamps,$(CTS_ODB) flow/scripts/grt.tcl $(BACKEND_COMMON))
	mkdir -p $(@D)
	$(OPENROAD_RUN) flow/scripts/grt.tcl > $(@D)/grt.log 2>&1 || { tail -20 $(@D)/grt.log; exit 1; }

$(ROUTE_ODB) $(ROUTE_SPEF) &: $(call stamps,$(GRT_ODB) flow/scripts/route.tcl $(BACKEND_COMMON))
	mkdir -p $(@D)
	$(OPENROAD_RUN) flow/scripts/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }

# Functional mode first, then shift-mode hold
$(ECO_FUNC).odb $(ECO_FUNC).spef &: $(call stamps,$(ROUTE_ODB) $(ROUTE_SPEF) flow/scripts/eco.tcl $(BACKEND_COMMON))
	mkdir -p $(@D)
	ECO_MODE=func ECO_INPUT=$(ROUTE_ODB) ECO_SPEF=$(ROUTE_SPEF) ECO_OUTPUT=$(ECO_FUNC) \
	  $(OPENROAD_RUN) flow/scripts/eco.tcl > $(@D)/eco_func.log 2>&1 || { tail -20 $(@D)/eco_func.log; exit 1; }

$(ECO_ODB) $(ECO_SPEF) &: $(call stamps,$(ECO_SHIFT_INPUT).odb $(ECO_SHIFT_INPUT).spef flow/scripts/eco.tcl constraints/fme_shift.sdc $(BACKEND_COMMON))
	mkdir -p $(@D)
	ECO_MODE=shift ECO_INPUT=$(ECO_SHIFT_INPUT).odb ECO_SPEF=$(ECO_SHIFT_INPUT).spef ECO_OUTPUT=$(basename $(ECO_ODB)) \
	  $(OPENROAD_RUN) flow/scripts/eco.tcl > $(@D)/eco_shift.log 2>&1 || { tail -20 $(@D)/eco_shift.log; exit 1; }

$(FINAL_ODB) $(FINAL_GDS) $(FINAL_V) $(FINAL_SPEF) &: $(call stamps,$(FINISH_INPUT) flow/scripts/finish.tcl $(BACKEND_COMMON))
	mkdir -p $(@D)
	FINISH_INPUT=$(FINISH_INPUT) $(OPENROAD_RUN) flow/scripts/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }

FINAL_PNG     := $(FLOW_BUILD)/final/fme_final.png
PYTHON_EXE    ?= python3

picture: $(FINAL_PNG)

$(FINAL_PNG): $(call stamps,$(FINAL_GDS) flow/scripts/gds_image.py)
	$(PYTHON_EXE) flow/scripts/gds_image.py $(FINAL_GDS) $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $@

# --------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------

VIEW_CORNERS := ss tt ff
SHIFT_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/fme_shift_$(corner).lib)

VIEW_FILES := $(VIEWS)/fme.lef $(VIEWS)/fme.v $(VIEWS)/fme.gds \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/fme_$(corner).lib $(VIEWS)/fme_$(corner).spef) \
              $(SHIFT_MODELS) $(VIEWS)/fme_func.sdc $(VIEWS)/fme_shift.sdc

VIEW_INPUTS := $(call stamps,$(FINAL_ODB) $(FINAL_GDS) $(FINAL_SPEF) flow/scripts/views.tcl $(BACKEND_COMMON))

views: $(VIEW_FILES)

# One openroad session for each mode and corner, so that no corner's
# figures leak into another's model.
$(VIEWS)/fme_%.lib $(VIEWS)/fme_%.spef: $(VIEW_INPUTS)
	mkdir -p $(@D)
	VIEW=$* $(OPENROAD_RUN) flow/scripts/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -20 $(@D)/views_$*.log; exit 1; }

# The shift models read the SPEF that the functional model of the
# corner extracted.
$(SHIFT_MODELS): $(VIEWS)/fme_shift_%.lib: $(VIEWS)/fme_%.spef $(VIEW_INPUTS) $(call stamps,constraints/fme_shift.sdc)
	mkdir -p $(@D)
	VIEW=shift_$* $(OPENROAD_RUN) flow/scripts/views.tcl > $(@D)/views_shift_$*.log 2>&1 || { tail -20 $(@D)/views_shift_$*.log; exit 1; }

$(VIEWS)/fme_%.sdc: $(VIEW_INPUTS) $(call stamps,constraints/fme_%.sdc)
	mkdir -p $(@D)
	VIEW=$* $(OPENROAD_RUN) flow/scripts/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -20 $(@D)/views_$*.log; exit 1; }

$(VIEWS)/fme.lef $(VIEWS)/fme.v $(VIEWS)/fme.gds &: $(VIEW_INPUTS)
	mkdir -p $(@D)
	VIEW=abstract $(OPENROAD_RUN) flow/scripts/views.tcl > $(@D)/views_abstract.log 2>&1 || { tail -20 $(@D)/views_abstract.log; exit 1; }

backend: views picture

# --------------------------------------------------------------------
# Own sign-off checks
# --------------------------------------------------------------------

xcheck:
	scripts/xcheck.sh
	scripts/xcheck.sh --min-reset

scan-sim:
	scripts/scan_shift_sim.sh $(FINAL_V)

measure:
	openroad -exit -no_init -threads 1 scripts/measure_targets.tcl 2>&1 | tee $(FLOW_BUILD)/measure_targets.log; \
	  exit $${PIPESTATUS[0]}

stage-slack:
	mkdir -p $(FLOW_BUILD)/checks
	FME_STAGE_DB=$(FINAL_ODB) FME_STAGE_SPEF=$(FINAL_SPEF) FME_STAGE_TABLE=$(FLOW_BUILD)/checks/stage_slack.rst \
	  openroad -exit -no_init -threads 2 scripts/stage_slack.tcl 2>&1 \
	  | tee $(FLOW_BUILD)/checks/stage_slack.log; exit $${PIPESTATUS[0]}

clone-chains:
	mkdir -p $(FLOW_BUILD)/checks
	FME_CLONE_DB=$(FINAL_ODB) FME_CLONE_LIST=$(FLOW_BUILD)/checks/clone_list.rst \
	  openroad -exit -no_init -threads 1 scripts/clone_chains.tcl 2>&1 \
	  | tee $(FLOW_BUILD)/checks/clone_chains.log; exit $${PIPESTATUS[0]}

check-views:
	mkdir -p $(FLOW_BUILD)/checks
	$(PYTHON_EXE) scripts/check_views.py --views $(VIEWS) --def $(FLOW_BUILD)/final/fme_final.def 2>&1 \
	  | tee $(FLOW_BUILD)/checks/check_views.log; exit $${PIPESTATUS[0]}

backend-checks: xcheck scan-sim measure stage-slack clone-chains check-views

backend-clean:
	rm -rf $(FLOW_BUILD)/cts $(FLOW_BUILD)/grt $(FLOW_BUILD)/route $(FLOW_BUILD)/eco $(FLOW_BUILD)/final \
	       $(VIEWS) $(STAMPS)
