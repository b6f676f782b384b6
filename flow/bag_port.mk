# Port partition: synthesis, layout through global placement, and its checks

BAG_PORT_BUILD := build/bag_port
BAG_PORT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bag_port.json"))["files"]))')
BAG_PORT_SDC := constraints/bag_port.func.sdc
BAG_PORT_SHIFT_SDC := constraints/bag_port.shift.sdc

.PHONY: bag_port_synth bag_port_floorplan bag_port_place bag_port_check bag_port_equiv bag_port_image

bag_port_synth: $(BAG_PORT_BUILD)/synth.v
bag_port_floorplan: $(BAG_PORT_BUILD)/3_pdn.odb
bag_port_place: $(BAG_PORT_BUILD)/5_place.odb

$(BAG_PORT_BUILD)/synth.v: $(call content,bag_port_synth,$(BAG_PORT_RTL) $(BAG_PORT_SDC) tools/synth.tcl designs/bag_port.json)
	mkdir -p $(BAG_PORT_BUILD)
	$(SYNTHESIZE) bag_port $(BAG_PORT_BUILD) $(BAG_PORT_SDC) $(TOOL_THREADS) $(BAG_PORT_RTL) > $(BAG_PORT_BUILD)/synth.log 2>&1
	grep -E 'FLOW-040|FLOW-046' $(BAG_PORT_BUILD)/synth.log

# layout stages, each from the database of the one before
$(BAG_PORT_BUILD)/%.odb: export BAG_PORT_BUILD := $(BAG_PORT_BUILD)
$(BAG_PORT_BUILD)/%.odb: export BAG_PORT_THREADS := $(TOOL_THREADS)
$(BAG_PORT_BUILD)/%.odb: export BAG_PORT_SDC := $(BAG_PORT_SDC)
$(BAG_PORT_BUILD)/%.odb: export BAG_PORT_SHIFT_SDC := $(BAG_PORT_SHIFT_SDC)

$(BAG_PORT_BUILD)/1_floorplan.odb: $(BAG_PORT_BUILD)/synth.v $(call content,bag_port_1_floorplan,flow/bag_port/floorplan.tcl)
$(BAG_PORT_BUILD)/2_taps.odb: $(BAG_PORT_BUILD)/1_floorplan.odb $(call content,bag_port_2_taps,flow/bag_port/taps.tcl)
$(BAG_PORT_BUILD)/3_pdn.odb: $(BAG_PORT_BUILD)/2_taps.odb $(call content,bag_port_3_pdn,flow/bag_port/pdn.tcl)
$(BAG_PORT_BUILD)/4_scan.odb: $(BAG_PORT_BUILD)/3_pdn.odb $(call content,bag_port_4_scan,flow/bag_port/scan.tcl)
$(BAG_PORT_BUILD)/5_place.odb: $(BAG_PORT_BUILD)/4_scan.odb $(call content,bag_port_5_place,flow/bag_port/place.tcl $(BAG_PORT_SDC))

$(BAG_PORT_BUILD)/%.odb:
	$(LAYOUT) flow/bag_port/$(word 2,$(subst _, ,$*)).tcl > $(BAG_PORT_BUILD)/$*.log 2>&1 || (tail -20 $(BAG_PORT_BUILD)/$*.log; exit 1)

# checks of the placed partition
bag_port_check: $(BAG_PORT_BUILD)/5_place.odb
	python3 scripts/check_floorplan.py --def $(BAG_PORT_BUILD)/5_place.def --floorplan $(BAG_PORT_BUILD)/1_floorplan.def
	python3 scripts/check_withdrawn_macro.py
	signoff run signoff/bag_port.toml --early $(BAG_PORT_BUILD)/5_place.def --out build/signoff/bag_port.early

bag_port_equiv: $(BAG_PORT_BUILD)/5_place.odb
	$(call equivalence_job,$(BAG_PORT_BUILD),bag_port,$(BAG_PORT_RTL),$(BAG_PORT_BUILD)/5_place.odb)

bag_port_image: doc/images/bag_port_placed.png doc/images/bag_port_routed.png

doc/images/bag_port_placed.png: $(BAG_PORT_BUILD)/5_place.odb flow/bag_port/image.tcl
doc/images/bag_port_routed.png: $(BAG_PORT_BUILD)/final.odb flow/bag_port/image.tcl

doc/images/bag_port_placed.png doc/images/bag_port_routed.png:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen BAG_PORT_BUILD=$(BAG_PORT_BUILD) BAG_PORT_IMAGE=$@ \
	  BAG_PORT_IMAGE_STAGE=$(if $(findstring routed,$@),final,5_place) \
	  openroad -exit -no_init flow/bag_port/image.tcl > $(BAG_PORT_BUILD)/image.log 2>&1
	$(if $(findstring routed,$@),convert $@ -resize 800x -colors 64 $@)

# abstract and timing views for the top, from the routed partition, one corner per session
BAG_PORT_VIEW_SOURCE ?= final
BAG_PORT_LEF := $(BAG_PORT_BUILD)/bag_port.lef
BAG_PORT_LIB := $(BAG_PORT_BUILD)/bag_port_ss.lib

.PHONY: bag_port_views
bag_port_views: $(BAG_PORT_BUILD)/bag_port_ss.lib $(BAG_PORT_BUILD)/bag_port_tt.lib $(BAG_PORT_BUILD)/bag_port_ff.lib \
  $(BAG_PORT_LEF)

$(BAG_PORT_BUILD)/views.sdc: $(call content,bag_port_views_sdc,$(BAG_PORT_SDC))
	mkdir -p $(BAG_PORT_BUILD)
	grep -v set_driving_cell $(BAG_PORT_SDC) > $@

# The layout tool's abstract carries metal alone, so the top's router could set a cut within the cut
# spacing of one of the partition's. The routed partition's cuts that the top can reach are added to
# it as obstructions on their cut layers.
ifeq ($(BAG_PORT_VIEW_SOURCE),final)
$(BAG_PORT_LEF): $(BAG_PORT_BUILD)/bag_port_ss.lib $(BAG_PORT_BUILD)/final.gds $(call content,bag_port_abstract,scripts/abstract_cuts.py)
	python3 scripts/abstract_cuts.py --lef $(BAG_PORT_BUILD)/bag_port_metal.lef --gds $(BAG_PORT_BUILD)/final.gds \
	  --macro bag_port --output $@ > $(BAG_PORT_BUILD)/abstract_cuts.log 2>&1 || (tail -20 $(BAG_PORT_BUILD)/abstract_cuts.log; exit 1)
else
$(BAG_PORT_LEF): $(BAG_PORT_BUILD)/bag_port_ss.lib
	cp $(BAG_PORT_BUILD)/bag_port_metal.lef $@
endif

$(BAG_PORT_BUILD)/bag_port_%.lib: $(BAG_PORT_BUILD)/$(BAG_PORT_VIEW_SOURCE).odb $(BAG_PORT_BUILD)/views.sdc $(call content,bag_port_views,flow/bag_port/views.tcl)
	BAG_PORT_BUILD=$(BAG_PORT_BUILD) BAG_PORT_THREADS=$(TOOL_THREADS) BAG_PORT_VIEW_SOURCE=$(BAG_PORT_VIEW_SOURCE) \
	  BAG_PORT_CORNER=$(shell echo $* | tr a-z A-Z) \
	  $(LAYOUT) flow/bag_port/views.tcl > $(BAG_PORT_BUILD)/views_$*.log 2>&1 || (tail -20 $(BAG_PORT_BUILD)/views_$*.log; exit 1)
