# PINS CUT BY A ROUTER BOX WITHOUT AN ACCESS POINT ON ONE SIDE
# The detailed router works in boxes of global-route cells, whose edges move
# from one iteration to the next (the stops seen were at edges of 0 and 6
# cells modulo 7), so every cell edge counts here. A worker takes
# every pin whose shape on a routing layer reaches into its box, and stops
# with DRT-1231 ("does not have access point") when none of that pin's
# access points lies in the box. RESET_B of the sky130_fd_sc_hd sdfrtp flops
# has a met1 port, 3.73 um long, whose ends stand 55 nm beyond the access
# points at its two li1 ports; when a box edge falls within those 55 nm the
# box holds a sliver of the pin and no access point. The DRT-1231 stops of
# eco-02 and signoff-04 named such pins (this script's report on the routed
# databases of signoff-03 and signoff-04).
#
# access_straddle_nets returns the nets of every pin whose shape on a
# routing layer crosses such an edge with all its preferred access points on
# one side, so that the ECO route destroys their wires and routes them whole
# from their guides in its first iteration. Its report lists each pin.

proc access_straddle_nets {block report} {
    set tech [[ord::get_db] getTech]
    set gcell_x [lindex [[$block getGCellGrid] getGridX] 1]
    set gcell_y [lindex [[$block getGCellGrid] getGridY] 1]
    if {$gcell_x eq "" || $gcell_y eq ""} {
        error "access_straddle: the database holds no global-route grid"
    }
    set origin_x [lindex [[$block getGCellGrid] getGridX] 0]
    set origin_y [lindex [[$block getGCellGrid] getGridY] 0]
    set step_x [expr {$gcell_x - $origin_x}]
    set step_y [expr {$gcell_y - $origin_y}]
    set routing_bottom [[$tech findLayer met1] getRoutingLevel]
    set nets [dict create]
    set pins [dict create]
    set channel [open $report w]
    puts $channel "# pin net axis edge_um shape_um access_points_before access_points_after"
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set box [$inst getBBox]
        set ox [$box xMin]
        set oy [$box yMin]
        set width [$master getWidth]
        set height [$master getHeight]
        set orient [$inst getOrient]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set points {}
            foreach ap [$iterm getPrefAccessPoints] {
                lappend points [access_straddle_place $orient $ox $oy $width $height {*}[$ap getPoint]]
            }
            if {[llength $points] == 0} {
                continue
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    set layer [$shape getTechLayer]
                    if {$layer eq "NULL" || [$layer getRoutingLevel] < $routing_bottom} {
                        continue
                    }
                    lassign [access_straddle_place $orient $ox $oy $width $height [$shape xMin] [$shape yMin]] ax ay
                    lassign [access_straddle_place $orient $ox $oy $width $height [$shape xMax] [$shape yMax]] bx by
                    foreach {axis lo hi step origin} [list x [expr {min($ax, $bx)}] [expr {max($ax, $bx)}] $step_x $origin_x \
                                                          y [expr {min($ay, $by)}] [expr {max($ay, $by)}] $step_y $origin_y] {
                        set index [expr {$axis eq "x" ? 0 : 1}]
                        for {set cell [expr {int(ceil(double($lo - $origin) / $step))}]} \
                            {$origin + $cell * $step < $hi} {incr cell} {
                            set edge [expr {$origin + $cell * $step}]
                            if {$edge <= $lo} {
                                continue
                            }
                            set before 0
                            set after 0
                            foreach point $points {
                                if {[lindex $point $index] < $edge} {
                                    incr before
                                } else {
                                    incr after
                                }
                            }
                            if {$before == 0 || $after == 0} {
                                dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
                                dict set nets [$net getName] $net
                                puts $channel [format "%s/%s %s %s %.3f %.3f-%.3f %d %d" [$inst getName] \
                                    [[$iterm getMTerm] getName] [$net getName] $axis [expr {$edge / 1000.0}] \
                                    [expr {$lo / 1000.0}] [expr {$hi / 1000.0}] $before $after]
                            }
                        }
                    }
                }
            }
        }
    }
    puts $channel "pins [dict size $pins] nets [dict size $nets]"
    close $channel
    return [dict keys $nets]
}

# A point of a master, placed by the instance's orientation and origin.
proc access_straddle_place {orient ox oy width height px py} {
    switch $orient {
        R0 { return [list [expr {$ox + $px}] [expr {$oy + $py}]] }
        MX { return [list [expr {$ox + $px}] [expr {$oy + $height - $py}]] }
        MY { return [list [expr {$ox + $width - $px}] [expr {$oy + $py}]] }
        R180 { return [list [expr {$ox + $width - $px}] [expr {$oy + $height - $py}]] }
        default { error "access_straddle: orientation $orient" }
    }
}
