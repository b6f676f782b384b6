# Top level: synthesis with the partitions as black boxes, layout to GDS, and its checks

BAG_TOP_BUILD := build/bag_top
BAG_TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BAG_TOP_SDC := constraints/bag_top.func.sdc
BAG_TOP_SHIFT_SDC := constraints/bag_top.shift.sdc

# the partition's abstract and its timing views come from flow/bag_port.mk


.PHONY: bag_top_synth bag_top_cells bag_top_floorplan bag_top_place bag_top_cts bag_top_route bag_top_eco bag_top_final bag_top_gds \
  bag_top_check bag_top_image

bag_top_synth: $(BAG_TOP_BUILD)/synth.v
bag_top_floorplan: $(BAG_TOP_BUILD)/3_pdn.odb
bag_top_place: $(BAG_TOP_BUILD)/5_place.odb
bag_top_cts: $(BAG_TOP_BUILD)/6_cts.odb
bag_top_route: $(BAG_TOP_BUILD)/7_route.odb
bag_top_eco: $(BAG_TOP_BUILD)/8_eco.odb
bag_top_final: $(BAG_TOP_BUILD)/final.odb
bag_top_gds: $(BAG_TOP_BUILD)/final.gds

$(BAG_TOP_BUILD)/synth.v: $(call content,bag_top_synth,$(BAG_TOP_RTL) $(BAG_TOP_SDC) tools/synth.tcl design.json)
	mkdir -p $(BAG_TOP_BUILD)
	SYNTH_BLACKBOXES=bag_port $(SYNTHESIZE) bag_top $(BAG_TOP_BUILD) $(BAG_TOP_SDC) $(TOOL_THREADS) $(BAG_TOP_RTL) > $(BAG_TOP_BUILD)/synth.log 2>&1
	grep -E 'FLOW-040|FLOW-046' $(BAG_TOP_BUILD)/synth.log

bag_top_cells: $(BAG_TOP_BUILD)/synth.v
	python3 scripts/top_cells.py $(BAG_TOP_BUILD)/synth.v

# layout stages, each from the database of the one before
$(BAG_TOP_BUILD)/%.odb: export BAG_TOP_BUILD := $(BAG_TOP_BUILD)
$(BAG_TOP_BUILD)/%.odb: export BAG_TOP_THREADS := $(TOOL_THREADS)
$(BAG_TOP_BUILD)/%.odb: export BAG_TOP_SDC := $(BAG_TOP_SDC)
$(BAG_TOP_BUILD)/%.odb: export BAG_TOP_SHIFT_SDC := $(BAG_TOP_SHIFT_SDC)
$(BAG_TOP_BUILD)/%.odb: export BAG_PORT_LEF := $(BAG_PORT_LEF)
$(BAG_TOP_BUILD)/%.odb: export BAG_PORT_LIB := $(BAG_PORT_LIB)
$(BAG_TOP_BUILD)/%.odb: export BAG_PORT_VIEWS := $(BAG_PORT_BUILD)
$(BAG_TOP_BUILD)/%.odb: export BAG_TOP_HOOKS := $(LAYOUT_HOOKS)

BAG_TOP_HOOK_FILES := $(wildcard $(LAYOUT_HOOKS)/bag_top_routed.tcl)
BAG_PORT_VIEW_FILES := $(BAG_PORT_BUILD)/bag_port_ss.lib $(BAG_PORT_BUILD)/bag_port_ff.lib

$(BAG_TOP_BUILD)/1_floorplan.odb: $(BAG_TOP_BUILD)/synth.v $(BAG_PORT_LEF) $(BAG_PORT_LIB) $(call content,bag_top_1_floorplan,flow/bag_top/floorplan.tcl $(BAG_PORT_LEF) $(BAG_PORT_LIB))
$(BAG_TOP_BUILD)/2_taps.odb: $(BAG_TOP_BUILD)/1_floorplan.odb $(call content,bag_top_2_taps,flow/bag_top/taps.tcl)
$(BAG_TOP_BUILD)/3_pdn.odb: $(BAG_TOP_BUILD)/2_taps.odb $(call content,bag_top_3_pdn,flow/bag_top/pdn.tcl)
$(BAG_TOP_BUILD)/4_scan.odb: $(BAG_TOP_BUILD)/3_pdn.odb $(call content,bag_top_4_scan,flow/bag_top/scan.tcl)
$(BAG_TOP_BUILD)/5_place.odb: $(BAG_TOP_BUILD)/4_scan.odb $(BAG_PORT_LIB) $(call content,bag_top_5_place,flow/bag_top/place.tcl $(BAG_TOP_SDC) $(BAG_PORT_LIB))
$(BAG_TOP_BUILD)/6_cts.odb: $(BAG_TOP_BUILD)/5_place.odb $(BAG_PORT_VIEW_FILES) $(call content,bag_top_6_cts,flow/bag_top/cts.tcl flow/bag_top/clock_offset.tcl flow/shift_mode.tcl $(BAG_TOP_SDC) $(BAG_TOP_SHIFT_SDC) $(BAG_PORT_VIEW_FILES))
$(BAG_TOP_BUILD)/7_route.odb: $(BAG_TOP_BUILD)/6_cts.odb $(call content,bag_top_7_route,flow/bag_top/route.tcl flow/bag_top/clock_offset.tcl flow/shift_mode.tcl $(BAG_TOP_SDC) $(BAG_TOP_SHIFT_SDC) $(BAG_TOP_HOOK_FILES))

