# Port partition: clock tree, routing, final database and GDS

.PHONY: bag_port_cts bag_port_route bag_port_eco bag_port_final bag_port_gds

bag_port_cts: $(BAG_PORT_BUILD)/6_cts.odb
bag_port_route: $(BAG_PORT_BUILD)/7_route.odb
bag_port_eco: $(BAG_PORT_BUILD)/8_eco.odb
bag_port_final: $(BAG_PORT_BUILD)/final.odb
bag_port_gds: $(BAG_PORT_BUILD)/final.gds

# layout stages, run by the pattern rule of the placement stages
# LAYOUT_HOOKS names the folder of the layout tool's own steps, if it has any.
BAG_PORT_HOOK_FILES := $(wildcard $(LAYOUT_HOOKS)/bag_port_repair.tcl $(LAYOUT_HOOKS)/bag_port_routed.tcl)
$(BAG_PORT_BUILD)/6_cts.odb $(BAG_PORT_BUILD)/7_route.odb: export BAG_PORT_HOOKS := $(LAYOUT_HOOKS)

$(BAG_PORT_BUILD)/6_cts.odb: $(BAG_PORT_BUILD)/5_place.odb $(call content,bag_port_6_cts,flow/bag_port/cts.tcl flow/shift_mode.tcl $(BAG_PORT_SDC) $(BAG_PORT_SHIFT_SDC) $(BAG_PORT_HOOK_FILES))
$(BAG_PORT_BUILD)/7_route.odb: $(BAG_PORT_BUILD)/6_cts.odb $(call content,bag_port_7_route,flow/bag_port/route.tcl flow/shift_mode.tcl $(BAG_PORT_SDC) $(BAG_PORT_SHIFT_SDC) $(BAG_PORT_HOOK_FILES))

# ECO round on extracted wires, in both modes
$(BAG_PORT_BUILD)/8_eco.odb: $(BAG_PORT_BUILD)/7_route.odb \
    $(call content,bag_port_8_eco,flow/eco.tcl flow/shift_mode.tcl flow/bag_port/eco_supply.tcl $(BAG_PORT_SDC) $(BAG_PORT_SHIFT_SDC) $(wildcard $(LAYOUT_HOOKS)/bag_port_eco.tcl))
	ECO_BUILD=$(BAG_PORT_BUILD) ECO_LEVEL=bag_port ECO_SETUP_MARGIN=3 ECO_HOLD_MARGIN=4 ECO_THREADS=$(TOOL_THREADS) ECO_SDC=$(BAG_PORT_SDC) \
	  ECO_SHIFT_SDC=$(BAG_PORT_SHIFT_SDC) ECO_VIEWS= ECO_PRE= ECO_POST=flow/bag_port/eco_supply.tcl ECO_SIGNAL_LAYERS=M2-M6 ECO_CLOCK_LAYERS=M4-M6 ECO_HOOKS=$(LAYOUT_HOOKS) \
	  $(LAYOUT) flow/eco.tcl > $(BAG_PORT_BUILD)/8_eco.log 2>&1 || (tail -20 $(BAG_PORT_BUILD)/8_eco.log; exit 1)
	cat $(BAG_PORT_BUILD)/eco_report.txt

# fill, final database, DEF and netlist
$(BAG_PORT_BUILD)/final.def $(BAG_PORT_BUILD)/final.v: $(BAG_PORT_BUILD)/final.odb

$(BAG_PORT_BUILD)/final.odb: $(BAG_PORT_BUILD)/8_eco.odb $(call content,bag_port_final,flow/bag_port/final.tcl $(BAG_PORT_SDC))
	$(LAYOUT) flow/bag_port/final.tcl > $(BAG_PORT_BUILD)/final.log 2>&1 || (tail -20 $(BAG_PORT_BUILD)/final.log; exit 1)

# GDS from the final DEF, the kit's cell layouts and the macro's
$(BAG_PORT_BUILD)/final.gds: $(BAG_PORT_BUILD)/final.odb $(BAG_PORT_BUILD)/final.def $(call content,bag_port_gds,scripts/merge_gds.py)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(BAG_PORT_BUILD)/final.def --output $@ \
	  > $(BAG_PORT_BUILD)/gds.log 2>&1 || (tail -20 $(BAG_PORT_BUILD)/gds.log; exit 1)
