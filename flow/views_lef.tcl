source flow/views.tcl

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set abstract $work/maroon_dpd_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract

# MET5 OPENINGS
# The supply pins are the met5 straps. Every other part of met5 is obstructed,
# with one minimum spacing left open around each pin, so that the chip grid
# can land on the straps.
set spacing [[$tech findLayer met5] getSpacing]
set openings {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "met5"} {
                continue
            }
            lappend openings [list \
                [expr {max([$box xMin] - $spacing, [$die xMin])}] \
                [expr {max([$box yMin] - $spacing, [$die yMin])}] \
                [expr {min([$box xMax] + $spacing, [$die xMax])}] \
                [expr {min([$box yMax] + $spacing, [$die yMax])}]]
        }
    }
}
if {![llength $openings]} {
    error "views: no supply pin on met5"
}

# MET5 OBSTRUCTION
# The die is cut into bands at every opening edge. Each band is obstructed
# outside the openings that span it, and a band whose obstructed spans equal
# those of the band below extends that band's rectangles.
set edges [list [$die yMin] [$die yMax]]
foreach opening $openings {
    lappend edges [lindex $opening 1] [lindex $opening 3]
}
set edges [lsort -integer -unique $edges]
set met5_rects {}
set open_rects {}
set previous_spans {}
foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set covered {}
    foreach opening $openings {
        lassign $opening x0 y0 x1 y1
        if {$y0 <= $bottom && $y1 >= $top} {
            lappend covered [list $x0 $x1]
        }
    }
    set spans {}
    set x [$die xMin]
    foreach interval [lsort -integer -index 0 $covered] {
        lassign $interval x0 x1
        if {$x0 > $x} {
            lappend spans [list $x $x0]
        }
        set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
        lappend spans [list $x [$die xMax]]
    }
    if {$spans eq $previous_spans} {
        set extended {}
        foreach rect $open_rects {
            lappend extended [lreplace $rect 3 3 $top]
        }
        set open_rects $extended
    } else {
        lappend met5_rects {*}$open_rects
        set open_rects {}
        foreach span $spans {
            lappend open_rects [list [lindex $span 0] $bottom [lindex $span 1] $top]
        }
    }
    set previous_spans $spans
}
lappend met5_rects {*}$open_rects

# OBSTRUCTIONS
# The bloated abstract obstructs each layer only from its lowest shape, which
# leaves a strip along the south edge open, and it covers the met5 pins. Its
# obstructions are kept for the wells and li1, and replaced for met1 to met4
# by the whole outline and for met5 by the rectangles above.
set channel [open $abstract]
set text [read $channel]
close $channel
if {![regexp {^(.*\n)  OBS\n(.*?)  END\nEND maroon_dpd\nEND LIBRARY\n*$} $text -> head obstructions]} {
    error "views: $abstract has no obstruction section where it was expected"
}
set layers {}
set layer ""
foreach line [split [string trimright $obstructions] "\n"] {
    if {[regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
        dict set layers $layer {}
    } elseif {[regexp {^\s+RECT .*;$} $line] && $layer ne ""} {
        dict lappend layers $layer [string trim $line]
    } else {
        error "views: $abstract: unparsed obstruction line '$line'"
    }
}

proc rect_line {x0 y0 x1 y1} {
    return [format "RECT  %s %s %s %s ;" \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}

set outline [rect_line [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach layer {met1 met2 met3 met4} {
    dict set layers $layer [list $outline]
}
set lines {}
foreach rect $met5_rects {
    lappend lines [rect_line {*}$rect]
}
dict set layers met5 $lines

set channel [open $work/maroon_dpd.lef w]
puts -nonewline $channel $head
puts $channel "  OBS"
dict for {layer rects} $layers {
    puts $channel "    LAYER $layer ;"
    foreach rect $rects {
        puts $channel "     $rect"
    }
}
puts $channel "  END"
puts $channel "END maroon_dpd"
puts $channel "END LIBRARY"
close $channel
