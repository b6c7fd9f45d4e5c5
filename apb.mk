# ====================================================================
# apb.mk  Release 1.1.1 APB crossing ECO on release 1.1's database
# ====================================================================

APB_BUILD     := build/apb
APB_SRC       := $(APB_BUILD)/src
APB_PATCHES   := eco/apb/rtl.patch eco/apb/tb.patch
APB_PATCHED   := $(APB_SRC)/patched.md5
APB_CONFIG    := signoff/fme_1p1p1.toml

APB_SYNTH     := $(APB_BUILD)/synth/fme_synth.v
APB_ORFS      := $(APB_BUILD)/orfs
APB_RESULTS   := $(APB_ORFS)/results/asap7/fme/base
APB_RTL_FILES := $(addprefix $(CURDIR)/$(APB_SRC)/,$(FME_RTL_LOCAL))

APB_PATCH_ODB := $(APB_BUILD)/patch/fme_patch.odb

# The release's finish, view and check scripts run unchanged in a
# folder of their own, whose rtl/ and tb/ are the patched copies and
# whose build/fme/final is the ECO's.
APB_RUN       := $(APB_BUILD)/run
APB_RUN_FME   := $(APB_RUN)/build/fme
APB_FINAL_ODB := $(APB_RUN_FME)/final/fme_final.odb
APB_LINKS     := Makefile flow.mk backend.mk eco.mk apb.mk design.json doc eco flow constraints scripts tests signoff

.PHONY: apb-src apb-synth apb-patch apb-finish apb-views apb-picture apb-bench apb-checks apb-clean

apb-src:     $(APB_PATCHED)
apb-synth:   $(APB_SYNTH)
apb-patch:   $(APB_PATCH_ODB)

# --------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------

$(APB_PATCHED): $(call stamps,$(APB_PATCHES) $(FME_RTL_LOCAL) tb/fme_tb.sv tb/fme_tb_memories.sv tb/fakeregfile_128x64.v)
	rm -rf $(APB_SRC)
	mkdir -p $(APB_SRC)
	cp -r rtl tb $(APB_SRC)/
	for file in $(APB_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(APB_SRC) < $$file || exit 1; done
	cd $(APB_SRC) && md5sum rtl/* tb/* > patched.md5

# --------------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------------

$(APB_SYNTH): $(call stamps,$(APB_PATCHED) design.json flow/config.mk constraints/fme_func.sdc)
	rm -rf $(APB_ORFS)
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(FLOW_CONFIG) FME_ROOT=$(CURDIR) NUM_CORES=$(FLOW_THREADS) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" FME_RTL_FILES="$(APB_RTL_FILES)" \
	  WORK_HOME=$(CURDIR)/$(APB_ORFS) synth
	mkdir -p $(@D)
	cp $(APB_RESULTS)/1_2_yosys.v $@
	cp $(APB_ORFS)/reports/asap7/fme/base/synth_stat.txt $(@D)/synth_stat.txt

# --------------------------------------------------------------------
# Logic patch and route on the release database
# --------------------------------------------------------------------

APB_ROUTED    := $(APB_BUILD)/patch/fme_patch_route
APB_FUNC_PASS := $(APB_BUILD)/patch/fme_patch_func

$(APB_ROUTED).odb $(APB_ROUTED).spef &: $(call stamps,$(FINAL_ODB) $(FINAL_SPEF) $(APB_SYNTH) eco/apb/eco.tcl $(BACKEND_COMMON))
	mkdir -p $(@D)
	ECO_START=$(FINAL_ODB) ECO_START_SPEF=$(FINAL_SPEF) ECO_SYNTH=$(APB_SYNTH) ECO_OUTPUT=$(APB_ROUTED) \
	  $(OPENROAD_RUN) eco/apb/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }

# The release's timing ECO, functional mode then shift mode, in the
# run folder.  It passes a database through when its mode is met, and
# otherwise can only meet violating paths, which are the new ones.  A
# pass-through copies the SPEF with its old date, so both outputs are
# touched, or a later make would take the pass for out of date.
$(APB_FUNC_PASS).odb $(APB_FUNC_PASS).spef &: $(APB_RUN)/ready $(call stamps,$(APB_ROUTED).odb $(APB_ROUTED).spef flow/scripts/eco.tcl $(BACKEND_COMMON))
	cd $(APB_RUN) && ECO_MODE=func ECO_INPUT=$(CURDIR)/$(APB_ROUTED).odb ECO_SPEF=$(CURDIR)/$(APB_ROUTED).spef \
	  ECO_OUTPUT=$(CURDIR)/$(APB_FUNC_PASS) $(OPENROAD_RUN) flow/scripts/eco.tcl > $(CURDIR)/$(@D)/eco_func.log 2>&1 \
	  || { tail -20 $(CURDIR)/$(@D)/eco_func.log; exit 1; }
	touch $(APB_FUNC_PASS).odb $(APB_FUNC_PASS).spef

$(APB_PATCH_ODB): $(APB_RUN)/ready $(call stamps,$(APB_FUNC_PASS).odb $(APB_FUNC_PASS).spef flow/scripts/eco.tcl constraints/fme_shift.sdc $(BACKEND_COMMON))
	cd $(APB_RUN) && ECO_MODE=shift ECO_INPUT=$(CURDIR)/$(APB_FUNC_PASS).odb ECO_SPEF=$(CURDIR)/$(APB_FUNC_PASS).spef \
	  ECO_OUTPUT=$(CURDIR)/$(basename $@) $(OPENROAD_RUN) flow/scripts/eco.tcl > $(CURDIR)/$(@D)/eco_shift.log 2>&1 \
	  || { tail -20 $(CURDIR)/$(@D)/eco_shift.log; exit 1; }
	touch $@ $(basename $@).spef

# --------------------------------------------------------------------
# Run folder
# --------------------------------------------------------------------

$(APB_RUN)/ready: $(APB_PATCHED)
	mkdir -p $(APB_RUN_FME)
	for link in $(APB_LINKS); do ln -sfn $(CURDIR)/$$link $(APB_RUN)/$$link; done
	ln -sfn $(CURDIR)/$(APB_SRC)/rtl $(APB_RUN)/rtl
	ln -sfn $(CURDIR)/$(APB_SRC)/tb $(APB_RUN)/tb
	ln -sfn $(CURDIR)/$(FLOW_BUILD)/floorplan $(APB_RUN_FME)/floorplan
	ln -sfn $(CURDIR)/$(APB_BUILD)/synth $(APB_RUN_FME)/synth
	ln -sfn $(CURDIR)/build/signoff-apb $(APB_RUN)/build/signoff-full
	touch $@

# --------------------------------------------------------------------
# Finish, views, picture and own checks
# --------------------------------------------------------------------

APB_RUN_MAKE := $(MAKE) --no-print-directory -C $(APB_RUN) FINISH_INPUT=$(CURDIR)/$(APB_PATCH_ODB)

apb-finish: $(APB_PATCH_ODB) $(APB_RUN)/ready
	$(APB_RUN_MAKE) finish

apb-views: apb-finish
	$(APB_RUN_MAKE) views

apb-picture: apb-finish
	$(APB_RUN_MAKE) picture

# The checks read what apb-views wrote and rebuild nothing.
apb-checks:
	$(APB_RUN_MAKE) backend-checks

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

apb-bench: $(APB_PATCHED)
	$(SIGNOFF) run $(APB_CONFIG) --only lock,design,bench --out build/signoff-apb-bench

apb-clean:
	rm -rf $(APB_BUILD)
