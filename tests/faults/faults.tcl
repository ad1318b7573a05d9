# ===========================================================================
# faults.tcl          fault table, line anchors and planting
# ===========================================================================

namespace eval faults {
    variable home [file dirname [file normalize [info script]]]
    variable repo [file normalize [file join $home .. ..]]
    variable table [file join $home table.tsv]
    if {[info exists ::env(FAULT_TABLE)]} {
        set table [file normalize $::env(FAULT_TABLE)]
    }
    variable columns {id file block neighbours operator original mutated check status note}

    # pool -> files, relative to the project root
    variable pools [dict create \
        tool     {eco/*.tcl} \
        settings {
            designs/compute_tile/constraints/tile.sdc
            designs/compute_tile/flow/config.mk
            designs/compute_tile/flow/dont_use.txt
            designs/compute_tile/eco_small.tcl
        } \
        checks   {
            scripts/bars.tcl
            scripts/freeze.tcl
        }]
}

source [file join $faults::home operators.tcl]

# ---------------------------------------------------------------------------
# Text
# ---------------------------------------------------------------------------

proc faults::normalize {text} {
    return [regsub -all {\s+} [string trim $text] " "]
}

proc faults::hash {text} {
    return [format %08x [zlib crc32 [encoding convertto utf-8 [normalize $text]]]]
}

proc faults::read_lines {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    if {[string index $text end] eq "\n"} {
        set text [string range $text 0 end-1]
    }
    return [split $text \n]
}

proc faults::write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}

# Dice coefficient of the word sets of two lines.
proc faults::similarity {a b} {
    set left [lsort -unique [regexp -all -inline {[A-Za-z0-9_.$:]+} $a]]
    set right [lsort -unique [regexp -all -inline {[A-Za-z0-9_.$:]+} $b]]
    if {[llength $left] + [llength $right] == 0} {
        return 0.0
    }
    set common 0
    foreach word $left {
        if {$word in $right} { incr common }
    }
    return [expr {2.0 * $common / ([llength $left] + [llength $right])}]
}

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

proc faults::kind {file} {
    switch -glob -- $file {
        *.sdc            { return sdc }
        *.mk             { return make }
        *.txt            { return list }
        designs/*/eco_*  { return config }
        *.tcl            { return tcl }
    }
    error "no fault kind for $file"
}

proc faults::pool_files {root pool} {
    variable pools
    set files {}
    foreach pattern [dict get $pools $pool] {
        foreach path [lsort [glob -nocomplain -directory $root $pattern]] {
            lappend files [string range $path [expr {[string length $root] + 1}] end]
        }
    }
    return $files
}

proc faults::pool_of {file} {
    variable pools
    dict for {pool patterns} $pools {
        foreach pattern $patterns {
            if {[string match $pattern $file]} { return $pool }
        }
    }
    error "$file is in no fault pool"
}

# One record a line: number, raw, block, prev, next, statement, kind.
proc faults::scan {root file} {
    set kind [kind $file]
    set lines [read_lines [file join $root $file]]
    set count [llength $lines]

    # blocks: namespace bodies, then procs inside them
    set blocks [lrepeat $count -]
    if {$kind in {tcl sdc config}} {
        foreach pass {namespace proc} {
            for {set i 0} {$i < $count} {incr i} {
                set line [lindex $lines $i]
                if {$pass eq "namespace"} {
                    if {![regexp {^\s*namespace\s+eval\s+(\S+)} $line -> name]} continue
                    set label "namespace [string trimleft $name :]"
                } else {
                    if {![regexp {^\s*proc\s+(\S+)} $line -> name]} continue
                    set label "proc [string trimleft $name :]"
                }
                set text $line
                set j $i
                while {![info complete $text] && $j < $count - 1} {
                    incr j
                    append text \n [lindex $lines $j]
                }
                for {set k $i} {$k <= $j} {incr k} {
                    lset blocks $k $label
                }
            }
        }
    }

    # significant neighbours
    set significant {}
    for {set i 0} {$i < $count} {incr i} {
        set text [string trim [lindex $lines $i]]
        if {$text ne "" && [string index $text 0] ne "#"} {
            lappend significant $i
        }
    }
    set previous [lrepeat $count 00000000]
    set following [lrepeat $count 00000000]
    for {set s 0} {$s < [llength $significant]} {incr s} {
        set i [lindex $significant $s]
        if {$s > 0} {
            lset previous $i [hash [lindex $lines [lindex $significant [expr {$s - 1}]]]]
        }
        if {$s < [llength $significant] - 1} {
            lset following $i [hash [lindex $lines [lindex $significant [expr {$s + 1}]]]]
        }
    }

    set records {}
    for {set i 0} {$i < $count} {incr i} {
        set raw [lindex $lines $i]
        set text [string trim $raw]
        set statement 1
        if {$i > 0 && [string index [string trimright [lindex $lines [expr {$i - 1}]]] end] eq "\\"} {
            set statement 0
        }
        if {$text eq "" || [string index $text 0] in {"\{" "\}" "#"}
                || [string index $text end] in {"\{" "\\"} || ![info complete $text]} {
            set statement 0
        }
        lappend records [dict create number [expr {$i + 1}] raw $raw block [lindex $blocks $i] \
            prev [lindex $previous $i] next [lindex $following $i] statement $statement kind $kind]
    }
    return $records
}

proc faults::variants {record} {
    return [faults::operator::variants [dict get $record raw] $record]
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

proc faults::read_table {} {
    variable table
    variable columns
    if {![file exists $table]} {
        return {}
    }
    set rows {}
    set lines [read_lines $table]
    if {[lindex $lines 0] ne [join $columns \t]} {
        error "$table: the header is not '[join $columns { }]'"
    }
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        if {[string trim $line] eq ""} continue
        set fields [split $line \t]
        if {[llength $fields] != [llength $columns]} {
            error "$table:$number: [llength $fields] fields, expected [llength $columns]"
        }
        set row [dict create]
        foreach column $columns value $fields {
            dict set row $column $value
        }
        lappend rows $row
    }
    return $rows
}

proc faults::write_table {rows} {
    variable table
    variable columns
    set lines [list [join $columns \t]]
    foreach row $rows {
        set fields {}
        foreach column $columns {
            set value [dict get $row $column]
            if {[regexp {[\t\n]} $value]} {
                error "row [dict get $row id]: $column holds a tab or a line break"
            }
            lappend fields $value
        }
        lappend lines [join $fields \t]
    }
    write_lines $table $lines
}

proc faults::find_row {rows id} {
    foreach row $rows {
        if {[dict get $row id] eq $id} { return $row }
    }
    error "no fault $id in the table"
}

proc faults::shown {text} {
    set text [normalize $text]
    return [expr {$text eq "" ? "(deleted)" : $text}]
}

# ---------------------------------------------------------------------------
# Locate and plant
# ---------------------------------------------------------------------------

proc faults::anchor_score {row record} {
    lassign [dict get $row neighbours] previous following
    set score 0
    if {[dict get $record block] eq [dict get $row block]} { incr score 4 }
    if {[dict get $record prev] eq $previous} { incr score 2 }
    if {[dict get $record next] eq $following} { incr score 2 }
    return $score
}

proc faults::has_variant {record name parameter} {
    foreach variant [variants $record] {
        lassign $variant operator given
        if {$operator eq $name && $given eq $parameter} { return 1 }
    }
    return 0
}

# The line that ROW names in the copy at ROOT, as {file record how}. An
# exact line wins, best anchored, in its own file first; otherwise the
# closest line in the same block or between the same neighbours on which
# the operator still applies.
proc faults::locate {root row} {
    set file [dict get $row file]
    set original [dict get $row original]
    set parameters [lassign [dict get $row operator] name]
    set files [pool_files $root [pool_of $file]]
    if {$file in $files} {
        set files [concat [list $file] [lsearch -all -inline -exact -not $files $file]]
    }
    set scanned [dict create]
    foreach candidate $files {
        dict set scanned $candidate [scan $root $candidate]
    }

    foreach candidate $files {
        set best ""
        set best_score -1
        foreach record [dict get $scanned $candidate] {
            if {[normalize [dict get $record raw]] ne $original} continue
            set score [anchor_score $row $record]
            if {$score > $best_score} {
                set best $record
                set best_score $score
            }
        }
        if {$best ne ""} {
            return [list $candidate $best exact]
        }
    }

    set best ""
    set best_similarity 0.0
    foreach candidate $files {
        foreach record [dict get $scanned $candidate] {
            set score [anchor_score $row $record]
            if {$score < 2} continue
            if {![has_variant $record $name $parameters]} continue
            set value [similarity $original [dict get $record raw]]
            if {$value > $best_similarity} {
                set best [list $candidate $record]
                set best_similarity $value
            }
        }
    }
    if {$best ne "" && $best_similarity >= 0.5} {
        return [list {*}$best [format "moved or reworded, %.2f alike" $best_similarity]]
    }
    error "[dict get $row id]: no line in [join $files {, }] matches '$original'"
}

# Plants ROW in the copy at ROOT and returns a one-line description.
proc faults::plant {root row} {
    lassign [locate $root $row] file record how
    set parameters [lassign [dict get $row operator] name]
    set mutated ""
    set found 0
    foreach variant [variants $record] {
        lassign $variant operator given text
        if {$operator eq $name && $given eq $parameters} {
            set mutated $text
            set found 1
            break
        }
    }
    if {!$found} {
        error "[dict get $row id]: [dict get $row operator] no longer applies to '[normalize [dict get $record raw]]'"
    }
    if {$how eq "exact" && [shown $mutated] ne [dict get $row mutated]} {
        error "[dict get $row id]: the operator now gives '[shown $mutated]', the table says '[dict get $row mutated]'"
    }
    set path [file join $root $file]
    set lines [read_lines $path]
    set index [expr {[dict get $record number] - 1}]
    set lines [lreplace $lines $index $index $mutated]
    write_lines $path $lines
    return "$file:[dict get $record number] ($how): [shown [dict get $record raw]] -> [shown $mutated]"
}
