# ====================================================================
# handshake.mk  Release 1.1.2 APB handshake ECO on release 1.1
# ====================================================================

HS_BUILD      := build/handshake
HS_SRC        := $(HS_BUILD)/src
HS_PATCHES    := eco/handshake/rtl.patch eco/handshake/tb.patch eco/handshake/sdc.patch
HS_PATCHED    := $(HS_SRC)/patched.md5
HS_CONFIG     := signoff/fme_1p1p2.toml

HS_SYNTH      := $(HS_BUILD)/synth/fme_synth.v
HS_ORFS       := $(HS_BUILD)/orfs
HS_RESULTS    := $(HS_ORFS)/results/asap7/fme/base
HS_RTL_FILES  := $(addprefix $(CURDIR)/$(HS_SRC)/,$(FME_RTL_LOCAL))

HS_PATCH_ODB  := $(HS_BUILD)/patch/fme_patch.odb

# The release's finish, view and check scripts run unchanged in a
# folder of their own, whose rtl/, tb/ and constraints/ are the patched
# copies and whose build/fme/final is the ECO's.
HS_RUN        := $(HS_BUILD)/run
HS_RUN_FME    := $(HS_RUN)/build/fme
HS_FINAL_ODB  := $(HS_RUN_FME)/final/fme_final.odb
HS_LINKS      := Makefile flow.mk backend.mk eco.mk handshake.mk design.json doc eco flow scripts tests signoff

.PHONY: handshake-src handshake-synth handshake-patch handshake-finish handshake-views handshake-picture handshake-tests handshake-bench handshake-checks handshake-clean

handshake-src:     $(HS_PATCHED)
handshake-synth:   $(HS_SYNTH)
handshake-patch:   $(HS_PATCH_ODB)

# --------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------

