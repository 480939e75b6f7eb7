include tools/layout.mk

OPENROAD ?= openroad
PLACE_SEED ?= 1

ccp_view_PLACED_DEF := build/ccp_view/4_place.def
ccp_top_PLACED_DEF := build/ccp_top/4_place.def
VIEW_ABSTRACT := build/ccp_view/ccp_view.lef $(foreach corner,SS TT FF,build/ccp_view/ccp_view_$(corner).lib)

FLOW_COMMON := flow/load.tcl flow/settings.tcl flow/dimensions.tcl $(LAYOUT_HOOKS)

# $(call layout_stage,LEVEL,SCRIPT,STAGE[,CORNER[,CORNERS]]) runs one stage
# script of a level.
define layout_stage
DESIGN_NAME=$(1) RESULTS_DIR=build/$(1) SYNTH_NETLIST_FILES=$($(1)_NETLIST) \
	SDC_FILE=constraints/$(1)_func.sdc NUM_CORES=$(THREADS) CORNER=$(or $(4),WC) CORNERS='$(5)' PLACE_SEED=$(PLACE_SEED) \
	$(PNR) flow/$(2).tcl > build/$(1)/$(3).log 2>&1 \
	|| { tail -n 20 build/$(1)/$(3).log; exit 1; }
endef

# $(call picture,LEVEL,STAGE) draws a stage's DEF.
define picture
QT_QPA_PLATFORM=offscreen DEF_FILE=build/$(1)/$(2).def IMAGE_FILE=build/$(1)/$(2).png \
	$(if $(filter ccp_top,$(1)),VIEW_LEF=build/ccp_view/ccp_view.lef) $(OPENROAD) -exit checks/layout_picture.tcl > build/$(1)/$(2).png.log 2>&1 \
	|| { tail -n 20 build/$(1)/$(2).png.log; exit 1; }
endef

# floorplan
build/ccp_view/1_floorplan.sig: $(ccp_view_NETLIST) flow/floorplan_view.tcl $(FLOW_COMMON) FORCE
	$(call signature,$(TOOL_VERSIONS))

build/ccp_top/1_floorplan.sig: $(ccp_top_NETLIST) flow/floorplan_top.tcl $(FLOW_COMMON) build/ccp_view/ccp_view.lef FORCE
	$(call signature,$(TOOL_VERSIONS))

build/ccp_view/1_floorplan.odb build/ccp_view/1_floorplan.def &: build/ccp_view/1_floorplan.sig
	$(call layout_stage,ccp_view,floorplan_view,1_floorplan)

build/ccp_top/1_floorplan.odb build/ccp_top/1_floorplan.def &: build/ccp_top/1_floorplan.sig
	$(call layout_stage,ccp_top,floorplan_top,1_floorplan)

# scan flops
build/%/2_scan.sig: build/%/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call signature,$(TOOL_VERSIONS))

build/%/2_scan.odb build/%/2_scan.def: build/%/2_scan.sig
	$(call layout_stage,$*,scan_swap,2_scan)

# power grid
build/ccp_view/3_pdn.sig: build/ccp_view/2_scan.odb flow/pdn_view.tcl $(FLOW_COMMON) FORCE
	$(call signature,$(TOOL_VERSIONS))

build/ccp_top/3_pdn.sig: build/ccp_top/2_scan.odb flow/pdn_top.tcl $(FLOW_COMMON) FORCE
	$(call signature,$(TOOL_VERSIONS))

build/ccp_view/3_pdn.odb build/ccp_view/3_pdn.def &: build/ccp_view/3_pdn.sig
	$(call layout_stage,ccp_view,pdn_view,3_pdn)

build/ccp_top/3_pdn.odb build/ccp_top/3_pdn.def &: build/ccp_top/3_pdn.sig
	$(call layout_stage,ccp_top,pdn_top,3_pdn)

# placement, with the scan chains stitched after the first global placement
build/%/4_place.sig: build/%/3_pdn.odb constraints/%_func.sdc flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(FLOW_COMMON) FORCE
	$(call signature,$(TOOL_VERSIONS) $(PLACE_SEED))

build/ccp_top/4_place.sig: build/ccp_view/ccp_view_SS.lib

build/%/4_place.odb build/%/4_place.def: build/%/4_place.sig
	$(call layout_stage,$*,place,4_place)
	@grep '^place:' build/$*/4_place.log

# clock tree, with the repairs at SS and FF
REPAIR_CORNERS := WC BC

build/ccp_view/5_cts.sig: build/ccp_view/4_place.odb constraints/ccp_view_func.sdc flow/cts.tcl $(FLOW_COMMON) FORCE
	$(call signature,$(TOOL_VERSIONS))

build/ccp_view/5_cts.odb build/ccp_view/5_cts.def &: build/ccp_view/5_cts.sig
	$(call layout_stage,ccp_view,cts,5_cts,WC,$(REPAIR_CORNERS))
	@grep '^cts:' build/ccp_view/5_cts.log

# routing, judged on global routes before the detailed route
build/ccp_view/6_route.sig: build/ccp_view/5_cts.odb constraints/ccp_view_func.sdc flow/route.tcl $(FLOW_COMMON) FORCE
	$(call signature,$(TOOL_VERSIONS))

