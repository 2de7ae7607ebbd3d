# Routing tracks taken by the supply grid, by layer
#
# Usage: openroad -exit -no_init scripts/pdn_tracks.tcl, with PDN_DB naming the database to read (a grid stage's
# output or later) and PDN_TRACKS_OUT the CSV to write.
#
# For each signal layer from M2 to M7, every track of the layer's track grid inside the core is followed over its
# length, leaving out the macros and their halos. A supply shape (a strap, a rail or the metal of a via) blocks a
# track where the shape, widened by the layer's minimum spacing and half a minimum-width wire, covers the track's
# centre line. The script counts the tracks with at least one such block, the blocks per 100 um of track, and the
# share of track length that they take. A track that is blocked every few microns is of no use to a long wire,
# though the global router counts only the share of length.
#
# The script fails on a missing database, on a layer without a track grid, and on a grid without supply shapes.

proc fail {msg} {
    puts stderr "pdn_tracks: $msg"
    exit 1
}

foreach name {PDN_DB PDN_TRACKS_OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {![file exists $::env(PDN_DB)]} {
    fail "no database $::env(PDN_DB)"
}
read_db $::env(PDN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set halo [expr {round(2.0 * $dbu)}]

# Macro outlines with their halos, which the tracks leave out
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# Supply shapes by layer name: {xlo ylo xhi yhi}
array set shapes {}
set shape_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                # The via's boxes, in its own frame, moved to its place
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                if {$via eq "NULL"} {
                    fail "a supply via of [$net getName] without a via definition"
                }
                lassign [$sbox getViaXY] vx vy
                foreach shape [$via getBoxes] {
                    set layer [$shape getTechLayer]
                    if {[$layer getType] ne "ROUTING"} {
                        continue
                    }
                    lappend shapes([$layer getName]) [list [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
                        [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]]
                    incr shape_count
                }
            } else {
                set layer [$sbox getTechLayer]
                lappend shapes([$layer getName]) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                incr shape_count
            }
        }
    }
}
if {$shape_count == 0} {
    fail "no supply shapes in $::env(PDN_DB)"
}

# Merge intervals {lo hi} and return the merged list
proc merge {intervals} {
    set out {}
    foreach iv [lsort -integer -index 0 $intervals] {
        lassign $iv lo hi
        if {[llength $out] && $lo <= [lindex $out end 1]} {
            lset out end 1 [expr {max([lindex $out end 1], $hi)}]
        } else {
            lappend out [list $lo $hi]
        }
    }
    return $out
}

set fh [open $::env(PDN_TRACKS_OUT) w]
puts $fh "layer,direction,tracks,blocked_tracks,blocked_share,blocks_per_100um,length_share"
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        fail "no track grid on $name"
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    if {$horizontal} {
        set positions [$grid getGridY]
        set lo_core [$core xMin]
        set hi_core [$core xMax]
        set across_lo [$core yMin]
        set across_hi [$core yMax]
    } else {
        set positions [$grid getGridX]
        set lo_core [$core yMin]
        set hi_core [$core yMax]
        set across_lo [$core xMin]
        set across_hi [$core xMax]
    }
    # Spans along each track that the macros take, and the supply blocks on each track
    set tracks 0
    set blocked 0
    set blocks 0
    set free_length 0
    set blocked_length 0
    # Index the shapes by the track positions that they cover
    array unset on_track
    if {[info exists shapes($name)]} {
        set sorted_positions [lsort -integer $positions]
        foreach box $shapes($name) {
            lassign $box x0 y0 x1 y1
            if {$horizontal} {
                set a [expr {$y0 - $reach}]
                set b [expr {$y1 + $reach}]
                set iv [list [expr {$x0 - $reach}] [expr {$x1 + $reach}]]
            } else {
                set a [expr {$x0 - $reach}]
                set b [expr {$x1 + $reach}]
                set iv [list [expr {$y0 - $reach}] [expr {$y1 + $reach}]]
            }
            set i [lsearch -sorted -integer -bisect $sorted_positions $a]
            if {$i < 0 || [lindex $sorted_positions $i] < $a} {
                incr i
            }
            for {} {$i < [llength $sorted_positions]} {incr i} {
                set p [lindex $sorted_positions $i]
                if {$p > $b} {
                    break
                }
                lappend on_track($p) $iv
            }
        }
    }
    foreach p $positions {
        if {$p < $across_lo || $p > $across_hi} {
            continue
        }
        # The track's free spans: the core less the macros that it crosses
        set cut {}
        foreach m $macro_boxes {
            lassign $m mx0 my0 mx1 my1
            if {$horizontal && $p >= $my0 && $p <= $my1} {
                lappend cut [list $mx0 $mx1]
            } elseif {!$horizontal && $p >= $mx0 && $p <= $mx1} {
                lappend cut [list $my0 $my1]
            }
        }
        set cut [merge $cut]
        set spans {}
        set start $lo_core
        foreach iv $cut {
            lassign $iv c0 c1
            if {$c0 > $start} {
                lappend spans [list $start [expr {min($c0, $hi_core)}]]
            }
            set start [expr {max($start, $c1)}]
        }
        if {$start < $hi_core} {
            lappend spans [list $start $hi_core]
        }
        if {![llength $spans]} {
            continue
        }
        incr tracks
        foreach s $spans {
            set free_length [expr {$free_length + [lindex $s 1] - [lindex $s 0]}]
        }
        if {![info exists on_track($p)]} {
            continue
        }
        set hit 0
        foreach iv [merge $on_track($p)] {
            lassign $iv b0 b1
            foreach s $spans {
                lassign $s s0 s1
                set o0 [expr {max($b0, $s0)}]
                set o1 [expr {min($b1, $s1)}]
                if {$o1 > $o0} {
                    incr blocks
                    set blocked_length [expr {$blocked_length + $o1 - $o0}]
                    set hit 1
                }
            }
        }
        incr blocked $hit
    }
    if {$tracks == 0 || $free_length == 0} {
        fail "no free track on $name"
    }
    set share [expr {100.0 * $blocked / $tracks}]
    set per100 [expr {100.0 * $blocks / ($free_length / double($dbu))}]
    set lshare [expr {100.0 * $blocked_length / $free_length}]
    puts $fh [format "%s,%s,%d,%d,%.1f,%.2f,%.1f" $name [expr {$horizontal ? "H" : "V"}] $tracks $blocked $share \
        $per100 $lshare]
    puts [format "pdn_tracks: %s %s tracks %d, blocked %d (%.1f%%), %.2f blocks per 100 um of track, %.1f%% of length" \
        $name [expr {$horizontal ? "H" : "V"}] $tracks $blocked $share $per100 $lshare]
}
close $fh
