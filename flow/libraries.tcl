set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
set_thread_count $::env(THREADS)

# views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
  fakeram7_64x256.lef fakeregfile_64x64.lef
} {
  read_lef $lef_dir/$lef
}

# corners
# Stages up to placement time the slow corner alone. Stages from the clock tree on set timing_corners to
# {slow fast} before sourcing this file. RVT comes first in each corner and sets the units (ps, fF). The
# macros have one typical view, which serves both corners.
if {![info exists timing_corners]} {
  set timing_corners slow
}
set corner_option {}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
foreach corner $timing_corners {
  set tag [dict get {slow SS fast FF} $corner]
  if {[llength $timing_corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt {RVT LVT SLVT} {
    foreach lib [list SEQ_${vt}_${tag}_nldm_220123.lib INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                   SIMPLE_${vt}_${tag}_nldm_211120.lib.gz AO_${vt}_${tag}_nldm_211120.lib.gz \
                   OA_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_$lib
    }
  }
  read_liberty {*}$corner_option $lib_dir/fakeram7_64x256.lib
  read_liberty {*}$corner_option $lib_dir/fakeregfile_64x64.lib
}

# barred cells
# Repairs stay in RVT and LVT, so that the SLVT share stays where synthesis left it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* ICG*}
