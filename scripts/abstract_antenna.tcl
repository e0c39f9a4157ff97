read_db [file dirname $::env(RESULTS_DIR)]/final/final.odb
set lef $::env(ABSTRACT_LEF)

# AREAS STATED IN THE ABSTRACT
# A pin may list an area on several layers. The largest one is taken.
set channel [open $lef]
set text [read $channel]
close $channel
set stated [dict create]
foreach {match pin body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)} $text] {
    set gate 0.0
    set diffusion 0.0
    foreach {line value} [regexp -all -inline {ANTENNAGATEAREA ([0-9.]+)} $body] {
        set gate [expr {max($gate, $value)}]
    }
    foreach {line value} [regexp -all -inline {ANTENNADIFFAREA ([0-9.]+)} $body] {
        set diffusion [expr {max($diffusion, $value)}]
    }
    dict set stated $pin [list $gate $diffusion]
}

# AREAS ON THE ROUTED NETS
# Every cell pin on the net of a block pin counts, with the gate and diffusion
# areas of the kit's cell views.
proc largest_area {areas} {
    set largest 0.0
    foreach area $areas {
        set largest [expr {max($largest, [lindex $area 0])}]
    }
    return $largest
}

set pins 0
set faults 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set gate 0.0
    set diffusion 0.0
    foreach iterm [[$bterm getNet] getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm hasDefaultAntennaModel]} {
            set gate [expr {$gate + [largest_area [[$mterm getDefaultAntennaModel] getGateArea]]}]
        }
        set diffusion [expr {$diffusion + [largest_area [$mterm getDiffArea]]}]
    }

    set name [$bterm getName]
    incr pins
    if {![dict exists $stated $name]} {
        puts "FAIL $name is not in the abstract"
        incr faults
        continue
    }
    lassign [dict get $stated $name] stated_gate stated_diffusion
    if {abs($stated_gate - $gate) > 0.0005 || abs($stated_diffusion - $diffusion) > 0.0005} {
        puts [format "FAIL %s gate %.4f diffusion %.4f um2, the abstract states %.4f and %.4f" \
            $name $gate $diffusion $stated_gate $stated_diffusion]
        incr faults
    }
}

if {$pins == 0} {
    utl::error FLW 31 "the routed layout has no signal pins"
}
if {$faults > 0} {
    utl::error FLW 32 "$faults of $pins pins of $lef differ from the routed layout in their antenna areas"
}
utl::info FLW 33 "the antenna areas of all $pins signal pins of $lef agree with the routed layout"
