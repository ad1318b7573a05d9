# ===========================================================================
# operators.tcl       fixed list of fault operators
# ===========================================================================

namespace eval faults::operator {
    # operator -> file kinds it applies to
    variable kinds [dict create \
        relational   {tcl sdc} \
        comparison   {tcl sdc} \
        arithmetic   {tcl sdc} \
        constant     {tcl sdc make config} \
        condition    {tcl sdc} \
        return_value {tcl} \
        delete       {tcl sdc make list config} \
        list_element {tcl sdc make config} \
        derate       {sdc} \
        uncertainty  {sdc} \
        period       {sdc} \
        case_value   {sdc} \
        max_delay    {sdc}]
}

# ---------------------------------------------------------------------------
# Line scanning
# ---------------------------------------------------------------------------

# Character ranges of the double-quoted strings in a line.
proc faults::operator::quoted {line} {
    set spans {}
    set start -1
    set length [string length $line]
    for {set i 0} {$i < $length} {incr i} {
        set char [string index $line $i]
        if {$char eq "\\"} {
            incr i
            continue
        }
        if {$char eq "\""} {
            if {$start < 0} {
                set start $i
            } else {
                lappend spans [list $start $i]
                set start -1
            }
        }
    }
    if {$start >= 0} {
        lappend spans [list $start $length]
    }
    return $spans
}

proc faults::operator::inside {position spans} {
    foreach span $spans {
        lassign $span first last
        if {$position > $first && $position < $last} {
            return 1
        }
    }
    return 0
}

# Start of the first expression on the line, or -1.
proc faults::operator::expression_start {line} {
    if {[regexp -indices {\m(?:if|elseif|while|expr|for)\s*\{} $line where]} {
        return [lindex $where 1]
    }
    return -1
}

# Index of the brace that closes the one at OPEN, or -1 on this line.
proc faults::operator::closing {line open} {
    set depth 0
    set length [string length $line]
    for {set i $open} {$i < $length} {incr i} {
        set char [string index $line $i]
        if {$char eq "\\"} {
            incr i
            continue
        }
        if {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}"} {
            incr depth -1
            if {$depth == 0} {
                return $i
            }
        }
    }
    return -1
}

# Index after the Tcl word that starts at FIRST.
proc faults::operator::word_end {line first} {
    set char [string index $line $first]
    switch -- $char {
        "\{" {
            set last [closing $line $first]
            return [expr {$last < 0 ? -1 : $last + 1}]
        }
        "\[" {
            set depth 0
            set length [string length $line]
            for {set i $first} {$i < $length} {incr i} {
                switch -- [string index $line $i] {
                    "\[" { incr depth }
                    "\]" {
                        incr depth -1
                        if {$depth == 0} { return [expr {$i + 1}] }
                    }
                }
            }
            return -1
        }
        "\"" {
            set last [string first "\"" $line [expr {$first + 1}]]
            return [expr {$last < 0 ? -1 : $last + 1}]
        }
    }
    if {[regexp -indices -start $first {[^\s;\}\]]+} $line where]} {
        return [expr {[lindex $where 1] + 1}]
    }
    return -1
}

proc faults::operator::splice {line first last text} {
    return "[string range $line 0 [expr {$first - 1}]]$text[string range $line [expr {$last + 1}] end]"
}

# Token matches of PATTERN's first group, outside strings and after START.
proc faults::operator::tokens {line pattern {start 0}} {
    set spans [quoted $line]
    set found {}
    set position 0
    while {[regexp -indices -start $position -- $pattern $line whole group]} {
        set position [expr {max([lindex $whole 1] + 1, [lindex $group 1] + 1)}]
        lassign $group first last
        if {$first < 0 || $first < $start || [inside $first $spans]} continue
        lappend found $group
    }
    return $found
}

proc faults::operator::format_number {value} {
    if {$value == int($value) && abs($value) < 1e12} {
        return [expr {int($value)}]
    }
    return [string trimright [string trimright [format %.6f $value] 0] .]
}

proc faults::operator::scaled {text factor} {
    if {[string is integer -strict $text]} {
        if {$factor == 0.5} {
            return [expr {$text / 2}]
        }
        return [format_number [expr {round($text * $factor)}]]
    }
    return [format_number [expr {$text * $factor}]]
}

# Whole words of a Makefile value, keeping $(...) together.
proc faults::operator::make_words {text} {
    set words {}
    set word ""
    set depth 0
    foreach char [split $text ""] {
        if {$char eq "("} { incr depth }
        if {$char eq ")"} { incr depth -1 }
        if {$depth == 0 && [string is space $char]} {
            if {$word ne ""} { lappend words $word }
            set word ""
        } else {
            append word $char
        }
    }
    if {$word ne ""} { lappend words $word }
    return $words
}

