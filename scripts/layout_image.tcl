# Picture of the whole die from a database, in batch mode
# Run as QT_QPA_PLATFORM=offscreen openroad -no_init -exit; heat_map.py repack then gives it a palette.

read_db $::env(LAYOUT_ODB)
set pixels [expr {[info exists ::env(LAYOUT_PIXELS)] ? $::env(LAYOUT_PIXELS) : 900}]

# Signal and clock wiring over the cells, pads and SRAMs. The supply nets are hidden because the TopMetal
# grid covers the whole core, and so are filler cells and instance names, which cannot be read at this scale.
save_image -width $pixels \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Misc/Instances/* false} \
  -display_option {Misc/Regions false} \
  $::env(LAYOUT_PNG)
