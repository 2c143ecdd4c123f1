# pbw_slice make targets

PBW_SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow

# The platform sets DONT_USE_CELLS with '=', so DFFHQx4 (a flop without a
# scan twin) can only be added on the command line.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
SLICE_ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PBW_SLICE_ROOT)/flow/pbw_slice/config.mk \
	WORK_HOME=$(PBW_SLICE_ROOT)/build/pbw_slice \
	NUM_CORES=4 \
	DONT_USE_CELLS="$(SLICE_DONT_USE)"
SLICE_RESULTS = $(PBW_SLICE_ROOT)/build/pbw_slice/results/asap7/pbw_slice/base
SLICE_VIEWS = $(PBW_SLICE_ROOT)/build/pbw_slice/views
SLICE_PLACED_ODB = $(SLICE_RESULTS)/3_place.odb

.PHONY: slice-synth slice-floorplan slice-gp slice-place slice-cts slice-views slice-check slice-clean

slice-synth:
	$(SLICE_ORFS) synth

slice-floorplan:
	$(SLICE_ORFS) floorplan

# Global placement, where CI stops
slice-gp:
	$(SLICE_ORFS) $(SLICE_RESULTS)/3_3_place_gp.odb

slice-place:
	$(SLICE_ORFS) place

slice-cts:
	$(SLICE_ORFS) cts

# Timing views, one openroad session per corner
slice-views: slice-place
	mkdir -p $(SLICE_VIEWS)
	for corner in ss tt ff; do \
	  PBW_VIEW_CORNER=$$corner PBW_VIEWS=$(SLICE_VIEWS) PBW_ROOT=$(PBW_SLICE_ROOT) \
	  PBW_ODB=$(SLICE_PLACED_ODB) \
	  openroad -exit -no_init -threads 4 $(PBW_SLICE_ROOT)/flow/pbw_slice/views.tcl \
	    > $(SLICE_VIEWS)/pbw_slice_$$corner.log 2>&1 || exit 1; \
	done

# Floorplan and scan targets on the placed slice
slice-check: slice-place
	cd $(PBW_SLICE_ROOT) && FLOORPLAN_ODB=$(SLICE_PLACED_ODB) openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

slice-clean:
	rm -rf $(PBW_SLICE_ROOT)/build/pbw_slice
