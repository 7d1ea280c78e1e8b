import sys

import klayout.db as db
import klayout.lay as lay

layout_file, picture, platform, sram_lef = sys.argv[1:5]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{sram_lef}/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
    f"{sram_lef}/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
]

view = lay.LayoutView()
view.load_layout(layout_file, options, True)
view.load_layer_props(f"{platform}/sg13g2.lyp")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 640, 560)
