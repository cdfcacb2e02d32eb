# ==============================================================================
# abstract_lef.tcl  Obstructions of the slice abstract over its whole outline
# ==============================================================================

# Sourced by the stages that write the slice's abstract (flow/abstract.tcl,
# flow/views.tcl), after clip_abstract_obstructions.
#
# write_abstract_lef draws each layer's obstruction over the bounding box of
# the layer's shapes. On the slice that box ends 0.432 um inside the east
# and west edges, where the core and the grid's straps begin, so the top's
# router took that strip inside the outline as free. Its wires there came
# within spacing of the slice's strap ends, and the first route of the
# committed top kept 46 shorts at the east slices' edge (back-top-route-5,
# M6 wires against u_slice3 and u_slice7 and their VSS straps). Each
# obstruction here covers the whole outline, so the top routes outside it.
# The pins stand at the north and south edges, where the obstructions
# already reached the outline. It rewrites the abstract in place.
proc cover_outline_obstructions { lef } {
  set in [open $lef r]
  set lines [split [read $in] "\n"]
  close $in
  set width ""
  set height ""
  set in_obs 0
  set widened 0
  set out {}
  foreach line $lines {
    if { [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height] } {
    } elseif { [regexp {^\s*OBS\s*$} $line] } {
      set in_obs 1
    } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
      set in_obs 0
    } elseif { $in_obs && [regexp {^\s*LAYER\s+\S+\s*;\s*$} $line] } {
    } elseif { $in_obs && ![regexp {^(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$} \
                 $line -> lead x0 y0 x1 y1] } {
      error "$lef: obstruction line not understood: $line"
    } elseif { $in_obs } {
      if { $width eq "" } {
        error "$lef: obstruction ahead of SIZE"
      }
      set box [list 0.0 0.0 [expr { double($width) }] [expr { double($height) }]]
      if { $box ne [list [expr { double($x0) }] [expr { double($y0) }] \
                      [expr { double($x1) }] [expr { double($y1) }]] } {
        incr widened
      }
      set line [format "%s%.3f %.3f %.3f %.3f ;" $lead {*}$box]
    }
    lappend out $line
  }
  if { $width eq "" } {
    error "$lef: no SIZE"
  }
  set fh [open $lef w]
  puts -nonewline $fh [join $out "\n"]
  close $fh
  puts "abstract $lef: $widened obstructions widened to the outline $width x $height"
}