build/ccp_view/6_route.odb: build/ccp_view/6_route.sig
	$(call layout_stage,ccp_view,route,6_route,WC,$(REPAIR_CORNERS))
	@grep '^route:' build/ccp_view/6_route.log

# fill, final database and timing on extracted wires
build/ccp_view/6_eco.sig: build/ccp_view/6_route.odb constraints/ccp_view_func.sdc flow/route_eco.tcl $(FLOW_COMMON) FORCE
	$(call signature,$(TOOL_VERSIONS))

build/ccp_view/6_eco.odb: build/ccp_view/6_eco.sig
	$(call layout_stage,ccp_view,route_eco,6_eco,WC,$(REPAIR_CORNERS))
	@grep '^eco:' build/ccp_view/6_eco.log

build/ccp_view/6_final.sig: build/ccp_view/6_eco.odb constraints/ccp_view_func.sdc flow/final.tcl $(FLOW_COMMON) FORCE
	$(call signature,$(TOOL_VERSIONS))

build/ccp_view/6_final.odb build/ccp_view/6_final.def build/ccp_view/6_final.spef &: build/ccp_view/6_final.sig
	$(call layout_stage,ccp_view,final,6_final,WC,$(REPAIR_CORNERS))
	@grep '^final:' build/ccp_view/6_final.log

# top: H-tree and clock trees, routing and final database
TOP_CTS_INPUTS := flow/cts_top.tcl flow/htree.tcl flow/htree_balance.tcl flow/scan_order.tcl build/ccp_view/ccp_view_SS.clock.tcl \
  build/ccp_view/ccp_view_FF.lib

build/ccp_top/5_cts.sig: build/ccp_top/4_place.odb constraints/ccp_top_func.sdc $(TOP_CTS_INPUTS) $(FLOW_COMMON) FORCE
	$(call signature,$(TOOL_VERSIONS))

build/ccp_top/5_cts.odb build/ccp_top/5_cts.def &: build/ccp_top/5_cts.sig
	$(call layout_stage,ccp_top,cts_top,5_cts,WC,$(REPAIR_CORNERS))
	@grep -E '^(cts|htree|balance):' build/ccp_top/5_cts.log

build/ccp_top/6_route.sig: build/ccp_top/5_cts.odb constraints/ccp_top_func.sdc flow/route.tcl $(FLOW_COMMON) FORCE
	$(call signature,$(TOOL_VERSIONS))

build/ccp_top/6_route.odb: build/ccp_top/6_route.sig
	$(call layout_stage,ccp_top,route,6_route,WC,$(REPAIR_CORNERS))
	@grep '^route:' build/ccp_top/6_route.log

# the top's registers balanced again against the views on the routed wires
build/ccp_top/6_balance.sig: build/ccp_top/6_route.odb constraints/ccp_top_func.sdc flow/balance_routed.tcl \
  build/ccp_view/ccp_view_SS.clock.tcl $(FLOW_COMMON) FORCE
	$(call signature,$(TOOL_VERSIONS))

build/ccp_top/6_balance.odb: build/ccp_top/6_balance.sig
	$(call layout_stage,ccp_top,balance_routed,6_balance)
	@grep '^balance:' build/ccp_top/6_balance.log | grep -v trying

build/ccp_top/6_eco.sig: build/ccp_top/6_balance.odb constraints/ccp_top_func.sdc flow/route_eco.tcl $(FLOW_COMMON) FORCE
	$(call signature,$(TOOL_VERSIONS))

build/ccp_top/6_eco.odb: build/ccp_top/6_eco.sig
	$(call layout_stage,ccp_top,route_eco,6_eco,WC,$(REPAIR_CORNERS))
	@grep '^eco:' build/ccp_top/6_eco.log

build/ccp_top/6_final.sig: build/ccp_top/6_eco.odb constraints/ccp_top_func.sdc flow/final.tcl $(FLOW_COMMON) FORCE
	$(call signature,$(TOOL_VERSIONS))

build/ccp_top/6_final.odb build/ccp_top/6_final.def build/ccp_top/6_final.spef &: build/ccp_top/6_final.sig
	$(call layout_stage,ccp_top,final,6_final,WC,$(REPAIR_CORNERS))
	@grep '^final:' build/ccp_top/6_final.log

# The kit has no layout of the SRAMs, so their cells stay empty in the GDS.
KLAYOUT ?= klayout
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY_CELLS := fakeram_* fakeregfile_*

