yosys -import

set kit $::env(KIT_DIR)/lib/NLDM
set out $::env(SCAN_SIM_DIR)/cells.v

# functions of every cell in the three threshold flavors
set seq_libs {}
foreach vt {LVT RVT SLVT} {
  foreach lib [list \
      asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty -ignore_miss_func $kit/$lib
  }
  lappend seq_libs $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
write_verilog -noattr $out

# The clock gates are statetables, which read_liberty leaves out. The enable
# latch is open while the clock is low.
set models [open $out a]
foreach lib $seq_libs {
  set file [open $lib]
  set text [read $file]
  close $file
  foreach {match cell} [regexp -all -inline {cell \((ICG\w+)\)} $text] {
    puts $models "module $cell (input CLK, input ENA, input SE, output GCLK);"
    puts $models "  reg enable;"
    puts $models "  always @(*) if (!CLK) enable = ENA | SE;"
    puts $models "  assign GCLK = CLK & enable;"
    puts $models "endmodule"
  }
}
close $models

# taps, fillers and decaps have no Liberty view and no signal pins
set models [open $out a]
foreach vt {L R SL} {
  set file [open $::env(KIT_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  set text [read $file]
  close $file
  foreach {match cell} [regexp -all -line -inline {^MACRO ((?:TAPCELL|FILLER|DECAP)\w*)} $text] {
    puts $models "module $cell ();"
    puts $models "endmodule"
  }
}
close $models
