# CHANNEL CELLS
# The channels between the partitions are the floorplan's soft blockages, so
# repair and clock buffers may stand in them but logic may not. Legalizing
# still slides logic into a channel where a strip's edge is crowded: in run
# R45 the tree builder's buffers at the east strip pushed an OR gate 29 um
# west, past the mouth that the floorplan closes. After each legalization a
# logic cell found in a channel goes back to the strip at the nearer end of
# its channel, and the strips are legalized again with the channels closed
# and the cells in them held where they are.
proc repeater_or_free {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^sg13g2_(buf_|dlygate|tie)} $name]} {
        return 1
    }
    if {[regexp {^sg13g2_inv_} $name] && ![regexp {^_[0-9]+_$} [$inst getName]]} {
        return 1
    }
    expr {[$master isFiller] || [$master getType] eq "CORE_ANTENNACELL"}
}

proc channel_boxes {} {
    set boxes {}
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage isSoft]} {
            lappend boxes [$blockage getBBox]
        }
    }
    return $boxes
}

proc overlaps {inst box} {
    set cell [$inst getBBox]
    expr {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] &&
          [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]}
}

# Logic cells that overlap a channel, with the channel of each
proc channel_logic {} {
    set boxes [channel_boxes]
    if {[llength $boxes] != 2} {
        utl::error FLW 60 "expected two channel blockages, found [llength $boxes]"
    }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || [repeater_or_free $inst]} continue
        foreach box $boxes {
            if {[overlaps $inst $box]} {
                lappend found $inst $box
                break
            }
        }
    }
    return $found
}

proc keep_channels_clear {} {
    set block [ord::get_db_block]
    set logic [channel_logic]
    if {[llength $logic] == 0} {
        return
    }

    # BACK TO THE STRIPS
    foreach {inst box} $logic {
        set cell [$inst getBBox]
        if {[$box dx] > [$box dy]} {
            set west [expr {[$cell xMin] - [$box xMin]}]
            set east [expr {[$box xMax] - [$cell xMax]}]
            set x [expr {$west < $east ? [$box xMin] - [$cell dx] : [$box xMax]}]
            $inst setLocation $x [$cell yMin]
        } else {
            set south [expr {[$cell yMin] - [$box yMin]}]
            set north [expr {[$box yMax] - [$cell yMax]}]
            set y [expr {$south < $north ? [$box yMin] - [$cell dy] : [$box yMax]}]
            $inst setLocation [$cell xMin] $y
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        utl::info FLW 61 "[$inst getName] ([[$inst getMaster] getName]) moved out of a channel"
    }

    # LEGALIZE WITH THE CHANNELS CLOSED
    set boxes [channel_boxes]
    set held {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        foreach box $boxes {
            if {[overlaps $inst $box]} {
                lappend held $inst
                $inst setPlacementStatus FIRM
                break
            }
        }
    }
    set closed {}
    foreach box $boxes {
        lappend closed [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    detailed_placement
    foreach blockage $closed {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    if {[llength [channel_logic]] > 0} {
        utl::error FLW 62 "logic still stands in a channel after legalizing"
    }
}