$(HS_PATCHED): $(call stamps,$(HS_PATCHES) $(FME_RTL_LOCAL) tb/fme_tb.sv tb/fme_tb_memories.sv tb/fakeregfile_128x64.v constraints/fme_func.sdc constraints/fme_shift.sdc)
	rm -rf $(HS_SRC)
	mkdir -p $(HS_SRC)
	cp -r rtl tb constraints $(HS_SRC)/
	for file in $(HS_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(HS_SRC) < $$file || exit 1; done
	cd $(HS_SRC) && md5sum rtl/* tb/* constraints/* > patched.md5

# --------------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------------

$(HS_SYNTH): $(call stamps,$(HS_PATCHED) design.json flow/config.mk constraints/fme_func.sdc)
	rm -rf $(HS_ORFS)
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(FLOW_CONFIG) FME_ROOT=$(CURDIR) NUM_CORES=$(FLOW_THREADS) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" FME_RTL_FILES="$(HS_RTL_FILES)" \
	  WORK_HOME=$(CURDIR)/$(HS_ORFS) synth
	mkdir -p $(@D)
	cp $(HS_RESULTS)/1_2_yosys.v $@
	cp $(HS_ORFS)/reports/asap7/fme/base/synth_stat.txt $(@D)/synth_stat.txt

# --------------------------------------------------------------------
# Logic patch and route on the release database
# --------------------------------------------------------------------

HS_ROUTED     := $(HS_BUILD)/patch/fme_patch_route
HS_FUNC_PASS  := $(HS_BUILD)/patch/fme_patch_func

$(HS_ROUTED).odb $(HS_ROUTED).spef &: $(call stamps,$(FINAL_ODB) $(FINAL_SPEF) $(HS_SYNTH) $(HS_PATCHED) eco/handshake/eco.tcl $(BACKEND_COMMON))
	mkdir -p $(@D)
	ECO_SDC=$(HS_SRC)/constraints/fme_func.sdc ECO_START=$(FINAL_ODB) ECO_START_SPEF=$(FINAL_SPEF) ECO_SYNTH=$(HS_SYNTH) ECO_OUTPUT=$(HS_ROUTED) \
	  $(OPENROAD_RUN) eco/handshake/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }

# The release's timing ECO, functional mode then shift mode, in the
# run folder.  It passes a database through when its mode is met, and
# otherwise can only meet violating paths, which are the new ones.  A
# pass-through copies the SPEF with its old date, so both outputs are
# touched, or a later make would take the pass for out of date.
$(HS_FUNC_PASS).odb $(HS_FUNC_PASS).spef &: $(HS_RUN)/ready $(call stamps,$(HS_ROUTED).odb $(HS_ROUTED).spef flow/scripts/eco.tcl $(BACKEND_COMMON))
	cd $(HS_RUN) && ECO_MODE=func ECO_INPUT=$(CURDIR)/$(HS_ROUTED).odb ECO_SPEF=$(CURDIR)/$(HS_ROUTED).spef \
	  ECO_OUTPUT=$(CURDIR)/$(HS_FUNC_PASS) $(OPENROAD_RUN) flow/scripts/eco.tcl > $(CURDIR)/$(@D)/eco_func.log 2>&1 \
	  || { tail -20 $(CURDIR)/$(@D)/eco_func.log; exit 1; }
	touch $(HS_FUNC_PASS).odb $(HS_FUNC_PASS).spef

$(HS_PATCH_ODB): $(HS_RUN)/ready $(call stamps,$(HS_FUNC_PASS).odb $(HS_FUNC_PASS).spef flow/scripts/eco.tcl $(HS_PATCHED) $(BACKEND_COMMON))
	cd $(HS_RUN) && ECO_MODE=shift ECO_INPUT=$(CURDIR)/$(HS_FUNC_PASS).odb ECO_SPEF=$(CURDIR)/$(HS_FUNC_PASS).spef \
	  ECO_OUTPUT=$(CURDIR)/$(basename $@) $(OPENROAD_RUN) flow/scripts/eco.tcl > $(CURDIR)/$(@D)/eco_shift.log 2>&1 \
	  || { tail -20 $(CURDIR)/$(@D)/eco_shift.log; exit 1; }
	touch $@ $(basename $@).spef

# --------------------------------------------------------------------
# Run folder
# --------------------------------------------------------------------

$(HS_RUN)/ready: $(HS_PATCHED)
	mkdir -p $(HS_RUN_FME)
	for link in $(HS_LINKS); do ln -sfn $(CURDIR)/$$link $(HS_RUN)/$$link; done
	ln -sfn $(CURDIR)/$(HS_SRC)/rtl $(HS_RUN)/rtl
	ln -sfn $(CURDIR)/$(HS_SRC)/tb $(HS_RUN)/tb
	ln -sfn $(CURDIR)/$(HS_SRC)/constraints $(HS_RUN)/constraints
	ln -sfn $(CURDIR)/$(FLOW_BUILD)/floorplan $(HS_RUN_FME)/floorplan
	ln -sfn $(CURDIR)/$(HS_BUILD)/synth $(HS_RUN_FME)/synth
	ln -sfn $(CURDIR)/build/signoff-handshake $(HS_RUN)/build/signoff-full
	touch $@

# --------------------------------------------------------------------
# Finish, views, picture and own checks
# --------------------------------------------------------------------

HS_RUN_MAKE   := $(MAKE) --no-print-directory -C $(HS_RUN) FINISH_INPUT=$(CURDIR)/$(HS_PATCH_ODB)

handshake-finish: $(HS_PATCH_ODB) $(HS_RUN)/ready
	$(HS_RUN_MAKE) finish

handshake-views: handshake-finish
	$(HS_RUN_MAKE) views

handshake-picture: handshake-finish
	$(HS_RUN_MAKE) picture

# The checks read what handshake-views wrote and rebuild nothing.
handshake-checks:
	$(HS_RUN_MAKE) backend-checks

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

# The handshake proof from a free power-up state, and the forced and
# random power-ups of the patched RTL
handshake-tests: $(HS_PATCHED)
	$(PYTHON) tests/formal/apb_power_up.py --rtl $(HS_SRC)/rtl
	$(PYTHON) tests/power_up/power_up.py --rtl $(HS_SRC)/rtl --mode both --jobs 4 --build $(HS_BUILD)/power_up

handshake-bench: $(HS_PATCHED)
	$(SIGNOFF) run $(HS_CONFIG) --only lock,design,bench --out build/signoff-handshake-bench

handshake-clean:
	rm -rf $(HS_BUILD)
