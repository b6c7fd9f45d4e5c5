# ====================================================================
# eco.mk  Release 1.2 functional ECO on release 1.1's database
# ====================================================================

ECO_BUILD     := build/eco
ECO_SRC       := $(ECO_BUILD)/src
ECO_PATCHES   := eco/rtl.patch eco/tb.patch
ECO_PATCHED   := $(ECO_SRC)/patched.md5
ECO_CONFIG    := signoff/fme_1p2.toml

ECO_SYNTH     := $(ECO_BUILD)/synth/fme_synth.v
ECO_ORFS      := $(ECO_BUILD)/orfs
ECO_RESULTS   := $(ECO_ORFS)/results/asap7/fme/base
ECO_RTL_FILES := $(addprefix $(CURDIR)/$(ECO_SRC)/,$(FME_RTL_LOCAL))

ECO_PATCH_ODB := $(ECO_BUILD)/patch/fme_patch.odb

# The release's finish, view and check scripts run unchanged in a
# folder of their own, whose rtl/ and tb/ are the patched copies and
# whose build/fme/final is the ECO's.
ECO_RUN       := $(ECO_BUILD)/run
ECO_RUN_FME   := $(ECO_RUN)/build/fme
ECO_FINAL_ODB := $(ECO_RUN_FME)/final/fme_final.odb
ECO_FINAL_GDS := $(ECO_RUN_FME)/final/fme_final.gds
ECO_VIEWS     := $(ECO_RUN_FME)/views
ECO_LINKS     := Makefile flow.mk backend.mk eco.mk handshake.mk design.json doc flow constraints scripts tests

.PHONY: eco-src eco-synth eco-patch eco-finish eco-views eco-picture eco-bench eco-checks eco-clean

eco-src:     $(ECO_PATCHED)
eco-synth:   $(ECO_SYNTH)
eco-patch:   $(ECO_PATCH_ODB)

# --------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------

