# Layout of lns_slice and lns_engine, from floorplan to a placed trial

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# The place-and-route command comes from the tools include. Databases pass
# between the stages in its own format, and to pictures and sign-off as DEF.
PNR ?= openroad
# Thread counts are pinned, so that a rebuild repeats the released layouts
# exactly: eight threads, but six for the slice up to its clock tree, with
# which the signed-off slice was built.
PNR_THREADS ?= 8
SLICE_EARLY_THREADS ?= 6
# Options of the tree builder for each level, which the tools include may set
PNR_CTS_ARGS_SLICE ?=
PNR_CTS_ARGS_ENGINE ?=
OPENROAD ?= openroad
BUILD_ROOT ?= $(ROOT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SLICE_BUILD := $(BUILD_ROOT)/lns_slice
ENGINE_BUILD := $(BUILD_ROOT)/lns_engine
SLICE_SDC ?= $(ROOT_DIR)/constraints/lns_slice.func.sdc
ENGINE_SDC ?= $(ROOT_DIR)/constraints/lns_engine.func.sdc
IMAGE_DIR ?= $(ROOT_DIR)/doc/images

COMMON_SCRIPTS := $(wildcard $(FLOW_DIR)/common/*.tcl) $(wildcard $(FLOW_DIR)/scan/*.tcl)
SLICE_SCRIPTS := $(COMMON_SCRIPTS) $(wildcard $(FLOW_DIR)/lns_slice/*.tcl)
ENGINE_SCRIPTS := $(COMMON_SCRIPTS) $(wildcard $(FLOW_DIR)/lns_engine/*.tcl)
SLICE_FINAL := $(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.v $(SLICE_BUILD)/final.spef
SLICE_VIEWS := $(SLICE_BUILD)/lns_slice.lef $(SLICE_BUILD)/lns_slice_slow.lib $(SLICE_BUILD)/lns_slice_fast.lib \
  $(SLICE_BUILD)/lns_slice_typical.lib

# run_layout LEVEL_BUILD SCRIPT LOG NETLIST SDC [more environment]
define run_layout
	@mkdir -p $(1)/logs
	env BUILD_DIR=$(1) NETLIST=$(4) SDC_FILE=$(5) THREADS=$(PNR_THREADS) OPENROAD=$(OPENROAD) $(6) \
	  $(PNR) -exit -no_init -threads $(PNR_THREADS) $(2) > $(1)/logs/$(3).log 2>&1 \
	  || { tail -40 $(1)/logs/$(3).log; exit 1; }
	@grep -E "^(outline|floorplan|place|scan|taps|groute|timing)" $(1)/logs/$(3).log || true
endef

ENGINE_VIEW_ENV = BLOCK_LEFS=$(SLICE_BUILD)/lns_slice.lef \
  BLOCK_LIBS_SLOW=$(SLICE_BUILD)/lns_slice_slow.lib BLOCK_LIBS_FAST=$(SLICE_BUILD)/lns_slice_fast.lib \
  PNR_SETTINGS="$(PNR_SETTINGS)" CTS_ARGS="$(PNR_CTS_ARGS_ENGINE)"

.PHONY: floorplan-slice place-slice groute-slice cts-slice route-slice eco-slice gds-slice views-slice
.PHONY: floorplan-engine place-engine groute-engine cts-engine route-engine eco-engine gds-engine pictures check-floorplan

floorplan-slice: $(SLICE_BUILD)/floorplan.odb
place-slice: $(SLICE_BUILD)/place.odb
groute-slice: $(SLICE_BUILD)/groute.rpt
cts-slice: $(SLICE_BUILD)/cts.odb
route-slice: $(SLICE_BUILD)/route.odb
eco-slice: $(SLICE_BUILD)/eco.odb
gds-slice: $(SLICE_FINAL) $(SLICE_BUILD)/final.gds
views-slice: $(SLICE_VIEWS)
floorplan-engine: $(ENGINE_BUILD)/floorplan.odb
place-engine: $(ENGINE_BUILD)/place.odb
groute-engine: $(ENGINE_BUILD)/groute.rpt
cts-engine: $(ENGINE_BUILD)/cts.odb
route-engine: $(ENGINE_BUILD)/route.odb
eco-engine: $(ENGINE_BUILD)/eco.odb
gds-engine: $(ENGINE_BUILD)/final.gds

$(SLICE_BUILD)/floorplan.odb $(SLICE_BUILD)/place.odb $(SLICE_BUILD)/groute.rpt $(SLICE_BUILD)/cts.odb: \
  PNR_THREADS = $(SLICE_EARLY_THREADS)

$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/synth.v $(SLICE_SDC) $(SLICE_SCRIPTS)
	$(call run_layout,$(SLICE_BUILD),$(FLOW_DIR)/lns_slice/floorplan.tcl,floorplan,$<,$(SLICE_SDC))

$(SLICE_BUILD)/place.odb: $(SLICE_BUILD)/floorplan.odb
	$(call run_layout,$(SLICE_BUILD),$(FLOW_DIR)/lns_slice/place.tcl,place,$(SLICE_BUILD)/synth.v,$(SLICE_SDC),CORNERS=slow)

$(SLICE_BUILD)/groute.rpt: $(SLICE_BUILD)/place.odb
	$(call run_layout,$(SLICE_BUILD),$(FLOW_DIR)/common/global_route.tcl,groute,$(SLICE_BUILD)/synth.v,$(SLICE_SDC),BLOCK_SETTINGS=$(FLOW_DIR)/lns_slice/settings.tcl)

# Clock tree, routing and final outputs of the slice. Each stage starts from
# the database of the one before and saves its own.
SLICE_STAGE_ENV = BLOCK_SETTINGS=$(FLOW_DIR)/lns_slice/settings.tcl

$(SLICE_BUILD)/route.odb $(SLICE_BUILD)/eco.odb: SLICE_STAGE_ENV += PNR_SETTINGS="$(PNR_SETTINGS)"

$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/place.odb
	$(call run_layout,$(SLICE_BUILD),$(FLOW_DIR)/common/cts.tcl,cts,$(SLICE_BUILD)/synth.v,$(SLICE_SDC),$(SLICE_STAGE_ENV) CTS_ARGS="$(PNR_CTS_ARGS_SLICE)")

$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/cts.odb
	$(call run_layout,$(SLICE_BUILD),$(FLOW_DIR)/common/route.tcl,route,$(SLICE_BUILD)/synth.v,$(SLICE_SDC),$(SLICE_STAGE_ENV))

# timing repair on the routed slice, from its extraction
$(SLICE_BUILD)/eco.odb: $(SLICE_BUILD)/route.odb
	$(call run_layout,$(SLICE_BUILD),$(FLOW_DIR)/lns_slice/eco.tcl,eco,$(SLICE_BUILD)/synth.v,$(SLICE_SDC),$(SLICE_STAGE_ENV))

$(SLICE_FINAL) &: $(SLICE_BUILD)/eco.odb
	$(call run_layout,$(SLICE_BUILD),$(FLOW_DIR)/common/final.tcl,final,$(SLICE_BUILD)/synth.v,$(SLICE_SDC),$(SLICE_STAGE_ENV) STAGE=eco)

# The GDS takes the cells' own layouts. The SRAMs have none in the kit, so
# they stay empty cells. The top merges the slice under its own name.
GDS_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram_256x64.lef
GDS_CELLS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.def $(FLOW_DIR)/common/def2gds.py
	klayout -zz -r $(FLOW_DIR)/common/def2gds.py -rd def=$< -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd allow_empty='fakeram.*' -rd out=$@ \
	  > $(SLICE_BUILD)/logs/gds.log 2>&1 || { tail -20 $(SLICE_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(SLICE_BUILD)/logs/gds.log

# Each timing view is written in a session of its own, with only its corner
# loaded, so that no corner's delays leak into another's view. The views come
# from the routed slice and its extraction. VIEW_STAGE=cts takes the slice
# with its clock tree and parasitics estimated from placement, for a top
# that starts before the slice is routed.
VIEW_STAGE ?= eco
VIEW_SPEF = $(if $(filter eco,$(VIEW_STAGE)),SPEF=$(SLICE_BUILD)/final.spef)
$(SLICE_BUILD)/lns_slice.lef: $(SLICE_BUILD)/$(VIEW_STAGE).odb
	$(call run_layout,$(SLICE_BUILD),$(FLOW_DIR)/common/abstract.tcl,abstract,$(SLICE_BUILD)/synth.v,$(SLICE_SDC),$(SLICE_STAGE_ENV) VIEW=lef STAGE=$(VIEW_STAGE) CORNERS=slow)

$(SLICE_BUILD)/lns_slice_%.lib: $(SLICE_BUILD)/$(VIEW_STAGE).odb $(if $(filter eco,$(VIEW_STAGE)),$(SLICE_BUILD)/final.spef)
	$(call run_layout,$(SLICE_BUILD),$(FLOW_DIR)/common/abstract.tcl,abstract_$*,$(SLICE_BUILD)/synth.v,$(SLICE_SDC),$(SLICE_STAGE_ENV) VIEW=lib STAGE=$(VIEW_STAGE) CORNERS=$* $(VIEW_SPEF))

$(ENGINE_BUILD)/floorplan.odb: $(ENGINE_BUILD)/synth.v $(ENGINE_SDC) $(SLICE_VIEWS) $(ENGINE_SCRIPTS)
	$(call run_layout,$(ENGINE_BUILD),$(FLOW_DIR)/lns_engine/floorplan.tcl,floorplan,$<,$(ENGINE_SDC),$(ENGINE_VIEW_ENV))

$(ENGINE_BUILD)/place.odb: $(ENGINE_BUILD)/floorplan.odb
	$(call run_layout,$(ENGINE_BUILD),$(FLOW_DIR)/lns_engine/place.tcl,place,$(ENGINE_BUILD)/synth.v,$(ENGINE_SDC),$(ENGINE_VIEW_ENV) CORNERS=slow)

$(ENGINE_BUILD)/groute.rpt: $(ENGINE_BUILD)/place.odb
	$(call run_layout,$(ENGINE_BUILD),$(FLOW_DIR)/lns_engine/global_route.tcl,groute,$(ENGINE_BUILD)/synth.v,$(ENGINE_SDC),$(ENGINE_VIEW_ENV))

# Clock trees and routing are repaired at the slow and the fast corner.
$(ENGINE_BUILD)/cts.odb: $(ENGINE_BUILD)/place.odb
	$(call run_layout,$(ENGINE_BUILD),$(FLOW_DIR)/lns_engine/cts.tcl,cts,$(ENGINE_BUILD)/synth.v,$(ENGINE_SDC),$(ENGINE_VIEW_ENV) CORNERS="slow fast")

$(ENGINE_BUILD)/route.odb: $(ENGINE_BUILD)/cts.odb
	$(call run_layout,$(ENGINE_BUILD),$(FLOW_DIR)/lns_engine/route.tcl,route,$(ENGINE_BUILD)/synth.v,$(ENGINE_SDC),$(ENGINE_VIEW_ENV) CORNERS="slow fast")

# timing repair on the routed top, from its extraction
$(ENGINE_BUILD)/eco.odb: $(ENGINE_BUILD)/route.odb
	$(call run_layout,$(ENGINE_BUILD),$(FLOW_DIR)/lns_engine/eco.tcl,eco,$(ENGINE_BUILD)/synth.v,$(ENGINE_SDC),$(ENGINE_VIEW_ENV) CORNERS="slow fast")

# GDS of the top from its routed DEF, with the slice's own GDS under its name,
# by KLayout. The technology file is copied with the LEF paths that this level
# reads, because KLayout finds them from the DEF's folder. The stream keeps the
# cells that the DEF's own vias make.
ENGINE_GDS_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(LEF_DIR)/fakeram7_64x256.lef $(SLICE_BUILD)/lns_slice.lef
$(ENGINE_BUILD)/final.gds: $(ENGINE_BUILD)/eco.odb $(SLICE_BUILD)/final.gds
	sed 's,<lef-files>.*</lef-files>,$(foreach lef,$(ENGINE_GDS_LEFS),<lef-files>$(abspath $(lef))</lef-files>),g' \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(ENGINE_BUILD)/klayout.lyt
	env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=lns_engine -rd in_def=$(ENGINE_BUILD)/final.def \
	  -rd in_files="$(GDS_CELLS) $(SLICE_BUILD)/final.gds" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ENGINE_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ENGINE_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ENGINE_BUILD)/logs/gds.log; exit 1; }

# pictures: the layout by OpenROAD's own viewer from the DEF, and the
# congestion of the trial global route drawn from the router's report
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
SLICE_MAP_LEFS = --lef $(LEF_DIR)/fakeram_256x128.lef --lef $(LEF_DIR)/fakeram_256x64.lef
ENGINE_MAP_LEFS = --lef $(LEF_DIR)/fakeram7_64x256.lef --lef $(SLICE_BUILD)/lns_slice.lef

pictures: $(SLICE_BUILD)/groute.rpt $(ENGINE_BUILD)/groute.rpt
	@mkdir -p $(IMAGE_DIR)
	env QT_QPA_PLATFORM=offscreen IMAGE_DIR=$(IMAGE_DIR) LEVEL=lns_slice BUILD_DIR=$(SLICE_BUILD) \
	  $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) $(FLOW_DIR)/common/pictures.tcl > $(SLICE_BUILD)/logs/pictures.log 2>&1
	env QT_QPA_PLATFORM=offscreen IMAGE_DIR=$(IMAGE_DIR) LEVEL=lns_engine BUILD_DIR=$(ENGINE_BUILD) BLOCK_LEFS=$(SLICE_BUILD)/lns_slice.lef \
	  $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) $(FLOW_DIR)/common/pictures.tcl > $(ENGINE_BUILD)/logs/pictures.log 2>&1
	python3 $(FLOW_DIR)/common/congestion_map.py --def $(SLICE_BUILD)/place.def $(SLICE_MAP_LEFS) \
	  --report $(SLICE_BUILD)/reports/groute_congestion.rpt --output $(IMAGE_DIR)/lns_slice_congestion.png
	python3 $(FLOW_DIR)/common/congestion_map.py --def $(ENGINE_BUILD)/place.def $(ENGINE_MAP_LEFS) \
	  --report $(ENGINE_BUILD)/reports/groute_congestion.rpt --output $(IMAGE_DIR)/lns_engine_congestion.png

check-floorplan: $(SLICE_BUILD)/place.odb $(ENGINE_BUILD)/place.odb
	env BUILD_DIR=$(SLICE_BUILD) LEVEL=lns_slice $(PNR) -exit -no_init $(FLOW_DIR)/check/floorplan_check.tcl
	env BUILD_DIR=$(ENGINE_BUILD) LEVEL=lns_engine $(ENGINE_VIEW_ENV) $(PNR) -exit -no_init $(FLOW_DIR)/check/floorplan_check.tcl

# hand-off views of both levels: GDS, abstract LEF, Liberty for each corner,
# netlist, SPEF for each corner and the SDC of each mode
ENGINE_VIEWS := $(ENGINE_BUILD)/lns_engine.lef $(foreach corner,slow fast typical,$(ENGINE_BUILD)/lns_engine_$(corner).lib)
ENGINE_STAGE_ENV = $(ENGINE_VIEW_ENV) BLOCK_SETTINGS=$(FLOW_DIR)/lns_engine/settings.tcl \
  BLOCK_LIBS_TYPICAL=$(SLICE_BUILD)/lns_slice_typical.lib
HANDOFF_DIR := $(BUILD_ROOT)/handoff

$(ENGINE_BUILD)/lns_engine.lef: $(ENGINE_BUILD)/eco.odb
	$(call run_layout,$(ENGINE_BUILD),$(FLOW_DIR)/common/abstract.tcl,abstract,$(ENGINE_BUILD)/synth.v,$(ENGINE_SDC),$(ENGINE_STAGE_ENV) VIEW=lef STAGE=eco CORNERS=slow)

# The typical view reads the slow corner's extraction, since the kit has one
# set of extraction rules.
$(ENGINE_BUILD)/lns_engine_%.lib: $(ENGINE_BUILD)/eco.odb
	$(call run_layout,$(ENGINE_BUILD),$(FLOW_DIR)/common/abstract.tcl,abstract_$*,$(ENGINE_BUILD)/synth.v,$(ENGINE_SDC),$(ENGINE_STAGE_ENV) VIEW=lib STAGE=eco CORNERS=$* SPEF=$(ENGINE_BUILD)/final_slow.spef)

.PHONY: handoff
handoff: $(SLICE_FINAL) $(SLICE_BUILD)/final.gds $(SLICE_VIEWS) $(ENGINE_BUILD)/final.gds $(ENGINE_VIEWS)
	@for level in lns_slice lns_engine; do mkdir -p $(HANDOFF_DIR)/$$level; done
	cp $(SLICE_BUILD)/final.gds $(HANDOFF_DIR)/lns_slice/lns_slice.gds
	cp $(SLICE_BUILD)/final.v $(HANDOFF_DIR)/lns_slice/lns_slice.v
	cp $(SLICE_VIEWS) $(HANDOFF_DIR)/lns_slice/
	for corner in slow fast; do cp $(SLICE_BUILD)/final.spef $(HANDOFF_DIR)/lns_slice/lns_slice_$$corner.spef; done
	cp $(ENGINE_BUILD)/final.gds $(HANDOFF_DIR)/lns_engine/lns_engine.gds
	cp $(ENGINE_BUILD)/final.v $(HANDOFF_DIR)/lns_engine/lns_engine.v
	cp $(ENGINE_VIEWS) $(HANDOFF_DIR)/lns_engine/
	for corner in slow fast; do cp $(ENGINE_BUILD)/final_$$corner.spef $(HANDOFF_DIR)/lns_engine/lns_engine_$$corner.spef; done
	for level in lns_slice lns_engine; do for mode in func shift; do \
	  cp $(ROOT_DIR)/constraints/$$level.$$mode.sdc $(HANDOFF_DIR)/$$level/; done; done
	@ls -l $(HANDOFF_DIR)/*

# pictures of the routed levels, for the README
.PHONY: pictures-route
pictures-route: $(SLICE_BUILD)/eco.odb $(ENGINE_BUILD)/eco.odb
	@mkdir -p $(IMAGE_DIR)
	env QT_QPA_PLATFORM=offscreen IMAGE_DIR=$(IMAGE_DIR) LEVEL=lns_slice BUILD_DIR=$(SLICE_BUILD) STAGE=eco \
	  $(OPENROAD) -exit -no_init -threads 4 $(FLOW_DIR)/common/pictures.tcl > $(SLICE_BUILD)/logs/pictures_route.log 2>&1
	env QT_QPA_PLATFORM=offscreen IMAGE_DIR=$(IMAGE_DIR) LEVEL=lns_engine BUILD_DIR=$(ENGINE_BUILD) STAGE=eco \
	  BLOCK_LEFS=$(SLICE_BUILD)/lns_slice.lef \
	  $(OPENROAD) -exit -no_init -threads 4 $(FLOW_DIR)/common/pictures.tcl > $(ENGINE_BUILD)/logs/pictures_route.log 2>&1

# supply feed points for sign-off, from the top's floorplan
.PHONY: feeds
feeds: $(ENGINE_BUILD)/floorplan.odb
	python3 $(FLOW_DIR)/lns_engine/power_feeds.py $(ENGINE_BUILD)/floorplan.def $(ROOT_DIR)/signoff/lns_engine.feeds.toml
