# pbw_slice make targets

PBW_SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow

# The platform sets DONT_USE_CELLS with '=', so DFFHQx4 (a flop without a
# scan twin) can only be added on the command line. ORFS runs its steps one
# at a time: under make -j its stage copies race and stop on a missing file.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
SLICE_ORFS = $(MAKE) -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PBW_SLICE_ROOT)/flow/pbw_slice/config.mk \
	WORK_HOME=$(PBW_SLICE_ROOT)/build/pbw_slice \
	NUM_CORES=8 \
	DONT_USE_CELLS="$(SLICE_DONT_USE)"
SLICE_RESULTS = $(PBW_SLICE_ROOT)/build/pbw_slice/results/asap7/pbw_slice/base
SLICE_VIEWS = $(PBW_SLICE_ROOT)/build/pbw_slice/views
SLICE_FINAL = $(PBW_SLICE_ROOT)/build/pbw_slice/results/asap7/pbw_slice/eco
SLICE_PLACED_ODB = $(SLICE_RESULTS)/3_place.odb

.PHONY: slice-synth slice-floorplan slice-gp slice-place slice-cts slice-grt slice-route slice-final slice-eco slice-views slice-picture slice-check slice-clean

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

# Post-route repair with extracted parasitics
# The round writes 6_1_fill.odb of the flow variant eco, whose final report
# extracts it again and whose GDS is the slice's layout from then on.
SLICE_ROUTED_ODB = $(SLICE_RESULTS)/6_final.odb
SLICE_FINAL_ODB = $(SLICE_FINAL)/6_final.odb
SLICE_FINAL_SPEF = $(SLICE_FINAL)/6_final.spef
SLICE_FINAL_GDS = $(SLICE_FINAL)/6_final.gds
SLICE_FINAL_NETLIST = $(SLICE_FINAL)/6_final.v
# The route is a prerequisite, so that ORFS's finish step runs on every make and
# itself decides, from its own stage files, whether the routed database changed;
# the ECO below is redone only when 6_final.odb is rewritten.
$(SLICE_ROUTED_ODB): slice-route
	$(SLICE_ORFS) finish

slice-eco: $(SLICE_FINAL_GDS)

