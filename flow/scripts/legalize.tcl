# Legalization with a site of padding on each side of every cell, which
# leaves room for pin access, and without it where the cells are too dense
# for the padding to fit: with the chain walker's token queues the standard
# cells stand at 91% of the area that the macros and the grid leave free
# after global placement, and the padded legalization failed on 329 cells
# after the repair stage's setup calls and again after the clock tree was
# built (DPL-0036). The cells are then legalized without padding rather
# than left overlapping. A legalization that fails without padding too
# stops the stage.
#
# ARGS go to detailed_placement as they are. The padding is left at zero
# after a fallback, and each later call tries the padding again.
proc legalize {args} {
  set_placement_padding -global -left 1 -right 1
  if {![catch {detailed_placement {*}$args} message]} {
    puts "legalize: legalized with a site of padding on each side"
    return
  }
  puts "legalize: detailed placement with padding failed ($message), legalizing without it"
  set_placement_padding -global -left 0 -right 0
  if {[catch {detailed_placement {*}$args} message]} {
    error "legalize: detailed placement failed without padding too ($message)"
  }
  puts "legalize: legalized without padding"
}