$(ECO_PATCHED): $(call stamps,$(ECO_PATCHES) $(FME_RTL_LOCAL) tb/fme_tb.sv tb/fme_tb_memories.sv tb/fakeregfile_128x64.v)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for file in $(ECO_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$file || exit 1; done
	cd $(ECO_SRC) && md5sum rtl/* tb/* > patched.md5

# --------------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------------

# The release's settings, with the patched files and a work folder of
# its own on make's command line
$(ECO_SYNTH): $(call stamps,$(ECO_PATCHED) design.json flow/config.mk constraints/fme_func.sdc)
	rm -rf $(ECO_ORFS)
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(FLOW_CONFIG) FME_ROOT=$(CURDIR) NUM_CORES=$(FLOW_THREADS) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" FME_RTL_FILES="$(ECO_RTL_FILES)" \
	  WORK_HOME=$(CURDIR)/$(ECO_ORFS) synth
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/1_2_yosys.v $@
	cp $(ECO_ORFS)/reports/asap7/fme/base/synth_stat.txt $(@D)/synth_stat.txt

# --------------------------------------------------------------------
# Logic patch, placement, scan and route on the release database
# --------------------------------------------------------------------

ECO_ROUTED    := $(ECO_BUILD)/patch/fme_patch_route
ECO_FUNC_PASS := $(ECO_BUILD)/patch/fme_patch_func

$(ECO_ROUTED).odb $(ECO_ROUTED).spef &: $(call stamps,$(FINAL_ODB) $(FINAL_SPEF) $(ECO_SYNTH) eco/eco.tcl $(BACKEND_COMMON))
	mkdir -p $(@D)
	ECO_START=$(FINAL_ODB) ECO_START_SPEF=$(FINAL_SPEF) ECO_SYNTH=$(ECO_SYNTH) ECO_OUTPUT=$(ECO_ROUTED) \
	  $(OPENROAD_RUN) eco/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }

# The release's timing ECO, functional mode then shift mode, in the
# run folder.  It passes a database through when its mode is met, and
# otherwise can only meet violating paths, which are the new ones.  A
# pass-through copies the SPEF with its old date, so both outputs are
# touched, or a later make would take the pass for out of date.
$(ECO_FUNC_PASS).odb $(ECO_FUNC_PASS).spef &: $(ECO_RUN)/ready $(call stamps,$(ECO_ROUTED).odb $(ECO_ROUTED).spef flow/scripts/eco.tcl $(BACKEND_COMMON))
	cd $(ECO_RUN) && ECO_MODE=func ECO_INPUT=$(CURDIR)/$(ECO_ROUTED).odb ECO_SPEF=$(CURDIR)/$(ECO_ROUTED).spef \
	  ECO_OUTPUT=$(CURDIR)/$(ECO_FUNC_PASS) $(OPENROAD_RUN) flow/scripts/eco.tcl > $(CURDIR)/$(@D)/eco_func.log 2>&1 \
	  || { tail -20 $(CURDIR)/$(@D)/eco_func.log; exit 1; }
	touch $(ECO_FUNC_PASS).odb $(ECO_FUNC_PASS).spef

$(ECO_PATCH_ODB): $(ECO_RUN)/ready $(call stamps,$(ECO_FUNC_PASS).odb $(ECO_FUNC_PASS).spef flow/scripts/eco.tcl constraints/fme_shift.sdc $(BACKEND_COMMON))
	cd $(ECO_RUN) && ECO_MODE=shift ECO_INPUT=$(CURDIR)/$(ECO_FUNC_PASS).odb ECO_SPEF=$(CURDIR)/$(ECO_FUNC_PASS).spef \
	  ECO_OUTPUT=$(CURDIR)/$(basename $@) $(OPENROAD_RUN) flow/scripts/eco.tcl > $(CURDIR)/$(@D)/eco_shift.log 2>&1 \
	  || { tail -20 $(CURDIR)/$(@D)/eco_shift.log; exit 1; }
	touch $@ $(basename $@).spef

# --------------------------------------------------------------------
# Run folder
# --------------------------------------------------------------------

$(ECO_RUN)/ready: $(ECO_PATCHED)
	mkdir -p $(ECO_RUN_FME)
	for link in $(ECO_LINKS); do ln -sfn $(CURDIR)/$$link $(ECO_RUN)/$$link; done
	ln -sfn $(CURDIR)/$(ECO_SRC)/rtl $(ECO_RUN)/rtl
	ln -sfn $(CURDIR)/$(ECO_SRC)/tb $(ECO_RUN)/tb
	ln -sfn $(CURDIR)/$(FLOW_BUILD)/floorplan $(ECO_RUN_FME)/floorplan
	ln -sfn $(CURDIR)/$(ECO_BUILD)/synth $(ECO_RUN_FME)/synth
	ln -sfn $(CURDIR)/build/signoff-eco $(ECO_RUN)/build/signoff-full
	touch $@

# --------------------------------------------------------------------
# Finish, views, picture and own checks
# --------------------------------------------------------------------

# The release's own targets, made in the run folder with the patched
# database as the finish input
ECO_RUN_MAKE := $(MAKE) --no-print-directory -C $(ECO_RUN) FINISH_INPUT=$(CURDIR)/$(ECO_PATCH_ODB)

eco-finish: $(ECO_PATCH_ODB) $(ECO_RUN)/ready
	$(ECO_RUN_MAKE) finish

eco-views: eco-finish
	$(ECO_RUN_MAKE) views

eco-picture: eco-finish
	$(ECO_RUN_MAKE) picture

# The checks read what eco-views wrote and rebuild nothing, so that a
# sub-make leaves every database alone.
eco-checks:
	$(ECO_RUN_MAKE) backend-checks

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

eco-bench: $(ECO_PATCHED)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff-eco-bench

eco-clean:
	rm -rf $(ECO_BUILD)
