# ============================================================================
# image.tcl  Layout picture of a stage
# ============================================================================

# Cells, macros and pins with the Metal5 straps. TopMetal1 and the Metal1
# rails are left out, since they would cover the cells. Run under
# QT_QPA_PLATFORM=offscreen.
proc save_layout_image {path width} {
  save_image -width $width \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopVia1 false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Nets/Signal false} \
    $path
}