# ---------------------------------------------------------------------------
# Operators
# ---------------------------------------------------------------------------
# Each returns the variants on LINE as a list of {parameter mutated}. The
# parameter names the occurrence, so a reworded line takes the same one.
# CONTEXT holds kind, statement (a whole command) and block.

proc faults::operator::relational {line context} {
    set start [expression_start $line]
    if {$start < 0} { return {} }
    set map {< <= <= < > >= >= >}
    set result {}
    set n 0
    foreach group [tokens $line {\s(<=|>=|<|>)(?=\s)} $start] {
        incr n
        lassign $group first last
        set token [string range $line $first $last]
        lappend result [list $n [splice $line $first $last [dict get $map $token]]]
    }
    return $result
}

proc faults::operator::comparison {line context} {
    set start [expression_start $line]
    if {$start < 0} { return {} }
    set map {== != != == eq ne ne eq in ni ni in}
    set result {}
    set n 0
    foreach group [tokens $line {\s(==|!=|eq|ne|in|ni)(?=\s)} $start] {
        incr n
        lassign $group first last
        set token [string range $line $first $last]
        lappend result [list $n [splice $line $first $last [dict get $map $token]]]
    }
    return $result
}

proc faults::operator::arithmetic {line context} {
    set start [expression_start $line]
    if {$start < 0} { return {} }
    set map {+ - - + * / / *}
    set result {}
    set n 0
    foreach group [tokens $line {\s([-+*/])(?=\s)} $start] {
        incr n
        lassign $group first last
        set token [string range $line $first $last]
        lappend result [list $n [splice $line $first $last [dict get $map $token]]]
    }
    return $result
}

proc faults::operator::constant {line context} {
    set pattern {(?:^|[\s{(\[,=])(-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?)(?=$|[\s})\],;])}
    set result {}
    set n 0
    foreach group [tokens $line $pattern] {
        incr n
        lassign $group first last
        set text [string range $line $first $last]
        if {$text != 0} {
            lappend result [list "double $n" [splice $line $first $last [scaled $text 2]]]
            set half [scaled $text 0.5]
            if {$half != $text} {
                lappend result [list "half $n" [splice $line $first $last $half]]
            }
            lappend result [list "zero $n" [splice $line $first $last 0]]
        }
    }
    return $result
}

