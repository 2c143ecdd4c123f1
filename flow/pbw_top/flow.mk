# pbw_top flow targets

FLOW_HOME ?= /opt/orfs/flow
TOP_WORK := $(CURDIR)/build/pbw_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/pbw_top/base
TOP_PLACED_ODB := $(TOP_RESULTS)/3_place.odb
TOP_EARLY_INPUT := $(TOP_RESULTS)/1_synth.v
TOP_SLICE_VIEWS := $(TOP_WORK)/slice_views
TOP_FINAL := $(TOP_WORK)/results/asap7/pbw_top/eco

# Run ORFS on the top
# The platform sets DONT_USE_CELLS itself, so the extra entry goes on the command line.
# DFFHQx4 has no scan twin and would stay outside the chains. ORFS runs its steps one
# at a time: under make -j its stage copies race and stop on a missing file.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ORFS_STAGE = $(MAKE) -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/pbw_top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	NUM_CORES=8
TOP_ORFS = $(TOP_ORFS_STAGE) DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-handoff top-views top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-bumps top-early top-picture

# Take a copy of the slice views for one run
# The slice's flow may write new views while the top runs, so every step of a
# run reads the same copy, the GDS merge included. The copy is taken again,
# and the top rebuilt from synthesis, only when the views' content changes.
# CI synthesizes the top before any slice layout exists: TOP_VIEWS_FROM= then
# leaves the slice a black box.
TOP_VIEWS_FROM ?= slice-views
top-views: $(TOP_VIEWS_FROM)
	mkdir -p $(TOP_SLICE_VIEWS)
	if [ ! -f build/pbw_slice/views/views.md5 ]; then \
	  echo "top-views: no slice views yet, the slice stays a black box"; \
	elif ! cmp -s build/pbw_slice/views/views.md5 $(TOP_SLICE_VIEWS)/views.md5; then \
	  cd build/pbw_slice/views && md5sum -c --quiet views.md5 && \
	  cp -p pbw_slice.gds pbw_slice.lef pbw_slice_*.lib pbw_slice_*.latency views.md5 $(TOP_SLICE_VIEWS)/ && \
	  cd $(TOP_SLICE_VIEWS) && md5sum -c views.md5; \
	fi

# Map the spine without SLVT cells
# SLVT and RVT cells have the same footprints, so ABC's area recovery keeps
# whichever flavour its delay mapping took. With the register clock gates it
# took SLVT for 983 AO21 and OA211 cells, against 146 in release 1.2. Repair
# still swaps in SLVT cells where a path needs them.
top-synth: top-views
	$(TOP_ORFS_STAGE) DONT_USE_CELLS="$(TOP_DONT_USE) *_ASAP7_75t_SL" $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-cts: top-place
	$(TOP_ORFS) cts

top-grt: top-cts
	$(TOP_ORFS) $(TOP_RESULTS)/5_1_grt.odb

top-route: top-grt
	$(TOP_ORFS) route

top-final: top-route
	cd $(TOP_SLICE_VIEWS) && md5sum -c --quiet views.md5
	$(TOP_ORFS) finish

# Post-route repair with extracted parasitics, as for the slice
top-eco: $(TOP_FINAL)/6_final.gds

$(TOP_FINAL)/6_final.gds: $(TOP_RESULTS)/6_final.odb flow/scripts/eco.tcl flow/pbw_top/port_skew.tcl
	cd $(TOP_SLICE_VIEWS) && md5sum -c --quiet views.md5
	rm -rf $(TOP_FINAL) && mkdir -p $(TOP_FINAL)
	$(TOP_ORFS) FLOW_VARIANT=eco PBW_ECO_BASE=$(TOP_RESULTS) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -s $(TOP_FINAL)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco PBW_ECO_BASE=$(TOP_RESULTS) \
	  RUN_SCRIPT=$(CURDIR)/flow/pbw_top/port_skew.tcl RUN_LOG_NAME_STEM=6_0_port_skew run
	test -s $(TOP_FINAL)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	test -s $(TOP_FINAL)/6_final.odb && test -s $(TOP_FINAL)/6_final.spef && test -s $(TOP_FINAL)/6_final.gds

# The route is a normal prerequisite, so that ORFS's finish step runs on every
# make and itself decides, from its own stage files, whether the routed database
# changed; the ECO above is redone only when 6_final.odb is rewritten.
$(TOP_RESULTS)/6_final.odb: top-route
	cd $(TOP_SLICE_VIEWS) && md5sum -c --quiet views.md5
	$(TOP_ORFS) finish

# Hand-off views of the routed top, one openroad session per corner, side
# by side, then the check sessions of the tables (VIEW_CHECK_POINTS)
TOP_HANDOFF := $(TOP_WORK)/views
top-handoff: top-eco
	mkdir -p $(TOP_HANDOFF)
	for corner in ss tt ff; do \
	  PBW_VIEW_CORNER=$$corner PBW_VIEWS=$(TOP_HANDOFF) PBW_ROOT=$(CURDIR) SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	  PBW_ODB=$(TOP_FINAL)/6_final.odb PBW_SPEF=$(TOP_FINAL)/6_final.spef \
	  openroad -exit -no_init -threads 4 flow/pbw_top/views.tcl \
	    > $(TOP_HANDOFF)/pbw_top_$$corner.log 2>&1 & \
	done; \
	status=0; for job in 1 2 3; do wait -n || status=1; done; [ $$status -eq 0 ]
	for corner in ss tt ff; do \
	  for point in $(VIEW_CHECK_POINTS); do \
	    PBW_CHECK_POINT=$$point PBW_VIEW_CORNER=$$corner PBW_VIEWS=$(TOP_HANDOFF) PBW_ROOT=$(CURDIR) \
	    SLICE_VIEWS=$(TOP_SLICE_VIEWS) PBW_ODB=$(TOP_FINAL)/6_final.odb PBW_SPEF=$(TOP_FINAL)/6_final.spef \
	    openroad -exit -no_init -threads 2 flow/pbw_top/views.tcl \
	      > $(TOP_HANDOFF)/pbw_top_$${corner}_check_$$point.log 2>&1 & \
	  done; \
	  status=0; for job in 1 2; do wait -n || status=1; done; [ $$status -eq 0 ] || exit 1; \
	done
	for file in pbw_top.lef pbw_top_ss.lib pbw_top_tt.lib pbw_top_ff.lib; do \
	  test -s $(TOP_HANDOFF)/$$file || exit 1; \
	done

# Bump feed points for the drop analysis, from the floorplan's M9 straps
# The table is committed; this target writes it again and fails on a difference.
top-bumps: top-floorplan
	BUMPS_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMPS_TOML=$(TOP_WORK)/pbw_top.bumps.toml \
	  openroad -exit -no_init -threads 1 scripts/bump_sources.tcl
	diff -u signoff/pbw_top.bumps.toml $(TOP_WORK)/pbw_top.bumps.toml

top-early: top-synth
	signoff run signoff/pbw_top.toml --early $(TOP_EARLY_INPUT) --out build/signoff/early_top

# Draw the routed top
top-picture:
	PICTURE_ODB=$(TOP_FINAL)/6_final.odb PICTURE_PNG=$(TOP_WORK)/pbw_top_routed.png \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/pbw_top/picture.tcl
