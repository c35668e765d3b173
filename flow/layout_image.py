# picture of a placed DEF: cells, srams, keep-outs, unit regions and signal pins
# klayout -b -r flow/layout_image.py -rd def=PLACED.def -rd image=PICTURE.png [-rd width=PIXELS]
import os
import pya

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
]
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (1000/0)"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "KEEPOUT (1001/0)"
lefdef.produce_regions = True
lefdef.region_layer = "REGIONS (1002/0)"
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_obstructions = False
lefdef.produce_lef_pins = True
lefdef.produce_via_geometry = False
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.clear_layers()
layout = view.cellview(0).layout()
numbers = {layout.get_info(index).name: f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
           for index in layout.layer_indexes()}
styles = [
    (numbers["Metal1.PIN"], 0xd0d0d0, 0),
    (numbers["Metal2.PIN"], 0x8080ff, 0),
    ("1000/0", 0xd0d0d0, 1),
    ("1001/0", 0xff4040, 1),
    ("1002/0", 0x40c0ff, 1),
    (numbers["Metal3.PIN"], 0xffe000, 0),
    (numbers["Metal4.PIN"], 0xffe000, 0),
]
for source, colour, hollow in styles:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if hollow else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
width = int(globals().get("width", 2400))
view.save_image(image, width, width * 4 // 15)
