# ===========================================================================
# checksum.tcl         design checksum over a canonical listing
# ===========================================================================

namespace eval eco::checksum {}

# One line per instance (name, master, location, orientation, status) and
# one per net (name, sorted pins), each group in name order. Wires, ids and
# the order of objects in the file never enter the listing.
proc eco::checksum::listing {} {
    set db [ord::get_db]
    if {$db eq "NULL" || [$db getChip] eq "NULL"} {
        error "ECO-0301: no design is loaded for the checksum" {} ECO-0301
    }
    set block [[$db getChip] getBlock]

    # master and pin names are looked up once each
    set master_names [dict create]
    set mterm_names [dict create]
    set instances {}
    set pins [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {![dict exists $master_names $master]} {
            dict set master_names $master [$master getName]
            foreach mterm [$master getMTerms] {
                dict set mterm_names $mterm [$mterm getName]
            }
        }
        lassign [$inst getLocation] x y
        lappend instances [list I $name [dict get $master_names $master] $x $y \
                               [$inst getOrient] [$inst getPlacementStatus]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict lappend pins $net "$name/[dict get $mterm_names [$iterm getMTerm]]"
            }
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            dict lappend pins $net [$bterm getName]
        }
    }

    set nets {}
    foreach net [$block getNets] {
        set connected {}
        if {[dict exists $pins $net]} {
            set connected [lsort [dict get $pins $net]]
        }
        lappend nets [list N [$net getName] {*}$connected]
    }

    set lines {}
    foreach entry [lsort -index 1 $instances] {
        lappend lines [join $entry " "]
    }
    foreach entry [lsort -index 1 $nets] {
        lappend lines [join $entry " "]
    }
    return [join $lines "\n"]\n
}

# SHA-256 of the listing in hex. The external sha256sum is used because
# the pure-Tcl digest takes tens of seconds on a 48,000-cell block.
proc eco::checksum::design {} {
    set text [listing]
    set file [file tempfile path eco_checksum]
    fconfigure $file -translation binary -encoding utf-8
    puts -nonewline $file $text
    close $file
    try {
        set output [exec sha256sum $path]
    } on error message {
        error "ECO-0301: checksum failed: $message" {} ECO-0301
    } finally {
        file delete $path
    }
    set digest [lindex $output 0]
    if {![regexp {^[0-9a-f]{64}$} $digest]} {
        error "ECO-0301: checksum failed: unexpected output '$output'" {} ECO-0301
    }
    return $digest
}
