set kit $::env(KIT_DIR)
set platform $::env(PLATFORM_DIR)

read_lef $platform/tech.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x34 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $kit/lef/$macro.lef
}
