# =============================================================================
# layout_picture.tcl : picture of a routed level for the documents
# =============================================================================

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
read_db [file join $build 6_final.odb]

# Supply straps and fill hide the cells and signal wires below them
save_image -width 500 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE)
