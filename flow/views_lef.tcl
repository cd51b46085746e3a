# ABSTRACT
# The abstract as written blocks every layer over the whole block, M9 over
# the supply pins and the implant layers included. The level above needs
# M1 to M7 blocked, the M8 straps as they lie, and M9 free beside the
# supply straps, so its own grid can land on them. The OBS section is
# written anew.
write_abstract_lef $output/abstract.lef

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc microns {value} { format %.3f [expr {double($value) / $::dbu}] }
set whole "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"

set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstructions "    LAYER $layer ;\n      RECT  $whole ;\n"
}
append obstructions "    LAYER M8 ;\n"
set straps 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            append obstructions "      RECT  [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;\n"
            incr straps
        }
    }
}
append obstructions "  END\n"
if {$straps == 0} {
    error "no M8 straps on VDD or VSS"
}

set file [open $output/abstract.lef]
set text [read $file]
close $file
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
    error "the abstract has no OBS section"
}
foreach {net use} {VDD POWER VSS GROUND} {
    if {![regexp "\n  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M9 ;\n" $text]} {
        error "the abstract has no $use pin $net on M9"
    }
}
set file [open $view.lef w]
puts -nonewline $file $text
close $file
file delete $output/abstract.lef
puts "abstract: $straps M8 straps, M1 to M7 blocked over $whole"