proc faults::operator::condition {line context} {
    set result {}
    set n 0
    foreach {whole brace} [regexp -all -indices -inline {\m(?:if|elseif|while)\s*(\{)} $line] {
        set open [lindex $brace 0]
        if {[inside $open [quoted $line]]} continue
        set close [closing $line $open]
        if {$close < 0} continue
        incr n
        set body [string range $line [expr {$open + 1}] [expr {$close - 1}]]
        lappend result [list $n [splice $line $open $close "{!($body)}"]]
    }
    return $result
}

proc faults::operator::return_value {line context} {
    set result {}
    set n 0
    foreach match [regexp -all -indices -inline {\mreturn\s+} $line] {
        set first [expr {[lindex $match 1] + 1}]
        if {[inside $first [quoted $line]]} continue
        if {[string index $line $first] in {- ""}} continue
        set last [word_end $line $first]
        if {$last < 0} continue
        incr n
        set value [string range $line $first [expr {$last - 1}]]
        switch -- $value {
            1       { set new 0 }
            0       { set new 1 }
            \{\}    -
            \"\"    { set new 1 }
            default { set new "{}" }
        }
        lappend result [list $n [splice $line $first [expr {$last - 1}] $new]]
    }
    return $result
}

proc faults::operator::delete {line context} {
    set text [string trim $line]
    switch -- [dict get $context kind] {
        tcl {
            if {![dict get $context statement]} { return {} }
            if {![string match "proc *" [dict get $context block]]} { return {} }
            if {[regexp {^(variable|global|upvar)\s+\S+$} $text]} { return {} }
        }
        sdc - config {
            if {![dict get $context statement]} { return {} }
        }
        make {
            if {![regexp {^(export\s+)?[A-Za-z_][A-Za-z0-9_]*\s*[:?+]?=} $text]} { return {} }
        }
        list {
            if {$text eq "" || [string match "#*" $text]} { return {} }
        }
    }
    if {[regexp {^(proc|namespace)\s} $text]} { return {} }
    return [list [list 1 ""]]
}

proc faults::operator::list_element {line context} {
    set result {}
    set n 0
    if {[dict get $context kind] eq "make"} {
        if {![regexp -indices {^\s*(?:export\s+)?[A-Za-z_][A-Za-z0-9_]*\s*[:?+]?=\s*(.*?)\s*$} $line -> value]} {
            return {}
        }
        lassign $value first last
        set words [make_words [string range $line $first $last]]
        if {[llength $words] < 2} { return {} }
        for {set k 0} {$k < [llength $words]} {incr k} {
            lappend result [list "1 [expr {$k + 1}]" [splice $line $first $last [join [lreplace $words $k $k] " "]]]
        }
        return $result
    }
    set before {(?:foreach\s+(?:\S+|\{[^{}]*\})|-[A-Za-z_]+|\mset\s+\S+|\m(?:in|ni)|\mget_[a-z_]+|\mlist)\s*$}
    foreach {whole content} [regexp -all -indices -inline {\{([^{}]*)\}} $line] {
        lassign $whole open close
        if {[inside $open [quoted $line]]} continue
        if {![regexp $before [string range $line 0 [expr {$open - 1}]]]} continue
        set content [string range $line [expr {$open + 1}] [expr {$close - 1}]]
        if {[catch {llength $content} count] || $count < 2} continue
        incr n
        for {set k 0} {$k < $count} {incr k} {
            set kept [lreplace $content $k $k]
            lappend result [list "$n [expr {$k + 1}]" [splice $line $open $close "{$kept}"]]
        }
    }
    return $result
}

# ---------------------------------------------------------------------------
# Constraint operators
# ---------------------------------------------------------------------------

proc faults::operator::derate {line context} {
    if {![regexp {^\s*set_timing_derate\s} $line]} { return {} }
    return [list [list 1 ""]]
}

proc faults::operator::uncertainty {line context} {
    if {![regexp {^\s*set_clock_uncertainty\s} $line]} { return {} }
    set result {}
    set n 0
    foreach group [tokens $line {\s([0-9]+(?:\.[0-9]+)?)(?=$|\s)}] {
        incr n
        lassign $group first last
        if {[string range $line $first $last] == 0} continue
        lappend result [list $n [splice $line $first $last 0]]
    }
    return $result
}

# A period grows by a quarter. A period held in a variable is scaled where
# the clock is made.
proc faults::operator::period {line context} {
    set patterns {
        {-period\s+([0-9]+(?:\.[0-9]+)?)\M}
        {-period\s+(\$[A-Za-z_][A-Za-z0-9_]*)}
        {^\s*set\s+\S*period\S*\s+([0-9]+(?:\.[0-9]+)?)\s*$}
        {tile_setting\s+\S*PERIOD\S*\s+([0-9]+(?:\.[0-9]+)?)\]}
    }
    set result {}
    set n 0
    foreach pattern $patterns {
        foreach group [tokens $line $pattern] {
            incr n
            lassign $group first last
            set text [string range $line $first $last]
            if {[string index $text 0] eq "\$"} {
                set new "\[expr {1.25 * $text}\]"
            } else {
                set new [scaled $text 1.25]
            }
            lappend result [list $n [splice $line $first $last $new]]
        }
    }
    return $result
}

proc faults::operator::case_value {line context} {
    if {![regexp -indices {^\s*set_case_analysis\s+([01])\M} $line -> group]} { return {} }
    lassign $group first last
    set new [expr {[string range $line $first $last] ? 0 : 1}]
    return [list [list 1 [splice $line $first $last $new]]]
}

proc faults::operator::max_delay {line context} {
    if {![regexp -indices {^\s*set_max_delay\s+(\S+)} $line -> group]} { return {} }
    lassign $group first last
    set text [string range $line $first $last]
    if {[string index $text 0] eq "\$"} {
        set new "\[expr {2 * $text}\]"
    } elseif {[string is double -strict $text]} {
        set new [scaled $text 2]
    } else {
        return {}
    }
    return [list [list 1 [splice $line $first $last $new]]]
}

# ---------------------------------------------------------------------------
# Dispatch
# ---------------------------------------------------------------------------

proc faults::operator::names {kind} {
    variable kinds
    set names {}
    dict for {name allowed} $kinds {
        if {$kind in $allowed} { lappend names $name }
    }
    return $names
}

# Variants of every operator on LINE, as {operator parameter mutated}.
proc faults::operator::variants {line context} {
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} { return {} }
    set result {}
    foreach name [names [dict get $context kind]] {
        foreach variant [$name $line $context] {
            lassign $variant parameter mutated
            if {[faults::normalize $mutated] ne [faults::normalize $line]} {
                lappend result [list $name $parameter $mutated]
            }
        }
    }
    return $result
}