$(SLICE_FINAL_GDS): $(SLICE_ROUTED_ODB) $(PBW_SLICE_ROOT)/flow/scripts/eco.tcl
	rm -rf $(SLICE_FINAL) && mkdir -p $(SLICE_FINAL)
	$(SLICE_ORFS) FLOW_VARIANT=eco PBW_ECO_BASE=$(SLICE_RESULTS) \
	  RUN_SCRIPT=$(PBW_SLICE_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -s $(SLICE_FINAL)/6_1_fill.odb
	$(SLICE_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	test -s $(SLICE_FINAL_ODB) && test -s $(SLICE_FINAL_SPEF) && test -s $(SLICE_FINAL_GDS)

# Timing views of the final slice, one openroad session per corner
# The corners run side by side, four threads each. Two more sessions a
# corner set the slews and the load of the tables' first and last entries
# before their first timing update and compare the view's tables with their
# own figures (flow/scripts/view_arcs.tcl).
VIEW_CHECK_POINTS = 10,5,1.44 100,400,92.16
slice-views: $(SLICE_VIEWS)/pbw_slice.lef

$(SLICE_VIEWS)/pbw_slice.lef: $(SLICE_FINAL_GDS) $(PBW_SLICE_ROOT)/flow/pbw_slice/views.tcl $(PBW_SLICE_ROOT)/flow/scripts/merge_view.py $(PBW_SLICE_ROOT)/flow/scripts/setup_view.py $(PBW_SLICE_ROOT)/flow/scripts/view_arcs.tcl $(PBW_SLICE_ROOT)/constraints/pbw_slice.sdc
	rm -rf $(SLICE_VIEWS)/new && mkdir -p $(SLICE_VIEWS)/new
	for corner in ss tt ff; do \
	  PBW_VIEW_CORNER=$$corner PBW_VIEWS=$(SLICE_VIEWS)/new PBW_ROOT=$(PBW_SLICE_ROOT) \
	  PBW_ODB=$(SLICE_FINAL_ODB) PBW_SPEF=$(SLICE_FINAL_SPEF) \
	  openroad -exit -no_init -threads 4 $(PBW_SLICE_ROOT)/flow/pbw_slice/views.tcl \
	    > $(SLICE_VIEWS)/new/pbw_slice_$$corner.log 2>&1 & \
	done; \
	status=0; for job in 1 2 3; do wait -n || status=1; done; [ $$status -eq 0 ]
	for corner in ss tt ff; do \
	  for point in $(VIEW_CHECK_POINTS); do \
	    PBW_CHECK_POINT=$$point PBW_VIEW_CORNER=$$corner PBW_VIEWS=$(SLICE_VIEWS)/new PBW_ROOT=$(PBW_SLICE_ROOT) \
	    PBW_ODB=$(SLICE_FINAL_ODB) PBW_SPEF=$(SLICE_FINAL_SPEF) \
	    openroad -exit -no_init -threads 2 $(PBW_SLICE_ROOT)/flow/pbw_slice/views.tcl \
	      > $(SLICE_VIEWS)/new/pbw_slice_$${corner}_check_$$point.log 2>&1 & \
	  done; \
	done; \
	status=0; for job in 1 2 3 4 5 6; do wait -n || status=1; done; [ $$status -eq 0 ]
	cp $(SLICE_FINAL_GDS) $(SLICE_VIEWS)/new/pbw_slice.gds
	for file in pbw_slice.lef pbw_slice_ss.lib pbw_slice_tt.lib pbw_slice_ff.lib \
	            pbw_slice_ss.latency pbw_slice_tt.latency pbw_slice_ff.latency pbw_slice.gds; do \
	  test -s $(SLICE_VIEWS)/new/$$file || exit 1; \
	done
	for file in pbw_slice.gds pbw_slice.lef pbw_slice_ss.lib pbw_slice_tt.lib pbw_slice_ff.lib \
	            pbw_slice_ss.latency pbw_slice_tt.latency pbw_slice_ff.latency \
	            pbw_slice_ss.log pbw_slice_tt.log pbw_slice_ff.log \
	            pbw_slice_ss_arcs.tsv pbw_slice_tt_arcs.tsv pbw_slice_ff_arcs.tsv \
	            pbw_slice_ss_setup.lib pbw_slice_tt_setup.lib pbw_slice_ff_setup.lib \
	            $(foreach c,ss tt ff,$(foreach p,$(VIEW_CHECK_POINTS),pbw_slice_$(c)_check_$(p).log)); do \
	  if [ -f $(SLICE_VIEWS)/$$file ]; then cp -p $(SLICE_VIEWS)/$$file $(SLICE_VIEWS)/$$file.previous; fi; \
	  mv $(SLICE_VIEWS)/new/$$file $(SLICE_VIEWS)/$$file; \
	done
	rmdir $(SLICE_VIEWS)/new
	cd $(SLICE_VIEWS) && md5sum pbw_slice.gds pbw_slice.lef pbw_slice_*.lib pbw_slice_*.latency > views.md5

# Picture of the routed slice
slice-picture: $(SLICE_FINAL_GDS)
	cd $(PBW_SLICE_ROOT) && QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(SLICE_FINAL_ODB) \
	  PICTURE_PNG=$(PBW_SLICE_ROOT)/build/pbw_slice/pbw_slice_routed.png \
	  openroad -gui -exit -no_init -threads 1 flow/pbw_slice/picture.tcl

# Floorplan and scan targets on the placed slice
slice-check: slice-place
	cd $(PBW_SLICE_ROOT) && FLOORPLAN_ODB=$(SLICE_PLACED_ODB) openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

slice-clean:
	rm -rf $(PBW_SLICE_ROOT)/build/pbw_slice
