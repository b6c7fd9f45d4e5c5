# ====================================================================
# flow.mk  Synthesis, floorplan, placement and scan rules
# ====================================================================

FLOW_HOME     ?= /opt/orfs/flow
FLOW_CONFIG   := $(CURDIR)/flow/config.mk
FLOW_BUILD    := build/fme
FLOW_THREADS  := 8
OPENROAD_RUN  := openroad -exit -no_init -threads $(FLOW_THREADS)

# The platform overwrites DONT_USE_CELLS, so it is given here on the
# command line.  DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_RESULTS  := $(FLOW_BUILD)/orfs/results/asap7/fme/base
FME_RTL_FILES ?= $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# ORFS writes 1_2_yosys.v and 1_2_yosys.sdc by one recipe that make
# runs once for each under -j, and two Yosys runs then write the same
# memory dump at once.  Its make therefore runs serially.
ORFS_MAKE     := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(FLOW_CONFIG) FME_ROOT=$(CURDIR) NUM_CORES=$(FLOW_THREADS) \
                 DONT_USE_CELLS="$(FLOW_DONT_USE)" FME_RTL_FILES="$(FME_RTL_FILES)"

.PHONY: synth floorplan scan place clone stitch image flow ci-flow early check-floorplan flow-clean

# --------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------

# A stage depends on the checksum files of its inputs.  Each checksum
# file is rewritten only when the content changes, so a touched but
# unchanged input rebuilds nothing.
STAMPS := $(FLOW_BUILD)/stamps
stamps  = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

.PRECIOUS: $(STAMPS)/%.md5

.PHONY: FORCE
FORCE:

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

# ORFS rebuilds by file dates, so its results are cleared whenever an
# input's content has changed.

synth: $(FLOW_BUILD)/synth/fme_synth.v

FME_RTL_LOCAL := $(patsubst $(CURDIR)/%,%,$(FME_RTL_FILES))

$(FLOW_BUILD)/synth/fme_synth.v: $(call stamps,$(FME_RTL_LOCAL) design.json flow/config.mk constraints/fme_func.sdc)
	rm -rf $(ORFS_RESULTS)
	$(ORFS_MAKE) synth
	mkdir -p $(@D)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(FLOW_BUILD)/orfs/reports/asap7/fme/base/synth_stat.txt $(@D)/synth_stat.txt

# --------------------------------------------------------------------
# Floorplan, scan swap, placement, stitching
# --------------------------------------------------------------------

floorplan: $(FLOW_BUILD)/floorplan/fme_floorplan.odb
scan:      $(FLOW_BUILD)/scan/fme_scan.odb
place:     $(FLOW_BUILD)/place/fme_place.odb
clone:     $(FLOW_BUILD)/clone/fme_clone.odb
stitch:    $(FLOW_BUILD)/stitch/fme_stitch.odb
image:     $(FLOW_BUILD)/image/fme_place.png

FLOW_COMMON := flow/scripts/setup.tcl constraints/fme_func.sdc

$(FLOW_BUILD)/floorplan/fme_floorplan.odb: $(call stamps,$(FLOW_BUILD)/synth/fme_synth.v flow/scripts/floorplan.tcl $(FLOW_COMMON))
	mkdir -p $(@D)
	$(OPENROAD_RUN) flow/scripts/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }

$(FLOW_BUILD)/scan/fme_scan.odb: $(call stamps,$(FLOW_BUILD)/floorplan/fme_floorplan.odb flow/scripts/scan_swap.tcl $(FLOW_COMMON))
	mkdir -p $(@D)
	$(OPENROAD_RUN) flow/scripts/scan_swap.tcl > $(@D)/scan_swap.log 2>&1 || { tail -20 $(@D)/scan_swap.log; exit 1; }

$(FLOW_BUILD)/place/fme_place.odb: $(call stamps,$(FLOW_BUILD)/scan/fme_scan.odb flow/scripts/place.tcl $(FLOW_COMMON))
	mkdir -p $(@D)
	$(OPENROAD_RUN) flow/scripts/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }

