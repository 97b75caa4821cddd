# Layout picture of a DEF with its LEFs, drawn by KLayout
import os
import klayout.db as db
import klayout.lay as lay

flow_platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
lefs = [
    os.path.join(flow_platform, "lef", "sg13g2_tech.lef"),
    os.path.join(flow_platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(flow_platform, "lef", "sg13g2_io.lef"),
    os.path.join(flow_platform, "lef", "bondpad_70x70.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
options.lefdef_config = lefdef

view = lay.LayoutView()
view.load_layout(os.environ["LAYOUT_DEF"], options, True)
view.load_layer_props(os.path.join(flow_platform, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
size = int(os.environ.get("LAYOUT_PIXELS", "900"))
view.save_image(os.environ["LAYOUT_PNG"], size, size)