build/ccp_view/6_final.gds: build/ccp_view/6_final.def flow/merge_gds.py
	$(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cell_gds="$(CELL_GDS)" \
		-rd empty_cells="$(GDS_EMPTY_CELLS)" -r flow/merge_gds.py > $@.log 2>&1 \
		|| { tail -n 20 $@.log; exit 1; }
	@grep '^gds:' $@.log

build/ccp_top/6_final.gds: build/ccp_top/6_final.def build/ccp_view/6_final.gds build/ccp_view/ccp_view.lef flow/merge_gds.py
	$(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) build/ccp_view/ccp_view.lef" -rd cell_gds="$(CELL_GDS)" \
		-rd block_gds=build/ccp_view/6_final.gds -rd empty_cells="$(GDS_EMPTY_CELLS)" -r flow/merge_gds.py > $@.log 2>&1 \
		|| { tail -n 20 $@.log; exit 1; }
	@grep '^gds:' $@.log

# view abstract, one corner a run
build/ccp_view/abstract.sig: build/ccp_view/6_final.odb build/ccp_view/6_final.spef constraints/ccp_view_func.sdc flow/abstract.tcl $(FLOW_COMMON) FORCE
	$(call signature,$(TOOL_VERSIONS))

build/ccp_view/ccp_view_SS.lib build/ccp_view/ccp_view.lef build/ccp_view/ccp_view_SS.clock.tcl &: build/ccp_view/abstract.sig
	$(call layout_stage,ccp_view,abstract,7_abstract_SS,WC)

build/ccp_view/ccp_view_TT.lib: build/ccp_view/abstract.sig
	$(call layout_stage,ccp_view,abstract,7_abstract_TT,TC)

build/ccp_view/ccp_view_FF.lib: build/ccp_view/abstract.sig
	$(call layout_stage,ccp_view,abstract,7_abstract_FF,BC)

# pictures
build/%/4_place.png: build/%/4_place.def checks/layout_picture.tcl
	$(call picture,$*,4_place)

build/%/1_floorplan.png: build/%/1_floorplan.def checks/layout_picture.tcl
	$(call picture,$*,1_floorplan)

build/%/6_final.png: build/%/6_final.def checks/layout_picture.tcl
	$(call picture,$*,6_final)

# the spare groups framed on the final GDS
build/%/6_final_spares.png: build/%/6_final.gds build/%/6_final.def checks/spare_picture.py
	$(PYTHON_EXE) checks/spare_picture.py build/$*/6_final.gds build/$*/6_final.def $@ > $@.log 2>&1 \
		|| { tail -n 20 $@.log; exit 1; }

# Pictures for the documents are cut to 16 colours, which keeps each file
# under 300 kB.
DOC_IMAGES := doc/images/ccp_view_place.png doc/images/ccp_top_place.png doc/images/ccp_view_route.png doc/images/ccp_top_route.png \
  doc/images/ccp_view_spares.png doc/images/ccp_top_spares.png
doc/images/ccp_view_place.png: build/ccp_view/4_place.png
doc/images/ccp_top_place.png: build/ccp_top/4_place.png
doc/images/ccp_view_route.png: build/ccp_view/6_final.png
doc/images/ccp_top_route.png: build/ccp_top/6_final.png
doc/images/ccp_view_spares.png: build/ccp_view/6_final_spares.png
doc/images/ccp_top_spares.png: build/ccp_top/6_final_spares.png

$(DOC_IMAGES):
	@mkdir -p $(@D)
	convert $< -resize 1000x -colors 16 +dither -strip $@

# floorplan and scan rules of a placed level
FLOORPLAN_CHECK = DESIGN_NAME=ccp_view RESULTS_DIR=build/ccp_view DEF_FILE=$(ccp_view_PLACED_DEF) \
	$(OPENROAD) -exit checks/floorplan_check.tcl

.PHONY: place-view cts-view route-view final-view place-top cts-top route-top final-top abstract-view floorplan-check final-check pictures doc-images

place-view: $(ccp_view_PLACED_DEF)
cts-view: build/ccp_view/5_cts.odb
route-view: build/ccp_view/6_route.odb
final-view: build/ccp_view/6_final.def build/ccp_view/6_final.gds
place-top: $(ccp_top_PLACED_DEF)
cts-top: build/ccp_top/5_cts.odb
route-top: build/ccp_top/6_route.odb
final-top: build/ccp_top/6_final.def build/ccp_top/6_final.gds
abstract-view: $(VIEW_ABSTRACT)
pictures: build/ccp_view/4_place.png build/ccp_top/4_place.png
doc-images: $(DOC_IMAGES)

final-check: build/ccp_view/6_final.def
	DESIGN_NAME=ccp_view RESULTS_DIR=build/ccp_view DEF_FILE=$< $(OPENROAD) -exit checks/floorplan_check.tcl

floorplan-check: $(ccp_view_PLACED_DEF) $(ccp_top_PLACED_DEF)
	$(FLOORPLAN_CHECK)
	DESIGN_NAME=ccp_top RESULTS_DIR=build/ccp_top DEF_FILE=$(ccp_top_PLACED_DEF) \
		VIEW_LEF=build/ccp_view/ccp_view.lef $(OPENROAD) -exit checks/floorplan_check.tcl

.SECONDARY: $(foreach level,ccp_view ccp_top,$(foreach stage,2_scan 4_place,build/$(level)/$(stage).sig build/$(level)/$(stage).odb build/$(level)/$(stage).def))
.SECONDARY: $(foreach level,ccp_view ccp_top,$(foreach stage,5_cts 6_route 6_final,build/$(level)/$(stage).sig build/$(level)/$(stage).odb))