$(BAG_TOP_BUILD)/%.odb:
	$(LAYOUT) flow/bag_top/$(word 2,$(subst _, ,$*)).tcl > $(BAG_TOP_BUILD)/$*.log 2>&1 || (tail -20 $(BAG_TOP_BUILD)/$*.log; exit 1)

# ECO round on extracted wires, in both modes
$(BAG_TOP_BUILD)/8_eco.odb: $(BAG_TOP_BUILD)/7_route.odb \
    $(call content,bag_top_8_eco,flow/eco.tcl flow/shift_mode.tcl flow/bag_top/eco_clock.tcl flow/bag_top/clock_offset.tcl scripts/flat_timing.tcl $(BAG_TOP_SDC) $(BAG_TOP_SHIFT_SDC) $(wildcard $(LAYOUT_HOOKS)/bag_top_eco.tcl))
	ECO_BUILD=$(BAG_TOP_BUILD) ECO_LEVEL=bag_top ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=8 ECO_THREADS=$(TOOL_THREADS) ECO_SDC=$(BAG_TOP_SDC) \
	  ECO_SHIFT_SDC=$(BAG_TOP_SHIFT_SDC) ECO_VIEWS=$(BAG_PORT_BUILD) ECO_PRE=flow/bag_top/eco_clock.tcl ECO_POST= BAG_PORT_VIEWS=$(BAG_PORT_BUILD) ECO_FLAT_TIMER='$(LAYOUT)' ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M4-M7 ECO_HOOKS=$(LAYOUT_HOOKS) \
	  $(LAYOUT) flow/eco.tcl > $(BAG_TOP_BUILD)/8_eco.log 2>&1 || (tail -20 $(BAG_TOP_BUILD)/8_eco.log; exit 1)
	cat $(BAG_TOP_BUILD)/eco_report.txt

# fill, final database, DEF and netlist
$(BAG_TOP_BUILD)/final.def $(BAG_TOP_BUILD)/final.v: $(BAG_TOP_BUILD)/final.odb

$(BAG_TOP_BUILD)/final.odb: $(BAG_TOP_BUILD)/8_eco.odb $(call content,bag_top_final,flow/bag_top/final.tcl $(BAG_TOP_SDC))
	$(LAYOUT) flow/bag_top/final.tcl > $(BAG_TOP_BUILD)/final.log 2>&1 || (tail -20 $(BAG_TOP_BUILD)/final.log; exit 1)

# GDS from the final DEF, with the kit's cell layouts and the partition's own GDS in place of abstracts
$(BAG_TOP_BUILD)/final.gds: $(BAG_TOP_BUILD)/final.odb $(BAG_TOP_BUILD)/final.def $(BAG_PORT_BUILD)/final.gds \
    $(call content,bag_top_gds,scripts/merge_gds.py)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(BAG_TOP_BUILD)/final.def --output $@ \
	  --lef $(BAG_PORT_LEF) --block bag_port=$(BAG_PORT_BUILD)/final.gds \
	  > $(BAG_TOP_BUILD)/gds.log 2>&1 || (tail -20 $(BAG_TOP_BUILD)/gds.log; exit 1)

# checks of the top: early sign-off on the synthesized netlist (CI) and on the placed top
.PHONY: bag_top_check_synth
bag_top_check_synth: $(BAG_TOP_BUILD)/synth.v bag_port_views
	signoff run signoff/bag_top.toml --early $(BAG_TOP_BUILD)/synth.v --out build/signoff/bag_top.early_synth

bag_top_check: $(BAG_TOP_BUILD)/5_place.odb bag_port_views
	signoff run signoff/bag_top.toml --early $(BAG_TOP_BUILD)/5_place.def --out build/signoff/bag_top.early

bag_top_image: doc/images/bag_top_placed.png doc/images/bag_top_routed.png

doc/images/bag_top_placed.png: $(BAG_TOP_BUILD)/5_place.odb flow/bag_top/image.tcl
doc/images/bag_top_routed.png: $(BAG_TOP_BUILD)/final.odb flow/bag_top/image.tcl

doc/images/bag_top_placed.png doc/images/bag_top_routed.png:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen BAG_TOP_BUILD=$(BAG_TOP_BUILD) BAG_PORT_LEF=$(BAG_PORT_LEF) BAG_TOP_IMAGE=$(BAG_TOP_BUILD)/picture.png \
	  BAG_TOP_IMAGE_STAGE=$(if $(findstring routed,$@),final,5_place) \
	  openroad -exit -no_init flow/bag_top/image.tcl > $(BAG_TOP_BUILD)/image.log 2>&1
	convert $(BAG_TOP_BUILD)/picture.png -resize 1000x -colors 64 $@
