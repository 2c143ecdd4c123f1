# pbw_slice make targets

PBW_SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow

# The platform sets DONT_USE_CELLS with '=', so DFFHQx4 (a flop without a
# scan twin) can only be added on the command line.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
SLICE_ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PBW_SLICE_ROOT)/flow/pbw_slice/config.mk \
	WORK_HOME=$(PBW_SLICE_ROOT)/build/pbw_slice \
	NUM_CORES=8 \
	DONT_USE_CELLS="$(SLICE_DONT_USE)"
SLICE_RESULTS = $(PBW_SLICE_ROOT)/build/pbw_slice/results/asap7/pbw_slice/base
SLICE_VIEWS = $(PBW_SLICE_ROOT)/build/pbw_slice/views
SLICE_PLACED_ODB = $(SLICE_RESULTS)/3_place.odb

.PHONY: slice-synth slice-floorplan slice-gp slice-place slice-cts slice-grt slice-route slice-final slice-views slice-picture slice-check slice-clean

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

slice-grt:
	$(SLICE_ORFS) $(SLICE_RESULTS)/5_1_grt.odb

slice-route:
	$(SLICE_ORFS) route

slice-final:
	$(SLICE_ORFS) finish

# Timing views of the routed slice, one openroad session per corner
# The top reads this folder while the slice is rebuilt, so each view is
# written aside and moved into place once all are complete. The views of
# the previous database stay beside them as *.previous.
SLICE_ROUTED_ODB = $(SLICE_RESULTS)/6_final.odb
SLICE_ROUTED_SPEF = $(SLICE_RESULTS)/6_final.spef
$(SLICE_ROUTED_ODB):
	$(SLICE_ORFS) finish

slice-views: $(SLICE_VIEWS)/pbw_slice.lef

$(SLICE_VIEWS)/pbw_slice.lef: $(SLICE_ROUTED_ODB)
	rm -rf $(SLICE_VIEWS)/new && mkdir -p $(SLICE_VIEWS)/new
	for corner in ss tt ff; do \
	  PBW_VIEW_CORNER=$$corner PBW_VIEWS=$(SLICE_VIEWS)/new PBW_ROOT=$(PBW_SLICE_ROOT) \
	  PBW_ODB=$(SLICE_ROUTED_ODB) PBW_SPEF=$(SLICE_ROUTED_SPEF) \
	  openroad -exit -no_init -threads 8 $(PBW_SLICE_ROOT)/flow/pbw_slice/views.tcl \
	    > $(SLICE_VIEWS)/new/pbw_slice_$$corner.log 2>&1 || exit 1; \
	done
	for file in pbw_slice.lef pbw_slice_ss.lib pbw_slice_tt.lib pbw_slice_ff.lib \
	            pbw_slice_ss.latency pbw_slice_tt.latency pbw_slice_ff.latency; do \
	  test -s $(SLICE_VIEWS)/new/$$file || exit 1; \
	done
	for file in pbw_slice.lef pbw_slice_ss.lib pbw_slice_tt.lib pbw_slice_ff.lib \
	            pbw_slice_ss.latency pbw_slice_tt.latency pbw_slice_ff.latency \
	            pbw_slice_ss.log pbw_slice_tt.log pbw_slice_ff.log; do \
	  if [ -f $(SLICE_VIEWS)/$$file ]; then cp -p $(SLICE_VIEWS)/$$file $(SLICE_VIEWS)/$$file.previous; fi; \
	  mv $(SLICE_VIEWS)/new/$$file $(SLICE_VIEWS)/$$file; \
	done
	rmdir $(SLICE_VIEWS)/new

# Picture of the routed slice
slice-picture: $(SLICE_ROUTED_ODB)
	cd $(PBW_SLICE_ROOT) && QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(SLICE_ROUTED_ODB) \
	  PICTURE_PNG=$(PBW_SLICE_ROOT)/build/pbw_slice/pbw_slice_routed.png \
	  openroad -gui -exit -no_init -threads 1 flow/pbw_slice/picture.tcl

# Floorplan and scan targets on the placed slice
slice-check: slice-place
	cd $(PBW_SLICE_ROOT) && FLOORPLAN_ODB=$(SLICE_PLACED_ODB) openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

slice-clean:
	rm -rf $(PBW_SLICE_ROOT)/build/pbw_slice