$(FLOW_BUILD)/clone/fme_clone.odb: $(call stamps,$(FLOW_BUILD)/place/fme_place.odb flow/scripts/clone.tcl $(FLOW_COMMON))
	mkdir -p $(@D)
	$(OPENROAD_RUN) flow/scripts/clone.tcl > $(@D)/clone.log 2>&1 || { tail -20 $(@D)/clone.log; exit 1; }

$(FLOW_BUILD)/stitch/fme_stitch.odb: $(call stamps,$(FLOW_BUILD)/clone/fme_clone.odb flow/scripts/stitch.tcl $(FLOW_COMMON))
	mkdir -p $(@D)
	$(OPENROAD_RUN) flow/scripts/stitch.tcl > $(@D)/stitch.log 2>&1 || { tail -20 $(@D)/stitch.log; exit 1; }

$(FLOW_BUILD)/image/fme_place.png: $(call stamps,$(FLOW_BUILD)/stitch/fme_stitch.odb flow/scripts/image.tcl flow/scripts/image.py)
	mkdir -p $(@D)
	$(OPENROAD_RUN) flow/scripts/image.tcl > $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; exit 1; }
	python3 flow/scripts/image.py $(@D)/fme_boxes.txt $@

flow: stitch image

flow-clean:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_BUILD)/synth $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/scan \
	       $(CI_BUILD) $(FLOW_BUILD)/place $(FLOW_BUILD)/clone $(FLOW_BUILD)/stitch $(FLOW_BUILD)/image

# --------------------------------------------------------------------
# CI: flow through global placement, then its checks
# --------------------------------------------------------------------

# CI places without timing and stitches without cloning, in a folder of
# its own, so that no CI database feeds the later stages.  The four
# checks run side by side.
CI_BUILD  := $(FLOW_BUILD)/ci
CI_PLACE  := $(CI_BUILD)/fme_place.odb
CI_STITCH := $(CI_BUILD)/fme_stitch.odb

.PHONY: ci-check-func ci-check-shift ci-early ci-check-floorplan

$(CI_PLACE): $(call stamps,$(FLOW_BUILD)/scan/fme_scan.odb flow/scripts/place.tcl $(FLOW_COMMON))
	mkdir -p $(@D)
	FME_CI=1 $(OPENROAD_RUN) flow/scripts/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }

$(CI_STITCH): $(call stamps,$(CI_PLACE) flow/scripts/stitch.tcl $(FLOW_COMMON))
	STITCH_INPUT=$(CI_PLACE) STITCH_FOLDER=$(CI_BUILD) \
	  $(OPENROAD_RUN) flow/scripts/stitch.tcl > $(@D)/stitch.log 2>&1 || { tail -20 $(@D)/stitch.log; exit 1; }

ci-check-func: $(CI_PLACE)
	FME_PLACED_DB=$(CI_PLACE) $(OPENROAD_RUN) flow/scripts/check_place.tcl > $(CI_BUILD)/check_func.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)|check_place' $(CI_BUILD)/check_func.log; exit 1; }
	grep -E '^(PASS|FAIL)|check_place' $(CI_BUILD)/check_func.log

ci-check-shift: $(CI_PLACE)
	FME_MODE=shift FME_PLACED_DB=$(CI_PLACE) $(OPENROAD_RUN) flow/scripts/check_place.tcl > $(CI_BUILD)/check_shift.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)|check_place' $(CI_BUILD)/check_shift.log; exit 1; }
	grep -E '^(PASS|FAIL)|check_place' $(CI_BUILD)/check_shift.log

ci-early: $(CI_STITCH)
	signoff run signoff/fme.toml --early $(CI_STITCH) --out build/signoff-early

ci-check-floorplan: $(CI_STITCH)
	FME_PLACED_DB=$(CI_STITCH) openroad -exit -no_init scripts/check_floorplan.tcl

ci-flow: ci-check-func ci-check-shift ci-early ci-check-floorplan

early:
	signoff run signoff/fme.toml --early $(FLOW_BUILD)/stitch/fme_stitch.odb --out build/signoff-early

check-floorplan:
	openroad -exit -no_init scripts/check_floorplan.tcl
