# pbw_top flow targets

FLOW_HOME ?= /opt/orfs/flow
TOP_WORK := $(CURDIR)/build/pbw_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/pbw_top/base
TOP_PLACED_ODB := $(TOP_RESULTS)/3_place.odb
TOP_EARLY_INPUT := $(TOP_RESULTS)/1_synth.v
TOP_SLICE_VIEWS := $(TOP_WORK)/slice_views

# Run ORFS on the top
# The platform sets DONT_USE_CELLS itself, so the extra entry goes on the command line.
# DFFHQx4 has no scan twin and would stay outside the chains.
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/pbw_top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	NUM_CORES=4 \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

.PHONY: top-views top-synth top-floorplan top-place top-cts top-early top-picture

# Take a copy of the slice views for one run
# The slice's flow may write new views while the top runs, so every step of a
# run reads the same copy. Run from synthesis again after new views.
top-views:
	mkdir -p $(TOP_SLICE_VIEWS)
	if [ -f build/pbw_slice/views/pbw_slice.lef ]; then \
	  cp -p build/pbw_slice/views/pbw_slice.lef build/pbw_slice/views/pbw_slice_*.lib $(TOP_SLICE_VIEWS)/ && \
	  md5sum $(TOP_SLICE_VIEWS)/pbw_slice.lef $(TOP_SLICE_VIEWS)/pbw_slice_*.lib | tee $(TOP_SLICE_VIEWS)/views.md5; \
	else \
	  echo "top-views: no slice views yet, the slice stays a black box"; \
	fi

top-synth: top-views
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-cts: top-place
	$(TOP_ORFS) cts

top-early: top-synth
	signoff run signoff/pbw_top.toml --early $(TOP_EARLY_INPUT) --out build/signoff/early_top

# Draw the placed top
top-picture:
	PICTURE_ODB=$(TOP_PLACED_ODB) PICTURE_PNG=$(TOP_WORK)/pbw_top_placed.png \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/pbw_top/picture.tcl
