set kit $::env(KIT_DIR)

# SS for setup, FF for hold; a session that writes one corner's views sets
# ::liberty_corners to that corner alone
if {![info exists ::liberty_corners]} {
  set ::liberty_corners {slow fast}
}
define_corners {*}$::liberty_corners
foreach corner $::liberty_corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach lib [list \
        asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
        asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $kit/lib/NLDM/$lib
    }
  }

  # the SRAM views are typical only
  foreach macro {fakeram7_256x34 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
  }
}
