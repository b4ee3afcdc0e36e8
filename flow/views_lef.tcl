# Abstract LEF of the routed level, sourced by views.tcl with the layout loaded.
# The clock unit's pins stop 0.1 um short of the notch's edge, because the router counts a
# pin that touches the notch obstruction as a short. The abstract's merged obstructions
# close that gap, so no wire from the notch could reach the pins. The gap holds no metal
# of the block, so the written LEF opens it on the pin's layer, from the pin to the edge
# and one spacing wider than the pin on each side.
set lef $views/rsfec.lef
write_abstract_lef $lef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pins just below a notch obstruction on their own layer
set channels {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            foreach obstruction [$block getObstructions] {
                set edge [$obstruction getBBox]
                if {[$edge getTechLayer] ne $layer || [$edge xMin] > [$box xMin] || [$edge xMax] < [$box xMax]} continue
                set gap [expr {[$edge yMin] - [$box yMax]}]
                if {$gap > 0 && $gap <= $dbu} {
                    set spacing [$layer getSpacing]
                    dict set channels [$bterm getName] [list [$layer getName] [$bterm getNet] \
                        [expr {[$box xMin] - $spacing}] [$box yMax] [expr {[$box xMax] + $spacing}] [$edge yMin]]
                }
            }
        }
    }
}

# The gap must hold nothing of the block on the pin's layer: no wire of another net, no
# supply shape and no instance. A via there counts whatever its layers.
proc overlaps {x0 y0 x1 y1 box} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach other [$block getNets] {
    set wire [$other getWire]
    dict for {name channel} $channels {
        lassign $channel layer_name net x0 y0 x1 y1
        if {$other eq $net} continue
        foreach swire [$other getSWires] {
            foreach box [$swire getWires] {
                if {[overlaps $x0 $y0 $x1 $y1 $box]
                        && ([$box isVia] || [[$box getTechLayer] getName] eq $layer_name)} {
                    error "views: the gap above pin $name holds a shape of [$other getName]"
                }
            }
        }
        if {$wire eq "NULL" || ![overlaps $x0 $y0 $x1 $y1 [$wire getBBox]]} continue
        odb::dbWireShapeItr_begin $shapes $wire
        while {[odb::dbWireShapeItr_next $shapes $shape]} {
            if {[overlaps $x0 $y0 $x1 $y1 $shape]
                    && ([$shape isVia] || [[$shape getTechLayer] getName] eq $layer_name)} {
                error "views: the gap above pin $name holds a wire of [$other getName]"
            }
        }
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict for {name channel} $channels {
        lassign $channel layer_name net x0 y0 x1 y1
        if {[overlaps $x0 $y0 $x1 $y1 $box]} {
            error "views: the gap above pin $name holds instance [$inst getName]"
        }
    }
}

# obstructions of the macro, cut around each gap on its layer
proc cut {rect channel} {
    lassign $rect x0 y0 x1 y1
    lassign $channel cx0 cy0 cx1 cy1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
        return [list $rect]
    }
    set pieces {}
    foreach piece [list [list $x0 $y0 $cx0 $y1] [list $cx1 $y0 $x1 $y1] \
                       [list [expr {max($x0, $cx0)}] $y0 [expr {min($x1, $cx1)}] $cy0] \
                       [list [expr {max($x0, $cx0)}] $cy1 [expr {min($x1, $cx1)}] $y1]] {
        lassign $piece px0 py0 px1 py1
        if {$px1 > $px0 && $py1 > $py0} {
            lappend pieces $piece
        }
    }
    return $pieces
}

set file [open $lef]
set lines [split [read $file] \n]
close $file
set written {}
set in_obs 0
set layer_name ""
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
    } elseif {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
        set original [list [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]]
        set rects $original
        dict for {name channel} $channels {
            if {[lindex $channel 0] ne $layer_name} continue
            set rects [concat {*}[lmap rect $rects { cut $rect [lrange $channel 2 5] }]]
        }
        if {$rects ne $original} {
            foreach rect $rects {
                lappend written [format "%sRECT  %s ;" $indent [join [lmap value $rect { format %.3f [expr {double($value) / $dbu}] }] " "]]
            }
            continue
        }
    }
    lappend written $line
}
set file [open $lef w]
puts -nonewline $file [join $written \n]
close $file

# read back: each pin's rectangle and the open gap above it reach the notch edge
set text [join $written \n]
dict for {name channel} $channels {
    lassign $channel layer_name net x0 y0 x1 y1
    if {![regexp "PIN $name\\n.*?LAYER $layer_name ;\\s+RECT\\s+(\\S+) (\\S+) (\\S+) (\\S+) ;" $text -> px0 py0 px1 py1]
            || round($py1 * $dbu) != $y0} {
        error "views: pin $name is not in the written LEF as laid out"
    }
    regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions
    set current ""
    foreach line [split $obstructions \n] {
        if {[regexp {LAYER (\S+) ;} $line -> current]} continue
        if {$current eq $layer_name && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> ox0 oy0 ox1 oy1]
                && round($ox0 * $dbu) < $x1 && round($ox1 * $dbu) > $x0 && round($oy0 * $dbu) < $y1 && round($oy1 * $dbu) > $y0} {
            error "views: the written LEF still obstructs the gap above pin $name: $line"
        }
    }
    puts [format "views: pin %s on %s ends at y = %.3f um, open to the notch edge at %.3f um" \
              $name $layer_name [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
}
if {![dict size $channels]} {
    puts "views: no pin stops short of the notch edge"
}
