# Routing capacity held back over the macro band
# Over the reorder columns M6 is the only horizontal signal layer. A share of the listed layers' tracks is
# held back over the macro band, so that the placer's routability mode and the global router spread the
# buses over all four bank rows and the middle band instead of filling the lower rows of the centre columns,
# where the detailed router cannot close. Needs bands.tcl.
if {$::env(MACRO_BAND_ADJUSTMENT) > 0} {
  foreach layer $::env(MACRO_BAND_LAYERS) {
    set_global_routing_region_adjustment [list $core_left $macro_bottom $core_right $macro_top] \
      -layer $layer -adjustment $::env(MACRO_BAND_ADJUSTMENT)
  }
  puts [format "adjust: %s hold back %.2f of their tracks over y %.1f to %.1f um" \
    $::env(MACRO_BAND_LAYERS) $::env(MACRO_BAND_ADJUSTMENT) $macro_bottom $macro_top]
}
